Sign-off of the 500 x 250 um top: SIGNOFF PASS
===============================================

``signoff run signoff/rop_backend.toml -j 8 --record`` on the top built at commit da8dd07, with
the partitions that their own runs passed (runs/signoff_mask_slice_3.rst and
runs/signoff_fragment_writer_5.rst) and signoff/pending empty. It took 47 minutes on eight
threads. An earlier run on the same layout (runs/signoff_rop_backend_3.rst lists the one before
it) passed 28 checks and failed only ``levels``, because the writer had been rebuilt with two cuts
a crossing under its register files and its own run had not yet judged its GDS; that run also
left the writer's power out of the drop check.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  crossings    6 of 6 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 416 s
    PASS  electrical   13 of 13 items passed, 418 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  rtl          6 of 6 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 618 s
    PASS  bench        16 of 16 items passed, 635 s
    PASS  macros       15 of 15 items passed, 669 s
    PASS  gatesim      24 of 24 items passed, 748 s
    PASS  power        4 of 4 items passed, 896 s
    PASS  lvs          7 of 7 items passed, 956 s
    PASS  routing      6 of 6 items passed, 1093 s
    PASS  clocks       16 of 16 items passed, 1447 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  constrained  19 of 19 items passed, 1448 s
    PASS  sdc          23 of 23 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  mutants      2 of 2 items passed, 2113 s
    PASS  drc          3 of 3 items passed, 2791 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       36 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rop_backend: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ==================== ==================
figure                              this run             limit or goal
=================================== ==================== ==================
setup slack, SS, func / shift       +10.4 / +768.6 ps       met
hold slack, FF, func and shift      +11.4 ps              met
hold slack, SS                      +26.3 ps              met
static drop, VDD / VSS              1.98% / 1.83%        2.0%
router violations, DRC markers      0, 0                 none
clock latency, skew, port skew      443, 25.4, 16.8 ps
clock slew at registers, TT         38.7 ps              60 ps
placed cells                        43,422
power                               226.1 mW
die area                            125,000 um2          at most 125,000 um2
=================================== ==================== ==================

The figures are written to runs/signoff.csv. The drop is at slice 0's centre on VDD (13.86 mV)
and slice 3's on VSS (12.85 mV); the writer's centre reads 13.48 mV on VDD with its power counted.

Not checked in this run: the DRC deck ran on 250 of the die's 1,250 windows, as sign-off chooses,
and 277,596 markers of the rules that stock blocks break too were counted but not judged. Flat
timing of this layout, a check of the project's own, read -9.5 ps of setup at SS in func through
the writer's rop_ready input (runs/flat_timing_2.rst), which the next commit's ECO mends.
