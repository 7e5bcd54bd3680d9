Bidarka-ROP interface
=====================

This page defines what can be seen at the ports of ``rop_backend`` and of its two
partitions, ``mask_slice`` and ``fragment_writer``, and the control registers. It is
written so that a testbench can be built from it alone. The Bidarka-ROP plan gives the
floorplan, budgets and clocking that sit behind these ports.

Conventions
-----------

Every port except the resets, the register port and the scan pins is synchronous to
``clk`` and sampled on its rising edge. A transfer on a valid/ready pair happens in a cycle
where both are high. A credit port carries a one-cycle pulse for each credit returned.
Bit 0 is the least significant bit, and a packed field ``x[k]`` of width ``w`` sits at
``[k*w +: w]``.

A tile is 4 x 4 pixels. Its 24-bit address is ``{tile_y[11:0], tile_x[11:0]}``. A tile
holds four quads of 2 x 2 pixels, numbered ``quad = {qy, qx}``, and a quad holds four
pixels, numbered ``pixel = {py, px}``. Each pixel has eight samples.

Fragment mask
-------------

The backend keeps one 128-bit mask word for every quad of every tile it has seen.

========== ============================================================================
bits       content
========== ============================================================================
[95:0]     fragment index of each sample, 3 bits: pixel ``p``, sample ``s`` at
           ``[24*p + 3*s +: 3]``
[127:96]   one state byte per pixel at ``[96 + 8*p +: 8]``: bits [3:0] hold the
           pixel's fragment count (0 for a pixel never written), bits [7:4] are zero
========== ============================================================================

A tile that L2 has never seen is all zeros. A pixel with count 0 or 1 is *compressed*
(one color for all samples). A pixel with a count of 2 or more is *expanded*, and its
color lives in fragment slots 0 to 7, one per fragment index in use.

Merge
~~~~~

A quad brings 8 bits of coverage ``c`` for each pixel. Each pixel is merged on its own,
from its old indices ``I[s]`` and count ``n``:

* ``c == 0``: the pixel is unchanged and is not written.
* ``c == 8'hFF``: every index becomes 0 and the count becomes 1. The new fragment slot is 0.
* otherwise: ``used`` is the set of indices held by the samples that ``c`` leaves
  uncovered (index 0 alone for a pixel with count 0). The new fragment slot ``f`` is the
  lowest index not in ``used``. Covered samples take ``f``, the others keep their index,
  and the count becomes the number of distinct indices in ``used`` plus one.

The quad is written on the *compressed* path when every written pixel is fully covered,
and on the *expanded* path otherwise. With the control bit FORCE_EXPANDED set, every quad
with coverage takes the expanded path. A quad with no covered sample changes nothing and
is retired without a write.

A quad *changes the layout* of its tile when any written pixel goes from compressed to
expanded or from expanded to compressed.

Order
~~~~~

The backend behaves as if it took the accepted quads one at a time in acceptance order:
mask words, render-output writes and their order are those of that sequential machine.
Timing, L2 traffic between different slices and the choice of scoreboard entries are free.

Top level: ``rop_backend``
--------------------------

Quad input (west)
~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
quad_valid        in  1     a quad is offered
quad_ready        out 1     the backend takes it; registered, low in reset
quad_cov          in  32    sample coverage, pixel ``p`` at ``[8*p +: 8]``
quad_addr         in  26    ``{tile[23:0], quad[1:0]}``
quad_color        in  256   FP16 RGBA color of each pixel, pixel ``p`` at ``[64*p +: 64]``
================= === ===== ===============================================================

quad_ready can drop in any cycle. A quad offered while quad_ready is low is not taken, and
the source holds it. Accepted quads are never lost except by a reset of ``clk``.

