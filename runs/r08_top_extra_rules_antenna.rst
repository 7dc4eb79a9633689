===============================================================================
r08: extra DRC rules and strict antenna ratios on the final layouts
===============================================================================

1 Run
=====

Three checks that the routine sign-off runs leave out were run on the final
layouts of r05 and r07, rebuilt unchanged from commit 50509e5 (the top's
DEF hash 0b8e99d1, the partition's GDS hash 8c10b12b).

* ``make drc-extra-top`` ran the sign-off command's drc check alone on the
  top, from a copy of its configuration with the kit's extra rules on, on
  6 cores.
* ``make antenna-fiber`` and ``make antenna-top`` ran the kit's antenna
  deck with only diodes over 0.16 um2 counted, on one core each. The
  partition's abstract carries no antenna data, so nets that end on a
  partition pin are judged at the top only here.

2 Findings
==========

Neither found a marker, so nothing was changed in the layouts.

::

    PASS  drc          3 of 3 items passed, 1930 s
            note: black boxes, not checked inside: botda_fiber (passed in .../botda_fiber/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    Number of DRC errors for maximum rule set: 0

    strict antenna botda_fiber: build/botda_fiber/final.gds, 8.5 min
    highest metal ratio 199.8 at (151.16, 375.35) against 200
    highest via ratio 1.32 at (1184.84, 777.88)
    markers none

    strict antenna botda: build/botda/final.gds, 25.1 min
    highest metal ratio 199.8 at (4021.88, 432.05) against 200
    highest via ratio 1.32 at (3496.94, 1316.46)
    markers none

The highest cumulative metal ratio is the same net in both layouts: the
top's worst lies in partition copy 2, at the partition's own worst point.
It is 0.1% under the kit's ratio of 200, and well inside the 220 that the
sign-off command's closing notes let stand. Why it lies so close to the
limit was not traced. The five highest ratios of each layout are in
``build/*/antenna/ratios.txt``.

3 Results
=========

The following table gives the state of these checks before and after this
run.

=============================== ======================== ======================
Check                           Before                   After
=============================== ======================== ======================
Top DRC, extra rules            not run on the strip     0 markers, 1,930 s
Strict antenna, partition       not run                  highest ratio 199.8
Strict antenna, top             ran before two layout    highest ratio 199.8
                                fixes (r07)
=============================== ======================== ======================

The routine top configuration keeps ``extra_rules = false`` and cites this
run beside it.

4 Not checked
=============

Metal density was not checked in either DRC run. Fill is left to the chip,
and the hand-off notes give each layer's density instead. The partitions
were black boxes in the top's DRC and passed their own with the extra
rules (r05).
