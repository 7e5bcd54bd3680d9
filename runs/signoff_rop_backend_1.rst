Whole sign-off run: rop_backend, first
======================================

``signoff run signoff/rop_backend.toml`` on the top's layout of commit a2e9433, whose global route was
clean after repair and whose detailed route stopped after four passes with 224,551 violations in the
router's own count (top_trunks.rst). Its GDS was merged with the partitions' GDS. The partitions are those of their
whole runs (signoff_mask_slice_2.rst, signoff_fragment_writer_3.rst). The run took 53 minutes.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
    FAIL  placement    4 of 5 items passed, 77 s
    PASS  design       14 of 14 items passed, 81 s
    FAIL  structure    5 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  bench        16 of 16 items passed, 155 s
    FAIL  crossings    5 of 6 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  macros       15 of 15 items passed, 269 s
    PASS  rtl          6 of 6 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 515 s
    FAIL  electrical   10 of 13 items passed, 518 s
    OPEN  slack        26 of 36 items passed, 524 s
    PASS  corners      11 of 11 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 786 s
    OPEN  lvs          1 of 3 items passed, 1181 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  power        4 of 4 items passed, 1190 s
    OPEN  ir           0 of 2 items passed, 1470 s
    OPEN  routing      4 of 44 items passed, 1474 s
    FAIL  exceptions   2 of 3 items passed, 2129 s
    PASS  clocks       16 of 16 items passed, 2131 s
    FAIL  constrained  17 of 19 items passed, 2132 s
    PASS  sdc          23 of 23 items passed, 2141 s
    OPEN  drc          2 of 68 items passed, 3190 s
    FAIL  levels       2 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rop_backend (not signed off): 17 passed; failed: structure, crossings, placement, electrical, constrained, exceptions, levels, record; open: routing, ir, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, faults

Figures (report.json of the run)
--------------------------------

================================= ===================================
setup slack, func, SS / FF        +52.7 / +268.9 ps
hold slack, func, SS / FF         +0.4 / -3.8 ps (rop_ready into the writer)
setup slack, shift, SS            -4,533 ps (scan_in[40] of the reg_clk chain)
router violations                 64,808 (sign-off's count, with 40 of its 44 rule items failing)
DRC markers                       337,709 judged (the deck ran on 310 of 1,550 windows)
static drop, fed at the bumps     6.45% (45.2 mV) at the staging register files, against 2.0%
power at the workload             230.1 mW, 208.7 of it in the partitions and register files
clock skew, port skew, slew       37.8 ps, 22.8 ps, 45.2 ps
coverage, mutants                 99.5% lines, 99.3% branches, 93.3% of mutants, 100% in control
================================= ===================================

What failed, and why
--------------------

* **routing, drc, lvs.** The layout carries the router's violations. The GDS merge also set the three
  mirrored slices off their places. The DEF reader took the partitions' LEF paths from the DEF's folder,
  found none, and placed empty dummies without their size. LVS found six cells that differ, and most of
  the front-end DRC markers (ACTIVE, GATE, GCUT) lie where a misplaced slice overlaps the top's cells
  near (226, 209) um. The GDS stage now passes absolute LEF paths (commit af57135).
* **ir.** The staging register files were fed only by the core straps that cross their M4 bars. They
  now get M5 straps of their own, as in the writer (commit a76bdb9).
* **slack.** In shift, the reg_clk chain's scan ports were timed against clk, so the register-port bound
  of 1 ns applied to them. They now count from reg_clk. The rop_ready input, kept from repair with the
  render-output nets, missed hold by 3.8 ps at FF. Only the outputs are kept now (commit 20d634d).
* **electrical.** 446 render-output ports meet the writer's pins 2 um from the edge, with no buffer of
  the top's own between, because the strip there has no rows and no supply. 37 pins reach 322.4 ps of slew
  against 320 ps, on the scan-enable tree and a repair buffer. Both are open.
* **structure, crossings, constrained, exceptions.** The register port's two ignored address bits, the
  writer's four tied-low outputs (as crossings and as unconstrained endpoints) and one register-port
  exception without its own reason. Each is listed or given its reason in the configuration and the
  constraints (commits e2f68e6, a76bdb9).
* **placement, levels.** Both passed, and failed only because the list of open items still named them.
* **record.** The top has no row in runs/signoff.csv, which is written once the other checks pass.
