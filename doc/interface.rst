Bidarka-ROP interface
=====================

Bidarka-ROP is the 8x MSAA coverage-mask backend of one render-output partition. It takes
quads of 2 x 2 pixels with their sample coverage and color, merges the coverage into a
fragment mask that it keeps for each tile, and sends one render-output write for each quad
that covers a sample. Four mask slices cache the masks and exchange them with L2 over a
credit link, and the fragment writer puts the writes back into quad order. The ports of
``rop_backend`` and of its partitions ``mask_slice`` and ``fragment_writer`` and the control
registers are specified here, and the floorplan, budgets and clocking behind them in the
Bidarka-ROP plan.

Conventions
-----------

Every port except the resets, the register port and the scan pins is synchronous to
``clk`` and sampled on its rising edge. Signals are active high unless the name ends in
``_n``. A transfer on a valid/ready pair happens in a cycle where both are high. A credit
port carries a one-cycle pulse for each credit returned, and pulses may come in consecutive
cycles. The data that goes with a valid has a meaning only while that valid is high. Bit 0
is the least significant bit, and a packed field ``x[k]`` of width ``w`` sits at
``[k*w +: w]``.

In the port tables the reset column gives an output's value while its logic is in reset.
An output marked *kept* is not reset, so it holds its last value and is unknown after
power-up until it is first loaded. For an input the column says how the backend treats it
during reset.

A tile is 4 x 4 pixels. Its 24-bit address is ``{tile_y[11:0], tile_x[11:0]}``. A tile
holds four quads of 2 x 2 pixels, numbered ``quad = {qy, qx}``, and a quad holds four
pixels, numbered ``pixel = {py, px}``. Each pixel has eight samples.

Fragment mask
-------------

The backend keeps one 128-bit mask word for each quad of each tile it has seen.

========== ============================================================================
bits       content
========== ============================================================================
[95:0]     fragment index of each sample, 3 bits: pixel ``p``, sample ``s`` at
           ``[24*p + 3*s +: 3]``
[127:96]   one state byte per pixel at ``[96 + 8*p +: 8]``: bits [3:0] hold the
           pixel's fragment count (0 for a pixel never written), bits [7:4] are zero
========== ============================================================================

L2 must return all zeros for a tile that it has never been sent. A pixel with count 0 or 1
is *compressed* (one color for all samples). A pixel with a count of 2 or more is
*expanded*, and its color lives in fragment slots 0 to 7, one per fragment index in use.

Merge
~~~~~

A quad brings 8 bits of coverage ``c`` for each pixel, sample ``s`` of pixel ``p`` at
``quad_cov[8*p + s]``. Each pixel is merged separately, from its old indices ``I[s]`` and
count ``n``:

* ``c == 0``: the pixel is unchanged and is not written.
* ``c == 8'hFF``: every index becomes 0 and the count becomes 1. The new fragment slot is 0.
* otherwise: ``used`` is the set of indices held by the samples that ``c`` leaves
  uncovered (index 0 alone for a pixel with count 0). The new fragment slot ``f`` is the
  lowest index not in ``used``. Covered samples take ``f``, the others keep their index,
  and the count becomes the number of distinct indices in ``used`` plus one.

The quad is written on the *compressed* path when every written pixel is fully covered,
and on the *expanded* path otherwise. With the control bit FORCE_EXPANDED set, every quad
with coverage takes the expanded path. A quad with no covered sample changes no mask word
and is retired without a write. It still looks up its tile, though, so it can miss and
cause a fill and an eviction.

A quad *changes the layout* of its tile when any written pixel goes from compressed to
expanded or from expanded to compressed. FORCE_EXPANDED has no part in this.

Order
~~~~~

The backend behaves as if it took the accepted quads one at a time in acceptance order:
mask words, render-output writes and their order are those of that sequential machine.
The one exception is the path chosen under a change of FORCE_EXPANDED (see CTRL). Timing
beyond the figures on this page, the interleaving of different slices' messages within
the L2 link's round-robin turns and the choice of scoreboard entries are free.

Slices and the mask cache
~~~~~~~~~~~~~~~~~~~~~~~~~

All quads of a tile go to slice ``{tile_x[1] ^ tile_y[0], tile_x[0] ^ tile_y[1]}``. This
is the slice number in rop_tag and in the L2 headers.

