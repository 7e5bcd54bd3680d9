Release 1.0: SIGNOFF PASS at every level
========================================

Release 1.0 is commit 6eeab55. The release run was ``make signoff RELEASE=1 SIGNOFF_JOBS=8`` in
a clean clone of that commit with an empty build folder (layout at the pinned four threads, the
two partitions side by side). It rebuilt every level from the RTL,
ran ``signoff run signoff/NAME.toml -j 8 --release`` at mask_slice, fragment_writer and
rop_backend in turn, then the project's checks and the hand-off. Every step passed (14 of 14),
signoff/pending was empty, and the whole run took 2 hours 10 minutes.

======================================= ======== ============
step                                    result   time
======================================= ======== ============
layout of all three levels              pass     752 s
top extraction                          pass     29 s
sign-off, mask_slice, release bars      PASS     1,041 s
sign-off, fragment_writer, release bars PASS     1,464 s
sign-off, rop_backend, release bars     PASS     3,169 s
scan shift, mask_slice (6 chains)       pass     93 s
four-state after reset, mask_slice      pass     1 s
scan shift, fragment_writer (9 chains)  pass     182 s
four-state after reset, fragment_writer pass     1 s
scan shift, rop_backend (41 chains)     pass     943 s
four-state after reset, rop_backend     pass     3 s
flat timing                             pass     58 s
targets                                 pass     4 s
hand-off                                pass     34 s
======================================= ======== ============

Verdicts
--------

The last lines of the three sign-off runs::

    SIGNOFF PASS mask_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fragment_writer: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rop_backend: 31 passed; not applicable: frozen, antenna, faults

The top's checks, in the order they finished::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 72 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  bench        16 of 16 items passed, 463 s
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 499 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  corners      11 of 11 items passed, 518 s
    PASS  crossings    6 of 6 items passed, 524 s
    PASS  rtl          6 of 6 items passed, 684 s
    PASS  coverage     3 of 3 items passed, 705 s
    PASS  macros       15 of 15 items passed, 886 s
    PASS  power        4 of 4 items passed, 960 s
    PASS  lvs          7 of 7 items passed, 1091 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  routing      6 of 6 items passed, 1441 s
    PASS  constrained  19 of 19 items passed, 1622 s
    PASS  clocks       16 of 16 items passed, 1622 s
    PASS  exceptions   3 of 3 items passed, 1622 s
    PASS  sdc          23 of 23 items passed, 1627 s
    PASS  mutants      2 of 2 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 3158 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       38 of 38 items passed, 0 s

Each run now holds the rebuilt check, which compares the committed abstracts under views/ with
the ones the release built (4 of 4 at each partition, 8 of 8 at the top), and the record check,
whose figures all lie within 2% of runs/signoff.csv. The top's levels check (2 of 2) ties it to
the partitions' whole runs on the same GDS and RTL.

================= ============= ============= ============ ============ ======== ========== ========
level             setup SS      setup FF      hold SS      hold FF      drop     placed     power
                  func / shift  func / shift  func, shift  func, shift           cells
================= ============= ============= ============ ============ ======== ========== ========
mask_slice        +37.8 /       +176.4 /      +37.3,       +12.6,       0.348%   24,093     32.7 mW
                  +3,602 ps     +3,780 ps     +37.3 ps     +12.6 ps
fragment_writer   +91.0 /       +206.8 /      +26.5,       +6.2,        0.466%   35,054     51.1 mW
                  +3,701 ps     +3,832 ps     +22.6 ps     +6.2 ps
rop_backend       +33.2 /       +269.8 /      +26.3,       +7.9,        1.98%    41,015     226.0 mW
                  +768.6 ps     +892.3 ps     +26.3 ps     +7.9 ps
================= ============= ============= ============ ============ ======== ========== ========

Router markers and DRC violations are zero at every level, and LVS passes. Coverage is 99.5% of
lines and 99.5% of branches at the slice, 98.1% and 98.6% at the writer, and 99.5% and 99.3% at
the top. The mutant draws caught 30 of 30 at the slice (19 of 20 control), 29 of 30 at the writer
(20 of 20 control) and 28 of 30 at the top (20 of 20 control). The survivors, as the runs name
them::

    mask_slice       survivor 95 (control): rtl/slice_fill_evict.sv:230: 'state == FILL_WRITE' stuck at 1,
                     in the logic of u_engine.writeback_waits
    fragment_writer  survivor 6 (all): rtl/clock_gate.sv:9: g_slice[0].u_queue.g_entry[0].u_gate.clk inverted
                     at pin CLK of u_output_queue.g_info[33].u_gate.u_icg
    rop_backend      survivor 7 (all): rtl/top_color_staging.sv:49: u_writer.u_retire.color_rd_valid stuck at 1
                     in 'station_valid | color_rd_valid', in the logic of u_color_staging.u_staging_gate.enable
    rop_backend      survivor 9 (all): rtl/slice_fill_evict.sv:123: u_slice0.u_engine.rx_count[0] stuck at 1
                     in 'rx_count == 4'd9', in the logic of u_slice0.u_engine.state

They are the early write-back, the half-cycle-early queue write, the staging gate enable and the
early fill closing that the integration notes list, and none of them changes a port.

Flat timing
-----------

``make flat-timing`` on the release's final netlists and sign-off parasitics of all three levels,
each slice instance in its own placement, one session a mode and corner::

    mode   corner analysis       WNS ns       TNS ns    hold ns  hold TNS ns
    func   SS     flat           0.0174       0.0000     0.0263       0.0000
    func   SS     views          0.0288       0.0000     0.0263       0.0000
    func   FF     flat           0.2452       0.0000     0.0069       0.0000
    func   FF     views          0.2611       0.0000     0.0078       0.0000
    shift  SS     flat           0.7686       0.0000     0.0263       0.0000
    shift  SS     views          0.7686       0.0000     0.0263       0.0000
    shift  FF     flat           0.8923       0.0000     0.0069       0.0000
    shift  FF     views          0.8923       0.0000     0.0078       0.0000

    flat timing: PASS

