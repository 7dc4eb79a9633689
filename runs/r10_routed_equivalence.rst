===============================================================================
r10: routed netlists of both levels proved equal to their RTL
===============================================================================

1 Run
=====

Sign-off's rtl check of release 1.0 (r09) passed, but noted that 158 of
9,216 compare points of the partition and 182 of 13,254 of the top rest on
20,000 random cycles rather than a proof. CI proves only the partition's
placed netlist. ``make check-equivalence`` (commit cc2b8ce) now runs the
equivalence checker on the routed netlists of r09, unchanged since.

2 Results
=========

Both proofs passed, and the seeded fault was found.

=========================== ============== ===================== =========
Netlist                     Boxes          Verdict               Time
=========================== ============== ===================== =========
``botda_fiber`` routed      4 sum SRAMs    EQUIVALENT            15 s
``botda`` routed            4 partitions,  EQUIVALENT            7 s
                            2 result SRAMs
``botda``, one AND made OR  as above       NOT-EQUIVALENT        29 s
=========================== ============== ===================== =========

Both were compared with ``scan_en`` and ``test_mode`` held at 0, from two
cycles of reset, with the scan outputs left out. The top's proof takes the
partitions at their pins, so together with the partition's own proof it
covers every level.

3 Not checked
=============

Scan mode is not compared by these proofs. The scan shift simulation of
r09 covers the chains.
