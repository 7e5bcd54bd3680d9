Port budgets and the routed repair, release 1.4
===============================================

Release 1.3 timed every final layout in sign-off's timer on sign-off's extraction and agreed with
sign-off to 0.00 ps, but the layout stages themselves still set the port budgets in the layout tool's
timer and padded hold on the layout tool's own extraction. This record covers how the layout tool's
timer reads the budgets' reference register, what the stages do about it, and the routed repair that
now repairs on sign-off's extraction.

The reference register in the two timers
----------------------------------------

The constraints give each port budget against the register nearest the mean clock arrival
(``at_mean_arrival``, which names it as ``-reference_pin``). We timed one input and one output of the
release 1.3 top (commit 61fa675, its final DEF and sign-off's SPEF) in both timers, each corner in a
session of its own (``report_checks -format full_clock_expanded``). Slacks in ps:

=============================== ============ ============ ============ ============
path                            sign-off's   layout tool  layout tool  difference
                                timer        as in 1.3    as in 1.4    1.3 / 1.4
=============================== ============ ============ ============ ============
l2_rx_data[5] setup, SS         155.40       152.05       152.05       -3.35 / -3.35
l2_rx_data[5] hold, FF          20.39        20.52        20.52        +0.13 / +0.13
l2_tx_data[125] setup, SS       149.44       104.22       152.86       -45.22 / +3.42
l2_tx_data[125] hold, FF        99.53        74.80        99.54        -24.73 / +0.01
=============================== ============ ============ ============ ============

Both timers count an input's budget from the reference register's late clock arrival for setup and
its early arrival for hold, with the session's corner and the clock derates of the constraints (5%
late, 5% early), and no credit for a shared clock path. They agree on inputs except for the choice of
register (below). For an output, sign-off's timer does the same: the required time of
``l2_tx_data[125]`` at SS is the reference's late arrival (451.5 ps) plus the period, less the
uncertainty and the 550 ps budget. The layout tool's timer takes the reference register as the capture
clock of the port. For setup it uses the register's early arrival (392.0 ps at SS) and adds the credit
for the clock path that the register shares with the launching register (14.26 ps for this path,
which shares the first levels of the tree). For hold it uses the late arrival less that credit. At SS
the early and late arrivals of a register near the mean stand 60 to 62 ps apart, so the layout tool
read outputs 45 ps worse in setup, less the shared path's credit, which varies from path to path. At FF
the gap is 37.6 ps and hold read 24.7 ps worse. Loading both corners in one session did not change
this, since each corner keeps its own arrivals.

Budgets as numbers in the stages
--------------------------------

The credit depends on the launching register, so no single offset can turn the layout tool's reading
into sign-off's. ``flow/common.tcl`` (``read_sdc_budgets``) therefore reads the constraints with
``set_output_delay`` taken over, in a timer that lacks OpenSTA's inner commands, which is the layout
tool's. An output delay with ``-reference_pin`` becomes a number against the clock's edge: the setup
budget less the late arrival, at SS, of the register nearest the mean at SS, and the hold budget less
the early arrival, at FF, of the register nearest the mean at FF. Those are the registers and the
arrivals that sign-off uses at those corners. Input delays keep their reference register, which the
layout tool reads as sign-off does. Each stage sets the numbers again whenever it reads the
constraints again, that is after the clock tree, after global route's estimate and after each
extraction of the routed repair, and writes them to its log, for example at the 1.4 top's global route::

  port budgets: clk outputs' setup against u_color_staging.station_color[239]$_DFF_P_/CLK at SS, late arrival 492.95 ps (mean 461.14 ps)
  port budgets: clk outputs' hold against u_bus_south.out_data[428]$_DFF_P_/CLK at FF, early arrival 275.26 ps (mean 294.39 ps)

One number cannot follow both corners. At FF the outputs' setup, and at SS their hold, read better
than sign-off by the gap in latency between the corners, about 170 ps at the top. Neither binds. In
release 1.3 sign-off read the output ports' hold at SS at +126 ps or more at every level, and their
setup at FF at +250 ps or more at the top.

What remains apart is the choice of the reference register. The layout tool's copy of the helper
picks the register nearest the mean by its own midway arrivals, and in a session with both corners
the one nearest at both, so its register can differ from sign-off's by a near tie. At the 1.3 top's SS
the two registers stood 0.03 ps apart in their midway arrival and 3.4 ps apart in their late arrival,
which is the 3.4 ps above. It applies to inputs as well, since the layout tool's input budgets still
count from its own register.

