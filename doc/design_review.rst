Bidarka-ROP design review
=========================

Before any design work, the Bidarka-ROP plan went to reviewers who had no part in it and
were given only the requirements and the plan. Their job was to break it. They worked
concrete cases through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and reported only the faults that they could show, each
with its failing case. The plan was then fixed. Rows R1 to R13 come from that review, and S1
to S3 from a second review of the plan. The fixes below are all in the Bidarka-ROP plan and
the Bidarka-ROP interface.

A row is marked covered only once its test or run exists and passes. Each status names the run
that shows it, either a record under runs/ or a figure in runs/signoff.csv. The testbench
entries named below (``test=...``) are run by sign-off's bench check on the RTL and by its
gate-level check on the netlists. The results of the protocol models are given in Protocol
models, Results. The four-state simulation has no record under runs/, so no status rests on
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 12 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A miss stalls all four slices. With one in-order dispatch queue and four credits a
       slice, a miss in slice 0 blocks the queue head within about 16 cycles, and a fill
       of 16 beats of 32 bits plus the L2 round trip limits cold traffic to 0.4 quads a
       clock.
     - serious
     - A 16-entry dispatch queue for each slice after slot allocation, a 64-bit slice L2
       port, fill first with the dirty victim parked in a write-back buffer. Throughput is
       measured with a resident working set, and the plan states the rate for a given
       miss rate.
     - ``test=workload``, ``test=miss``, message model (``make model``)
     - open, as a stated weakness. At a 7% miss rate the testbench measures 484 quads per
       1,000 cycles (``bench_low_miss_quads_per_kcycle`` in runs/signoff.csv), because a
       miss blocks its slice and the writer retires in order, so the other slices stop
       behind it. The workload and miss runs pass (runs/signoff_rop_backend_1.rst).
   * - R2
     - The quad behind a miss compares a stale tag. Two quads of a new tile arrive back to
       back, the second reads the tags before the fill, misses again and fills the tile
       into the second way, so the tile is valid twice. A quad to the victim tile gets a
       stale hit and merges into the wrong line.
     - serious
     - Quads behind a miss that have read the tags are squashed and issue again from the
       slice's input queue after the fill.
     - pipeline model (``make model``), ``test=miss`` with both orders
     - covered by the miss run (runs/signoff_rop_backend_1.rst) and the pipeline model
   * - R3
     - The slice-to-writer result path needs 140% of the period (40% in the slice, 60% in
       the top, 40% in the writer). The writer's ``rop_`` outputs would leave the top
       170 ps after the chip's 400 ps.
     - serious
     - A result station in the trunk (writer input in cycle 10 of 12). The writer sits at
       the east edge, and its ``rop_`` budget is the chip's 0.40 ns plus 0.05 ns of top
       wire, 0.55 ns inside.
     - partition timing at each level, flat timing at SS and FF with the slice in all four
       placements
     - covered. Flat timing with all four slice instances flat, on sign-off's parasitics of
       every level, meets setup and hold in func and shift at SS and FF (+17.4 ps setup at
       SS, +6.9 ps hold at FF), and the boundary skew is within 30 ps at every instance
       (runs/flat_timing_2.rst).
   * - R4
     - The six output-queue macros hold only the 384 data bits, so the address, tag and
       kind of 64 queued writes have nowhere to go.
     - minor
     - A 64-entry flop queue beside the macros, counted in the writer's size.
     - ``test=backpressure``
     - covered by the back-pressure run, which took 128 quads with ``rop_ready`` low
       (``bench_backpressure_quads`` in runs/signoff.csv)
   * - R5
     - A reset of ``clk`` alone leaves the L2 credits and the retire tags out of step with
       neighbours that keep running. The top ends with more transmit credits than L2 has
       room for, and stale acknowledges drive a reused scoreboard count below zero. The
       8-bit tag has no spare bit for an epoch.
     - serious
     - An integration requirement to reset the L2 link partner's link state and the
       render output's retire tracking with ``rst_n``. The backend ignores those inputs
       while in reset, and the testbench models reset with ``rst_n``.
     - ``test=reset_core``
     - covered by the core reset run (runs/signoff_rop_backend_1.rst)
   * - R6
     - Valid and dirty bits in the tag RAM are never reset. The four-state run reads
       unknowns, a gate-level run from all ones evicts lines that were never written, and
       a ``clk`` reset in mid-traffic leaves stale masks valid.
     - serious
     - Valid, dirty and LRU are flops reset with the core, and the tag RAM holds tags only.
       A ``clk`` reset discards the cached masks, and FLUSH writes dirty lines back before
       a planned reset.
     - four-state run, gate-level runs from all ones, ``test=reset_core``
     - covered, except for the four-state run. The gate-level check passes every run on
       the final netlists of all three levels from three random starts and from all ones
       (runs/signoff_mask_slice_2.rst, runs/signoff_fragment_writer_3.rst,
       runs/signoff_rop_backend_1.rst), and the core reset run passes.
   * - R7
     - The register port can acknowledge during a core reset. The core raises its
       acknowledge at one edge and ``rst_n`` falls 0.2 ns later, and in about one case in
       five a ``reg_clk`` edge catches the acknowledge, so ``reg_ack`` rises with zero
       data while the core is in reset.
     - serious
     - ``rst_n`` is also synchronized into ``reg_clk``. The register side drops an
       acknowledge in flight and performs the pending access after the core leaves reset.
     - ``test=reset_core``, ``test=reset_reg``
     - covered by the core and register reset runs (runs/signoff_rop_backend_1.rst)
   * - R8
     - The latency figure grows with queue occupancy. Once the input queue has filled
       after any stall, each quad waits its depth and the figure reads 13 or more.
     - serious
     - The 12-cycle bound and ``quad_latency_max`` count a quad that finds the queues
       empty, hits and is not held. Queue wait is reported separately.
     - ``test=workload``
     - covered, with a quad latency of 10 cycles (``bench_quad_latency_max`` in
       runs/signoff.csv)
   * - R9
     - The outline cannot be 400 x 210 um. Two slice rows and three 12 um channels need
       226 um, 2:1 then needs about 450 um, and bumps that alternate east to west on a
       50 um pitch repeat only every 100 um.
     - serious
     - About 2:1 at 226 um high, with each rail on a separate 50 um bump grid and the two
       grids staggered, so the pattern repeats every 50 um and the width is a whole number
       of pitches. The measured top logic then widened the die from 450 to 500 um (ten
       pitches).
     - floorplan target script in CI, die-area goal at RTL freeze
     - covered. The outline is 500 x 250 um, 2:1 and 125,000 um2, the top's sign-off
       passes its die-area goal (runs/signoff_rop_backend_5.rst), and ``make targets``
       reads the aspect ratio (runs/flat_timing_2.rst).
   * - R10
     - A 64-entry reorder table with four write ports needs about 6,000 flops and 12,000
       select cells, more than the writer's 20,000-cell estimate.
     - serious
     - A result queue for each slice with credits and a slot-to-slice table written with
       the color. Each slice works in order, so the writer merges four in-order streams.
     - writer cell count at first synthesis, ``test=random``, ``test=miss``
     - covered. The writer synthesizes to 22,162 cells (``synth_cells`` in
       runs/signoff.csv, from runs/signoff_fragment_writer_3.rst), and the random and
       miss runs pass (runs/signoff_rop_backend_1.rst).
   * - R11
     - A top share of 1.75% of the static drop is below what a measured case of the kit
       gave at twice the bump density (1.3% to 2.7%).
     - serious
     - 2.0% for the top and 0.5% in each partition. Each rail has a separate 50 um bump grid,
       given to the drop analysis as pad-sized sources on the straps, and the mesh is
       sized from the estimated current.
     - static drop at each level, a first drop run at placement
     - covered. The partitions meet their 0.5% share (slice 0.348% in
       runs/signoff_mask_slice_3.rst, writer 0.466% in runs/signoff_fragment_writer_5.rst),
       and the top, fed at its bumps, drops 1.98% on VDD and 1.83% on VSS
       (runs/top_drop.rst).
   * - R12
     - The trunk fill was overstated as 55% of the tracks. A 12 um channel has about 530
       usable tracks after the rails and the 25% derating, and the L2 and color paths run
       about 480 and 420 um.
     - minor
     - The crossing is spread over the north trunk, the spine and the south trunk, and the
       L2 and color paths get top stations. A recount with the real port widths gives
       413, 286 and 413 wires, so the slice's low-rate pins move to its spine edge
       (384, 344 and 384).
     - first global route of the top (overflow and congestion map)
     - covered on the 500 x 250 um outline, whose edge trunks are 24 um. Its detailed
       route closes with no marker in eight passes (runs/top_route_500x250.rst). The
       12 um channels of the first outline did not route.
   * - R13
     - The mask RAM rate was misstated as half an access a cycle. It is about one in
       eight, and the binding case is a same-location stream, which needs a read and a
       write on one macro in each cycle.
     - minor
     - The write buffer coalesces back-to-back writes to one location, and the issue
       stage passes the merged mask forward.
     - ``test=same_location``
     - covered by the same-location run at 1,000 quads per 1,000 cycles
       (``bench_same_location_per_kcycle`` in runs/signoff.csv)
   * - S1
     - A tile waiting in the write-back buffer is refetched as stale data. A dirty tile is
       evicted and parked, a quad touches it again, and its fill request reaches L2 ahead
       of the parked write-back, so L2 returns the old line.
     - serious
     - A slice sends the write-back of a tile before any later fill request for it, the
       top forwards each slice's messages in order, and L2 applies the messages of one
       tile in arrival order.
     - ``test=miss``, message model (``make model``)
     - covered by the miss run (runs/signoff_rop_backend_1.rst) and the message model
   * - S2
     - Resets asserted asynchronously into flops that reset synchronously. The assertion
       is a data change asynchronous to the clock, so some flops of a register take it at
       one edge and others do not, and the register port can be left partly reset.
     - serious
     - Both edges of each reset pass two flops of each receiving domain before any use,
       with a minimum pulse of three cycles of the slowest receiving clock (15 ns).
     - crossing check at sign-off, ``test=reset_core``, ``test=reset_reg``, four-state
       run
     - covered. The RTL carries the fix, the core and register reset runs pass, and the
       crossing check passes on the final top netlist (6 of 6 items,
       runs/signoff_rop_backend_4.rst).
   * - S3
     - A core reset withdraws a ``reg_ack`` already given and repeats the completed
       access. The requester sees ``reg_ack`` fall while ``reg_req`` is high, and a write
       is applied a second time after the reset.
     - serious
     - ``reg_ack`` is held until ``reg_req`` falls, and only a request that was never
       acknowledged at the port is performed again.
     - ``test=reset_core``, ``test=regport``
     - covered by the core reset and register runs (runs/signoff_rop_backend_1.rst)

