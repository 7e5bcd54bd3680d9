Release 1.1: SIGNOFF PASS at every level, with the hold padding recovered
=========================================================================

Release 1.1 is commit bae366a. The release run was ``make signoff RELEASE=1 SIGNOFF_JOBS=8`` in
a clean clone of that commit with an empty build folder (layout at the pinned four threads, the
two partitions side by side). It rebuilt every level from the RTL, ran
``signoff run signoff/NAME.toml -j 8 --release`` at mask_slice, fragment_writer and rop_backend in
turn, then the project's checks, the hand-off and the figures of the recovery record. Every step
passed (18 of 18), signoff/pending was empty, and its steps took 4,094 s in all (68 minutes).

An earlier release run, on commit a17022c, failed at the top: its routing and DRC checks each
found one V6 cut spacing marker on one signal net, which the router had left through ten passes
and both ECO stages (``Violations left: 1 Cut Spacing on V6``). Every other step of that run
passed. Commit bae366a adds a stage at the top that routes again the nets that any marker names
(flow/route_clean.tcl). On that layout it took the one net's wires off and routed it again, and
the router's check then found no marker. The release was then run again from an empty build.

======================================= ======== ============
step                                    result   time
======================================= ======== ============
layout of all three levels              pass     317 s
top extraction                          pass     10 s
sign-off, mask_slice, release bars      PASS     523 s
sign-off, fragment_writer, release bars PASS     690 s
sign-off, rop_backend, release bars     PASS     1,535 s
scan shift, mask_slice (6 chains)       pass     41 s
four-state after reset, mask_slice      pass     1 s
scan shift, fragment_writer (9 chains)  pass     121 s
four-state after reset, fragment_writer pass     0 s
scan shift, rop_backend (41 chains)     pass     750 s
four-state after reset, rop_backend     pass     1 s
flat timing                             pass     39 s
targets                                 pass     2 s
hand-off                                pass     37 s
hand-off SDC against sign-off           pass     13 s
power and cells by class                pass     8 s
hold buffers by cause                   pass     5 s
top repair buffers by net group         pass     1 s
======================================= ======== ============

The layout step took 317 s from the empty build folder, against 752 s in the 1.0 run. Why it
was faster was not looked into; every stage ran through the flow's stage script and wrote its
stamp and log in that folder.

Verdicts
--------

The last lines of the three sign-off runs::

    SIGNOFF PASS mask_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS fragment_writer: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS rop_backend: 30 passed; not applicable: lock, frozen, antenna, faults

The lock check found no lock to compare in the release clone and was not applicable there. Run
alone afterwards in the same clone with the locked limits in reach
(``signoff run signoff/NAME.toml --only lock``), it passed at each level (3 of 3 items).

The top's checks, in the order they finished (the lock line is left out, since in the release clone it
had nothing to compare)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  crossings    6 of 6 items passed, 242 s
    PASS  corners      11 of 11 items passed, 242 s
    PASS  bench        16 of 16 items passed, 299 s
    PASS  rtl          6 of 6 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  power        4 of 4 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  routing      6 of 6 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  macros       15 of 15 items passed, 727 s
    PASS  clocks       16 of 16 items passed, 744 s
    PASS  constrained  19 of 19 items passed, 745 s
    PASS  exceptions   3 of 3 items passed, 745 s
    PASS  sdc          23 of 23 items passed, 747 s
    PASS  mutants      2 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       38 of 38 items passed, 0 s

The rebuilt check compared the committed abstracts under views/ with the ones the release built
(4 of 4 at each partition, 8 of 8 at the top), and they are the partition views of commit
e179b4d and f01f879. The record check found every figure within 2% of runs/signoff.csv.

Figures
-------

From each level's sign-off report (``report.json``), 1.0 from runs/release_1_0.rst:

================= ============= ============= ============ ============ ======== ========== ========
level             setup SS      setup FF      hold SS      hold FF      drop     placed     power
                  func / shift  func / shift  func, shift  func, shift           cells
================= ============= ============= ============ ============ ======== ========== ========
mask_slice 1.0    +37.8 /       +176.4 /      +37.3,       +12.6,       0.348%   24,093     32.66 mW
                  +3,602 ps     +3,780 ps     +37.3 ps     +12.6 ps
