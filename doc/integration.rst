Bidarka-ROP integration
=======================

Bidarka-ROP (``rop_backend``) is the 8x MSAA coverage-mask backend of one render-output
partition of a desktop GPU, in ASAP7 at 1.0 GHz. It takes one quad a clock on its west edge,
merges the quad's coverage into the fragment masks that it keeps for recent tiles, and sends
one 384-bit write per quad to the render output on its east edge, where it also exchanges mask
lines with L2. A 528-bit read-return bus from L2 to the shader engine passes through it from
the south edge to the north edge.

The ports, protocols and control registers are defined in the Bidarka-ROP interface and the
design behind them in the Bidarka-ROP plan. These notes cover what the chip needs to place,
connect, supply and time the block.

The top's outline is 500 x 250 um. Each layout figure below names the run that made it, and
the few that come from the earlier 500 x 225.72 um layout are marked as such. Testbench
figures come from simulation of the RTL and do not depend on the layout.

Outline and placement
---------------------

===================== ==================================================================
item                  value
===================== ==================================================================
outline               500 x 250 um (125,000 um2), 2:1 east to west, ten bump pitches by
                      five
routing layers        signals on M1 to M7 (M7 vertical) and the supply mesh on M8 and M9,
                      with the partitions on M1 to M6
partitions            four ``mask_slice`` (``u_slice0`` to ``u_slice3``), one
                      ``fragment_writer`` (``u_writer``)
macros                30: 16 fakeram_256x128 and 4 fakeram7_128x64 in the slices, 6
                      fakeregfile_64x64 in the writer, 4 fakeregfile_64x64 for color
                      staging in the top
cells                 placed, taps and fill aside: slice 24,093 each, writer 35,054, top
                      41,015 (runs/cells_by_class.rst and the whole sign-off runs)
===================== ==================================================================

The slices are placed in two rows between a south and a north edge trunk, with the spine
between the rows. The writer is placed at the east edge, with the color staging register
files in the north-east corner above it and the L2 link in the south-east corner below it.
The top-level front end, dispatch queues, retire router, register block and reset
synchronizers are in the west strip. The zones below are computed from the floorplan script
(flow/rop_backend.tcl) and the partition sizes (slice 155.52 x 95.04 um, writer 95.04 x
140.40 um), and the final layout may differ from them by a site or a row.

=========================== ======================= ======================
zone                        x (um)                  y (um)
=========================== ======================= ======================
west strip                  0 to 62.15              0 to 250
south trunk                 62.15 to 385.07         0 to 23.76
south slice row             62.15 to 385.07         23.76 to 118.80
(``u_slice2`` MX,
``u_slice3`` R180)
spine                       62.15 to 396.95         118.80 to 130.68
north slice row             62.15 to 385.07         130.68 to 225.72
(``u_slice0`` R0,
``u_slice1`` MY)
north trunk                 62.15 to 385.07         225.72 to 250
column channel              217.67 to 229.55        23.76 to 225.72
east channel                385.07 to 396.95        54.54 to 194.94
writer                      396.95 to 491.99        54.54 to 194.94
east strip                  491.99 to 500           54.54 to 194.94
staging corner              385.07 to 500           194.94 to 250
L2 link corner              385.07 to 500           0 to 54.54
=========================== ======================= ======================

The spine and the column channels are 11.88 um wide. The edge trunks are 23.76 um (south)
and 24.28 um (north), because they hold the read-return bus stations with their port buffers
beside the repeaters of the long trunk nets. The 8 um east strip has its own rows, with a
buffer for each render-output port between the writer's pin and the die edge.

Pins
----

Each signal pin is on the edge of its interface. West and east pins are on the horizontal
layers M4 and M6, at least two tracks apart, and north and south pins on M7.

======= ========================================= ====== ===================================== =====
edge    ports                                     layer  where (um)                            pins
======= ========================================= ====== ===================================== =====
west    ``clk``                                   M4     y = 125.0, the height of the spine    1
west    ``reg_clk``                               M4     y = 105.0                             1
west    ``quad_*``, ``ret_*``, the register port, M4, M6 along the whole edge                  490
        ``rst_n``, ``reg_rst_n``, ``scan_en``,
        ``test_mode``, ``scan_in``, ``scan_out``