Review of the 500 x 250 um outline
----------------------------------

Moving the top's outline from 500 x 225.72 um to 500 x 250 um changed the Outline, Channel
fill, Pins, Clocks and Power sections of the plan. Those sections went again to a reviewer
who had no part in them and was given only the requirements and the changed sections. Rows
O1 to O16 are the faults found, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 12 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - The staging corner's drop was estimated with the average bump current (1.2 mV),
       although 39 mA a rail flows within about 60 x 35 um there. A sheet model of the
       2 ohm mesh gives 8 to 11 mV, near the top's 14 mV.
     - serious
     - The plan gives the regional estimate and says that sign-off's drop map decides.
     - sign-off's drop check at the top
     - covered, with 1.98% on VDD and 1.83% on VSS at the top (runs/top_drop.rst)
   * - O2
     - Clocking the writer's pin 45 ps late was shown safe only for its port registers. A
       register at the view's slowest latency is then 45 ps late too, and a short path into
       it (a scan chain's first flop, reset removal) could miss hold.
     - serious
     - The plan has flat timing check every path into and out of the writer, in both modes
       at both corners.
     - ``make flat-timing``
     - covered. Flat timing meets setup and hold in both modes at both corners, all paths
       into and out of the writer included (runs/flat_timing_2.rst).
   * - O3
     - The plan's 30 ps appeared as two rules with no reference point, boundary skew and
       the offset of a port register from the mean. An offset set at SS can move at FF.
     - serious
     - One rule, sign-off's, is stated once with what it is measured from and at which
       corners, and boundary skew is defined apart from it.
     - sign-off's clocks check, ``make targets``
     - covered by sign-off's clocks check (16 of 16, port skew 16.8 ps,
       runs/signoff_rop_backend_5.rst), with boundary skew in runs/flat_timing_2.rst
   * - O4
     - The width sum read 481.8 um instead of 487.84 um.
     - minor
     - Corrected.
     - the plan
     - closed
   * - O5
     - The partitions stood off the top's routing tracks (slice column at 62.16 um, writer at
       54.54 um), so their pins were off the top's tracks.
     - minor
     - The partitions are placed with x on 0.432 um and the writer's y on 8.64 um.
     - the top's detailed route
     - covered, with zero router markers after eight passes (runs/top_route_500x250.rst)
   * - O6
     - Row and track counts did not match the core (the core starts 0.54 um in, and the
       north trunk is 24.28 um).
     - minor
     - Row counts inside the core and separate track counts for each trunk are given.
     - the plan
     - closed
   * - O7
     - The claim that the four slices' drops agree within 0.05% had no basis, since the
       slices see the bumps at different offsets.
     - minor
     - Removed. The drop at each slice instance comes from sign-off's drop map.
     - sign-off's drop check at the top
     - covered. The slices differ by 3.5 mV on VDD and 4.4 mV on VSS, which the bumps
       set (runs/top_drop.rst).
   * - O8
     - One inverter a bus bit seemed to invert the data at the north station.
     - minor
     - No change to the design. The inverter is part of the netlist because the scan flop
       has only an inverted output, and the plan says so.
     - sign-off's equivalence and bench checks at the top
     - covered. Sign-off's equivalence (6 of 6) and bench (16 of 16) checks pass at the
       top (runs/signoff_rop_backend_5.rst).
   * - O9
     - Power figures left over from older outlines (1.44 W/mm2, 4.7 mA).
     - minor
     - Recomputed for 500 x 250 um.
     - the plan
     - closed
   * - O10
     - The writer's 0.5% share was not analysed.
     - minor
     - The writer's sign-off drop check reads it.
     - runs/signoff_fragment_writer_4.rst
     - covered, with 0.384% (2.69 mV)
   * - O11
     - The plan said that the top crosses a partition only north to south, and also that
       the top routes M6 in a band over each slice, which the slice's M6 straps cross.
     - minor
     - Reworded, and the band's track count takes off the slice's straps.
     - the plan
     - closed
   * - O12
     - A copy placed mirrored would put its straps on the other rail's bumps.
     - minor
     - The plan says that copies are placed unrotated on a 500 x 250 um pitch.
     - the plan
     - closed
   * - O13
     - The bump as a 16 um disc is optimistic, since a pad meets one strap of its rail in
       each direction.
     - minor
     - Sign-off takes each bump as points on the one M9 strap under its pad, which is that
       narrower contact.
     - sign-off's drop check at the top
     - covered. The drop check feeds each bump at points on the one strap under its pad
       (runs/top_drop.rst).
   * - O14
     - The north trunk's fill rested on where the placer happened to put the color station.
     - minor
     - The floorplan script places the color station at a fixed spot in the north trunk, and the table says so.
     - the top's detailed route
     - covered by the clean route (runs/top_route_500x250.rst)
   * - O15
     - "About 40%" utilization could not be derived from the plan's table.
     - minor
     - The plan gives 67% with its parts.
     - the plan
     - closed
   * - O16
     - Only the writer's boundary skew was given, though the slices are balanced the same
       way.
     - minor
     - ``make targets`` reads the boundary skew of all five instances at SS and FF.
     - ``make targets``
     - covered. The boundary skew of all five instances lies between -13 and -3 ps at SS
       and FF (runs/flat_timing_2.rst).