Each slice caches the masks of 256 tiles in 128 sets of two ways. The set of a tile is
``{tile_y[4:2], tile_x[3:0]}``, and the whole tile address is compared. A miss fills an
invalid way of the set if there is one (way 0 first), and otherwise the way that a lookup
hit least recently. All lines are invalid after a core reset. A line becomes dirty when a
quad with coverage is merged into it, even if its mask words do not change, and clean when
it is filled or flushed. Only dirty lines are written back, on eviction or by a flush.

A miss sends its fill request at once, and a slice has at most one fill outstanding. The
quads of the slice ahead of the missing quad are merged before the victim is read, and the
missing quad and all quads behind it are merged after the fill. A dirty victim is copied
into the slice's write-back buffer before the fill is written, and its write-back leaves
once the fill data has arrived and been written. A fill request for a tile whose
write-back is still in that buffer waits until the write-back has been sent. Within one
slice, therefore:

* a fill request goes ahead of the write-back of the line that it evicts, and
* a write-back of a tile goes ahead of any later fill request for that tile.

A slice never requests a tile that it holds, and it writes back only tiles that it has
filled since the last core reset.

Top level: ``rop_backend``
--------------------------

Quad input (west)
~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
quad_valid        in  1     ignored a quad is offered
quad_ready        out 1     0       the backend takes the quad (registered)
quad_cov          in  32    ignored sample coverage, pixel ``p`` at ``[8*p +: 8]``
quad_addr         in  26    ignored ``{tile[23:0], quad[1:0]}``
quad_color        in  256   ignored FP16 RGBA color of each pixel, pixel ``p`` at
                                    ``[64*p +: 64]``
================= === ===== ======= =======================================================

quad_ready is a register output and does not depend on quad_valid in the same cycle. It is
high while HOLD_INPUT is clear, the input queue has room and fewer than 64 accepted quads
are waiting for the writer. Each accepted quad holds a staging slot for its color until the
writer takes it, in acceptance order. quad_ready can drop in any cycle. A quad offered
while quad_ready is low is not taken, and the backend places no rule on quad_valid or the
quad's fields in such a cycle. Accepted quads are never lost except by a reset of ``clk``.

