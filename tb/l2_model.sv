`timescale 1ns / 1ps

// L2 partner of the mask link
module l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid,
  input  logic [127:0] tx_data,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [127:0] rx_data,
  input  logic         rx_credit
);

  import rop_ref_model::*;

  localparam int CREDITS = 8;

  typedef struct {
    longint due;
    int     slice;
    tile_t  tile;
    line_t  line;
  } fill_t;

  // receive side
  int     buffered = 0;
  int     data_left = 0;
  int     message_slice = 0;
  tile_t  message_tile = '0;
  line_t  message_line = '0;

  // send side
  fill_t  fills [$];
  fill_t  sending;
  int     send_flit = -1;
  int     credits = CREDITS;

  // cached-copy tracking
  // A line can only leave a slice when that slice requests or receives another tile, so
  // a second request for a tile with neither event since its fill means two copies.
  int     link_events [4] = '{0, 0, 0, 0};
  int     filled_mark [tile_t];
  int     filled_slice [tile_t];
  bit     requested [tile_t];

  // Outputs are decided at the rising edge and driven at the falling edge, away from any
  // clock that the netlist derives from clk
  logic         credit_next = 1'b0;
  logic         valid_next = 1'b0;
  logic [127:0] data_next = '0;

  initial begin
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
  end

  always @(negedge clk) begin
    tx_credit <= credit_next;
    rx_valid <= valid_next;
    rx_data <= data_next;
  end

  function automatic void log_event(input int kind, input int slice, input tile_t tile);
    l2_event_t entry;
    entry.cycle = cycle;
    entry.kind = kind;
    entry.slice = slice;
    entry.tile = tile;
    l2_log.push_back(entry);
  endfunction

  function automatic void take_header(input logic [127:0] flit);
    int    kind;
    int    slice;
    tile_t tile;

    kind = int'(flit[127:126]);
    slice = int'(flit[125:124]);
    tile = flit[123:100];
    if (flit[99:0] != '0)
      fail($sformatf("L2 header with nonzero low bits: %h", flit));
    if (kind == FILL_REQUEST) begin
      fill_t fill;
      fill_requests++;
      log_event(FILL_REQUEST, slice, tile);
      learn_slice(tile, slice, "a fill request");
      if (requested.exists(tile))
        fail($sformatf("fill request for tile %h while its fill is outstanding", tile));
      else if (filled_mark.exists(tile) && filled_slice[tile] == slice &&
               filled_mark[tile] == link_events[slice])
        fail($sformatf("fill request for tile %h, which slice %0d still holds", tile, slice));
      link_events[slice]++;
      requested[tile] = 1;
      fill.due = cycle + random_range(l2_delay_min, l2_delay_max);
      fill.slice = slice;
      fill.tile = tile;
      fill.line = '0;
      if (l2_mem.exists(tile))
        fill.line = l2_mem[tile];
      fills.push_back(fill);
    end else if (kind == WRITE_BACK) begin
      if (!filled_slice.exists(tile) || filled_slice[tile] != slice)
        fail($sformatf("write-back of tile %h from slice %0d, which was never filled there",
                       tile, slice));
      message_slice = slice;
      message_tile = tile;
      data_left = 4;
    end else begin
      fail($sformatf("unexpected message type %0d from the backend: %h", kind, flit));
    end
  endfunction

  function automatic void take_data(input logic [127:0] flit);
    message_line[128*(4 - data_left) +: 128] = flit;
    data_left--;
    if (data_left == 0) begin
      l2_mem[message_tile] = message_line;
      write_backs++;
      log_event(WRITE_BACK, message_slice, message_tile);
    end
  endfunction

  function automatic void reset_link();
    buffered = 0;
    data_left = 0;
    fills.delete();
    send_flit = -1;
    credits = CREDITS;
    filled_mark.delete();
    filled_slice.delete();
    requested.delete();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_link();
      credit_next = junk_inputs ? random64() % 2 == 1 : 1'b0;
      valid_next = junk_inputs ? random64() % 2 == 1 : 1'b0;
      data_next = {random64(), random64()};
    end else begin
      // flits from the backend
      if (judging && $isunknown({tx_valid, rx_credit}))
        fail("l2_tx_valid or l2_rx_credit unknown");
      if (judging && tx_valid === 1'b1) begin
        if (buffered == CREDITS)
          fail("flit to L2 without a credit (receive buffer overflow)");
        else
          buffered++;
        if ($isunknown(tx_data))
          fail($sformatf("unknown bits in an L2 flit: %h", tx_data));
        if (data_left == 0)
          take_header(tx_data);
        else
          take_data(tx_data);
      end

      // receive buffer drains and returns credits, one for each grant while they are withheld
      if (buffered > 0 && (!l2_hold_credits || l2_credit_grants > 0) && !chance(l2_stall_percent)) begin
        buffered--;
        credit_next = 1'b1;
        if (l2_hold_credits)
          l2_credit_grants--;
      end else begin
        credit_next = 1'b0;
      end

      // credits from the backend
      if (judging && rx_credit === 1'b1) begin
        credits++;
        if (credits > CREDITS)
          fail("backend returned more L2 credits than flits it was sent");
      end

      // fill data, the flits of one message back to back while credits last
      if (send_flit < 0 && !l2_hold_fills) begin
        int pick;
        pick = -1;
        foreach (fills[i])
          if (fills[i].due <= cycle && (pick < 0 || fills[i].due < fills[pick].due))
            pick = i;
        if (pick >= 0) begin
          sending = fills[pick];
          fills.delete(pick);
          send_flit = 0;
        end
      end
      if (send_flit >= 0 && credits > 0) begin
        credits--;
        valid_next = 1'b1;
        if (send_flit == 0)
          data_next = {2'd3, 2'(sending.slice), sending.tile, 100'd0};
        else
          data_next = sending.line[128*(send_flit - 1) +: 128];
        send_flit++;
        if (send_flit == 5) begin
          send_flit = -1;
          requested.delete(sending.tile);
          link_events[sending.slice]++;
          filled_mark[sending.tile] = link_events[sending.slice];
          filled_slice[sending.tile] = sending.slice;
          if (sending.line[511:448] != '0)
            full_beat_fills[sending.slice]++;
          log_event(FILL_DATA, sending.slice, sending.tile);
        end
      end else begin
        valid_next = 1'b0;
        data_next = '0;
      end
    end

    l2_busy <= fills.size() + (send_flit >= 0 ? 1 : 0) + (data_left > 0 ? 1 : 0) + buffered;
  end

endmodule
