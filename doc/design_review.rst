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