east    ``rop_*``                                 M4, M6 y = 54.54 to 194.94, beside the       446
                                                         writer
east    ``l2_*``                                  M4, M6 y = 0 to 54.54, below the writer      260
south   ``rrb_in_data[511:0]``,                   M7     x = 139.28 to 307.92                  528
        ``rrb_in_ctl[15:0]``
north   ``rrb_out_data[511:0]``,                  M7     the same x as each bit's ``rrb_in``   528
        ``rrb_out_ctl[15:0]``
======= ========================================= ====== ===================================== =====

The read-return bus pins stand 0.32 um apart (five M7 tracks), data bits 0 to 511 and then
control bits 0 to 15 from west to east, in a band centred on the column channel between the
slice columns, so over the inner halves of the slices. Each bit enters and leaves at the same
x and runs straight up on M7. The flow places the west and east pins within their
stretches, and their final positions, like those of the bus pins after track snapping, are
in the final layout (build/rop_backend/final/rop_backend.def).

Clocks
------

Both clocks enter as plain ports on the west edge. The block has no clock generator or
divider, and all registers are clocked on the rising edge.

=========== ================ ================= ================= ==================================
clock       source           func              shift             relation
=========== ================ ================= ================= ==================================
``clk``     chip, west pin   1.0 ns (1.0 GHz)  10 ns (100 MHz)   core, slices and writer
``reg_clk`` chip, west pin   5.0 ns (200 MHz)  10 ns (100 MHz)   register port only, asynchronous
                                                                 to ``clk``
=========== ================ ================= ================= ==================================

In shift the tester drives both clocks at 100 MHz. The constraints carry 30 ps of setup and
10 ps of hold uncertainty on each clock in both modes, and the jitter of the chip's clock
source must fit inside them. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, with 5%
OCV on cells and nets and 10% on the macros, whose views are typical only.

The clock enters at the height of the spine, and the top-level tree runs east along the
spine to the five partition clock pins and the top's regions. The tree is balanced against
the partitions' insertion delay, so that the port registers on both sides of each boundary
see little skew. Even so, the first flat timing found -51 ps of boundary skew at the writer
(see Views and flat timing). Clock gates are integrated clock-gate cells with their test
enable on ``scan_en``.

The port budgets count from the mean clock arrival at the block's registers, not from the
``clk`` pin. The chip must therefore add the block's insertion delay when it balances ``clk``
to the neighbours' registers.

