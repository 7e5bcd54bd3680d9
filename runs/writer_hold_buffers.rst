Writer hold repair stopped by its buffer cap
============================================

After the clock tree, fragment_writer (work tree on commit 497b8a0) reported a hold slack of
-55.9 ps at SS and -34.1 ps at FF, with a hold TNS of -14.1 ns, while the slice met hold. The repair
log said why::

    [INFO RSZ-0046] Found 3925 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5290 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5290 buffers ...

The worst paths all start at input ports (res_mask, color_rd_data) and end at the port registers::

    0.0    0.0   clock clk (rise edge)
    197.9  197.9 clock network delay (propagated)
    ...           res_mask[6] (in) -> g_slice[0].u_queue.input_fields[22]/D   200.2 arrival
    231.9  241.9 clock network delay + uncertainty at the capture flop
    14.3   256.2 library hold time
                 -55.9 slack (VIOLATED)

The port delays count from the mean clock arrival, and the writer's port registers sit on its west
edge, about 35 ps later than the mean (tree latency 211 to 240 ps), so each of the roughly 1,000 input
bits needs about 40 ps of padding at SS. The scan inputs add 2,900 endpoints that miss the 8 ps hold
margin by a few ps each. Together they need more buffers than the repair's default cap of a fifth of
the cells.

The cap is now 40% (``hold_buffer_percent`` in each level's settings). The repair then closed hold:

======================= ================ ================
fragment_writer at CTS  before           after
======================= ================ ================
hold WNS SS / FF        -55.9 / -34.1 ps +25.5 / +8.0 ps
hold TNS                -14,068 ps       0
hold buffers            5,290            6,525
cells                   29,117           30,352
setup WNS SS            +33.3 ps         +30.8 ps
======================= ================ ================

A trial with the kit's delay cells (HB1xp67 to HB4xp67) freed for hold repair needed 5,021 cells
instead of 6,525. The platform bars these cells for pin access, so they stay barred.
