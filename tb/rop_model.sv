`timescale 1ns / 1ps

// Render-output model
module rop_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rop_valid,
  output logic         rop_ready,
  input  logic [25:0]  rop_addr,
  input  logic [1:0]   rop_kind,
  input  logic [7:0]   rop_tag,
  input  logic [23:0]  rop_pix,
  input  logic [383:0] rop_data,
  output logic         ret_valid,
  output logic [7:0]   ret_tag
);

  import rop_ref_model::*;

  typedef struct {
    longint due;
    logic [7:0] tag;
    tile_t tile;
  } ack_t;

  ack_t   acks [$];
  int     tag_unacked [256];
  tile_t  tag_tile [256];
  logic [7:0] tile_tag [tile_t];

  // the write on the port
  bit     head_seen = 0;
  logic [25:0]  head_addr;
  logic [1:0]   head_kind;
  logic [7:0]   head_tag;
  logic [23:0]  head_pix;
  logic [383:0] head_data;

  bit     acked_now = 0;
  ack_t   ack_now;

  // Outputs are decided at the rising edge and driven at the falling edge, away from any
  // clock that the netlist derives from clk
  logic       ready_next = 1'b0;
  logic       ret_valid_next = 1'b0;
  logic [7:0] ret_tag_next = '0;

  always @(negedge clk) begin
    rop_ready <= ready_next;
    ret_valid <= ret_valid_next;
    ret_tag <= ret_tag_next;
  end

  initial begin
    rop_ready = 1'b0;
    ret_valid = 1'b0;
    ret_tag = '0;
    foreach (tag_unacked[i])
      tag_unacked[i] = 0;
  end

  function automatic void reset_tracking();
    acks.delete();
    tile_unacked.delete();
    tile_tag.delete();
    foreach (tag_unacked[i])
      tag_unacked[i] = 0;
    head_seen = 0;
    acked_now = 0;
  endfunction

  function automatic string describe(input logic [25:0] addr, input logic [1:0] kind,
                                     input logic [23:0] pix, input logic [383:0] data);
    return $sformatf("addr %h kind %0d pix %h mask %h colors %h", addr, kind, pix,
                     data[383:256], data[255:0]);
  endfunction

  // First cycle in which a write is offered
  function automatic void check_new_write();
    write_t want;
    tile_t  tile;
    int     slice;

    tile = rop_addr[25:2];
    slice = int'(rop_tag[7:6]);
    if (expected.size() == 0) begin
      fail($sformatf("write that no accepted quad explains: %s",
                     describe(rop_addr, rop_kind, rop_pix, rop_data)));
      return;
    end
    want = expected[0];
    if (rop_addr !== want.addr || rop_kind !== want.kind || rop_pix !== want.pix ||
        rop_data !== want.data)
      fail($sformatf("write differs from the reference (accepted in cycle %0d)\n  expected %s\n  seen     %s",
                     want.accept_cycle, describe(want.addr, want.kind, want.pix, want.data),
                     describe(rop_addr, rop_kind, rop_pix, rop_data)));
    if ($isunknown(rop_tag)) begin
      fail("rop_tag unknown");
      return;
    end
    learn_slice(tile, slice, "rop_tag");

    // scoreboard rule at the port
    if (tile_unacked.exists(tile) && tile_unacked[tile] > 0) begin
      if (want.layout_change)
        fail($sformatf("layout-changing write of tile %h offered with %0d earlier writes unacknowledged",
                       tile, tile_unacked[tile]));
      if (tile_tag[tile] !== rop_tag)
        fail($sformatf("write of tile %h with tag %h while its entry %h is still in use",
                       tile, rop_tag, tile_tag[tile]));
    end
    if (tag_unacked[rop_tag] > 0 && tag_tile[rop_tag] != tile)
      fail($sformatf("write of tile %h with tag %h, which tile %h still holds", tile, rop_tag,
                     tag_tile[rop_tag]));
    if (want.probe)
      probe_latency = int'(cycle - want.accept_cycle) - 6;
    if (measure_latency && int'(cycle - want.accept_cycle) - 6 > stream_latency_max)
      stream_latency_max = int'(cycle - want.accept_cycle) - 6;

    head_seen = 1;
    head_addr = rop_addr;
    head_kind = rop_kind;
    head_tag = rop_tag;
    head_pix = rop_pix;
    head_data = rop_data;
  endfunction

  function automatic void take_write();
    ack_t  ack;
    tile_t tile;
    int    slice;
    int    in_use;

    tile = rop_addr[25:2];
    expected.pop_front();
    writes_taken++;
    ack.due = cycle + random_range(ack_delay_min, ack_delay_max);
    ack.tag = rop_tag;
    ack.tile = tile;
    acks.push_back(ack);
    if (!tile_unacked.exists(tile))
      tile_unacked[tile] = 0;
    tile_unacked[tile]++;
    tile_tag[tile] = rop_tag;
    tag_unacked[rop_tag]++;
    tag_tile[rop_tag] = tile;
    head_seen = 0;

    // entries in use in this write's slice
    slice = int'(rop_tag[7:6]);
    slice_writes[slice]++;
    in_use = 0;
    for (int entry = 0; entry < 64; entry++)
      if (tag_unacked[{2'(slice), 6'(entry)}] > 0)
        in_use++;
    if (in_use > 48)
      fail($sformatf("slice %0d has %0d tiles with unretired writes, more than 48", slice, in_use));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_tracking();
      ready_next = 1'b0;
      ret_valid_next = junk_inputs ? random64() % 2 == 1 : 1'b0;
      ret_tag_next = 8'(random64());
    end else begin
      if (judging && $isunknown(rop_valid))
        fail("rop_valid unknown");

      // writes
      if (judging && rop_valid === 1'b1) begin
        if (!head_seen)
          check_new_write();
        else if (rop_addr !== head_addr || rop_kind !== head_kind || rop_tag !== head_tag ||
                 rop_pix !== head_pix || rop_data !== head_data)
          fail("write changed on the port before it was taken");
        if (rop_ready && head_seen)
          take_write();
      end else if (judging && head_seen) begin
        fail("rop_valid fell before the write was taken");
        head_seen = 0;
      end

      // the acknowledge driven in the cycle that ends now
      if (acked_now) begin
        tag_unacked[ack_now.tag]--;
        tile_unacked[ack_now.tile]--;
      end

      // next cycle's acknowledge, in any order once due. While acknowledges are held, only
      // the tiles that a test releases are retired.
      acked_now = 0;
      begin
        int pick;
        int due;
        pick = -1;
        due = 0;
        foreach (acks[i])
          if (acks[i].due <= cycle && (!ack_hold || ack_release.exists(acks[i].tile))) begin
            due++;
            if (random_below(due) == 0)
              pick = i;
          end
        if (pick >= 0) begin
          ack_now = acks[pick];
          acks.delete(pick);
          acked_now = 1;
        end
      end
      if (acked_now) begin
        ret_valid_next = 1'b1;
        ret_tag_next = ack_now.tag;
      end else if (spurious_tags.size() > 0) begin
        ret_valid_next = 1'b1;
        ret_tag_next = spurious_tags.pop_front();
      end else begin
        ret_valid_next = 1'b0;
        ret_tag_next = 8'(random64());
      end

      ready_next = !ready_hold && !chance(ready_low_percent);
    end
  end

  // counts for the tests
  always @(posedge clk) begin
    int total;
    total = 0;
    foreach (tag_unacked[i])
      total += tag_unacked[i];
    unacked_writes <= total;
    pending_acks <= acks.size();
  end

endmodule