Review of the 1.1 boundary and test sections
--------------------------------------------

Release 1.1 gave each partition input group a minimum input delay from the earliest launch at
the top, and put the scan chains in order of clock arrival with lock-up latches. The plan's Port
budgets and Test sections changed with them. Those sections went to a reviewer who had no part
in them and was given only the requirements and the changed sections, with two cases to work
through: a boundary hold path at FF with a slice in each placement, and a chain hop across a
gated branch in shift. Rows B1 to B5 are the faults found, each with its failing case. Each fix
went into the constraints, the plan and the sign-off configurations before the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 12 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - The writer's ``rop_`` inputs had a minimum of 0, but ``rop_ready`` comes from the top's
       pin through its port buffer and two hold cells and reaches the writer 3.1 ps before the
       writer's mean arrival, flat at FF on the layout of release 1.0. The writer's own hold
       repair would then pad for a bit that comes later than the real one, and the boundary
       path would rest on flat timing alone.
     - serious
     - ``rop_`` has a minimum of -10 ps in the writer's func and shift SDC, the plan's budget
       table and the writer's sign-off configuration.
     - ``make check-budgets``, ``make flat-timing``
     - covered. The budgets check passes, and the release 1.1 run's flat timing meets hold
       through the writer's ``rop_`` pins at FF in both modes (runs/release_1_1.rst).
   * - B2
     - The writer's ``scan_in`` and ``rst_n`` minimums (125 and 140 ps) counted 65 and 85 ps
       of the top's repair buffers. Another top build may place those buffers otherwise, and
       a top without them delivers ``scan_in`` 68 ps after the writer's mean, 57 ps earlier
       than the writer's budget, so the writer's shift hold at its scan inputs would be met
       alone and missed in the assembled block.
     - serious
     - The minimums leave out the top's repair buffers: ``scan_in`` 60 ps and ``rst_n``
       55 ps, with the rule stated in the plan (Port budgets).
     - ``make check-budgets``, ``make flat-timing``
     - covered. Flat timing in the release 1.1 run meets hold through the writer's scan and
       reset pins at FF in shift and func (runs/release_1_1.rst).
   * - B3
     - The Test section still said that chains are stitched by location alone and need no
       lock-up latch, and named the chain report of placement as the chain order, which the
       order after the tree no longer matches. A tester's pattern built from that report
       would shift into the wrong flops.
     - serious
     - The Test section and the integration notes describe the order by clock arrival, the
       lock-up latches and where each level's order after the tree is reported (its scan
       order report).
     - ``make scan-shift-LEVEL``
     - covered. Every chain of every level flushes on the final netlists in the release 1.1
       run, in the order of the scan order reports.
   * - B4
     - For a chain's first hop the section compared the first flop's clock with the mean
       arrival alone, although the scan input's bit also comes its minimum input delay after
       the mean. A first flop clocked later than the mean but within that delay would have
       taken a lock-up latch that it does not need.
     - minor
     - The first hop counts from the mean arrival plus the scan inputs' minimum input delay,
       and a head latch goes only where the first flop is clocked later than that.
     - sign-off's slack check in shift, ``make scan-shift-LEVEL``
     - covered. Shift hold is met at every level and every chain flushes in the release 1.1
       run. A later change moved the head latch onto the first flop's own leaf, after the
       top's clocks check read 178 ps of slew on a head latch's clock pin at TT (the plan,
       Test).
   * - B5
     - The plan said that the color station's rows were placed by hand, where the floorplan
       script places them, and the integration notes said the same.
     - minor
     - Reworded to say what the floorplan script does.
     - the plan, the integration notes
     - closed

Review of the 1.2 spare plan and change procedure
-------------------------------------------------

