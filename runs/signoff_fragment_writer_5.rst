Sign-off of fragment_writer with two cuts a crossing under its register files
=============================================================================

``signoff run signoff/fragment_writer.toml -j 8 --record`` on the writer built at commit da8dd07,
whose M4 supply bars of the six register files meet the M5 straps with two cuts a crossing
instead of five. The five-cut vias had an M4 pad of the bar's full 96 nm height, which breaks
M4.W.3; the writer's earlier run checked 36 windows of its die and missed them, and the top's
run found 182 (runs/signoff_rop_backend_3.rst). The run took 21 minutes on eight threads.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 222 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  bench        15 of 15 items passed, 585 s
    PASS  power        3 of 3 items passed, 711 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1040 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  clocks       10 of 10 items passed, 1165 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fragment_writer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ============================ ============================
figure                     five cuts (run record 4)     two cuts (this run)
========================== ============================ ============================
setup slack, SS func       +91.0 ps                     +91.0 ps
hold slack, FF             +6.2 ps                      +6.2 ps
static drop                0.384% (2.69 mV)             0.466% (3.26 mV)
power                      51.1 mW                      51.1 mW
router violations          0                            0
========================== ============================ ============================

The fewer cuts raised the drop inside the writer from 0.384% to 0.466%, against its
0.5% share. Timing and power are unchanged, because only the supply vias moved.