====================================== =====================================
insertion delay, ``clk`` pin to the    443 ps at SS and 276 ps at FF
mean register arrival                  (sign-off's clock arrival, release 1.0)
clock skew, port skew                  25.4 ps, 16.8 ps at SS (release 1.0)
====================================== =====================================

The figures come from the top's sign-off run in release 1.0 (runs/release_1_0.rst).

Port budgets
------------

The budget of a port is the part of the clock period that lies outside the block. For an
input it is what the neighbour may spend from the clock edge to the pin (its clock-to-output,
its wire and buffers, and its skew against the block's mean register arrival). For an output
it is what the neighbour may spend from the pin up to and including the setup of its capture
register. The budgets are the specification's limits (signoff/rop_backend.limits.toml).

================================ =========== ============== ==============================
ports                            clock       outside, max   neighbour
================================ =========== ============== ==============================
``quad_*``, ``ret_*``            ``clk``     0.45 ns        quad source, retire
                                                            acknowledge of the render
                                                            output
``rop_*``                        ``clk``     0.40 ns        render output
``l2_*``                         ``clk``     0.55 ns        L2 link partner
``rrb_*``                        ``clk``     0.50 ns        L2 slice (in), shader engine
                                                            (out)
``reg_req``, ``reg_write``,      ``reg_clk`` 2.0 ns of the  register master
``reg_addr``, ``reg_wdata``,                 5.0 ns period
``reg_ack``, ``reg_rdata``
================================ =========== ============== ==============================

The minimum is 0 on all ports. The block meets its hold with no delay outside it, and the
neighbour must meet hold at its capture registers. All ports, the clock pins included, are
timed with a BUFx4_ASAP7_75t_R driver and a 10 fF load, and a neighbour that loads an output
more, or drives an input more weakly, needs a buffer at the pin. The functional ports keep
these budgets in the shift mode.

A few ports need more than the table:

* The writer's ``rop_`` ports reach the east pins through one top buffer each, in the east
  strip. The writer's constraints give it 0.55 ns and leave 0.45 ns outside, which is the
  chip's 0.40 ns plus about 0.05 ns for the top's buffer and wire. ``rop_ready`` drives only
  the output queue's pop and the port register's enable.
* ``rop_kind[1]``, ``rop_pix[3]``, ``rop_pix[4]`` and ``rop_pix[10]`` are tied low in the
  writer and are constant at the port.
* ``reg_addr[1:0]`` is not read.
* ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en`` and ``test_mode`` have no
  budget. The two resets are asynchronous. Inside the block they are bounded at 1.0 ns from
  the pin to their first synchronizer flop, with no hold check.

The top meets its port budgets with +33.2 ps of setup at SS in func and +7.9 ps of hold
at FF in both modes (runs/signoff_rop_backend_5.rst).

Read-return bus
---------------

The bus carries 512 data bits and 16 control bits from the neighbouring L2 slice to the shader
engine. The block passes it through unchanged and does not interpret it. It has two pipeline
stations, ``u_bus_south`` in the south trunk and ``u_bus_north`` in the north trunk, and
``rrb_out`` follows ``rrb_in`` by two ``clk`` cycles.

============================== ======== ========= =============================================
figure                         limit    measured  source
============================== ======== ========= =============================================
``bus_latency`` (cycles)       4        2         testbench in the whole sign-off runs,
                                                  runs/signoff.csv
budget outside, each side      0.50 ns            signoff/rop_backend.limits.toml
============================== ======== ========= =============================================

The two station flops of a bit are placed directly over and under its pins, in six rows in
the middle of each edge trunk, and the bit runs between them on M7 over the slices. On the
way it passes one inverter, placed in the spine on the bit's M7 line, which splits the run
into two halves of about 107 um. The stations have no reset. ``rrb_out`` is unknown for two
cycles after power-up, and the bus keeps flowing through a reset of the block. The station
flops are scan flops on the top-level chains, so ``rrb_out`` carries scan data while the
chains shift, and the shader engine must ignore the bus in test mode.

Supply
------

Each rail has a separate 50 um bump grid. Measured from the block's lower-left corner, VDD
bumps are at x = 12.5 + 50i um and y = 12.5 + 50j um, and VSS bumps 25 um further in both
directions. That gives 10 columns of 5 bumps, 50 bumps a rail. Because the outline is ten
pitches wide and five high, all copies see the same bumps, whether the copies repeat east to
west at 500 um or north to south at 250 um. The chip's bump grid must keep this phase. The
phase is set twice, by ``first_bump`` in flow/rop_backend.tcl and by ``FIRST`` in
scripts/bump_sources.py, and the two must be changed together.

The top's M8 and M9 carry 2.0 um straps of both rails every 10 um, VDD at 2.5 + 10k um and VSS
at 7.5 + 10k um in both directions. A strap of each rail thus runs through each of its bump
rows (M8) and bump columns (M9), and the straps of the two rails are 5 um apart. M7 straps
join the mesh to the partitions' M6 strap pins and to the top's rows, and the staging
register files have M5 straps of their own. The block's supply pins are its M9 straps.

Sign-off feeds the grid at the bumps. Each bump is given as a pad-sized source on the M9 strap
under it, as points every 2 um along the strap over a 16 um pad. That makes 450 points a rail,
listed in signoff/rop_backend.bumps.toml, which is generated by scripts/bump_sources.py. The
16 um pad is the project's assumption, and the chip's pad size replaces it. The sources are
ideal, so the drop below counts from the bump down, and the drop in the bumps and package
belongs to the chip.

The static drop limit is 2.5% of each rail, 17.5 mV at 0.7 V. It is shared out as 2.0% for the
top's grid and 0.5% inside each partition, because a cell in a partition sees the top's drop
to the partition's pin plus the drop inside the partition.

=================== ======= ============================== ======================================
level               share   measured                       source
=================== ======= ============================== ======================================
``mask_slice``      0.5%    0.348%                         runs/signoff_mask_slice_3.rst
``fragment_writer`` 0.5%    0.466%                         runs/signoff_fragment_writer_5.rst
``rop_backend``     2.0%    1.98% on VDD, 1.83% on VSS     runs/top_drop.rst
=================== ======= ============================== ======================================

The power at the workload is 226.0 mW, 208.7 mW of it in the partitions and register
files (runs/signoff_rop_backend_5.rst). At 0.7 V that is about 323 mA, or about 6.5 mA
for each of the 50 bumps of a rail. The macro part of it rests on typical-only views and is
an estimate.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and need no timing relation to
either clock. No register has an asynchronous reset, so each reset passes two synchronizer
flops of each clock that it reaches, on both edges, before any register uses it.

============== ================ ========================= ======================================
pin            synchronized in  synchronizer              reaches
============== ================ ========================= ======================================
``rst_n``      ``clk``          ``u_core_reset``, then    the top's core logic and, as a
                                six registered copies in  registered synchronous ``rst_n``,
                                ``u_core_reset_fanout``   each of the five partitions
``rst_n``      ``reg_clk``      ``u_core_reset_seen``     the register port, which takes no
                                                          acknowledge while the core is in reset
``reg_rst_n``  ``reg_clk``      ``u_port_reset``          the register port
============== ================ ========================= ======================================

The chip must keep to these rules:

* A reset pulse lasts at least three cycles of the slowest clock that receives it, which is
  15 ns for both resets with ``reg_clk`` at 200 MHz (the Bidarka-ROP interface, Clocks, resets
  and test). A slower ``reg_clk`` lengthens it to three of its periods. Both clocks must run
  during the pulse, because all registers reset synchronously.
* **Integration requirement.** The chip must reset the L2 link partner's link state and the
  render output's retire tracking with the same ``rst_n``, because credits and tags from
  before the reset would otherwise overflow a buffer or retire the wrong tile (the
  Bidarka-ROP interface, Clocks, resets and test). The backend ignores ``ret_valid``,
  ``l2_rx_valid`` and ``l2_tx_credit`` while in reset, and both sides of the L2 link start
  with 8 credits after it.
* A reset of ``clk`` discards the cached masks, dirty lines included. Before a planned reset,
  software writes FLUSH (bit 0 of CTRL at 0x004) and waits until it reads 0.

During a core reset ``quad_ready``, ``rop_valid``, ``l2_tx_valid`` and ``l2_rx_credit`` are
low. The assertion reaches them a few cycles after the pin, through the synchronizer and the
reset registers, and the testbench checks them from the seventh ``clk`` cycle of a reset
(rop_backend testbench, Tolerances). A reset of ``reg_clk`` alone returns the register port to
idle and leaves the core and its registers unchanged. An access in flight at that moment may
or may not have been performed. The interface gives the full rules for register accesses
across either reset.

In ``test_mode`` the raw pins drive the synchronized resets, so that ATPG controls them. While
the chains shift the tester holds both resets high.

Scan
----

The design uses full scan with mux-D flops. The PDK's scan flop has only an inverted output,
so each stage of a chain inverts, and the shift test allows for each chain's parity. Chains
are stitched by location after the first placement, one set at each level, which fixes each
chain's members and ports. Once the clock tree is built, each chain is put in order of clock
arrival, latest first, so that a hop's capture flop is clocked no more than 5 ps after its
launch flop. Where a hop must still run to a later clock leaf, a lock-up latch (DLLx1,
transparent while its clock is low, on the launching leaf) holds the bit for half a shift
period. At a chain's head the latch hangs on the first flop's own leaf, where it adds its delay
to the scan input's minimum input delay. The latches add no shift cycle and leave each chain's parity as it is. The chain order
of each level is in its scan order report (``build/LEVEL/reports/scan_order_flops.rpt``: chain,
position, flop, clock leaf), not in the chain report of placement. Each chain stays in one
clock domain, and synchronizer flops are not scanned.

=========================== ========================= ===================== ============
level                       chains                    scan bits             clock
=========================== ========================= ===================== ============
``mask_slice``              6 in each of 4 copies     ``[23:0]``, slice k   ``clk``
                                                      at ``[6k+5:6k]``
``fragment_writer``         9                         ``[32:24]``           ``clk``
``rop_backend``             8                         ``[39:33]``           ``clk``
                                                      ``[40]``              ``reg_clk``
=========================== ========================= ===================== ============

That is 41 chains (``scan_chain_count`` in flow/LEVEL.tcl), each with a ``scan_in`` and a
``scan_out`` bit on the west edge. Each chain holds under about 1,500 flops, so a load at
100 MHz takes under 15 us (the Bidarka-ROP plan, Test).

In shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, and ``scan_in`` and
``scan_out`` have 5.0 ns outside the block on each side, half the period, for the tester and
the board (constraints/rop_backend.shift.sdc). ``scan_in[40]`` and ``scan_out[40]`` count
from ``reg_clk``, and the other 40 bits from ``clk``. In func, ``scan_en``, ``test_mode`` and
``scan_in`` must be held at 0, as the functional constraints assume, and ``scan_out`` carries
no meaning.

All 41 chains of the top's final netlist and all chains of the partitions flush
(``make scan-shift-LEVEL``). In shift the top meets setup with +769 ps at SS and hold with
+7.9 ps at FF (runs/signoff_rop_backend_5.rst).

Views and flat timing
---------------------

``make handoff`` collects the views of all three levels in build/handoff, with the top's flat
timing report and a manifest that gives each file's checksum and the stage and run that made it.
Flat timing must have run on the same layouts first (``make flat-timing``), since the hand-off
does not rerun it. The manifest of release 1.0 is runs/release_1_0_manifest.csv.

=============================== ==============================================================
level                           files
=============================== ==============================================================
``rop_backend``,                GDS, final netlist, SPEF for SS and FF (sign-off's own
``mask_slice``,                 extraction, from 1.2 on), LEF, Liberty at SS, TT and FF,
``fragment_writer``             stand-alone SDC for func and shift at SS and FF
``rop_backend`` flat timing     summary, and the setup and hold reports of func and shift at
                                SS and FF
=============================== ==============================================================

``make views-LEVEL`` writes each level's LEF and Liberty from its final layout and extracted
parasitics, under the functional constraints without their driving cells, and each Liberty
corner in a separate session. The top's views are written over the partitions' views of the
same corner. The chip places the block with the top's LEF and can time it early with the
top's Liberty views.

The partitions' abstracts serve the top-level build, and released copies of them (LEF and
Liberty at SS, TT and FF) are committed under views/mask_slice and views/fragment_writer. Each
file's first line names the script and make target that wrote it, and ``make released-views``
copies a fresh build over them. Sign-off at each level compares the committed copies with the
ones it has just built, so a stale copy fails the run.

The partitions' LEF is written in the SS session
and blocks the occupied layers, M1 to M6, except two M6 rows along the slice's long edges
(below 20 um and above 75 um of its height), which the top routes over. The partitions' M6
straps are their supply pins. One slice abstract serves all four placements (R0, MY, MX and
R180). With ``VIEW_STAGE=5_place`` the partitions' targets give early views from the
placement, which ``make handoff`` refuses.

The views are not for sign-off. In the first flat timing the hold inside a slice came out up
to 161 ps worse than its view gives at SS, and inside the writer 13.7 ps worse at FF
(runs/flat_timing_1.rst). A chip's sign-off must time the block flat, with the final netlists
and extracted parasitics of all three levels. ``make flat-timing`` does so in func and shift,
at SS and FF, flat and by views, one session each. It reads sign-off's netlists and
parasitics, or those that ``FLAT_NETLIST_<level>`` and ``FLAT_SPEF_<level>`` name (a ``%s``
there stands for the corner), and each slice instance reads the one slice SPEF.
``make targets`` then checks the plan's targets that sign-off does not measure, such as the
outline's aspect ratio and the writer's boundary skew.

==================================== ===================================================
flat timing                          result
==================================== ===================================================
earlier 500 x 225.72 um layout,      +3.8 ps setup at SS, hold -10.2 ps at FF in func
unfinished route                     and -35.1 ps at FF in shift, writer boundary skew
                                     -51 ps at SS against 30 ps (runs/flat_timing_1.rst)
500 x 250 um, commit eceb3ea         +17.4 ps setup at SS in func, hold +26.3 ps at SS
                                     and +6.9 ps at FF in both modes, boundary skew
                                     -13 to -3 ps (runs/flat_timing_2.rst)
==================================== ===================================================

Rate and latency
----------------

These figures come from the testbench runs within the whole sign-off runs (runs/signoff.csv).
The Bidarka-ROP plan (Throughput) gives the workload and L2 delay behind each rate.

================================================ ============ ============
figure                                           limit        measured
================================================ ============ ============
quads per 1,000 cycles, working set resident     at least     1,000
                                                 1,000
quads per 1,000 cycles, same location            none         1,000
quads per 1,000 cycles at a 7% miss rate         none         484
quads per 1,000 cycles at a 62% miss rate        none         78
quad latency to the writer input (cycles)        at most 12   10
read-return bus latency (cycles)                 at most 4    2
================================================ ============ ============

A quad that hits and is not held is offered on ``rop_valid`` 6 cycles after it reaches the
writer's input, so by cycle 16 after its accept cycle.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 keeps the function, the RTL, the outline, the pins and the top's port budgets of
release 1.0, and takes back most of the area that 1.0 spent on hold padding. For the chip, four
things change.

* **Views.** The partitions' Liberty views under views/ are renewed, and their LEF files are
  unchanged. Their hold arcs at the input pins are smaller, because the partitions now count on
  the top's real launch (next item). The top's LEF is unchanged and its Liberty views are written
  from the new layout.
* **Budgets.** Each partition input group has a minimum input delay taken from the earliest launch
  at the top (the Bidarka-ROP plan, Port budgets), 30 to 75 ps at the slice and -10 to 220 ps at
  the writer, where 1.0 had 0 everywhere. The maximums and the top's own budgets are as in 1.0.
  Hold across the partition boundaries is proven by flat timing at FF in both modes.
* **Scan order.** The chains keep their ports, members and lengths, but their order follows clock
  arrival, and lock-up latches (DLLx1) sit on the hops that must run to a later clock leaf: none in
  the slice, 9 in the writer and 8 at the top in the 1.1 build. The chain order is in each level's
  scan order report, and every chain flushes on the final netlists.
* **Constraints' form.** The hand-off SDC no longer sources the sign-off tool's helper. For each
  level, mode and corner (``LEVEL.MODE.CORNER.sdc``), ``make handoff-sdc-LEVEL`` writes the budgets
  as plain delays on the clock port, with the level's mean clock latency at that corner that they
  assume in a table at the head of the file (late arrival for ``-max``, early for ``-min``).
  ``make check-handoff-sdc`` times each level from the packed files alone and holds its slack at
  SS and FF to sign-off's within 10 ps.

Changes from release 1.4 to 1.5
-------------------------------

Release 1.5 mends one fault of the register port and keeps the outline, pins, port budgets,
registers and partitions of release 1.4. For the chip, three things change.

* **Register access across a core reset.** A register request that a ``reg_clk`` edge sampled
  while ``rst_n`` was low is now performed in the first cycle after the core leaves reset, as the
  Bidarka-ROP interface (First cycle after a reset) states. In 1.4 it was performed two to three
  ``reg_clk`` periods and three ``clk`` cycles after the release, so a counter read then counted
  the first quads, and a HOLD_INPUT write let 11 to 23 quads in where at most two may enter.
* **A new top.** The top is synthesized from the changed RTL and laid out again with the 1.4
  stages, and every mask of the top is new. A chip that taped out 1.4's top cannot take 1.5's as a
  metal change. The partitions are those of 1.4, with the same views, GDS and netlists.
* **Hand-off views.** Every file of the top in the hand-off is new, and the partitions' files are
  those of 1.4.

The interface also states more exactly eleven behaviours that it left to the reader (the order of
a slice's messages on the L2 link, the ways of a set in a flush, when a flush starts, and others).
None of them changes the design.

Changes from release 1.3 to 1.4
-------------------------------

Release 1.4 keeps the function, outline, pins and port budgets of release 1.3. Every level is laid out
again, because the layout stages now read the port budgets as sign-off does and repair the routed
layout on sign-off's extraction (the run record of port budgets and the routed repair, release 1.4).
For the chip, four things change.

* **New layouts of the partitions.** The slice and the writer are rebuilt with the 1.4 stages. Their
  pins, LEFs and port budgets are unchanged, and their Liberty views under ``views/`` are new. Both
  carry far fewer hold cells (slice 502 against 927, writer 1,234 against 2,835), and the writer keeps
  120 ps of setup in every stage so that its sign-off slack stays at 1.3's.
* **A new top.** Every mask of the top is new. Its repeater chains run through the channels around
  the blocks rather than over them, the stations' rows and two rows on each side are free of
  repeaters, and the top has about 60% fewer hold cells. A chip that taped out 1.3's top cannot take
  1.4's as a metal change. The spare groups follow the same rules on the new placement.
* **Hold at the ports.** The top's input ports and the staging files' write inputs are padded once,
  in the routed repair, to 5 ps on sign-off's extraction. A chip that times the top with its hand-off
  views sees the same port slacks as sign-off, within the few ps that the release record gives.
* **Hand-off views.** Every file of the top in the hand-off is new (netlist, DEF, GDS, LEF, timing
  views, SPEF and constraints), and so are the partitions' netlists, DEFs, GDS, SPEF and Liberty
  views. The partitions' LEFs are unchanged. The hand-off steps did not run in the 1.4 release, so
  it has no manifest (runs/release_1_4.rst).

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 is a new base layout of the top, with the function, outline, pins, port budgets and
partitions of release 1.2. For the chip, five things change.

* **A new base of the top.** Every mask of the top is new. The top is synthesized and built from the
  RTL of 1.2, so STATUS link quiet is ordinary logic in the base layers rather than a change in metal
  on spare cells, and its two registers sit in the scan chains like every other register, so the
  change's 39 cells are now covered by scan test. A chip that taped out 1.2's top cannot take 1.3's as
  a metal change.
* **New spares at the top.** The top's spare groups are placed afresh as the plan places them (the
  Bidarka-ROP plan, Spare cells), on the new placement. Their names and count follow the same rules,
  but their places and the nets that tie them differ from 1.2's. A later change in metal works on 1.3's
  spares with the procedure below.
* **Repeaters built to plan.** The top's long nets carry planned BUFx5_R repeaters, named
  ``plan_repeater*``, which the cells-by-class and power reports count as a class of their own, and
  far fewer repair buffers (the Bidarka-ROP plan, Repeater plan).
* **The partitions as they were.** The slice's and the writer's layouts, GDS and netlists are those of
  1.2, byte for byte. Their timing views are written again from sign-off's extraction of the same
  layouts, so the Liberty files under ``views/`` changed and their LEFs did not.
* **Hand-off views.** Every file of the top in the hand-off is new: netlist, DEF, GDS, LEF, timing
  views, SPEF and constraints. Of the partitions, only the Liberty views changed. The hand-off's SPEF
  files come from sign-off's extractor as in 1.2, and the layout flow now extracts with the same tool,
  so the flow's own timing of a final layout agrees with sign-off's within a few ps (the run record of
  the timing correlation under runs/).

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 keeps the outline, the pins, the port budgets and every function of release 1.1, and
adds one status bit and spare cells. For the chip, three things change.

* **STATUS bit 6, link quiet.** The bit reads 1 when the top's L2 transmit path holds no beat or
  flit and L2 has returned all 8 link credits (the Bidarka-ROP interface, Link quiet). It shows
  the link as it was two cycles before, reads 0 in reset and in the first two cycles after it,
  and can read 1 from the fourth cycle after the last credit pulse. A driver that powers L2 or
  the backend down sets HOLD_INPUT, waits for STATUS idle, writes FLUSH, waits for FLUSH to read
  0, and then waits for link quiet. Before 1.2 the last step had to be a guessed delay. The
  bench's link quiet run follows that sequence with L2's credits withheld.
* **Spare cells.** Every level carries groups of 17 spare cells and two tie cells (the
  Bidarka-ROP plan, Spare cells): 30 groups in each slice, 23 in the writer and 34 at the top,
  1.7%, 0.8% and 1.3% of the cell area placed before the tree and repair, and less of the final
  cell area (release record). The spares show in the netlists as cells named
  ``spare_G_*`` with inputs tied low and outputs open, and in the cells-by-class and power
  reports as a class of their own. Unused spare flops have no clock.
* **The top's final layout is an ECO.** The top of 1.2 is the base layout (the spares added to
  1.1's function) with link quiet made in metal and vias on 39 of the top's spare cells. No cell
  was added, removed, moved or resized, as sign-off's frozen check proves against the base's
  final layout (its DEF). The routed wires changed on M2 to M7 and the vias V1 to V6, so those
  masks differ from the base's, and the base layers (devices, M1 and below) do not. The
  partitions are the base's, and their views are unchanged from the base.
* **Two registers outside the chains.** The change's two registers are spare scan flops whose
  scan enable and scan input stay tied low, so they are not in any chain, the chains keep their
  lengths and order, and the change's logic (39 cells) is not covered by scan test. Joining them
  would lengthen one chain by a flop in metal and change the hand-off's chain description.

Requesting and proving a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of function after the base layers are fixed starts as an RTL change with its test,
like any other. Its synthesis then shows which registers are new and which registers' fan-in
changed, against the synthesis of the base (scripts/change_cones.py), and the change's stage
must match that list or it fails. The stage (flow/link_quiet_eco.tcl for link quiet) writes each
changed cone as an AND of literals of base registers and partition pins, taps each literal where
its signal comes nearest to the cone, and maps the tree onto the free spare NAND2, NOR2 and
inverters nearest to their inputs, with spare BUFx4 (or inverter) repeaters across longer
distances. New registers take spare flops, clocked from the nearest ungated leaf of their clock's tree. A spare's input leaves its tie net before it joins its new net, so no tie stays on
a reconnected pin. Only the nets whose pins changed lose their wires, and the router lays them
again, moving neighbours where it must.

The result is proved by sign-off at the top. Its configuration names the base's final layout
under ``[frozen]`` and keeps the base layers, placement, ports, pins, pin order and outline, so
any added, removed, moved or resized cell fails it. Its synthesized netlist is the new RTL's, so
its equivalence and RTL checks prove the changed netlist against the new function, and its
bench runs include the change's own test on the final netlists. In release 1.2 ``make signoff``
rebuilt the base in a tree of the base commit's files (``BASE_COMMIT`` in that release's Makefile)
and made the change from the current files, so both rebuilt from committed files. Release 1.2 and
its change still build that way from their own commit (4f3d47c). Release 1.3 is a base again, so
its Makefile builds the top directly and its sign-off configuration has no ``[frozen]`` section. A
change on 1.3's spares brings both back, with 1.3's commit as the base commit.

