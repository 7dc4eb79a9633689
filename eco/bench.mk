# ------------------------------------------------------------------------------
# bench.mk : patched benches and mutants of the new lines
# ------------------------------------------------------------------------------

ECO_BENCH      = $(ECO)/bench
ECO_CASES      = tests/cases_format
ECO_BENCH_CPUS ?= 12-14
ECO_BENCH_JOBS ?= 3
ECO_BENCH_PIN   = taskset -c $(ECO_BENCH_CPUS)
ECO_PYTHON      = PYTHONDONTWRITEBYTECODE=1 $(ECO_BENCH_PIN) python3

.PHONY: eco-cases eco-model eco-bench eco-mutants eco-mutants-selftest

# ------------------------------------------------------------------------------
# Case files of the sample format
# ------------------------------------------------------------------------------
# Written by the patched generator. The tests of release 1.1 keep their files
# in tests/cases.
eco-cases: $(ECO_SRC)/applied
	$(ECO_PYTHON) $(ECO_SRC)/tests/make_cases.py --format --out $(ECO_CASES)

# ------------------------------------------------------------------------------
# Model and benches
# ------------------------------------------------------------------------------
eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(ECO_PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# The committed case files must be what the generator writes now.
eco-bench: eco-model
	@mkdir -p $(ECO_BENCH)
	$(ECO_PYTHON) $(ECO_SRC)/tests/make_cases.py --format --out $(ECO_BENCH)/cases_format > $(ECO_BENCH)/cases.log
	diff -r -x README.rst $(ECO_CASES) $(ECO_BENCH)/cases_format
	$(ECO_PYTHON) tests/eco_mutants.py bench --work $(ECO_BENCH)/runs --jobs $(ECO_BENCH_JOBS) \
	  | tee $(ECO_BENCH)/bench.txt

# ------------------------------------------------------------------------------
# Mutants of the new RTL lines
# ------------------------------------------------------------------------------
eco-mutants: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)
	$(ECO_PYTHON) tests/eco_mutants.py mutants --work $(ECO_BENCH)/mutants --jobs $(ECO_BENCH_JOBS) \
	  | tee $(ECO_BENCH)/mutants.txt

# A mutant that changes nothing must be reported as surviving, and the run
# must then fail.
eco-mutants-selftest: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)
	$(ECO_PYTHON) tests/eco_mutants.py mutants --work $(ECO_BENCH)/selftest --jobs $(ECO_BENCH_JOBS) \
	  --no-op --only no_op > $(ECO_BENCH)/selftest.txt; status=$$?; cat $(ECO_BENCH)/selftest.txt; \
	  test $$status -eq 1 && grep -q '^no_op .*SURVIVED' $(ECO_BENCH)/selftest.txt
