Timing correlation of the layout flow with sign-off
===================================================

Up to release 1.2 the layout flow timed the final top over its own extraction, made by the layout
tool's built-in extractor, and read the top's trunk paths up to 50 ps slower than sign-off did. The
cause is that extractor: on the same layout, with the same rules file and via values, it gives other
parasitics than the extractor that sign-off runs. Since commit b035c8c the flow extracts every final
layout with sign-off's extractor (``flow/extract_rcx.tcl``), and its timing of the 1.2 top then agrees
with sign-off's within 2.5 ps on the 50 worst setup and hold ends.

Everything below was measured on the final layout of the 1.2 top (layouts of commit 29dae41), with
sign-off's parasitics and timing from the top's whole sign-off run of release 1.2.

What was compared
-----------------

The two SPEF files were compared net by net with ``scripts/compare_spef.py``, and the same paths were
timed with each file in both timers that the project has, with one and with both corners loaded.

=================================== ============================================================
item                                finding
=================================== ============================================================
nets annotated                      37,263 in the flow's file, 37,261 in sign-off's, the same
                                    37,261 in both with the same pins. The flow's file also has
                                    ``reg_addr[0]`` and ``reg_addr[1]``, two ports without
                                    loads. No net falls back to an estimate in either timer.
units and names                     the same header in both (ns, pF, ohm, ``/``, ``[]``), and the
                                    same names for the partitions' pins and the flat hierarchy
RC corner                           the rules file has one model, and sign-off chooses it
                                    explicitly (``define_process_corner``). Setting it in the
                                    flow changed nothing.
via resistances                     sign-off sets V0 to V9 in ohms before extracting. The flow's
                                    session had the same values from the platform's wire file.
coupling                            the flow's file holds 1,634,684 coupling capacitors against
                                    1,205,482. Both timers ground them at full value.
capacitance                         total 172,060 fF against 162,578 fF (1.058), median net 1.132,
                                    from 1.197 on nets under 1 fF to 1.002 on nets of 30 fF
clock nets                          lighter in the flow's file: 0.974 on nets of 10 to 30 fF, 0.931
                                    above 30 fF. The clock reaches both ends of a trunk path about
                                    19 ps earlier.
resistance                          total 0.989, median net 0.984
timers                              given the same SPEF, the flow's timer and sign-off's give the
                                    same worst setup slack at SS within 0.2 ps. With both corners
                                    loaded it moves by under 1 ps.
=================================== ============================================================

The difference therefore lies in the parasitics, not in the timer or the constraints. The layout
tool's extractor was run again with its own options for the reach of coupling, the depth of the
surrounding layers, the coupling threshold, the LEF resistances and each of its older engine
versions. Each moved the total capacitance between 0.89 and 1.06 of sign-off's, and none matched it
net by net. The same DEF through OpenROAD's extractor, with the rules file and via values that
sign-off uses, gives sign-off's SPEF byte for byte apart from the date line.

Fix
---

The extract stage of every level now runs ``flow/extract_rcx.tcl`` in OpenROAD on the final DEF and
writes ``build/LEVEL/final/LEVEL.spef``. The layout tool reads that file for the final timing report,
the partitions' timing views, the hold-cause report and the hand-off. The final timing also sets the
port budgets again once the wires are read, as the placement stages do. Without that the port inputs'
budgets counted from an unloaded clock, 2.45 ps early.

The routed repair (ECO stages) still extracts with the layout tool's own engine, because its repair
loop extracts, repairs and routes in one command. It therefore still sees the data paths a little
slow and the clock trunks a little fast. On the 1.2 top it added no setup repair, and its hold
figure at FF matched sign-off's within 0.1 ps.

``make correlate-timing-LEVEL`` holds the flow's timing to sign-off's. It takes the flow's 50 worst
setup ends at SS and 50 worst hold ends at FF in func, reads sign-off's slack at the same ends, and
does the same the other way round from sign-off's 50 worst. It fails above 10 ps, on an end that one
side lacks, or on a file that it cannot read. ``make correlate-extraction`` compares the two SPEF files
and fails above 1% in total or median capacitance or resistance.

Before and after
----------------

On the 1.2 top, the old flow SPEF against the new one (ps):

====================================== ================ ================
                                       before           after
====================================== ================ ================
flow's worst setup at SS               +51.07           +72.50
sign-off's slack at that end           +101.40          +70.05
largest setup difference, 50 ends      51.00            2.46 (0.71 with
                                                        the budgets reset)
largest hold difference at FF, 50 ends 1.42             3.33 (1.43 with
                                                        the budgets reset)
verdict                                FAIL             PASS
====================================== ================ ================

Before the fix, six of the flow's 50 worst setup ends, on the link's transmit buffers, the writer's
result inputs and ``l2_tx_data[84]``, read 49 to 51 ps worse than in sign-off. Every other end was
within about 2 ps.

The partitions' final layouts did not change, and their DEFs keep 1.2's checksums. Their extraction
and timing views did change, and they are released again under ``views/``. The flow's final timing
then read +51.4 ps setup at SS and +7.2 ps hold at FF at the slice (sign-off at 1.2: +48.0 and +7.3),
and +118.5 and +11.3 ps at the writer (sign-off: +120.5 and +8.5).

The timer's port reference
--------------------------

The release 1.3 run found a second difference, in the timer. At every level the comparison failed on
output ports alone, by up to 41.5 ps at the top and 23.7 ps at the slice, while register ends agreed
within 0.2 ps. On the same DEF, SPEF and constraints, with one corner loaded, the layout tool's timer
put the required time of ``l2_tx_data[125]`` at 826.3 ps and OpenROAD's at 871.5 ps (slack +104.2
against +149.4 ps). Both choose their port budgets' reference register by sign-off's procedure, but the
layout tool's timer takes that register's clock 45 to 60 ps earlier. Loading one corner instead of
two did not change it.

