Top: boundary skew and port registers
=====================================

The first flat timing (runs/flat_timing_1.rst) read the writer's port registers 51 ps ahead of
the top's registers on the other side at SS and 42 ps at FF, against the plan's bound of 30 ps,
and ``make targets`` failed on it. The slices were within the bound.

Cause and fix
-------------

The tree builder balances a partition's clock pin against the slowest internal path of its
timing view (the writer's max_clock_tree_path, 206 ps at SS), but the writer's port registers are
clocked earlier than its slowest registers. The tree now takes clock targets on purpose
(clock_pin_offsets in flow/rop_backend.tcl, built with the tree builder's skew on purpose): the
writer's pin 30 ps later than the view asks, and the south bus station 22 ps before the mean.
At 45 ps the writer's rop_ready input, which the writer uses in the same cycle, needed hold
padding that left it 1.0 ps of setup; at 20 ps a scratch build read -21.3 ps in flat timing.

Before and after
----------------

================================ ======================== ============================
figure                           flat_timing_1            flat timing of eceb3ea
================================ ======================== ============================
writer boundary skew, SS / FF    -51 ps / -42 ps          -13 ps / -3 ps         
slices' boundary skew, SS        within 30 ps             -5 to -11 ps           
port skew (sign-off clocks)      22.8 ps (first run)      16.8 ps
clock skew (sign-off clocks)     37.8 ps (first run)      25.4 ps
================================ ======================== ============================

::

    PASS  clocks       16 of 16 items passed

Not checked: the offsets are set at SS by the tree builder and read at FF only after routing;
the south station's offset at FF was -17.2 ps in a scratch build and was not read on the final
layout except through sign-off's clocks check, which passed.
