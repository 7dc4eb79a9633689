===============================================================================
Alappuzha-BOTDA runs
===============================================================================

The following table lists the runs that decided something, newest last.
Setup is the worst slack at the slow corner, and hold the worst at the fast
corner, both in ns. Placement stages have ideal clocks and estimated wires,
routed stages extracted parasitics. Area is standard-cell area in um2.

====== ============ ============== ========= ====== ======== ======== ==== ========= ================================
Run    Level        Stage reached  Setup     TNS    Hold     Overflow DRC  Area      Note
====== ============ ============== ========= ====== ======== ======== ==== ========= ================================
r01    both         synthesis      n/a       n/a    n/a      n/a      n/a  281,765   ``TAPS`` = 4 chosen (partition)
r02    botda_fiber  placement      +0.925    0      -0.154   0        n/a  393,144   ``TAPS`` = 6, grid pitch, scan
r03    botda_fiber  GDS            +0.894    0      +0.088   1        0    355,508   ``TAPS`` = 4, tree skew bound
r04    botda        placement      +1.116    0      -0.182   0        n/a  461,210   Stand-in partition views
r05    botda_fiber  sign-off       +0.975    0      +0.084   0        0    353,461   SIGNOFF PASS, frozen outline
r06    botda        GDS            +1.033    0      +0.137   3,089    0    504,973   Flat timing passes, port rows
r07    botda        sign-off       +1.155    0      +0.128   3,158    0    506,522   SIGNOFF PASS
r08    both         checks         n/a       n/a    n/a      n/a      0    n/a       Extra DRC rules, strict antennas
r09    both         release        +1.155    0      +0.128   3,158    0    506,522   Release 1.0, clean checkout
r10    both         checks         n/a       n/a    n/a      n/a      n/a  n/a       Routed netlists proved equal
r11    botda_fiber  sign-off       +1.116    0      +0.087   3        0    357,981   Spares, reset tree, antennas
r11    botda        sign-off       +1.042    0      +0.087   3,697    0    516,563   Spares, reset tree, ECO
r12    both         release        +1.042    0      +0.087   3,697    0    516,563   Release 1.1, clean checkout
r13    both         record         +1.042    0      +0.087   3,697    0    516,563   Moved figures recorded
r14    botda_fiber  sign-off       +0.630    0      +0.087   n/a      0    357,981   Metal fix: ``FORMAT`` register
r14    botda        sign-off       +1.042    0      +0.087   n/a      0    516,563   Reassembled with the fix
r15    both         release        +0.630    0      +0.087   n/a      0    357,981   Release 1.2, clean checkout
r16    botda        sign-off       +0.687    0      +0.127   3,311    0    509,132   Release 1.3 top, record
r16    both         release        +0.687    0      +0.127   3,311    0    509,132   Release 1.3, clean checkout
r17    botda_fiber  sign-off       +0.246    0      +0.107   1        0    363,548   115 MHz grade partition, record
r17    botda        sign-off       +1.224    0      +0.129   2,001    0    529,707   115 MHz grade top, record
r17    both         release        +1.224    0      +0.129   2,001    0    529,707   Release 2.0, clean checkout
r21    botda_fiber  sign-off       +1.007    0      +0.077   n/a      0    358,578   Release 1.4 partition, record
r21    botda        sign-off       +1.070    0      +0.131   2,284    0    515,867   Release 1.4 top, record
r21    botda_fiber  sign-off       +0.170    0      +0.098   1        0    351,847   Release 2.2 partition, release
r21    botda        sign-off       +0.336    0      +0.137   723      0    504,144   Release 2.2 top, record
r22    botda        sign-off       +1.070    0      +0.131   1,983    0    515,867   Release 1.4 top, rings 5 um apart
r22    botda        sign-off       +0.337    0      +0.135   720      0    504,107   Release 2.2 top, rings 5 um apart
====== ============ ============== ========= ====== ======== ======== ==== ========= ================================

Each run has a record here (``rNN_*.rst``). ``signoff.csv`` holds the figures
of the last sign-off run of each level, which the sign-off command compares
with its next run.