The worst paths by group, from the report's worst twenty of each (worst five for hold):

============== ============= ========== ===============================================================
mode, check    group         worst      worst path
============== ============= ========== ===============================================================
func SS setup  clk           +17.4 ps   ``rop_ready`` to the writer's output-queue register file 4
func SS setup  reg_clk       +2,504 ps  ``reg_req`` to the register port's address register
func SS setup  path delay    +768.6 ps  register port write data (reg_clk) to the control registers
                                        (clk), under the 1 ns bound of the crossing
func FF hold   clk           +6.9 ps    writer color merge to a slice queue entry inside the writer
func FF hold   reg_clk       +7.8 ps    ``reg_wdata[19]`` to the register port
shift SS setup clk           +4,050 ps  ``scan_in[34]`` into the L2 link's receive buffer
shift FF hold  clk           +6.9 ps    as in func
============== ============= ========== ===============================================================

These are the paths of runs/flat_timing_2.rst, whose record explains the ``rop_ready`` path.

Targets
-------

``make targets`` passed every target::

    TARGET start_utilization_mask_slice_pct 52.6 52+-2 PASS
    TARGET start_utilization_fragment_writer_pct 52.5 52+-2 PASS
    TARGET outline_aspect 2.000 2.0+-0.1 PASS
    TARGET channel_u_slice0_u_slice1_um 11.88 <=12 PASS
    TARGET edge_trunk_north_um 24.28 none PASS
    TARGET edge_trunk_south_um 23.76 none PASS
    TARGET slvt_share_chip_pct 3.6 <=35 PASS
    TARGET boundary_skew_u_writer_SS_ns -0.013 +-0.030 PASS
    TARGET boundary_skew_u_writer_FF_ns -0.003 +-0.030 PASS
    targets: PASS

All four channels read 11.88 um, the SLVT shares are 5.6%, 0.3% and 1.5% by level, and the
boundary skew of the slices lies between -11 and -4 ps at both corners.

Scan and reset
--------------

Every chain flushed through the final netlists from an unknown start: 6 of 6 in the slice (1,084
cycles), 9 of 9 in the writer (1,469) and 41 of 41 across the top (1,556). The four-state checks
found no unknown control output after reset (10 outputs for 64 cycles in the slice, 5 for 100
cycles at the top after a 15 ns reset).

Hand-off
--------

In the release run ``make handoff`` packed 30 files from the release's own build, with a
manifest that names the commit (6eeab55, tree clean) and each file's stage and checksum. For
each of rop_backend, mask_slice and fragment_writer it holds the GDS, the final netlist, SPEF at
SS and FF (one extraction, since the PDK has one set of extraction rules), the LEF, Liberty at
SS, TT and FF, and the func and shift SDC.

The flat timing report was not yet among those files. Commit 042888a adds it (the summary and
the setup and hold reports of each mode and corner). In the release clone, moved to that commit
with its build kept, ``make flat-timing`` gave the same summary as above, and ``make handoff``
then packed 39 files with every layout stage up to date. Without a flat timing stamp it stops
with "no finished run of flat-timing made it", which was seen once. That manifest is committed
as runs/release_1_0_manifest.csv.

Same layouts as the earlier runs
--------------------------------

The release's DEF, final netlists, parasitics and partition views are bit-identical to those
that the earlier sign-off runs judged (runs/signoff_mask_slice_3.rst,
runs/signoff_fragment_writer_5.rst, runs/signoff_rop_backend_5.rst), apart from the views'
first line, which now names their generator. The GDS files have the same size, and only their
library and structure date records differ. The sign-off figures above equal those runs' to the
last digit.

README against the release
--------------------------

Each measured figure of the README's targets table was compared with the release's reports, and
every one matches.

=============================== ======================================== ==================================
README row                      release figure                           where
=============================== ======================================== ==================================
sign-off verdict                30, 30 and 31 checks passed              the three runs' last lines
setup at SS                     37.764, 91.028 and 33.193 ps             sign-off setup_slack_ns
hold at SS and FF               12.640, 6.181 and 7.943 ps at FF         sign-off hold_slack_func/shift_FF
flat timing                     +17.4 ps setup, +6.9 ps hold             flat timing summary
register-port clock             clocks 16 of 16, crossings 6 of 6        top sign-off
scan shift                      56 chains flush, 768.649 ps shift setup  scan shift, setup_slack_shift_SS
throughput, latencies           1,000 quads, 10 cycles, 2 cycles         bench_quads_per_kcycle and the two
                                                                         latency figures
static IR drop                  1.980%, 0.348% and 0.466%                sign-off ir_drop_pct
SLVT cells                      5.6%, 0.3%, 1.5%, 3.6%                   make targets
cells                           24,093, 35,054, 41,015 (172,441 in all)  sign-off placed_cells
outline                         500.0 x 250.0 um                         die_width_um, die_height_um
start utilization, channels,    52.6%, 52.5%, 11.88 um, -13 to -3 ps     make targets
skew
DRC and LVS                     0 violations, LVS pass, 0 router markers the three runs
=============================== ======================================== ==================================

Not checked
-----------

The release ran once, at four threads for the layout, and its repeatability at other thread
counts was not tried. Sign-off's DRC ran on its sampled windows (36 of 160 at the slice), as in
every run. The memories have typical views only, so every figure that involves them is an
estimate.
