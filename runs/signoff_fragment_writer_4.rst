Sign-off of fragment_writer with the die-area goal
==================================================

``signoff run signoff/fragment_writer.toml -j 4`` on the layout that the flow builds at commit 7ab8614 and
that the flow rebuilt bit for bit at commit c7c3012 (every final file and view has the same
checksum), with the limits copied again at commit b3b8e4c, which add a goal of at most
13,500 um2 on the die area. The run took 41 minutes on four threads.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  electrical   13 of 13 items passed, 602 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  routing      6 of 6 items passed, 1617 s
    PASS  bench        15 of 15 items passed, 1821 s
    PASS  power        3 of 3 items passed, 2059 s
    PASS  ir           2 of 2 items passed, 2201 s
    PASS  clocks       10 of 10 items passed, 2248 s
    PASS  drc          3 of 3 items passed, 2329 s
    PASS  gatesim      24 of 24 items passed, 2370 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS fragment_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================== ==========================
figure                     value
========================== ==========================
die area                   13,343.6 um2
setup slack, SS func       +91.0 ps
hold slack, FF             +6.2 ps
static drop                0.384% (2.69 mV)
power                      51.1 mW
router violations          0
placed cells               35,054
========================== ==========================

The figures equal those of the last whole run, so the record check passed without a new
``--record``. Nothing was waived. The DRC deck ran on 36 windows of the die, as sign-off
chooses, and the markers of the rules that stock blocks break too were counted but not judged.