Weaknesses and open items
-------------------------

**Rate under misses.** The testbench measured a miss holding its slice for about 50 cycles. The
writer retires in slot order, so with 64 slots the other three slices stop about 64 cycles
after the miss. At a 7% miss rate the backend takes 484 quads per 1,000 cycles, about half its
rate with the working set resident (the Bidarka-ROP plan, Throughput). A slower L2 lengthens
each miss. More slots or hit-under-miss in the slice would raise the rate, and neither is
planned.

**Surviving mutants.** These changes to the RTL pass all testbench runs, because no port can
show them.

=================== ============================================= ==================================
level               mutant                                        source
=================== ============================================= ==================================
``mask_slice``      a dirty victim's write-back sent while its    rop_backend testbench, Not checked
                    fill is still outstanding, which carries the
                    same line
``mask_slice``      the fill engine taking a fill's last beat one rop_backend testbench, Not checked
                    cycle early, which still writes the whole
                    line
``fragment_writer`` an output-queue entry's clock gate inverted,  runs/signoff_fragment_writer_3.rst
                    so that the entry loads half a cycle early,
                    which no read can see
``rop_backend``     a wrong clock-gate enable of the staging      rop_backend testbench, Not checked
                    register files that still clocks every write
=================== ============================================= ==================================

The slice's sign-off draw in release 1.0 caught 30 of 30 mutants and 19 of 20 control mutants,
and the survivor is the early write-back above. The early fill closing and the staging gate
survived the top's draw, and the half-cycle queue write the writer's (runs/release_1_0.rst).

**Sign-off.** Release 1.0 rebuilt every level from a clean clone of commit 6eeab55, and
sign-off with its release bars passed at all three levels, mask_slice with 30 checks,
fragment_writer with 30 and the top with 31, with signoff/pending empty. Flat timing of the
three levels together meets setup and hold in both modes at both corners, and every target
passes (runs/release_1_0.rst).

**Other limits.** The macro views are typical only, so all timing and power figures that
involve a macro are estimates. The top's LEF and Liberty views are written by
``make views-rop_backend`` (which ``make handoff`` runs) from its final layout, one corner a
session.
