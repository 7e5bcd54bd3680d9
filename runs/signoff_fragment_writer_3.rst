Whole sign-off run: fragment_writer, third
==========================================

``signoff run signoff/fragment_writer.toml --record`` on the layout of commit 5136b7d (rebuilt with
``make gds-fragment_writer views-fragment_writer`` at four threads). Its DEF and GDS are byte-identical
to those of commit c3c2e92, the first with the wider M5 straps over the output-queue register files.

Verdict
-------

::

    signoff 1.6d: fragment_writer (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  macros       7 of 7 items passed, 55 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  electrical   13 of 13 items passed, 308 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  routing      6 of 6 items passed, 746 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 847 s
    PASS  power        3 of 3 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1110 s
    PASS  exceptions   3 of 3 items passed, 1585 s
    PASS  constrained  19 of 19 items passed, 1588 s
    PASS  clocks       10 of 10 items passed, 1588 s
    PASS  sdc          20 of 20 items passed, 1590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fragment_writer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (report.json of the run)
--------------------------------

================================= ===================================
setup slack, func, SS / FF        +91.0 / +206.8 ps
hold slack, func, SS / FF         +26.5 / +6.2 ps
setup slack, shift, SS            +3,701 ps (10 ns period)
hold slack, shift, SS / FF        +22.6 / +6.2 ps
router violations, DRC markers    0, 0 (24,348 markers of 11 rules that stock blocks break are not judged,
                                  and the deck ran on 36 of 150 windows)
LVS                               7 of 7 items (metal and vias traced to the cells' pins, with no device
                                  extraction on this kit)
static drop                       0.384% (2.69 mV) against the writer's 0.5% share
power at the workload             51.1 mW, 40.1 of it in the six register files
clock skew, port skew, slew       30.1 ps, 14.5 ps, 44.7 ps
coverage, mutants                 98.1% lines, 98.6% branches, 96.7% of mutants, 100% in control
================================= ===================================

The one surviving mutant inverts the clock of one output-queue entry's clock gate
(``u_output_queue.g_info[33]``), so that the entry loads half a cycle early. Its only reader is the
port register, which loads an entry only from a queue that is not empty, and 64 retire credits keep
the queue under 64 writes, so no cycle both writes and loads one entry and no read can see the early
load. A probe for such a cycle never fired in any bench run. Only timing analysis sees the change.

The run wrote the writer's 35 main figures to runs/signoff.csv.