The comparison of the stages' view with sign-off
------------------------------------------------

``make correlate-ports-LEVEL``, a step of the release run, writes the DEF of the routed repair's
layout (``7_4_eco``, at the top ``7_5_clean``), extracts it with ``flow/extract_rcx.tcl``, times it in
the layout tool's timer as the stages do (both corners loaded, the constraints read through
``read_sdc_budgets``), and compares the slacks of port ends with sign-off's: the 50 worst output ends
and the 50 worst ends whose path starts at an input, of the flow and of sign-off, setup at SS and hold
at FF, in func and in shift. It fails on a difference above 10 ps. Outputs and inputs have lists of
their own, because in func the 50 worst port ends at every level all start at inputs.

On the release 1.3 layouts (their routed repair's DEF, sign-off's reports of the 1.3 release run), the
largest differences read (ps):

================ ======= ==================== ====================
level            mode    layout tool as 1.3   layout tool as 1.4
                         setup / hold          setup / hold
================ ======= ==================== ====================
mask_slice       func    23.81 / 13.00        9.17 / 0.28
mask_slice       shift   23.91 / 13.00        7.47 / 0.28
fragment_writer  func    29.50 / 16.77        1.10 / 2.71
fragment_writer  shift   29.49 / 16.77        1.10 / 2.71
rop_backend      func    41.51 / 23.65        3.46 / 3.74
rop_backend      shift   41.68 / 23.65        3.59 / 3.74
================ ======= ==================== ====================

The "as 1.3" column is the same step run from a copy of the repository in which the budgets keep their
``-reference_pin`` form in the layout tool, which is also the run that shows the step failing on a bad
input. Every largest difference of that column is an output end. In the 1.4 column, the slice's 9.17 ps
is an input end (``u_scoreboard.g_entry[21].count[2]``, from ``rst_n``) on which the two timers give
an OA332x1 cell 59.15 and 49.84 ps on the same slew and load. The cell has state-dependent arcs, and the
timers pick different ones. The same happens with one corner loaded. We found no setting of the layout
tool for it, and it leaves 0.8 ps to the limit. The top's 3.7 ps of hold on
``u_slot_allocator.accept_slot[1]`` is 0.9 ps of reference register and 2.6 ps of an AO32x1 arc.

The routed repair on sign-off's extraction
------------------------------------------

Until 1.3 the routed repair was the layout tool's own command, which extracts with the layout tool's
engine inside its rounds. ``flow/eco.tcl`` now runs its own rounds. Each writes the layout's DEF,
extracts it with ``flow/extract_rcx.tcl`` (sign-off's extractor, rules and via values), reads that SPEF
over placement estimates (which serve the nets that the round changes), sets the budgets again, and
repairs slew (30% margin), setup and hold. It then legalizes with every unchanged cell locked, routes
the changes and starts the next round, until a round finds setup, hold and the limits met, three
rounds at most.

Hold repair in the layout tool also pads ends that already meet the margin, against crosstalk and
variation that sign-off does not count. On the 1.3 top's routed layout, one round padded 972 missing
ends with 2,342 cells, and the next round found 205 ends "too narrow" and padded them with 189 more
although hold stood at +7.8 ps. Every hold repair of the flow now pads to its margin and no further.
From the same 1.3 routed layout the round then took 1,128 cells, and hold read +4.9 ps on sign-off's
extraction with the margin at 3 ps.

Setup repair behind the tree also repairs hold in the layout tool, because the top's clock tree has
skew on purpose. At the 1.4 top's first global route that pass padded 3,831 ends at its own margin,
3,134 of them on the port bits that the routed repair pads anyway, before the stage's hold repair set
those ports aside. The ports and staging inputs that only the routed repair pads are now set aside for
the whole of each repair behind the tree, setup repair included, and setup repair's hold pass keeps
the stage's hold margin.

The release 1.4 run (commit c0718e5) gave the largest differences of the step on the 1.4 layouts:
top 5.09 ps setup (outputs, a near tie of reference registers) and 1.56 ps hold, writer 4.35 and 0.26
ps, slice 11.42 and 0.19 ps. The slice's 11.42 ps is the OA332x1 arc above, on
``u_scoreboard.g_entry[32].count[2]`` from ``rst_n``, and fails the step (signoff/pending). The top's
routed repair padded to 5 ps and sign-off read its hold at FF at +3.2 ps, on a staging write-data pin
whose clock buffer the two timers time 2.8 to 3.1 ps apart (the design review, Q6).