Release 1.2 adds spare cells at every level (the Bidarka-ROP plan, Spare cells) and makes STATUS
bit 6 as a metal-only change of the top (the Bidarka-ROP integration, Requesting and proving a
metal-only change). Those sections, with the change stage and a trial of it on the base top,
went to a reviewer who had no part in them and was given only the requirements and the changed
sections, with three cases to work through: a fix that needs a new flop in the link corner,
timed at SS; a new path made only of spares that must meet hold at FF; and a spare whose tie
stays on when its input is reconnected. C0 is the change itself, and C1 to C10 are the faults
found, each with its failing case. Each fix went into the change stage, the Makefile or the
plan before the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 12 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C0
     - Software cannot see when a flush has reached L2. FLUSH reads 0 once every slice has
       handed its last write-back to the top, but the last flits can still wait there for
       link credits, so a driver that powers L2 down after a flush has to guess a delay.
     - serious
     - STATUS bit 6, link quiet, and the driver's power-down sequence (the Bidarka-ROP
       interface, Link quiet), made in metal on the base top's spares.
     - ``test=link_quiet``, sign-off's bench and gate-level checks, equiv and frozen
     - covered. The link quiet run passes on the RTL and in sign-off's gate-level runs of the
       final netlists, and the top's equiv and frozen checks pass (runs/release_1_2.rst).
   * - C1
     - A new flop's clock came from the net of one named register, not checked to be an
       ungated leaf. In the link corner 2,368 of 2,819 registers sit behind clock gates, so
       the plan's rule (a register of the same clock beside it) would most likely have given
       the new register a gated clock, which loads only when that gate is enabled.
     - serious
     - Each new flop takes the nearest leaf that reaches registers from the clock root
       through buffers alone, and the plan says so.
     - equiv at the top, ``test=link_quiet`` at gate level
     - covered. Both new flops sit on leaves that reach the clock root through buffers alone
       (runs/link_quiet_eco.rst), and the top's equiv check and the gate-level link quiet run
       pass (runs/release_1_2.rst).
   * - C2
     - A spare gate stood up to 50 um from the midpoint of its taps, so base nets gained long
       branches: ``one_beat[0]``'s output went from 7.6 to 38.9 um and its slew from 70 to
       176 ps, and a base path through it fell from +154.5 to +96.0 ps at SS.
     - minor
     - The stage finds the nearest free gate first and brings any literal further than 40 um
       from it over a spare repeater.
     - top sign-off slack, ``make change-paths``
     - covered. The top's worst setup at SS stays +51.1 ps in the layout flow's report before
       and after the change, and the change's paths keep +103.7 ps (runs/link_quiet_eco.rst).
   * - C3
     - The change stage ran no timing. A new flop on a leaf about 76 ps later than the
       launching register's would miss hold at FF on the ``one_beat[0]`` path, and the stage
       would still write its layout. ``make change-paths`` only reported.
     - serious
     - ``make change-paths`` fails on a negative slack at SS or FF and is a release step.
     - release step ``change_paths``, top sign-off hold at FF
     - covered. The release step passes with +67.9 ps of hold at FF and +103.7 ps of setup at
       SS (runs/release_1_2.rst).
   * - C4
     - The read-data register's D pin was moved outside the procedure that marks nets for
       routing, and its old net lost its wires only because a spare inverter was taken from
       the same net. No check followed the edit. A pin left touching its tie net's old wires
       would short, as 63 pins of the trial would have without the wires' removal.
     - serious
     - Every pin move marks both nets, and after the edit every spare input must be on its own
       group's tie net or on a driven net of the change.
     - the stage's check, sign-off's LVS and routing checks
     - covered. The stage's check passes, and the top's LVS and routing checks pass
       (runs/release_1_2.rst).
   * - C5
     - The reach is a straight line to a group's place before legalizing. Measured along the
       rows on the final base top, the nearest spare NAND2 is up to 53.4 um from a register and
       the nearest spare flop up to 55.1 um, against a reach of 50 um, and a unit's three
       groups form one cluster.
     - minor
     - The plan gives the measured figures and the clustering. The groups stay PLACED, so a
       later legalizing may still move a spare by a site or two.
     - the plan's figures from the trial on the base
     - open, as the plan states
   * - C6
     - The plan's budget of five spare gates in 350 ps does not fit a cone fed from a
       partition's trunk net, which reaches the link corner about 1,055 ps into the 1,378 ps
       that its capture allows, with a slow slew.
     - serious
     - The plan budgets from the inputs' arrival, and the RTL registers the flag in the link
       corner before it crosses the die.
     - ``make change-paths``
     - covered. The change's worst setup path at SS starts at a slice's valid and keeps +103.7
       ps (runs/link_quiet_eco.rst).
   * - C7
     - The change's two registers are not in any chain, so the change's logic is not covered
       by scan test, and no document said so.
     - minor
     - The integration notes state it and what joining a chain would take.
     - scan shift on the final netlists
     - open, as the integration notes state
   * - C8
     - The change-cones check compares only sets of leaves, so a change of function over the
       same leaves passes it, and cones that resynthesis only narrowed (12 registers of the
       receive side, whose RTL did not change) pass silently.
     - minor
     - The script states its blind spots, lists every narrowed cone in change_cones.txt, and
       sign-off's equivalence check is the proof.
     - equiv at the top
     - covered. The top's equiv and rtl checks pass on the changed netlist
       (runs/release_1_2.rst).
   * - C9
     - The change rule copied every base report into the 1.2 report folder without
       overwriting, so a stale chain report could survive a new base, and the base's DRC
       reports stood beside 1.2's as if they were its own.
     - minor
     - Only the chain report is copied, and it is overwritten.
     - ``make scan-shift-rop_backend``
     - covered. Every chain of the top flushes on the changed netlist (runs/release_1_2.rst).
   * - C10
     - The base top is built over the base tree's partition views and 1.2's checks use this
       tree's, which is safe only if the partitions rebuild exactly, and nothing checked it.
     - minor
     - The change rule compares both trees' partition views byte for byte and fails on a
       difference.
     - the change rule, [[rebuilt]] at every level
     - covered. The release run's change rule found both trees' partition views equal, and
       [[rebuilt]] passes at every level (runs/release_1_2.rst).

Review of the 1.3 repeater stage and correlation
------------------------------------------------

Release 1.3 gives the top a stage of its own for the repeaters of its long nets (the Bidarka-ROP
plan, Repeater plan), estimates the top's wires with values fitted to the extraction, and times every
final layout on sign-off's extractor (the run record of the timing correlation under runs/). The
stage, the plan's repeater table and the correlation record went to a reviewer who had no part in
them and was given the requirements, the plan and the record, with four cases to work through: a
repeater on a net whose route leaves the straight line from driver to farthest load, a repeater in a
channel beside the read-return bus's station flops, a trunk path whose hold at FF drops when its
repair pairs go, and a group on which the repair still strings pairs after the stage. Rows P1 to P11
are the faults found, each with its failing case.