mask_slice 1.1    +44.9 /       +176.2 /      +27.2,       +9.8,        0.354%   20,954     32.64 mW
                  +3,675 ps     +3,826 ps     +18.1 ps     +9.9 ps
fragment_writer   +91.0 /       +206.8 /      +26.5,       +6.2,        0.466%   35,054     51.12 mW
1.0               +3,701 ps     +3,832 ps     +22.6 ps     +6.2 ps
fragment_writer   +120.9 /      +231.4 /      +21.6,       +8.8,        0.466%   29,363     50.81 mW
1.1               +3,709 ps     +3,849 ps     +21.6 ps     +8.8 ps
rop_backend 1.0   +33.2 /       +269.8 /      +26.3,       +7.9,        1.98%    41,015     226.05 mW
                  +768.6 ps     +892.3 ps     +26.3 ps     +7.9 ps
rop_backend 1.1   +62.8 /       +251.6 /      +27.9,       +7.8,        1.98%    34,937     225.17 mW
                  0.0 ps (*)    0.0 ps (*)    +27.9 ps     +7.8 ps
================= ============= ============= ============ ============ ======== ========== ========

(*) The top's shift setup reads 0.0 ps at every corner because of time borrowing, not a path
that lost its margin. Each of the top's seven chains whose first flop is clocked later than the
scan input's minimum has a head lock-up latch (``scan_lockup_N_0``), transparent while its clock
is low. The scan input's bit arrives 5,000 ps after the rising edge, while the latch is open, so
the timer borrows time at the latch (251 ps at ``scan_lockup_2_0``, 446 ps at the most) and
reports the path into it with a slack of exactly zero. The path out of the latch to its first
flop then meets setup with +4,426.7 ps at SS. Those numbers come from a timing session of the
release's final top layout with its SPEF and the shift SDC at SS, run after the release and not
part of it. Without the latches' endpoints, the worst shift path at SS in flat timing is the
register crossing at +757.2 ps, 11.4 ps below 1.0's +768.6 ps. Sign-off's slack check passes in
shift, but its ``setup_slack_ns`` for the top is 0.0, so the release bar "setup WNS at SS no more
than 5 ps below 1.0's" is met in func and is not met as sign-off reports shift.

Router markers and DRC violations are zero at every level, and LVS passes. The mutant draws caught
100% at the slice (95% of control), 96.7% at the writer (100% of control) and 93.3% at the top
(100% of control); the survivors are the four of 1.0, as the runs name them::

    mask_slice       survivor 95 (control): rtl/slice_fill_evict.sv:230: 'state == FILL_WRITE' stuck at 1
    fragment_writer  survivor 6 (all): rtl/clock_gate.sv:9: ... clk inverted at pin CLK of
                     u_output_queue.g_info[33].u_gate.u_icg
    rop_backend      survivor 7 (all): rtl/top_color_staging.sv:49: u_writer.u_retire.color_rd_valid stuck at 1
    rop_backend      survivor 9 (all): rtl/slice_fill_evict.sv:123: u_slice0.u_engine.rx_count[0] stuck at 1

Before and after
----------------

Hold and repair buffers from ``make power-classes`` (the cell classes of ``make cells``), the
rest from sign-off. The assembled block is the top with its four slices and the writer. Cell area
is sign-off's ``cell_area_um2`` (standard cells without filler and tap), and leakage is sign-off's
``leakage_power_mw`` for 1.1 and the class table's leakage for 1.0 (runs/recovery_1_1.rst).

================= ========= ======== ========= ======== ========= ========== ========= ==========
level             hold bufs          repair bufs        cell area um2        workload power mW
                  1.0       1.1      1.0       1.1      1.0       1.1        1.0       1.1
================= ========= ======== ========= ======== ========= ========== ========= ==========
mask_slice        4,013     941      1,042     979      4,027.1   3,768.8    32.656    32.643
fragment_writer   9,123     2,909    1,038     1,524    6,725.1   6,217.8    51.118    50.811
rop_backend, own  9,159     4,339    7,165     6,008    6,583.0   6,246.0    -         -
assembled         34,334    11,012   12,371    11,448   29,416.3  27,538.8   226.045   225.165
================= ========= ======== ========= ======== ========= ========== ========= ==========

