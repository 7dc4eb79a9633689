# -----------------------------------------------------------------------------
# test_metal_density.py : metal density report on drawn layouts
# -----------------------------------------------------------------------------
import csv
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PR_BOUNDARY = (189, 0)


def draw(path: Path, shapes, boundary=None) -> None:
    """A single cell with boxes in um, given as (layer number, box) pairs."""
    layout = db.Layout()
    top = layout.create_cell("density_case")
    if boundary:
        top.shapes(layout.layer(*PR_BOUNDARY)).insert(db.DBox(*boundary))
    for number, box in shapes:
        top.shapes(layout.layer(number, 0)).insert(db.DBox(*box))
    layout.write(str(path))


def run(tmp_path: Path, name: str, *extra):
    report = tmp_path / f"{name}.txt"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/metal_density.py"), str(tmp_path / f"{name}.gds"),
         "--report", str(report), "--threads", "1", *map(str, extra)],
        capture_output=True, text=True)
    rows = {}
    if report.with_suffix(".csv").exists():
        with open(report.with_suffix(".csv")) as handle:
            rows = {row["layer"]: row for row in csv.DictReader(handle)}
    return result, rows


# =============================================================================
# Verdicts
# =============================================================================

def test_full_metal2_fails(tmp_path):
    draw(tmp_path / "full.gds", [(METALS["Metal2"], (0, 0, 100, 100))])
    result, rows = run(tmp_path, "full")
    assert result.returncode == 1, result.stdout + result.stderr
    assert rows["Metal2"]["verdict"] == "FAIL"
    assert rows["Metal2"]["density_pct"] == "100.00"
    assert rows["Metal2"]["highest_window_pct"] == "100.00"
    assert all(rows[layer]["verdict"] == "fill" for layer in METALS if layer != "Metal2")
    assert "METAL DENSITY FAIL (Metal2)" in result.stdout


def test_sparse_metal_passes_as_fill(tmp_path):
    shapes = [(number, (10 + 10 * index, 10, 15 + 10 * index, 20)) for index, number in enumerate(METALS.values())]
    draw(tmp_path / "sparse.gds", shapes, boundary=(0, 0, 100, 100))
    result, rows = run(tmp_path, "sparse")
    assert result.returncode == 0, result.stdout + result.stderr
    assert [rows[layer]["verdict"] for layer in METALS] == ["fill"] * len(METALS)
    assert rows["Metal1"]["density_pct"] == "0.50"
    assert rows["Metal1"]["kit_min_pct"] == "35.00" and rows["Metal1"]["kit_max_pct"] == "60.00"
    assert rows["TopMetal1"]["lowest_window_pct"] == "-"
    assert "prboundary_drw 189/0" in result.stdout
    assert "METAL DENSITY PASS" in result.stdout


def test_dense_corner_fails_in_the_edge_window(tmp_path):
    # Only the extra top row of windows covers this block fully
    draw(tmp_path / "corner.gds", [(METALS["Metal3"], (1200, 200, 2000, 1000))], boundary=(0, 0, 2000, 1000))
    result, rows = run(tmp_path, "corner")
    assert result.returncode == 1, result.stdout + result.stderr
    assert rows["Metal3"]["density_pct"] == "32.00"
    assert rows["Metal3"]["highest_window_pct"] == "100.00"
    assert rows["Metal3"]["highest_window_um"] == "(1200,200;2000,1000)"
    assert rows["Metal3"]["lowest_window_pct"] == "0.00"
    assert rows["Metal3"]["verdict"] == "FAIL"


# =============================================================================
# Errors
# =============================================================================

def test_unreadable_deck_fails(tmp_path):
    draw(tmp_path / "plain.gds", [(METALS["Metal1"], (0, 0, 10, 10))])
    deck = tmp_path / "density.drc"
    deck.write_text("deep\n")
    result, _ = run(tmp_path, "plain", "--deck", deck)
    assert result.returncode == 1
    assert "$drc_json_default" in result.stderr


def test_missing_layout_fails(tmp_path):
    result, _ = run(tmp_path, "absent")
    assert result.returncode == 1
    assert "missing GDS" in result.stderr