Render-output writes (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
rop_valid         out 1     0       a write is offered
rop_ready         in  1     ignored the render output takes it
rop_addr          out 26    kept    ``{tile, quad}`` of the quad
rop_kind          out 2     kept    0 compressed, 1 expanded. Bit 1 is always 0.
rop_tag           out 8     kept    scoreboard tag ``{slice[1:0], entry[5:0]}``,
                                    returned on ret_tag
rop_pix           out 24    kept    per pixel ``p`` at ``[6*p +: 6]``: bit 5 written,
                                    bits [4:3] color entry, bits [2:0] fragment slot
rop_data          out 384   kept    [255:0] color entries 0 to 3, entry ``e`` at
                                    ``[64*e +: 64]``. [383:256] the quad's mask word
                                    after the merge.
================= === ===== ======= =======================================================

Once rop_valid is high, it stays high and the write stays unchanged until the write is
transferred. The color entries hold each distinct color of the written pixels once (the
equal-color merge), in the order of the lowest pixel that uses it. Unused entries and the
fields of unwritten pixels are zero. Colors are compared as 64-bit patterns.

Writes leave in acceptance order. Because the writer takes the slices' results in that
order too, a quad that is held in its slice, or waits there on a fill, holds back all
later writes. While rop_ready is low the writes wait in an output queue of 64. Once it is
full, quads are still accepted until 64 more wait behind it, or fewer when they crowd into
one slice, so up to 128 quads that write can be taken while no write is transferred.
Nothing is lost, and retire acknowledges are still taken meanwhile.

Retire acknowledge (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
ret_valid         in  1     ignored the render output has retired one write
ret_tag           in  8     ignored that write's rop_tag
================= === ===== ======= =======================================================

Each write gets one acknowledge, in any order, in the cycle of the write's transfer or any
later cycle. An acknowledge reaches the scoreboard of slice ``ret_tag[7:6]``
three cycles after it is sampled and retires one write of entry ``ret_tag[5:0]``. An
acknowledge for an entry with no unretired write is ignored.

Scoreboard rule
~~~~~~~~~~~~~~~

Each slice keeps ``SCOREBOARD_DEPTH`` entries (48), one for each tile with unretired
writes. A write counts as unretired from the moment it leaves its slice, which is before it
is offered on rop_valid, until its acknowledge reaches the scoreboard. A write takes its
tile's entry, or a free one when the tile has none, and its tag names that entry. While a
tile has unretired writes, all of its writes carry the same tag and no other tile of the
slice carries that tag. Once they are all retired, the tile's next write may get another
entry.

A quad that writes is held in its slice in these cases:

* It changes the layout of a tile with unretired writes. It waits until all of them have
  been acknowledged, so its write is offered only after those acknowledges.
* Its tile has no entry and all 48 are in use. It waits until one is freed.
* Its tile already has 63 unretired writes. It waits until one is acknowledged.

A quad with no coverage is not held. A hold stops only the held quad's slice. The other slices
keep merging until their results back up in the writer, but no later write of any slice is
offered before the held one.

L2 mask link (east)
~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
l2_tx_valid       out 1     0       a flit to L2
l2_tx_data        out 128   kept    the flit
l2_tx_credit      in  1     ignored L2 has freed one flit of its receive buffer
l2_rx_valid       in  1     ignored a flit from L2
l2_rx_data        in  128   ignored the flit
l2_rx_credit      out 1     0       the backend has moved one flit out of its 8-flit
                                    receive buffer
================= === ===== ======= =======================================================

Both sides start with 8 credits after a reset of ``clk``, and a side sends a flit only
while it holds a credit. Each message starts with a header flit:

=========== ================================================================
bits        content
=========== ================================================================
[127:126]   type: 1 fill request, 2 write-back, 3 fill data
[125:124]   slice
[123:100]   tile
[99:0]      zero
=========== ================================================================

A fill request is the header alone. A write-back and fill data each carry four data flits
after the header, flit ``k`` being bits ``[128*k +: 128]`` of the 512-bit line. The line
holds the tile's four mask words, quad ``q`` at ``[128*q +: 128]``. No flit of another
message is sent between the flits of one message, although l2_tx_valid may be low between
them. A slice's write-backs leave in the order that it made them, and a fill request can
leave ahead of a waiting write-back of another tile. The top serves the slices round robin
at message boundaries. With one fill outstanding per slice, at most four fill requests are
outstanding on the link.

The backend routes fill data by the slice field of its header and takes it as the answer to
that slice's outstanding request, without checking the tile field. L2 must therefore
observe these rules:

* Answer each fill request exactly once, with fill data whose header carries the request's
  slice and tile, and send no other message type and no unrequested fill data.
* Send the five flits of a fill without flits of another message between them. Gaps are
  allowed.
* Apply the messages of one tile in the order that they arrive, so a write-back followed
  by a fill request of the same tile returns the written-back line.
* Return one credit for each flit taken from its receive buffer, and no more.

Fill data of different slices may arrive in any order.

Latency
~~~~~~~

Cycles are counted from the accept cycle (quad_valid and quad_ready both high), which is
cycle 0. A quad accepted while nothing that STATUS bit 1 counts is in progress, that hits
in its slice and is not held, reaches the writer's input register in cycle 10 and is
offered on rop_valid in cycle 16. Whenever no earlier write is waiting, the writer takes 6
cycles from its input register to the first cycle of rop_valid, and the quad latency is
counted as the rop_valid cycle minus 6. Two quads to one location in consecutive cycles cost
no extra cycle unless the second is held. The read-return bus takes two cycles from rrb_in
to rrb_out.

Read-return bus (south in, north out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
rrb_in_data       in  512   passed  bus data from L2
rrb_in_ctl        in  16    passed  bus control
rrb_out_data      out 512   kept    rrb_in_data two cycles later
rrb_out_ctl       out 16    kept    rrb_in_ctl two cycles later
================= === ===== ======= =======================================================

The bus is not interpreted. Its stations are not reset, so rrb_out follows rrb_in by two
cycles through both resets, and it is unknown only in the first two cycles after power-up.

Register port (west, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
reg_req           in  1     ignored request, held until reg_ack rises
reg_write         in  1     ignored 1 write, 0 read, held with reg_req
reg_addr          in  12    ignored byte address, held with reg_req. Bits [1:0] are
                                    ignored.
reg_wdata         in  32    ignored write data, held with reg_req
reg_ack           out 1     0       the access is done, held until reg_req falls
reg_rdata         out 32    0       read data, valid while reg_ack is high after a read
================= === ===== ======= =======================================================

The reset column of this table refers to a reset of ``reg_clk``. The handshake has four
phases: reg_req rises, reg_ack rises, reg_req falls, reg_ack falls. reg_write, reg_addr and
reg_wdata are taken when the access starts. reg_ack falls at the first ``reg_clk`` edge
that samples reg_req low, and a new request may start once reg_ack is low. Accesses are
performed in the ``clk`` domain. A write has taken effect there by the time reg_ack rises,
and a read samples the register in the ``clk`` cycle in which it is performed, which lies
between the first edge that samples reg_req high and the rise of reg_ack.

When rst_n and reg_rst_n have both been high for at least five ``reg_clk`` cycles, reg_ack
rises at most 8 ``reg_clk`` cycles after the first edge that samples reg_req high, if
reg_ack has been low for at least 4 ``reg_clk`` cycles by then. A request that follows the
last acknowledge more closely can take a few cycles longer, because the port starts no
access until the core has dropped its acknowledge of the previous one.

reg_rdata keeps a read's data from the rise of reg_ack until the next access completes.
After a write it holds the addressed register's value from before the write.

Clocks, resets and test (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
clk               in  1     running core clock, 1.0 GHz
rst_n             in  1             core reset, asynchronous, active low
reg_clk           in  1     running register-port clock, 200 MHz, asynchronous to clk
reg_rst_n         in  1             register-port reset, asynchronous, active low
scan_en           in  1     0       scan shift enable, low in functional operation
test_mode         in  1     0       test mode, low in functional operation. The raw
                                    resets then drive the synchronized ones.
scan_in           in  41    ignored one bit per scan chain
scan_out          out 41    0       one bit per scan chain, driven low until the chains
                                    are stitched
================= === ===== ======= =======================================================

scan_en must stay low in functional operation, because it opens all clock gates and would
overwrite stored quads.

Control registers
-----------------

The registers are 32 bits wide, sit in the ``clk`` domain and reset with rst_n. They are
not affected by a reset of ``reg_clk``. reg_addr[11:2] selects the word, so no register
appears at a second address. Reads of unmapped addresses return 0, and writes to them, to
read-only registers or to unused bits are ignored. Counters are 32 bits and wrap.

======= ============ ==== ========== ====================================================
address name         type reset      meaning
======= ============ ==== ========== ====================================================
0x000   ID           RO   0x42524F50 constant (ASCII "BROP")
0x004   CTRL         RW   0          control bits, see below
0x008   STATUS       RO   0          status bits, see below
0x00C   SCRATCH      RW   0          no effect
0x010   QUADS        RO   0          quads accepted, with or without coverage
0x014   WRITES       RO   0          render-output writes transferred
0x018   MISSES       RO   0          misses of all slices, one fill request each
0x01C   WRITEBACKS   RO   0          write-backs sent, evictions and flushes
0x020   HOLDS        RO   0          cycles in which a slice was held by its scoreboard,
                                     summed over the slices
======= ============ ==== ========== ====================================================

CTRL fields:

====== ================ =====================================================================
bits   name             meaning
====== ================ =====================================================================
0      FLUSH            Writing 1 starts a flush. Reads 1 from the write for at least 15
                        cycles and then until every slice has finished its flush.
1      FORCE_EXPANDED   Every quad with coverage takes the expanded path.
2      HOLD_INPUT       quad_ready is held low.
[31:3] unused           read 0
====== ================ =====================================================================

STATUS fields:

====== ================ =====================================================================
bits   name             meaning
====== ================ =====================================================================
0      flush busy       the same as CTRL.FLUSH
1      idle             No accepted quad waits for the writer, every slice is empty with no
                        fill, write-back or flush pending, and every write has been
                        transferred. It does not wait for retire acknowledges, nor for
                        flits in the top's L2 link buffers.
[5:2]  fill wait        Bit ``2 + i`` is set while slice ``i`` has a miss in progress,
                        from the miss until its fill has been written.
6      link quiet       The top's L2 transmit path is empty and L2 has returned every link
                        credit: no slice's valid is high on its L2 port into the top, no beat
                        waits in a trunk station or a transmit buffer, no message is part
                        sent, and the backend holds all 8 link credits. See "Link quiet"
                        below.
[31:7] unused           read 0
====== ================ =====================================================================

STATUS is 0 in reset. Its idle bit is set from the third cycle after the core leaves reset
when no quad has come in.

Each write to CTRL sets FORCE_EXPANDED and HOLD_INPUT from its data and starts a flush
whenever bit 0 is 1. Writing 0 to bit 0 does not stop a flush, and writing back a value read
while FLUSH reads 1 starts another flush. The bits act on traffic in flight as follows:

* HOLD_INPUT. quad_ready is low from the second cycle after the write is performed in the
  core, which is before reg_ack rises, so no quad is accepted after reg_ack rises. Quads
  already accepted are processed normally. After HOLD_INPUT is cleared, quad_ready can be
  high from the second cycle on.
* FORCE_EXPANDED. The slices see the new setting from the third cycle after the register
  write is performed, and a write takes the setting that its slice sees when the write
  leaves it. Writes of quads accepted after reg_ack rises take the new setting, and those
  of earlier quads, held ones included, may take either. Within one slice the change falls
  at one point in acceptance order, but the slices can switch at different points. Only
  rop_kind changes, never a mask word or a layout.
* FLUSH. The flush covers the quads that have reached their slice when the flush request
  gets there, which is after reg_req rises and before reg_ack rises. It does not cover a quad
  accepted after reg_ack rises, and a quad still waiting in the top's queues may fall on
  either side. Each slice finishes its covered quads (a held one waits for its
  acknowledges), writes back each dirty line exactly once in set order, way 0 before way 1,
  and only then goes on with later quads. The lines stay valid and become clean. L2 then
  holds the mask words of all tiles with all covered quads merged, until later quads change
  them. To flush all accepted quads, set HOLD_INPUT and wait for STATUS idle first.

FLUSH reads 0 once all slices have handed their last write-back to the link. The last flits
can still wait in the top for link credits, so L2 is complete only when the link has gone
quiet, which STATUS bit 6 shows. A FLUSH write while a flush is running makes each slice flush again after its
current flush, or widens one that has not yet started, and FLUSH reads 1 until that is done
too. A slice's flush starts once the results of all quads that it covers have left the
slice and their mask writes are done. A FLUSH request that reaches the slice before then
widens it.

Each counter counts its event two or three cycles after it happens. MISSES and WRITEBACKS
count in the slice, before the message appears on l2_tx, and a write-back can wait there
behind other slices' messages. The counters are exact once the backend is idle and the link
quiet. HOLDS counts the cycles of the three scoreboard holds only, not cycles that a slice
waits on its fill or on the writer, and a cycle in which two slices are held adds 2.

Link quiet
~~~~~~~~~~

STATUS bit 6 is a register on ``clk`` with reset value 0. The link's state is registered in
the link corner and then again in the register block, so in each cycle the bit shows the
link as it was two cycles before: 1 when, in that cycle, all of the following held, and 0
otherwise.

* The transmit side held 8 link credits. A credit pulse on l2_tx_credit in cycle ``c`` is
  counted from cycle ``c + 2``, so the bit can read 1 from cycle ``c + 4`` after the last
  credit owed, and not earlier.
* No message was part sent: every header flit of a write-back had been followed by its four
  data flits.
* No beat waited in any of the four transmit buffers, and no beat stood in the trunk
  stations of slices 0 and 1.
* No slice had its L2 transmit valid high into the top in that cycle.

Since a flit is sent only with a credit, a bit of 1 means that every flit the backend has
sent has also been freed by L2 again, so L2 has taken each of them whole. The bit falls two
cycles after a slice hands a beat to the top, and stays 0 until that beat's flit has been
sent and its credit has come back. It is 0 in the first two cycles after the core leaves
reset and 1 from the third, as the idle bit is, since reset empties the link and restores
the credits. A read performed in the first cycle still returns a STATUS of 0.

The bit says nothing about the slices or the writer: STATUS idle does not wait for the link,
and link quiet does not wait for quads, fills or write-backs that have not yet reached the
top. Only the two together say that the backend holds nothing for L2. A slice drops its
flush busy only after its last write-back beat has been handed to the top, so once FLUSH
reads 0, a read of link quiet that returns 1 shows that the write-backs of the flush have
reached L2.

A driver that powers L2 or the backend down follows this sequence:

1. Write CTRL with HOLD_INPUT set (and FLUSH clear), so that no further quad is accepted.
2. Read STATUS until idle (bit 1) reads 1: every accepted quad has been processed, written
   and transferred, and no fill or write-back is pending in a slice.
3. Write CTRL with FLUSH and HOLD_INPUT set.
4. Read CTRL (or STATUS bit 0) until FLUSH reads 0: every slice has handed its last
   write-back to the top.
5. Read STATUS until link quiet (bit 6) reads 1: the last flits have been sent and L2 has
   returned all credits, so L2 holds every write-back.

The backend may then be held in reset or have its clock stopped, and L2 powered down. The
reads of steps 2, 4 and 5 need no delay between them.

Resets
------

Both resets are asynchronous and active low. Each passes two flops of each clock domain
that it reaches, on both edges, so it must stay low for at least three cycles of the
slowest of those clocks (15 ns for rst_n and reg_rst_n). rst_n reaches ``clk`` and
``reg_clk``, and reg_rst_n reaches ``reg_clk`` only.

Core reset
~~~~~~~~~~

In the ``clk`` domain rst_n passes the synchronizer and one more register. The core
therefore enters reset at the fourth rising edge of ``clk`` after rst_n falls, and leaves
it at the fourth rising edge after rst_n rises. Either edge is the fifth when rst_n changes
within a flop's setup window, and the second in test_mode. Until the core enters reset it
runs on, so rop_valid, l2_tx_valid and l2_rx_credit can stay active and quads can still be
accepted. From that edge the outputs hold their reset values and the inputs are ignored.
Inputs sampled at the edge where the core leaves reset are taken, and quad_ready can be
high from that edge on.

A core reset empties the pipeline and all queues, discards the cached masks (dirty lines
included, so a flush must precede a planned reset), returns the control registers, the
counters and both credit counts to their reset values, and discards quads that were
accepted and not yet written. A write-back cut off by the reset is lost with the other
masks.

**Integration requirement:** the chip must reset the L2 link partner's link state and the
render output's retire tracking with the same rst_n, because credits and tags from before
the reset would otherwise overflow a buffer or retire the wrong tile. While rst_n is low,
both partners must discard what the backend sends. After rst_n rises, L2 holds 8 credits
for the backend's receive buffer and owes no fill, and the render output owes no
acknowledge.

In the ``reg_clk`` domain the register port sees the core reset from the second
``reg_clk`` edge after rst_n falls (the third when rst_n changes within a setup window)
until the second edge after it rises. Register access across a core reset:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - reg_ack rises in the first three ``reg_clk`` cycles after rst_n falls
     - The access was performed before the reset. A read returns data from before the
       reset, and the reset has undone a write.
   * - reg_ack is high when the reset starts
     - reg_ack stays high until reg_req falls, and the access is not repeated.
   * - request not yet acknowledged at the port, or arriving during the reset
     - The access is performed after the core leaves reset, again if the core had already
       performed it. Its reg_ack rises after rst_n rises and carries that access's result.

No reg_ack rises from the fourth ``reg_clk`` edge after rst_n falls until rst_n has risen.
A register write that meets the core reset in the same cycle is therefore either undone
by the reset, when its reg_ack rose before rst_n rose, or performed after it.

Register-port reset
~~~~~~~~~~~~~~~~~~~

reg_rst_n passes two ``reg_clk`` flops, so the port enters reset at the third ``reg_clk``
edge after reg_rst_n falls and leaves it at the third edge after it rises (one edge later
when reg_rst_n changes within a setup window). In reset reg_ack and reg_rdata are 0 and
reg_req is ignored. For two more cycles after that the port starts no access, so that an
acknowledge still on its way from the core is not taken for a new one. A reset of
``reg_clk`` alone leaves the core, its registers and all other ports unchanged. An access
whose request was in flight may have been performed in the core or not, and a reg_req
still high after the release counts as a new request.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle after a core reset is the ``clk`` cycle that begins at the edge where the
core leaves reset. The first cycle after a register-port reset is the ``reg_clk`` cycle
after reg_rst_n rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - access
     - outcome
   * - quad, after rst_n
     - quad_ready is high in the first cycle, so a quad offered then is accepted. A quad
       offered earlier waits for it.
   * - register access, after rst_n
     - A request that a ``reg_clk`` edge sampled while rst_n was low is performed in the
       first cycle. One sampled later is performed after the core leaves reset, like any
       other. A read returns reset values, and STATUS reads 0 because its idle bit is set
       only from the third cycle. A write acts as in any other cycle, so setting HOLD_INPUT
       still lets quads be accepted in the first two cycles.
   * - retire, after rst_n
     - Ignored, because no entry has an unretired write.
   * - L2 flit or credit, after rst_n
     - Taken. Nothing can be owed to the backend then, so L2 must send neither.
   * - read-return data, after either reset
     - Passed on with its two-cycle delay.
   * - register access, after reg_rst_n
     - The request starts at the fifth ``reg_clk`` edge after reg_rst_n rises (the sixth
       when the release falls within a setup window) and is then performed normally. The
       bound on reg_ack applies from that edge.
   * - quad, retire or L2, after reg_rst_n
     - Not affected, because reg_rst_n does not reach the core.

Colliding requests
------------------

The effect of a register write on traffic in flight is given with CTRL, and accesses across
a reset are given under Resets. The other cases in which two requests meet on one address
or resource go as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two quads to one tile in one cycle
     - Cannot happen. One quad is accepted per cycle, and every quad of a tile goes to the
       same slice.
   * - two quads to one tile back to back
     - They are merged in acceptance order, the second from the first's result. If the
       second changes the layout, it is held until the first's write, and every earlier
       unretired write of the tile, has been acknowledged.
   * - quads behind a miss
     - Every quad of the slice behind the missing quad, whatever its tile, is merged after
       the fill, in acceptance order. The other slices go on, but their later writes wait
       for the missing quad's write.
   * - quad to the victim of a miss
     - Quads to the victim ahead of the miss are merged before it is read. A later quad to
       it misses again, and its fill request waits until the victim's write-back has been
       sent.
   * - fill and write-back of one tile
     - The write-back is sent first, and L2 must apply them in arrival order.
   * - fill data while the victim is read out
     - The fill data waits in the slice until the victim has been copied to the write-back
       buffer, so the victim's line is never overwritten before it is sent.
   * - miss and flush in one slice
     - A miss that comes first completes first. The flush then starts, and a victim's
       write-back still waiting is sent before the flush's first.
   * - acknowledge during a hold
     - The acknowledge is never lost. The held quad can leave at the earliest in the cycle
       after the acknowledge that releases it reaches the scoreboard, so its write is
       offered at the earliest 13 cycles after that acknowledge, or 14 when the quad waited
       for a free entry. An acknowledge that reaches the scoreboard in the cycle of a quad's
       check releases the quad from the next cycle, and that cycle counts as held.
   * - acknowledge and new write of one entry
     - Both are counted in the same cycle, and the entry stays with its tile.
   * - acknowledge for an unused entry
     - Ignored, also in the cycle in which the entry is given to a new tile.
   * - rop_ready low with writes waiting
     - The writes and the results behind them wait in order, and no write or acknowledge is
       lost. A hold that waits for acknowledges ends only once the writes it waits for have
       been transferred and acknowledged.
   * - quad with no coverage
     - It can miss, fill and evict like any other quad, but it never marks a line dirty and
       is never held.
   * - write to a counter
     - Ignored, also in a cycle in which the counter counts.

Partition ports
---------------

Each partition port is driven by a flop and received by a flop, except clk, rst_n, the
scan pins and the writer's rop_ready, which steers the writer's output queue in the cycle
that it arrives. ``rst_n`` of a partition is synchronous and active low, and comes from a
register in the top, so all partitions enter and leave reset in the same cycle as the
top.

``mask_slice`` (four instances, ``u_slice0`` to ``u_slice3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
clk               in  1     running
rst_n             in  1             synchronous reset
scan_en           in  1     0
scan_in           in  6     ignored six chains
scan_out          out 6     0       six chains, driven low until stitched
disp_valid        in  1     ignored a quad for this slice
disp_cov          in  32    ignored
disp_tile         in  24    ignored
disp_quad         in  2     ignored
disp_slot         in  6     ignored the quad's slot (sequence number)
disp_credit       out 1     0       one input-queue entry freed. 8 credits after reset.
res_valid         out 1     0       a result
res_slot          out 6     kept
res_kind          out 2     kept    0 compressed, 1 expanded, 2 no write
res_entry         out 6     kept    scoreboard entry, 0 for no write
res_tile          out 24    kept
res_quad          out 2     kept
res_mask          out 128   kept    mask word after the merge
res_pix           out 16    kept    per pixel ``[4*p +: 4]``: bit 3 written, bits [2:0]
                                    fragment slot
res_credit        in  1     ignored one writer result-queue entry freed. 8 credits after
                                    reset.
ret_valid         in  1     ignored a write of this slice retired
ret_entry         in  6     ignored
l2_tx_valid       out 1     0       a 64-bit beat towards L2
l2_tx_data        out 64    kept
l2_tx_credit      in  1     ignored 4 credits after reset
l2_rx_valid       in  1     ignored a 64-bit beat from L2
l2_rx_data        in  64    ignored
l2_rx_credit      out 1     0       one pulse per beat, sent once the fill has been
                                    written. 9 credits after reset.
cfg_flush         in  1     ignored one-cycle pulse: write back every dirty line. It covers
                                    the quads dispatched up to and including its cycle.
cfg_force_exp     in  1     ignored level: FORCE_EXPANDED. A result takes the level from
                                    two cycles before its res_valid cycle.
stat_flush_busy   out 1     0       level
stat_fill_wait    out 1     0       level: a miss waits on its fill
stat_idle         out 1     0       level: no quad, result, fill, write-back or flush in
                                    the slice. 1 from the first cycle after reset.
stat_miss         out 1     0       pulse per miss
stat_writeback    out 1     0       pulse per write-back
stat_hold         out 1     0       pulse per held cycle
================= === ===== ======= =======================================================

A slice raises stat_flush_busy in the third cycle after cfg_flush and holds it until all
dirty lines have been sent. A slice sends a result only while it holds a result credit, and a
beat only while it holds an L2 credit. Credits for transmitted beats can return some cycles
after the beat leaves, because the top frees two beats with each data flit.

The slice port of L2 carries 64-bit beats. A header beat holds the type in [63:62] (as on
the top link), the tile in [61:38] and zeros below. A write-back and fill data carry eight
data beats after the header, beat ``k`` being bits ``[64*k +: 64]`` of the line. The slice
takes the next nine beats that it receives after its fill request as the fill, without
looking at the header beat.

``fragment_writer`` (one instance, ``u_writer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ======= =======================================================
port              dir width reset   meaning
================= === ===== ======= =======================================================
clk               in  1     running
rst_n             in  1             synchronous reset
scan_en           in  1     0
scan_in           in  9     ignored nine chains
scan_out          out 9     0       nine chains, driven low until stitched
res_valid         in  4     ignored one result port per slice, slice ``i`` at bit ``i``
res_slot          in  24    ignored the slice ports' fields, packed by slice
res_kind          in  8     ignored
res_entry         in  24    ignored
res_tile          in  96    ignored
res_quad          in  8     ignored
res_mask          in  512   ignored
res_pix           in  64    ignored
res_credit        out 4     0       per slice
slot_valid        in  1     ignored a slot was allocated and its color staged
slot_id           in  6     ignored
slot_slice        in  2     ignored
slot_release      out 1     0       pulse: the oldest slot is free again
color_rd_valid    out 1     0       read the staged color of color_rd_slot
color_rd_slot     out 6     0
color_rd_data     in  256   ignored valid in the cycle after color_rd_valid
rop_*                               the top's render-output ports, with the same reset
                                    values
stat_write        out 1     0       pulse per write transferred, in the next cycle
stat_idle         out 1     1       level: no result waiting, no slot held and every
                                    write transferred
================= === ===== ======= =======================================================

slot_valid comes once for each accepted quad, in acceptance order, with slot_id counting
up modulo 64. The writer takes a result only when its slot is the oldest held slot and its
notice has arrived, and it releases the slots in the same order, one slot_release per
result, two cycles after it takes the result.