Leakage (mW): slice 0.675 to 0.673, writer 0.787 to 0.791, the top's own cells 0.543 to 0.544.
The writer's leakage rose by 0.5%, because its setup repair keeps 100 ps and placed more repair
buffers; its workload power fell by 0.6%. Placed cells: 24,093 to 20,954 (slice), 35,054 to 29,363
(writer), 41,015 to 34,937 (top), 172,441 to 148,116 in the assembled block.

Each level's hold buffers by what they pad (``make hold-causes`` at FF; a buffer that pads ends of
more than one class counts in each):

================= ====== ============== ================= ====== =========
level             scan   port register  internal register macro  partition
================= ====== ============== ================= ====== =========
mask_slice        129    20             13                779    0
fragment_writer   1,292  1,326          175               116    0
rop_backend       868    2,181          158               1,131  1
================= ====== ============== ================= ====== =========

The slice's macros are its mask banks, whose inputs need about 50 ps of hold at every corner. The
top's macro buffers pad the staging register files. The top's port-register buffers pad its own
input ports, whose budgets stay as locked.

The top's repair buffers by net group (``make repeater-groups``): results west 1,258, L2 north
782, results east 593, L2 south 582, color to its station 574, dispatch 531, read-return bus 527,
west strip 329, scan 241, color onwards 237, results onwards 130, retire and control 93, link
corner 93, other 38; 6,008 in all against the repeater plan's 2,316 (the Bidarka-ROP plan,
Repeater plan, where each group's difference is explained).

Flat timing
-----------

``make flat-timing`` on the release's final netlists and sign-off parasitics of all three levels,
each slice instance in its own placement, one session a mode and corner::

    mode   corner analysis       WNS ns       TNS ns    hold ns  hold TNS ns
    func   SS     flat           0.0627       0.0000     0.0216       0.0000
    func   SS     views          0.0715       0.0000     0.0279       0.0000
    func   FF     flat           0.2491       0.0000     0.0075       0.0000
    func   FF     views          0.2500       0.0000     0.0075       0.0000
    shift  SS     flat          -0.0000       0.0000     0.0216       0.0000
    shift  SS     views         -0.0000       0.0000     0.0279       0.0000
    shift  FF     flat          -0.0000       0.0000     0.0075       0.0000
    shift  FF     views         -0.0000       0.0000     0.0075       0.0000

    flat timing: PASS

Setup at SS in func rose from +17.4 ps in 1.0 to +62.7 ps, and hold at FF is +7.5 ps in both
modes (1.0: +6.9 ps). The shift WNS of zero is the head latches' time borrowing described above.
Through the partitions' port groups the worst hold is +9.0 ps, at the writer's ``rop_`` group in
func and shift (the Bidarka-ROP plan, Port budgets; design review B1), and the next is +46.7 ps at
slice 2's ``res_`` group.

Targets
-------

``make targets`` passed every target. All four channels read 11.88 um, the start utilizations
are 52.6% and 52.5%, the SLVT shares are 6.2%, 1.6% and 1.9% by level and 4.3% in all, and the
boundary skew of all five instances lies between -22 and -15 ps at SS and FF.

Scan and reset
--------------

Every chain flushed through the final netlists from an unknown start: 6 of 6 in the slice, 9 of 9
in the writer and 41 of 41 across the top (1,556 cycles), in the order of each level's scan order
report. The four-state checks found no unknown control output after reset.

Hand-off
--------

``make handoff`` packed the release's files with a manifest that names commit bae366a with a clean
tree (runs/release_1_1_manifest.csv). Beside 1.0's GDS, netlists, SPEF, LEF, Liberty and flat
timing report, it holds the stand-alone SDC of each level, mode and corner. ``make
check-handoff-sdc`` timed each of them with only its level's hand-off files and found every slack
within 15 ps of sign-off's; the largest difference was the top's func setup at SS (-10.0 ps).

Not checked
-----------

The release ran once at four threads for the layout; repeatability at other thread counts was not
tried. Sign-off's DRC ran on its sampled windows, as in every run. The memories have typical views
only, so every figure that involves them is an estimate. The latch figures in the note on shift
setup come from a timing session outside the release run.