The flow's final timing for the comparison (``scripts/final_endpoints.tcl``) therefore runs in OpenROAD
on the final DEF, each corner in a session of its own, as sign-off does, and agrees with sign-off's to
0.00 ps on the 50 worst setup ends at SS and hold ends at FF at every level of the release. The layout
stages still time ports with the layout tool's timer, so their budgets at the ports stand apart from
sign-off's by that much. That is the likeliest cause of the hold padding of the top's input ports
above their need, 45 to 57 ps at FF on the L2 inputs in trial builds, and it was not worked on.

Estimates
---------

``make estimate-groups`` sets the placement and global-route estimates of the final top beside its
extraction, by net group of the repeater plan, and fits per-layer values to the extraction by least
squares over each net's routed length by layer. On the 1.2 top, with the platform's values:

================= ============ ============ ============ ============ ============ ============
group             C extracted  placement    global route R extracted  placement    global route
                  fF/um        ratio        ratio        ohm/um       ratio        ratio
================= ============ ============ ============ ============ ============ ============
results_west      0.189        0.859        1.145        22.4         1.365        1.321
results_east      0.200        0.805        1.102        22.6         1.343        1.239
l2_north          0.210        0.761        1.067        22.4         1.352        1.282
l2_south          0.203        0.782        1.143        23.8         1.265        1.237
color_station     0.202        0.835        1.131        24.2         1.316        1.252
dispatch          0.167        1.008        1.170        22.0         1.447        1.235
bus               0.138        1.245        1.029        19.6         1.701        1.102
west_local        0.143        1.196        1.151        46.4         0.834        1.068
all nets          0.172        0.965        1.126        26.5         1.254        1.195
================= ============ ============ ============ ============ ============ ============

The placement estimate prices every signal wire at 32.3 ohm/um, the platform's single value, which is
the resistance of M2 and M3. The plan's long groups run three quarters of their length on M4 to M7
and read 22 to 24 ohm/um, and the bus, three quarters on M7, reads 19.6. The estimate therefore saw
their slews and delays 30 to 70% too large, which is where the repair's slew buffers and inverter
pairs on those groups came from. The fit by layer (R-squared 1.000 for resistance and 0.926 for
capacitance, over 35,246 signal nets):

===== ============ ============ ============ ============
layer C fit fF/um  C platform   R fit ohm/um R platform
===== ============ ============ ============ ============
M2    0.1908       0.1845       29.70        46.23
M3    0.1485       0.1540       31.28        36.33
M4    0.1916       0.1894       18.03        20.31
M5    0.1754       0.1716       18.99        19.30
M6    0.1935       0.1761       11.88        11.86
M7    0.1482       0.1470       12.50        12.53
===== ============ ============ ============ ============

The vias V1 to V5 fit 2 to 4% above the platform's values, which were left as they are. The top now
takes the fitted layer values for global-route estimates, and for placement estimates of signal wires
the plan's layer mix of those values: three quarters on M4 and M6 (east-west) or M5 and M7
(north-south) and a quarter on M2 or M3, 18.6 and 19.6 ohm/um and 0.192 and 0.159 fF/um
(``flow/rop_backend.tcl``). A trial that priced every signal wire at what the long groups read per
routed um (22.7 ohm/um, 0.196 fF/um) made the west strip's short paths read slow behind the tree, and
setup repair put 1,006 buffers on them. The partitions keep the platform's values, since their layouts
are released as they are.

On a build of the top with the repeater stage and these values (the settings of commit 2b1118e), the
estimates against the extraction read (``make estimate-groups``):

================= ============ ============ ============ ============
group             C placement  C global     R placement  R global
                  ratio        route ratio  ratio        route ratio
================= ============ ============ ============ ============
results_west      1.018        1.213        1.058        1.151
results_east      0.975        1.151        1.095        1.141
l2_north          0.988        1.197        1.030        1.119
l2_south          0.919        1.221        0.860        1.091
color_station     0.937        1.098        0.937        1.172
dispatch          1.035        1.257        1.014        1.147
bus               1.124        1.041        1.037        1.042
all nets          1.054        1.171        0.854        1.074
================= ============ ============ ============ ============

The placement estimate of the long groups is now within 8% of the extraction in capacitance and 14%
in resistance, against 24% and 70% before. Global route's estimate still reads the long groups' capacitance 10 to 26% high, which is why the top's
global-route slew repair is left out (the Bidarka-ROP plan, Repeater plan).

Checks seen to fail
-------------------

``compare_spef.py`` failed on a file with one net removed, with its capacitance unit changed to fF
(values 1,000 times off), with an unknown unit, cut short, empty, with a header only, with a line of
text among the values and with a coupling line removed (the sums then miss the net's total).
``correlate_timing.py`` failed on a flow slack raised by 15 ps, on a renamed end, on a missing slack,
on missing rows, on a flow file cut short, empty or missing, and on a sign-off report cut short,
missing or holding a value that is not a number. ``estimate_by_group`` failed on a group file with a
renamed net, on an unknown estimate, on an extraction without a net and on a net list cut short.

Not covered
-----------

The partitions' timing against sign-off was not correlated on the 1.2 layouts, since that run's
sign-off files of the partitions were not kept. The release run does it at every level. The global
route estimate was compared before the routed repair, on the 34,076 nets whose pins did not change
after it. Per-net resistance is the sum of a net's resistors, not the resistance of its paths.
