Whole sign-off run: mask_slice, second
======================================

``signoff run signoff/mask_slice.toml --record`` on the slice's layout as rebuilt by ``make`` at commit
99cb739 (four threads). Its DEF is byte-identical to that of commit c3c2e92, whose whole run without
``--record`` also passed every check but the record (SIGNOFF OPEN, 27 passed).

Verdict
-------

::

    signoff 1.6d: mask_slice (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  macros       11 of 11 items passed, 77 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  crossings    2 of 2 items passed, 182 s
    PASS  bench        15 of 15 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 266 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  corners      11 of 11 items passed, 274 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  rtl          6 of 6 items passed, 376 s
    PASS  exceptions   3 of 3 items passed, 640 s
    PASS  constrained  19 of 19 items passed, 640 s
    PASS  clocks       10 of 10 items passed, 641 s
    PASS  sdc          20 of 20 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 831 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 913 s
    PASS  power        3 of 3 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1036 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mask_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (report.json of the run)
--------------------------------

================================= ===================================
setup slack, func, SS / FF        +37.8 / +176.4 ps
hold slack, func, SS / FF         +37.3 / +12.6 ps
setup slack, shift, SS            +3,602 ps (10 ns period)
hold slack, shift, SS / FF        +37.3 / +12.6 ps
router violations, DRC markers    0, 0 (18,967 markers of rules that stock blocks break are not judged,
                                  and the deck ran on 36 of 160 windows)
LVS                               7 of 7 items (metal and vias traced to the cells' pins, with no device
                                  extraction on this kit)
static drop                       0.348% (2.44 mV) against the slice's 0.5% share
power at the workload             32.7 mW, 27.9 of it in the five RAMs
clock skew, port skew, slew       17.5 ps, 7.4 ps, 45.3 ps
coverage, mutants                 99.5% lines, 99.5% branches, 100% of the first draw, 85% in control
================================= ===================================

Three control mutants survive and have no test yet: the scoreboard's ``count != 0`` guard on a
retire stuck at 1 (slice_scoreboard.sv, line 52), ``state == FILL_WRITE`` stuck at 1 in the
write-back wait of the fill engine (slice_fill_evict.sv, line 230), and ``merge_writes`` of the issue
stage stuck at 0 (slice_issue.sv, line 81).

The run wrote the slice's 35 main figures to runs/signoff.csv.
