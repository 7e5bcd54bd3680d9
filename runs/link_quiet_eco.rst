Link quiet as a metal-only change of the top
============================================

Release 1.2 adds STATUS bit 6, link quiet (the Bidarka-ROP interface, Link quiet). Its RTL
(commit 92e299c) registers the flag in the L2 link corner (``u_l2_link.link_quiet``) and again in
the register block (``u_control_registers.quiet_seen``), and ORs the second into the STATUS read
of ``acknowledge_rdata[6]``. The top's final layout of 1.2 is the base's final top with that
change made on the base's spare cells by flow/link_quiet_eco.tcl. The figures below come from
the release 1.2 run (runs/release_1_2.rst), whose change stage gave a layout byte-identical to
the working tree's.

Derivation
----------

The synthesis of the new RTL against the base's (scripts/change_cones.py, change_cones.txt)::

    changed u_control_registers.acknowledge_rdata[6]: added u_control_registers.quiet_seen removed -
    new u_control_registers.quiet_seen: u_core_reset_fanout.copy_n[0] u_l2_link.link_quiet
    new u_l2_link.link_quiet: u_core_reset_fanout.copy_n[0] u_l2_link.station_tx_valid[0]
        u_l2_link.station_tx_valid[1] u_l2_link.u_transmit.g_slice[0..3].u_buffer.one_beat
        u_l2_link.u_transmit.in_message u_l2_link.u_transmit.link_credits[3]
        u_slice0/l2_tx_valid u_slice1/l2_tx_valid u_slice2/l2_tx_valid u_slice3/l2_tx_valid

The other 12 lines are registers of the link's receive side whose cones resynthesis only narrowed
(``added -``), which the stage lets pass and sign-off's equivalence check proves. The stage writes
``link_quiet`` as the AND of 13 literals (the 12 leaves and the reset), ``quiet_seen`` as the AND of
the first flop and the reset, and the read term as the AND of ``access_busy``, the STATUS address
(``access_address`` = 0x002) and ``quiet_seen``, ORed into the old next state of the read register
by an inverter and a NAND2. A first version registered the flag only in the register block. In a
trial on the base, the slices' valids reached the link corner about 1,055 ps after the clock edge
and the one-cycle path to the register block missed setup by 19 ps, so the RTL gained the corner's
register before its commit.

Spares
------

=========== ===== ========================================================================
kind        used  where
=========== ===== ========================================================================
SDFHx1      2     ``spare_28`` in the link corner, ``spare_1`` in the register block
NAND2x1     14    groups 0 to 4 (register block, link corner) and 28
NOR2x1      11    groups 0 to 4 and 28
INVx2       5     groups 0, 1 and 28
BUFx4       7     groups 1, 4, 16, 19, 23, 28 and 29, repeaters, most of them on the crossing
                  from the link corner to the register block (about 450 um), up to 124 um
                  apart
=========== ===== ========================================================================

39 of the top's 646 spare cells, with 39 new nets. 40 base nets changed their pins (the literals'
nets where a spare taps them, the two clock leaves, the read register's old next state and the
groups' tie nets), and their wires were taken off and routed again. The router's check after the
change found 0 violations and 0 antenna violations. Every input of every spare stands on its own
group's tie net or on a driven net of the change, which the stage checks after the edit.

The new flops take the nearest ungated leaves of the ``clk`` tree. Their scan enable and scan input
stay on their tie nets, so neither joins a chain. The chains keep their members, order and lengths
(the base's chain report stands, and every chain of the top flushes in the release run), and the
change's 39 cells are not covered by scan test. Joining a chain in metal would put one of these
flops between two members of a chain, lengthen that chain by one and change the hand-off's chain
description, and was not done.

Slack of the change's paths
---------------------------

``make change-paths`` times every path through a net of the change on the final layout's
extraction, at both corners:

========= ========= ==========================================================================
check     slack     worst path
========= ========= ==========================================================================
setup SS  +103.7 ps ``u_slice1`` ``l2_tx_valid`` over the trunk into ``spare_28_sdfhx1_0``
setup FF  +488.6 ps
hold SS   +158.9 ps
hold FF   +67.9 ps  ``access_address[2]`` into ``acknowledge_rdata[6]`` through the new gates
========= ========= ==========================================================================

At SS the path across the die, from the corner's flop to ``spare_1_sdfhx1_0`` over its
repeaters, has +178.0 ps, and the read register's worst path through the new gates +155.3 ps. The top's worst setup at SS in the layout flow's own report is +51.1 ps
before and after the change.

Checks of the stage seen to fail
--------------------------------

* scripts/change_cones.py on the same netlist twice: ``the two netlists have the same registers
  and cones``, exit 1.
* The stage with a cones file that lacks ``new u_l2_link.link_quiet``: ``the synthesis of the new
  RTL lacks: new u_l2_link.link_quiet: ...``, exit 1. With one extra line naming another register
  that gained a leaf: ``the synthesis of the new RTL also changes: ...``, exit 1.
* scripts/change_paths.tcl on the base top, which holds no net of the change: ``the layout holds
  no net of the change``, exit 1.

The testbench's link quiet run fails on the base RTL (31 BENCH FAIL lines, the first ``STATUS
00000002 on a quiet link with the backend idle``), and so does the register run, which now expects
bit 6. A bit that sets one credit early fails the link quiet run with 21 errors. A bit that leaves
one transmit buffer out survives it, because it differs from the right one for a cycle or so, which
no register read can place (tb/README.rst, Not checked).
