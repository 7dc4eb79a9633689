===============================================================================
r13: release 1.1 figures recorded, hand-off, density and extra DRC rules
===============================================================================

1 Run
=====

The layouts of r12 were signed off once more at each level with
``--record`` alone, in the working checkout, whose layouts are byte for
byte those of the release clone (the same SHA-256 for both GDS files). The
command refuses ``--record`` together with ``--release``, so the figures are
written by a run of their own. Both runs passed every check but the record
check, which writes instead of comparing:

::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS botda_fiber: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS botda: 30 passed; not applicable: frozen, rebuilt, faults, record

The following figures of ``runs/signoff.csv`` moved from release 1.0.

===================================== ============ ============
Figure                                1.0          1.1
===================================== ============ ============
``botda_fiber`` setup slack (ns)      0.974728     1.11648
``botda_fiber`` hold slack (ns)       0.084026     0.087125
``botda_fiber`` cell area (um2)       353,461      357,981
``botda_fiber`` power (mW)            25.7992      26.2401
``botda_fiber`` wire length (um)      939,791      950,605
``botda`` setup slack (ns)            1.15498      1.04161
``botda`` hold slack (ns)             0.128052     0.086718
``botda`` cell area (um2)             506,522      516,563
``botda`` power (mW)                  133.05       134.971
``botda`` synthesized cells           23,719       23,703
``botda`` wire length (um)            1,542,700    1,570,480
===================================== ============ ============

The top's synthesized netlist has 16 cells fewer, because synthesis of the
top reads the partition's timing view, which the partition's new layout
changed.

2 Hand-off
==========

``make handoff`` then filled ``build/handoff/`` with its 28 files. The
constraints read alone gave every slack within 63 ps of sign-off's (the
partition's typical setup, 3.102 against 3.165 ns), against 95 ps allowed,
and the stream output delay moved by 4 ns failed the comparison by 1.67 ns,
as it must. The mean clock arrival at the top's registers, which the port
budgets count from, is 1.983, 1.292 and 0.895 ns at the slow, typical and
fast corners.

3 Density
=========

``make density`` ran the kit's density deck as shipped on both GDS files
(27.5 minutes for the top, 3.6 for the partition). Only minimum rules fired,
which the unfilled block is known to break and which are left to the
chip's fill: the global minimums of Metal1 to Metal5 and TopMetal1 (and
TopMetal2 in the partition, which has none), the 800 um window minimum on
Metal2 to Metal5 at the top and on Metal2, Metal4 and Metal5 in the
partition, and at the top the global minimum of Activ. No maximum and no
slit rule fired. The first run had failed after 26 minutes because KLayout
took the relative report path from the layout's folder, and the script's
missing-report check caught it; the rule now passes absolute paths.

4 Extra DRC rules
=================

``make drc-extra-top`` ran the drc check alone on the top's release GDS with
the kit's extra rules on. Its first run failed. It had been started while
the top's record run and a CI run were going, and after 2.7 hours the
kernel's out-of-memory killer stopped three of its KLayout parts (the
largest had 17 GB resident), so the command reported the check as not run:

::

    ERROR drc          2 of 3 items passed, 9737 s
            error run: klayout exited with -9: no output; see .../drc/extra0.log

Run again alone, with nothing else on the machine, it passed in 20 minutes.
The partition's record run above passed its drc check without the note
that a release run of over 10,000 cells prints when it leaves the extra
rules out, so it ran them on the same GDS.

::

    PASS  drc          3 of 3 items passed, 1181 s
            note: black boxes, not checked inside: botda_fiber (passed in .../botda_fiber/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

5 Not checked here
==================

The hand-off folder was written from the working checkout, whose layouts
equal the release clone's, and written again once the documents were
committed; its manifest names commit 576944c.