The cases were worked on a trial build of the top at commit bddc45b, with that commit's spacings (150
um for the north L2 group, 135 um for the south and 180 um for the others), global route's slew
repair at a 20% margin and no budgets set again in the routed repair. Unless a row says otherwise,
hold figures are at FF and setup figures at SS, on sign-off's extraction of the layout named, and the
1.2 figures come from the final layout of release 1.2, extracted again with ``flow/extract_rcx.tcl``.
The fix column gives what the reviewer proposed. The status gives what was done, in commit 2b1118e
unless it says otherwise, and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 14 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A chain follows its trial route, and that route often runs over a slice, in the slice's
       M6 band along its trunk edge and on M7. Every path point inside a block or its 2 um halo
       is refused, and the stage takes the last free point within a spacing, so a short free
       stretch gets two repeaters and the rest gets none. ``_10715_`` (``u_slice0/res_mask[86]``
       to ``u_result0.writer_mask[86]``, results of slices 0 and 2) has 5 free points of 174 on
       its 348 um route. ``plan_repeater73943`` and ``plan_repeater73942`` stand 6 um apart in
       the column channel at (219.5, 217.1) and (225.5, 217.1) um, and the second drives 243 um
       (268 um along the route) over slice 1 to the load. The final route took the L down the
       column channel and along the spine, where global route's repair put an INVx2 and an
       INVx3 (``rebuffer77126`` and ``rebuffer77127`` at x = 258 and 299 um). Over the build,
       213 of 1,599 chains have a stretch longer than their spacing (up to 268 um), and 73
       repeaters stand within 20 um of the one before. They are dont-touch and never removed.
       Repeaters do keep off the blocks and halos (none in the final layout) and legalizing
       moved them 1.7 um at most.
     - serious
     - Find the chain's path over free gcells, with blocks and halos as obstacles and the
       net's guides only as a preference, so that the path is the L through the channels that
       the router takes in the end, and space the repeaters evenly along it. The stage fails a
       chain whose longest stretch exceeds its spacing by more than a tenth. The even division
       of commit 2b1118e gives the same two places on ``_10715_``.
     - the placement stage of the top, with a check of the stage's report (longest stretch and
       least distance between repeaters), then ``make repeater-groups``
     - open. The stage still follows the trial route. Where that route leaves a slice pin over the
       slice, P3's edge repeater now stands beside the pin, and stretches over blocks remain. The
       final routes of the release run keep within 3 to 4% of the straight line.
   * - P2
     - A load off the chain's path is taken from the stage ahead of its nearest path point, and
       no stage counts its branch. On ``_12766_`` (L2 receive bit 1 to slices 0 and 1)
       ``plan_repeater75392`` at (388.1, 131.1) um drives the next repeater 258 um away and also
       slice 1's ``l2_rx_data[1]`` 215 um away. Global route then put a BUFx4
       (``rebuffer77165``) beside the repeater, a BUFx3 at (366.0, 228.0) um for the branch and
       a BUFx2 in the spine, three repair cells on a chain of two repeaters. 28 loads stand
       more than a spacing from their stage's driver in a straight line. Scan loads move as well. The stage took 7
       SI pins into chains and the reorder behind the tree rewired all 7. On ``_00014_`` the
       new SI load, ``u_dispatch0.g_entry[9].stored[41]`` at (58.7, 143.5) um, hangs off the
       chain's last stage at (385.5, 126.8) um, 327 um back west, over three setup repair cells.
     - minor
     - Measure each stage as the Steiner length over its own loads, branches included, and
       start a repeater at the branch point when a branch takes more than a quarter of the
       spacing. Leave SI loads on the driver's own net.
     - the placement stage, with the stage length in its report, and ``make repeater-groups``
       behind the scan reorder
     - open. Branches are not measured, and SI loads are still taken into chains.
   * - P3
     - The first repeater of a chain from a partition pin is meant to stand within 40 um, the
       reach of the partition's BUFx2 port buffer. The pins lie on the block's edge, the route
       leaves them inside the halo or over the slice's M6 band, and the first free point is
       often the column channel. 704 of the 1,026 chains from partition pins have their first
       repeater more than 40 um away (median 98 um, ``_10715_`` 98 um). Placement's repair
       cannot reach them because the chains' nets are held, and it left 40 drivers over the
       slew limit (``u_slice0/res_mask[22]`` first). Global route later put 222 slew and 28
       setup repair cells behind partition pins on chained paths, on first stretches of 167 um
       median (``load_slew79997``, a BUFx3 on ``_10715_``).
     - minor
     - Move a path point that lies in a halo or in the slice's band out to the nearest free row,
       as the stage does for station rows, so that the first place lies within the block
       reach. Hold the partition pin's first stretch to that reach in the stage's check.
     - the placement stage, with the first stretch in its report, and no repair cell behind a
       partition pin in ``make repeater-groups``
     - fixed. Where the route's first free place lies beyond the port buffer's 40 um, the first
       repeater stands just off the partition's edge beside the pin. In the release run's final top 33
       repair buffers stand behind partition pins (make repeater-groups, runs/release_1_3.rst).
   * - P4
     - At placement the placement regions still exist, so an unnamed gate of the L2 corner
       takes the unit ``link_corner``, and ``net_group`` asks for ``u_l2_link`` on L2 nets. 142
       L2 nets, 134 of them the link's receive data to the slices' ``l2_rx`` pins, fall through
       to partition_control and get 180 um instead of 150 or 135 um. The stage's log and report
       give partition_control 308 repeaters, and 252 of them sit on L2 paths. These chains carry
       most of the L2 repair: 124 cells on the 72 north chains so grouped against 50 on the 128
       grouped right, and 69 on 70 south chains against 23 on 128. ``_12798_`` (L2 receive bit
       33 to slices 0 and 1, 451 um between its ends and 596 um routed) has 2 planned repeaters
       and 7 repair cells. The regions end at the clock tree, which is why ``make
       repeater-groups`` on the final layout groups the same nets as L2.
     - serious
     - Map the region names to their units in ``named_unit`` (``link_corner`` to
       ``u_l2_link``, ``staging_corner`` to ``u_color_staging``) or leave regions out of it,
       and let the stage compare its groups with the trace of ``make repeater-groups``.
     - the placement stage and ``make repeater-groups``, whose groups must equal the stage's
       net for net
     - fixed. The groups read ``link_corner`` as the link and ``staging_corner`` as the color staging
       (``flow/net_groups.tcl``). The stage's groups were not compared net for net with ``make
       repeater-groups``.
   * - P5
     - The stage's log says ``2379 placed on 1614 nets``, and its report has 1,599 rows. 15
       candidates got no chain, no row and no resized driver, because their routes left no free
       place short of the load. All 15 start at slice pins, and 10 of them are results of
       slices 1 and 3 of 125 to 219 um (``_10952_``, ``u_slice1/res_mask[65]`` to
       ``u_result1.writer_mask[65]``, 186 um, which took a BUFx3 at global route). The repair
       put 14 cells on them.
     - minor
     - A candidate without a chain is written to the report with its reason, and the log
       counts chains, not candidates.
     - the placement stage's report against its candidates
     - fixed. A net without a chain gets a report row (``no_free_place``) and its group a log line.
       The release run had none.
   * - P6
     - Results of slices 0 and 2 keep the most repair after the stage, 289 cells on 364 chains
       (215 slew and 74 setup repair cells, 272 of them at global route, 17 in the routed
       repair). 107 stand behind slice pins (P3) and 32 on stretches longer than 180 um (P1).
       The other 150 stand on stretches of 180 um or less that global route's estimate reads
       too slow. On that estimate, before its repair, planned stages of 170 to 190 um read a
       median slew of 250 ps (90th percentile 321 ps, 123 of 274 above the 256 ps aim of a 20%
       margin, 29 above the 320 ps limit). Sign-off's extraction of the final layout reads 157
       ps for the same stages (90th percentile 203 ps). The setup repair at global route also
       strings pairs on paths that meet by far. The 132 chain ends behind its pairs had a median
       setup slack of 347 ps on the estimate before the repair, and the least 75 ps.
     - minor
     - Keep the planned stages out of global route's slew repair and let the routed repair
       decide on extracted wires. A zero margin alone is not enough, because 63 planned stages
       read above 320 ps on the estimate. Run global route's setup repair on the cells of
       failing paths only (a setting of the layout tool, in its hook file).
     - the route stage and ``make repeater-groups`` (repair cells on the planned groups), with
       ``make estimate-groups`` for the estimate's slew on planned stages
     - fixed. Global route's slew repair is left out at the top, and in the release run its setup
       repair inserted no buffer. Repair cells on the chained groups: runs/release_1_3.rst.
   * - P7
     - The planned paths into the staging register files are faster than 1.2's repair, and hold
       repair pads them. ``u_color_staging.u_staging3.u_ram/wdata_in[15]`` needs 148.2 ps of
       data delay from the launching clock pin, because the file's clock comes 99.4 ps after the
       station's and its typical view holds 50 ps. In 1.2 the station flop, its inverter and an
       INVx1 and INVx3 pair gave 198.2 ps and +63.5 ps of hold with no hold cell. In 1.3 an
       SDFHx4, a CKINVDCx20 and ``plan_repeater75379`` give 137.5 ps, about 11 ps short, and
       four HB1xp67 (one at global route, three in the routed repair) bring it to +58.8 ps.
       ``wdata_in[9]`` fell from +72.8 to +36.3 ps with one hold cell. Over all 256 write-data
       inputs the hold cells went from 238 to 506, the padded inputs from 166 to 249 and the
       least hold from +25.2 to +22.2 ps. The trunk paths themselves keep their margin. Over the
       1,334 chain ends that had repair pairs in 1.2, the median hold went from +194.9 to
       +180.2 ps, and only the staging ends took new hold cells (17 against 2).
       ``u_l2_link.station_rx_data[58]`` lost 1.2's BUFx12f and BUFx2 and fell from +94.4 to
       +33.0 ps without padding.
     - minor
     - Give the color group from the station onwards neither repeaters nor resized drivers
       where its nets are under a spacing, and pad the staging inputs once, in the routed
       repair. There the three hold cells of ``wdata_in[15]`` added 53.7 ps where the repair's
       own extraction was about 5 ps short of its margin.
     - final hold at FF on the staging write inputs and their hold cell count, against 1.2's
       238
     - open. The staging inputs are still padded. The release run's final top has 253 hold cells
       driving the staging files' write-data pins.
   * - P8
     - Holding the chains' nets in placement's repair stops its slew repair but not its sizing.
       The stage resized 1,902 drivers to x4 (1,046 INVx1 and 856 SDFHx1, among them the 528
       south bus station flops and 181 color station flops), and placement's setup repair then
       changed 567 of the 573 chain drivers of the top's own cells (219 to CKINVDCx20, 227 to
       INVx13, 64 down to INVx1 to INVx3). At the final layout 87 chain drivers are INVx2_SL,
       and 87 repair cells stand behind such drivers. The station resize did remove the bus's
       slew buffers (none, against 527 in 1.2), but SDFHx4 (1.674 um) in the station's 1.92 um
       pitch fills its rows to 90 to 96%. At commit bddc45b the scan group was not among the
       unsized groups, so scan hops' flops were resized as well.
     - minor
     - Hold the chain drivers' instances with their nets during placement's repair, or leave
       their sizing to the repair and drop the stage's resize outside the stations.
     - the placement stage, comparing the chain drivers' cells before and after its repair
     - open. The resize stays, and the placement's setup repair may still size the chains' drivers
       again.
   * - P9
     - A repeater whose path point falls in a station's rows is moved 0.405 um past the rows'
       edge, and the legalizer then puts it in the row next to the station. A point just
       outside the rows is not moved at all. ``plan_repeater75826`` (``_13444_``, color station
       bit 30, whose trial route runs 150 um over the north bus station's rows) stands in the
       row right under that station, with 14 more repeaters, and 30 repeaters stand in the row
       right over the color station. ``plan_repeater74646`` (``_11149_``, slice 2 results bit
       4) stood 0.04 um above the south station's rows, was not moved, and ends in the row where
       hold repair put 262 of that station's hold cells. The south station's bits still found
       room (939 hold cells, one or two a bit, each within 1.7 um of its flop, hold at least
       +14.4 ps) because only 13 repeaters come near it in this build. The north and color
       stations need no hold cells (+31.3 and +81.5 ps at least).
     - minor
     - Keep the station rows and two rows on each side as a placement blockage while the
       repeaters are legalized, move every point within that band, and check the rows after
       legalizing.
     - the placement stage, with a count of planned repeaters within two rows of a station
       (none), and the south station's hold cells in the final layout
     - partly fixed. A place in the station rows moves four rows (1.08 um) past their edge. A place
       just outside the rows is still not moved.
   * - P10
     - The routed repair of commit 2b1118e (not of the trial build) sets the port budgets
       again from the layout tool's own extraction. On the trial build's final layout that
       extraction puts the budgets' reference register's clock 20.5 ps (SS) and 19.2 ps (FF)
       earlier than sign-off's extraction, and reads the bus inputs' hold 6.1 ps better (+20.5
       against +14.4 ps) and the quad inputs' 2.7 ps better. The repair pads these ports to 3
       ps, so a bus input padded to exactly that would read about -3 ps in sign-off. Without any
       wires, as in the trial build's routed repair, the reference moves to another register
       and the design's hold reads -45.3 ps, so the budgets do need setting again.
     - serious
     - Set the budgets from sign-off's extraction of the routed layout (``flow/extract_rcx.tcl``
       on its DEF) before the repair, or keep the routed repair's hold margin on the padded
       ports above the gap, 8 ps.
     - the routed repair and final timing, with the port ends added to ``make
       correlate-timing-rop_backend``
     - open. The routed repair still pads on its own extraction. In the release run sign-off read the
       top's hold at FF at +7.9 ps (func) and +7.4 ps (shift), and the flow's timing agreed with sign-off's within the
       correlation's tolerance (runs/release_1_3.rst).
   * - P11
     - The spacings have no derivation that the settings follow. The plan gives 1.2's table,
       and the settings' comment says that the groups at 180 um keep 400 ps or more. On the
       trial build 230 of the 364 results ends of slices 0 and 2 keep less (+182.2 ps at least),
       and 23 dispatch ends (+295.3 ps at least). ``scripts/repeater_spacing.py``, run with the fitted layer values on the trial build's layer mix, gives the
       least delay at 150 to 175 um and the 256 ps reach at 230 to 265 um, and 180 um is
       neither. The settings changed twice more before commit 2b1118e.
     - minor
     - Rewrite the plan's Repeater plan for the stage, with the spacing of each group derived
       once from the script on a named build, and let the settings follow it.
     - the plan's table against the settings and ``make repeater-groups``
     - fixed. The plan derives each group's spacing with ``scripts/repeater_spacing.py`` on 1.2's
       layer mix, and the settings follow it.


