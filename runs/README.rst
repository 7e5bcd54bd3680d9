Runs
====

Each row is one run of the flow at four threads, named by its level and what changed. Setup is the
worst slack at SS, hold the worst slack at SS and at FF, both in ps and from the stage that the row
reached. Placement and global-route figures are estimates from placement or global-route wires, and
final figures come from extracted parasitics. Overflow is the count of gcell edges short of tracks,
after the global route's repair for the partitions and before it for the top (whose stage skips the
repair on an overflowed route). DRC counts the router's violations. Area is the standard-cell area
without fillers and taps. The runs come from the work tree on commits 497b8a0 to eceb3ea, and the
records beside this file cover each run that decided something. The top's two final rows with router
markers have no extracted figures, because the extractor keeps no parasitics for a layout with
shorts.

The partitions' macro views are typical only, so any figure that involves SRAM or register-file
timing is an estimate. All top figures rest on the partitions' abstracts (LEF and Liberty).

=========================================== ============ ======== ========= =============== ======== ========== ======== ==================================
run                                         stage        setup    TNS       hold SS / FF    overflow DRC        area um2 record
=========================================== ============ ======== ========= =============== ======== ========== ======== ==================================
mask_slice, straps to the die edge          route        +30.2    0         +18.7 / +10.6   0        45         3,521    slice_edge_pins.rst
mask_slice, straps to the core edge         final        +36.5    0         +29.6 / +9.2    0        0          3,918
mask_slice, port buffers, shift hold        final        +36.4    0         +22.2 / +1.3    0        0          3,937    partition_ports_and_shift_hold.rst
mask_slice, slew 50, M5 4.32, M6 band       final        +38.9    0         +36.9 / +12.4   0        0          4,021    partition_slew_drop_hold.rst
fragment_writer, hold cap 20%               cts          +33.3    0         -55.9 / -34.1   n/a      n/a        6,275    writer_hold_buffers.rst
fragment_writer, hold cap 40%               final        +59.3    0         +23.7 / +4.8    0        0          6,453
fragment_writer, staging port north         final        +97.0    0         +22.8 / +4.9    0        0          6,445    top_channels.rst
fragment_writer, result ports north, south  final        +48.6    0         +16.2 / +4.6    0        0          6,746    top_channels.rst
fragment_writer, port buffers, shift hold   final        +95.2    0         +23.9 / +4.6    0        0          6,525    partition_ports_and_shift_hold.rst
fragment_writer, drop, hold 11, pin band    final        +79.4    0         +30.7 / +8.0    0        0          6,632    partition_slew_drop_hold.rst
rop_backend, 450 um, no regions             place        +69.5    0         n/a             n/a      n/a        6,279    top_channels.rst
rop_backend, 450 um, trial route            global route -46.6    -158      n/a             32,523   n/a        6,279    top_channels.rst
rop_backend, 500 um, unit regions           global route n/a      n/a       n/a             28,151   n/a        7,673    top_channels.rst
rop_backend, bus under its pins             global route n/a      n/a       n/a             19,790   n/a        n/a      top_channels.rst
rop_backend, density 0.45                   global route -686     -40,098   -32.3 / -47.9   21,318   n/a        6,843    top_channels.rst
rop_backend, east strip without rows        global route -513.5   -28,184   -55.2 / -48.1   9,978    n/a        7,073    top_channels.rst
rop_backend, writer results north, south    global route -511.7   -48,722   -23.6 / -58.2   19,170   n/a        6,793    top_channels.rst
rop_backend, color station in the spine     global route -428.5   -61,325   -115.4 / -130.3 17,041   n/a        7,430    top_channels.rst
rop_backend, every port buffered            global route -635.0   -109,133  -82.4 / -84.6   99,790   n/a        7,264    top_channels.rst
rop_backend, partition ports, shift hold    global route -646.4   -116,505  -49.3 / -55.3   41,313   n/a        7,187    top_channels.rst
rop_backend, slice M6 rows, east end        global route -383.6   -17,005   -24.2 / -41.6   2,263    n/a        7,107    top_east_end.rst
mask_slice, ports renamed (ed3fab5)         final        +38.9    0         +36.9 / +12.4   0        0          4,021    signoff_mask_slice_2.rst
fragment_writer, wide M5 over the queue     final        +83.0    0         +23.9 / +7.2    0        0          6,708    signoff_fragment_writer_3.rst
rop_backend, regions legalized              global route n/a      n/a       n/a             2,380    n/a        n/a      top_regions_and_clocks.rst
rop_backend, regions end, clocks, rop nets  global route +21.5    0         +13.6 / +2.9    0        n/a        7,861    top_regions_and_clocks.rst
rop_backend, four router passes             final        n/a      n/a       n/a             0        224,551    7,861    top_trunks.rst
rop_backend, staging straps, fixes of run 1  final        n/a      n/a       n/a             0        222,446    7,917    signoff_rop_backend_1.rst
fragment_writer, two cuts under the files   final        +83.0    0         +23.9 / +7.2    0        0          6,708    signoff_fragment_writer_5.rst
rop_backend, 500 x 250, ECO on rop_ready    final        +30.6    0         +26.3 / +7.9    0        0          6,572    signoff_rop_backend_5.rst
=========================================== ============ ======== ========= =============== ======== ========== ======== ==================================

Whole sign-off runs are recorded beside this table. The partitions' first runs are
signoff_mask_slice_1.rst (22 checks pass), signoff_fragment_writer_1.rst (18 pass) and
signoff_fragment_writer_2.rst, which was stopped after it found the output-port net fault. Each
partition's row "port buffers, shift hold" and the row after it carry that fault. The placement
stage was mended, and the rows "ports renamed" and "wide M5 over the queue" come from rebuilt
layouts, whose whole runs (signoff_mask_slice_2.rst, signoff_fragment_writer_3.rst) pass. The top's
first whole run is signoff_rop_backend_1.rst (17 pass). The top of 500 x 250 um was built in a
scratch series recorded in top_route_500x250.rst. Its whole runs are signoff_rop_backend_3.rst (22
pass), signoff_rop_backend_4.rst (SIGNOFF PASS, layout of commit da8dd07) and
signoff_rop_backend_5.rst (SIGNOFF PASS, layout of commit eceb3ea). Release 1.0 rebuilt that
layout bit for bit from a clean clone and passed sign-off with its release bars at every level
(release_1_0.rst, whose figures the project README gives). Flat timing of that layout is flat_timing_2.rst, and the records top_drop.rst, top_hold.rst,
top_slew.rst, top_skew.rst and cells_by_class.rst give the cause and fix of each class of its
misses.

The slice's RTL changed between its first two rows (16,902 cells at placement in the first, 18,899 in
the second). The trial rows of the 450 um top in top_channels.rst are scratch sessions, not flow stages.
The top's rows with n/a in setup ran the global route's repair or were stopped during it, so no figure
before repair was kept.

Release 1.2 adds spare cells at every level and makes STATUS link quiet in metal at the top. Its
base is recorded in base_1_2.rst, with the layout builds that placed the spare groups, the change
in link_quiet_eco.rst, and the release run in release_1_2.rst. signoff.csv holds sign-off's main
figures, which its record check holds each run to and which its ``--record`` option writes.

Pictures of each level's placement are in runs/LEVEL/place.png (``make pictures``, which draws the
current build's placement).