Render-output writes (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
rop_valid         out 1     a write is offered; low in reset
rop_ready         in  1     the render output takes it
rop_addr          out 26    ``{tile, quad}`` of the quad
rop_kind          out 2     0 compressed, 1 expanded; 2 and 3 are not used
rop_tag           out 8     scoreboard tag ``{slice[1:0], entry[5:0]}``, returned on ret_tag
rop_pix           out 24    per pixel ``p`` at ``[6*p +: 6]``: bit 5 written, bits [4:3] color
                            entry, bits [2:0] fragment slot
rop_data          out 384   [255:0] color entries 0 to 3, entry ``e`` at ``[64*e +: 64]``;
                            [383:256] the quad's mask word after the merge
================= === ===== ===============================================================

The color entries hold each distinct color of the written pixels once (the equal-color
merge), in the order of the lowest pixel that uses it. Unused entries and the fields of
unwritten pixels are zero. Colors are compared as 64-bit patterns. Writes leave in
acceptance order. While rop_ready is low the writes wait in a 64-entry output queue, and
once it is full the backend stops taking quads.

Retire acknowledge (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
ret_valid         in  1     the render output has retired one write
ret_tag           in  8     that write's rop_tag
================= === ===== ===============================================================

There is exactly one acknowledge for each write, in any order and after any delay. An
acknowledge for a tag with no unretired write is ignored.

Scoreboard rule
~~~~~~~~~~~~~~~

Each slice keeps ``SCOREBOARD_DEPTH`` entries (48), one for each tile with unretired writes.
A write takes its tile's entry, or a free one, and its tag names it. A quad that changes
the layout of a tile with an unretired write is held until every such write has been
acknowledged, so that write appears at the port only after those acknowledges. A quad to a
tile with no entry waits while every entry is in use, and so does a quad whose tile
already has 63 unretired writes. Holds stall only that slice.

L2 mask link (east)
~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
l2_tx_valid       out 1     a flit to L2; low in reset
l2_tx_data        out 128   the flit
l2_tx_credit      in  1     L2 has freed one flit of its receive buffer
l2_rx_valid       in  1     a flit from L2
l2_rx_data        in  128   the flit
l2_rx_credit      out 1     the backend has freed one flit of its receive buffer
================= === ===== ===============================================================

Both sides start with 8 credits after a reset of ``clk``, and a side sends a flit only
while it holds a credit. Every message starts with a header flit:

=========== ================================================================
bits        content
=========== ================================================================
[127:126]   type: 1 fill request, 2 write-back, 3 fill data
[125:124]   slice
[123:100]   tile
[99:0]      zero
=========== ================================================================

A write-back and fill data each carry four data flits after the header, flit ``k`` being
bits ``[128*k +: 128]`` of the 512-bit line. The line holds the tile's four mask words,
quad ``q`` at ``[128*q +: 128]``. Types 2 and 3 carry data and type 1 does not. No flit of
another message is sent between the flits of one message, although l2_tx_valid may be low
between them. L2 must answer each fill request with fill data for that tile and slice, and
must apply messages for one tile in the order that they arrive, so a write-back followed by
a fill request of the same tile returns the written-back line. A slice sends the
write-back of a tile before any later fill request for it.

Latency
~~~~~~~

Cycles are counted from the accept cycle (quad_valid and quad_ready both high), which is
cycle 0. A quad that finds the input and dispatch queues empty, hits in its slice and is
not held reaches the writer's input register in cycle 10 at the latest, and the writer adds
exactly 6 cycles from there to the first cycle in which its write is offered on rop_valid,
when no earlier write is waiting. Such a quad therefore appears on rop_valid by cycle 16,
and the bench reports its latency as the rop_valid cycle minus 6. The read-return bus takes
exactly two cycles from rrb_in to rrb_out.

Read-return bus (south in, north out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
rrb_in_data       in  512   bus data from L2
rrb_in_ctl        in  16    bus control
rrb_out_data      out 512   rrb_in_data two cycles later
rrb_out_ctl       out 16    rrb_in_ctl two cycles later
================= === ===== ===============================================================

The bus is not interpreted and its stations are not reset.

Register port (west, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
reg_req           in  1     request, held until reg_ack rises
reg_write         in  1     1 write, 0 read; held with reg_req
reg_addr          in  12    byte address; bits [1:0] are ignored
reg_wdata         in  32    write data; held with reg_req
reg_ack           out 1     the access is done; held until reg_req falls
reg_rdata         out 32    read data, valid while reg_ack is high after a read
================= === ===== ===============================================================

The handshake has four phases: reg_req rises, reg_ack rises, reg_req falls, reg_ack falls.
A new request may start once reg_ack is low. Accesses are performed in the ``clk`` domain.
While the core runs, reg_ack rises at most 8 ``reg_clk`` cycles after the first edge that
samples reg_req high, if reg_ack has been low for at least 4 ``reg_clk`` cycles by then.

Clocks, resets and test (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
clk               in  1     core clock, 1.0 GHz
rst_n             in  1     core reset, asynchronous, active low
reg_clk           in  1     register-port clock, 200 MHz, asynchronous to clk
reg_rst_n         in  1     register-port reset, asynchronous, active low
scan_en           in  1     scan shift enable
test_mode         in  1     test mode: raw resets drive the synchronized ones
scan_in           in  41    one bit per scan chain
scan_out          out 41    one bit per scan chain; driven low until the chains are stitched
================= === ===== ===============================================================

Each reset passes two flops of each clock that it reaches on both edges, so it must stay
low for at least three cycles of the slowest of those clocks (15 ns for rst_n and
reg_rst_n). ``rst_n`` is seen in both domains.

A reset of ``clk`` alone empties the pipeline and all queues, discards the cached masks
(dirty lines included, so a flush must precede a planned reset), returns the control
registers and both credit counts to their reset values, and discards quads that were
accepted and not yet written. While it lasts quad_ready, rop_valid, l2_tx_valid and
l2_rx_credit are low. **Integration requirement:** the chip must reset the L2 link
partner's link state and the render output's retire tracking with the same ``rst_n``,
because credits and tags from before the reset would otherwise overflow a buffer or retire
the wrong tile. The backend ignores ret_valid, l2_rx_valid and l2_tx_credit while in reset.

A reset of ``reg_clk`` alone returns the register port to idle with reg_ack low. It leaves
the core and its registers unchanged. An access whose request was in flight may have been
performed in the core or not.

Register access across a core reset:

* A request not yet acknowledged at the port is performed after the core leaves reset, and
  its acknowledge carries that access's result. If the core had already performed it, it is
  performed again.
* An acknowledge already given at the port stays high until reg_req falls, and that access
  is not repeated.
* A read that completes before the core reset is seen returns data from before the reset.

A request that arrives while the core is in reset waits for its end. A request in the first
``reg_clk`` cycle after reg_rst_n releases is taken normally.

Control registers
-----------------

Registers are 32 bits at word addresses. Reads of unmapped addresses return 0, and writes
to them or to read-only registers are ignored. Counters wrap and reset with ``clk``.

======= ============ ==== ======== ======================================================
address name         type reset    meaning
======= ============ ==== ======== ======================================================
0x000   ID           RO   42524F50 constant
0x004   CTRL         RW   0        bit 0 FLUSH: writing 1 writes back every dirty line of
                                   every slice; it reads 1 until the flush is done.
                                   Bit 1 FORCE_EXPANDED. Bit 2 HOLD_INPUT: quad_ready is
                                   held low. Other bits read 0.
0x008   STATUS       RO   -        bit 0 flush busy, bit 1 idle (no quad or write in the
                                   backend), bits [5:2] a slice waits on a fill
0x00C   SCRATCH      RW   0        no effect
0x010   QUADS        RO   0        quads accepted
0x014   WRITES       RO   0        render-output writes sent
0x018   MISSES       RO   0        tile misses, all slices
0x01C   WRITEBACKS   RO   0        write-backs sent, flush included
0x020   HOLDS        RO   0        cycles that a slice spent held by its scoreboard
======= ============ ==== ======== ======================================================

A flush waits for quads already in the slices, and lines stay valid and become clean. One
write of FLUSH starts one flush, which writes back each dirty line exactly once.

Partition ports
---------------

Every partition port is driven by a flop and received by a flop, except clk, rst_n and
scan. ``rst_n`` of a partition is synchronous and active low.

``mask_slice`` (four instances, ``u_slice0`` to ``u_slice3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
clk, rst_n        in  1
scan_en           in  1
scan_in, scan_out     6     six chains
disp_valid        in  1     a quad for this slice
disp_cov          in  32
disp_tile         in  24
disp_quad         in  2
disp_slot         in  6     the quad's slot (sequence number)
disp_credit       out 1     one input-queue entry freed; 8 credits after reset
res_valid         out 1     a result
res_slot          out 6
res_kind          out 2     0 compressed, 1 expanded, 2 no write
res_entry         out 6     scoreboard entry
res_tile          out 24
res_quad          out 2
res_mask          out 128   mask word after the merge
res_pix           out 16    per pixel ``[4*p +: 4]``: bit 3 written, bits [2:0] fragment slot
res_credit        in  1     one writer result-queue entry freed; 8 credits after reset
ret_valid         in  1     a write of this slice retired
ret_entry         in  6
l2_tx_valid       out 1     a 64-bit beat towards L2
l2_tx_data        out 64
l2_tx_credit      in  1     4 credits after reset
l2_rx_valid       in  1     a 64-bit beat from L2
l2_rx_data        in  64
l2_rx_credit      out 1     one pulse per beat, sent once the fill has been written; 9
                            credits after reset
cfg_flush         in  1     one-cycle pulse: write back every dirty line
cfg_force_exp     in  1     level: FORCE_EXPANDED
stat_flush_busy   out 1     level
stat_fill_wait    out 1     level: a miss waits on its fill
stat_idle         out 1     level: no quad in the slice
stat_miss         out 1     pulse per miss
stat_writeback    out 1     pulse per write-back
stat_hold         out 1     pulse per held cycle
================= === ===== ===============================================================

A slice raises stat_flush_busy within 14 cycles of cfg_flush and holds it until every dirty
line has been sent. Credits for transmitted beats can return some cycles after the beat
leaves, because the top frees two beats with each data flit.

The slice port of L2 carries 64-bit beats. A header beat holds the type in [63:62] (as on
the top link), the tile in [61:38] and zeros below. A write-back and fill data carry eight
data beats after the header, beat ``k`` being bits ``[64*k +: 64]`` of the line.

``fragment_writer`` (one instance, ``u_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ===============================================================
port              dir width meaning
================= === ===== ===============================================================
clk, rst_n        in  1
scan_en           in  1
scan_in, scan_out     9     nine chains
res_valid         in  4     one result port per slice, slice ``i`` at bit ``i``
res_slot          in  24    the slice ports' fields, packed by slice
res_kind          in  8
res_entry         in  24
res_tile          in  96
res_quad          in  8
res_mask          in  512
res_pix           in  64
res_credit        out 4     per slice
slot_valid        in  1     a slot was allocated and its color staged
slot_id           in  6
slot_slice        in  2
slot_release      out 1     pulse: the oldest slot is free again
color_rd_valid    out 1     read the staged color of color_rd_slot
color_rd_slot     out 6
color_rd_data     in  256   valid in the cycle after color_rd_valid
rop_*                       the top's render-output ports
stat_write        out 1     pulse per write sent
stat_idle         out 1     level: no slot or write in the writer
================= === ===== ===============================================================