Review of the 1.4 port budgets, routed repair and repeater stage
----------------------------------------------------------------

Release 1.4 gives the layout stages the output budgets as numbers that sign-off's timer would give,
repairs the routed layout on sign-off's extraction, and plans the top's repeater chains over the free
gcells around the blocks (the run record of port budgets and the routed repair, release 1.4, and the
Bidarka-ROP plan, Repeater plan). The requirements, the plan's port budget and repeater sections, the
correlation records and the new stages went to a reviewer who had no part in them, with five cases to
work through: an input port whose first register's clock arrives far from the mean, an output port's
setup at SS with the budget set before and after the clock tree, a chain whose path turns in the column
channel beside a station, a branch load about 100 um off its chain, and a staging write input's hold at
FF after the routed repair.

The cases were worked on the top of commit 9ae474c. Sign-off's reports on hand were older than that
build, so sign-off's view below is OpenROAD's timer on the final DEF and sign-off's SPEF, with the
constraints and helper that sign-off reads, one corner a session, and not a run of ``signoff``. The
stages' view is the layout tool's timer on the routed repair's last layout and SPEF. The review found no
serious fault. Q1 to Q11 are its rows, and the status gives what was done.

Of the rows of the 1.3 review, P1 (stretches over blocks), P2 (branches and scan-in loads), P8 (chain
drivers sized again in placement's repair) and P9 (rows beside the stations) are fixed by the new stage,
whose checks stop placement on a stage over its spacing by a tenth or a repeater within two rows of a
station. P7 is fixed: the color nets from the station onwards keep their own drivers under a spacing, and
their write inputs are padded only in the routed repair. P10 is fixed, since the routed repair pads on
sign-off's extraction. Q5 shows that the repair behind the tree can still size a chain driver.

.. list-table::
   :header-rows: 1
   :widths: 4 40 6 20 14 16


   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status

   * - Q1
     - Case 1, input hold at FF. We took ``rrb_in_data[342]``, which passes ``port_in_buffer65925`` and
       one hold cell (``hold71994``, HB3xp67, 31.1 ps) to ``u_bus_south.out_data[342]``. The capture
       clock arrives at 276.53 ps (late) against a clk mean of 264.24 ps. Sign-off's view reads +6.98 ps.
       The routed repair (round 2) and the stages' view both read +8.45 ps. The budget's reference
       register is the difference. The stages keep the input delay's ``-reference_pin`` from the layout
       tool's ``at_mean_arrival``, which picks the register nearest the mean at both corners
       (``u_bus_north.out_data[231]``, early 249.07 ps). Sign-off picks the register nearest at FF alone
       (``u_result2.writer_tile[9]``, early 247.55 ps). Every clk input end in the stages therefore
       reads 1.42 to 1.62 ps better than sign-off: 512 ``rrb_in_data``, 16 ``rrb_in_ctl``, 128
       ``l2_rx_data`` and 314 ``quad_*`` ends. The worst is ``l2_rx_data[49]`` at +8.32 ps in the stages
       against +6.77 ps in sign-off. The ports are padded to need: one cell brings each to 3 to 4 ps
       above the 5 ps margin. The ``reg_*`` inputs are timed against ``reg_clk``'s own reference
       (``u_register_port.reg_rdata[31]``) in both timers. ``reg_wdata[24]`` reads +7.21 ps in the
       stages and +7.32 ps in sign-off. All 1,042 input ends hold at +6.77 ps or more in sign-off.
     - minor
     - Have ``read_sdc_budgets`` turn the input delays with ``-reference_pin`` into numbers too, the same
       way as the outputs: setup against the late arrival at SS of the register nearest at SS, hold
       against the early arrival at FF of the register nearest at FF. Or add the 1.6 ps gap to the
       routed repair's margin on ``route_padded_ports``.
     - ``make correlate-ports-rop_backend``, whose ends from inputs should then agree within 0.5 ps,
       and sign-off's hold at FF on the ``rrb_in``, ``l2_rx`` and ``quad`` ports
     - open. The input budgets keep the layout tool's reference register, and the routed repair's 5 ps margin covers the 1.6 ps.

   * - Q2
     - Case 2, output setup at SS. The budget is a number at each stage, and at each stage it follows
       that stage's own clock. In placement the clock is ideal and the budget is the bare 550 ps. At
       the tree repair the reference is ``u_input_queue.port_color[190]``, late 481.25 ps against a mean
       of 449.19 ps. At global route it is ``u_bus_north.out_data[13]``, 499.31 against 470.59 ps. In
       repair round 2 it is ``u_result0.writer_mask[127]``, 453.33 against 424.30 ps. Late less mean is
       29 to 32 ps at every stage, and sign-off's is 29.36 ps. The repair's view of ``l2_tx_data[4]``
       (+156.99 ps) agrees with sign-off's (+157.14 ps). On the finished layout the near tie breaks the
       other way. The stages' view picks ``u_l2_link.u_receive.port_data[83]`` (late 458.51 ps, mean
       424.31 ps). Sign-off picks ``u_bus_north.out_data[452]`` (late 453.47 ps, mean 424.11 ps). The
       stages then read ``l2_tx_data[4]`` at +162.18 ps against sign-off's +157.14 ps, and the 1,100 clk
       outputs 4.59 to 5.08 ps better. The two registers stand within a fraction of a ps of the mean by
       midway arrival, but their late arrivals are 5 ps apart.
     - minor
     - Choose the reference by the arrival that the budget then uses (late at SS, early at FF). Or log
       the registers whose midway arrival is within 1 ps of the mean, with the spread of their late and
       early arrivals, so that a tie shows. ``correlate-ports``' 10 ps tolerance leaves room for this
       bias on top of the 3.7 ps of arc differences.
     - the stages' log of the reference against sign-off's ``at_mean_arrival`` choice, and
       ``make correlate-ports-rop_backend`` (outputs at SS)
     - open. The 5 ps near tie is within the comparison's tolerance and is not worked on.

   * - Q3
     - Case 2, output setup at FF and output hold at SS. One number cannot follow both corners, and this
       case holds. For ``l2_tx_data[4]`` at FF, setup reads +462.62 ps in the stages and +284.95 ps in
       sign-off. For ``rrb_out_data[29]`` at SS, hold reads +282.06 ps in the stages and +134.16 ps in
       sign-off. The stages are 178 and 148 ps optimistic, and neither check binds. Output hold at FF,
       where the budget is right, reads +54.77 ps in the stages and +54.29 ps in sign-off.
     - none
     - None needed. The plan's "about 170 ps" could give the two measured gaps.
     - sign-off at FF and SS (as run here)
     - holds.

   * - Q4
     - Case 3, chains that turn at the column channel beside a station. The first is ``_10833_``, an
       L2 net at 155 um spacing from ``u_slice0`` to ``_29304_/B``. Its repeaters
       ``plan_repeater66792`` at (218.0, 230.0), ``66791`` at (229.6, 122.0) and ``66790`` at
       (349.8, 121.8) stand at the top of the column channel, at the spine and in the east channel. The
       band of the north bus station (y 235.44 to 239.22 um) is kept clear. Planned stages are 38.0,
       120.0, 120.0 and 119.0 um (longest 120.8 um against 155 um). Routed stages are 37.7, 119.1, 121.7
       and 118.8 um. Slews at SS are 63.7, 78.2, 147.0 and 135.5 ps. The second chain is ``_13409_``
       (color group, to its station). Its second repeater was moved off the north bus and color bands
       from gcell centre y 238.0 to 240.84 um, and it was legalized at (225.8, 240.57), exactly on the
       edge of the 4-row band. Its routed stages are 140.4, 160.5 and 158.7 um at 180 um spacing, with
       slews of 125.4, 149.6 and 146.1 ps. The stage log reads ``0 in the station bands`` and the
       placement stage ``0 within 2 rows``. The check over the build gives a longest stage of 194.3 um
       against 180 um (``_10225_``) and a least distance between repeaters of 16.1 um.
     - none
     - None needed.
     - the placement stage's checks and ``5_repeaters.csv``
     - holds.

   * - Q5
     - Case 4, a branch load about 100 um off its chain. The net is ``_12767_``, L2 receive bit 2 to
       slices 0 and 1. The two slice pins (174.7, 225.7) and (271.7, 225.7) are 97 um apart. The stage
       puts ``plan_repeater68006`` at the branch point at the top of the column channel (225.5, 225.7),
       and it measures that stage as 115.1 um of Steiner tree over both branches. The router gave it
       102.7 um, and the slews at SS are 84.6 and 83.0 ps at the pins. The earlier stages are 112.2,
       126.2 and 126.0 um routed against 114.9, 124 and 124 um planned. Two weak points remain. First,
       the chain's driver ``_22245_`` was INVx4 at placement and is INVx3 in the final netlist, because
       the sizing behind the tree shrank it. Its 112 um stage reaches 184.0 ps at SS (aim 224 ps).
       Second, ``_12822_`` gets no branch repeater: its 146.1 um last stage carries a stub to slice 1
       and 118 um to slice 0, which reaches 218.3 ps at SS, 6 ps under the aim.
     - minor
     - Keep ``chain_drivers`` dont-touch through the repair behind the tree, or drop the resize.
       Measure a stage's slew on the estimate as well as its length where a stage ends at two
       partition pins.
     - ``make repeater-groups`` and the chain drivers' cells at 5_place against the final netlist
     - open. The tree repair sizes the whole design (it now only sizes), and a held driver was not tried.

   * - Q6
     - Case 5, hold at FF on the staging write-data inputs. In ``7_5_clean``, 151 hold cells drive
       149 of the 256 ``wdata_in`` pins. One pin takes one cell on 147 of them and two cells on 2, and
       every cell drives the pin directly. The release 1.3 figure was 253 cells. The worst pin in sign-off's view is
       ``u_color_staging.u_staging3.u_ram/wdata_in[35]``, which has no hold cell: the path is
       ``station_color[227]`` to ``_22172_`` (INVx4) to the pin. Sign-off's view reads +3.17 ps. The
       routed repair and the stages' view read +6.26 ps, so the repair did not pad it against its 5 ps
       margin. The whole 3.09 ps lies in the clock path, where ``macro_clock_buffer_3`` (BUFx12f) takes
       36.86 ps in OpenROAD and 34.06 ps in the layout tool. That is the 2.8 ps that the settings
       comment cites, so 5 ps leaves 2 ps in sign-off. The other 255 pins agree within 3.3 ps.
     - minor
     - Give ``route_padded_pins`` a margin of their own in the routed repair, 5 ps plus the
       clock-buffer gap (8 ps). Or time the repair's hold on OpenROAD's delay of that buffer.
     - sign-off's hold at FF on ``wdata_in`` (+5 ps or more), and the hold-cause report's count of
       staging pins
     - open. Sign-off passes at +3.17 ps, and the staging pins keep the top's margin of 5 ps.

   * - Q7
     - The routed repair can finish without meeting anything. After the third round, ``flow/eco.tcl``
       extracts and prints ``after 3 rounds``, but it never compares setup, hold or the limits with zero
       and writes the stage regardless. ``flow/final.tcl`` and the stages' timing report do not fail on
       slack either. A layout with negative hold after three rounds therefore reaches 8_final, and only
       sign-off stops it. In this build round 2 met (hold +5.2 ps in func, +5.3 ps in shift), so the
       gap did not act.
     - minor
     - Stop the stage (``error``) when the last report has setup or hold below zero or any limit
       violation.
     - the ECO stage on a layout with a hold miss left (a margin the repair cannot reach), which must
       fail once
     - fixed in commit 3c935d2. The stage stops when setup or hold still fails after its last round. Seen failing once, on a copy of the stage with no rounds, on the 1.3 routed top (hold -58.4 ps).

   * - Q8
     - The stages' logs open with a reference from an unloaded clock. ``open_tree_stage`` reads the
       constraints before any wire estimate or SPEF, so every stage behind the tree first logs ``clk
       outputs' setup against u_l2_link.u_receive.g_entry[6].stored[107] ... late arrival 261.28 ps
       (mean 239.23 ps)``. It only logs the real reference (mean 424 to 471 ps) after
       ``rebase_budgets``. Nothing is repaired on the first reading, but a reader of the log, or a grep
       that takes the first line, gets a value 185 to 230 ps off.
     - minor
     - Skip the output budgets' resolution until the wires are loaded, or label the first reading as
       the one without wires.
     - the stage logs
     - open.

   * - Q9
     - A comment in ``flow/common.tcl`` misstates the record. It says that the layout tool read
       ``l2_tx_data[125]`` "45.6 ps worse in setup and 44 ps worse in hold" at SS. The record of port
       budgets and the routed repair gives -45.22 ps for setup at SS and -24.73 ps for hold at FF. The
       44 ps matches neither.
     - minor
     - Quote the record's figures (45.2 ps setup at SS, 24.7 ps hold at FF).
     - reading
     - fixed in commit 3c935d2.

   * - Q10
     - The repeater check does not count the move off a station band on the stage that ends at the
       moved repeater. The planner adds the move (gcell centre to moved place) only to the stage that
       starts there. The check adds only the move from the planned place to the legal place. On
       ``_13409_`` the 2.84 um move of repeater 1 is missing from the 156 um stage that drives it. This
       comes from reading the code. Bands are thin, so the error stays under about 4 um.
     - minor
     - Add the band move to the driving stage in ``plan`` (or take the move from the gcell centre in
       ``check``).
     - ``repeater_chains.py check`` on a plan whose repeater is moved off a band next to its spacing
     - open.

   * - Q11
     - One input end reads much worse in the stages than in sign-off:
       ``u_slot_allocator.accept_slot[2]`` (from ``quad_valid``) is +34.74 ps in the stages against
       +42.92 ps in sign-off, 8.18 ps pessimistic. It is the largest such gap, and it sits close to
       ``correlate-ports``' 10 ps tolerance. We did not trace the cell arc behind it.
     - minor
     - Name the arc in the record, as was done for the OA332x1 and AO32x1 arcs, so that the
       tolerance is not spent without notice.
     - ``make correlate-ports-rop_backend`` (ends from inputs)
     - open. The arc was not traced.
