// In-order retire
// A slot retires when the table knows its slice, the head of that slice's queue is valid and the
// output queue has room. The retired result is registered, its color is read from the staging
// buffer, and the slot is released in the next cycle, once that read has been made. Output-queue
// room is a count of 64 credits, taken at retire and given back when a write leaves the port or a
// result turns out to need no write.
module writer_retire (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [5:0]       retire_slot,
  input  logic             current_valid,
  input  logic [1:0]       current_slice,
  output logic             retire,
  output logic [3:0]       slice_pop,

  input  logic [3:0]       head_valid,
  input  logic [3:0][5:0]  head_slot,
  input  logic [3:0][1:0]  head_kind,
  input  logic [3:0][5:0]  head_entry,
  input  logic [3:0][23:0] head_tile,
  input  logic [3:0][1:0]  head_quad,
  input  logic [3:0][127:0] head_mask,
  input  logic [3:0][15:0] head_pix,

  input  logic             write_sent,

  output logic [3:0]       res_credit,
  output logic             color_rd_valid,
  output logic [5:0]       color_rd_slot,
  output logic             slot_release,
  output logic             credits_full,

  output logic             retired_write,
  output logic             retired_expanded,
  output logic [7:0]       retired_tag,
  output logic [25:0]      retired_address,
  output logic [127:0]     retired_mask,
  output logic [15:0]      retired_pix
);

  localparam logic [1:0] KindNoWrite = 2'd2;

  // retire decision
  logic [6:0] write_credits;
  logic       credit_available;

  assign credit_available = write_credits != 7'd0;
  assign credits_full     = write_credits == 7'd64;
  assign retire           = current_valid && credit_available && head_valid[current_slice];

  for (genvar slice = 0; slice < 4; slice++) begin : g_pop
    assign slice_pop[slice] = retire && current_slice == slice;
  end

  // head of the slot's slice
  logic [1:0] selected_kind;

  assign selected_kind = head_kind[current_slice];

  // retired result
  logic         stage_valid;
  logic         stage_clk;
  logic [1:0]   stage_kind;
  logic [1:0]   stage_slice;
  logic [5:0]   stage_entry;
  logic [23:0]  stage_tile;
  logic [1:0]   stage_quad;
  logic [127:0] stage_mask;
  logic [15:0]  stage_pix;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= retire;
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind  <= selected_kind;
    stage_slice <= current_slice;
    stage_entry <= head_entry[current_slice];
    stage_tile  <= head_tile[current_slice];
    stage_quad  <= head_quad[current_slice];
    stage_mask  <= head_mask[current_slice];
    stage_pix   <= head_pix[current_slice];
  end

  assign retired_write    = stage_valid && stage_kind != KindNoWrite;
  assign retired_expanded = stage_kind[0];
  assign retired_tag      = {stage_slice, stage_entry};
  assign retired_address  = {stage_tile, stage_quad};
  assign retired_mask     = stage_mask;
  assign retired_pix      = stage_pix;

  // credits, color read and release
  logic returned_no_write;

  assign returned_no_write = stage_valid && stage_kind == KindNoWrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit     <= 4'd0;
      color_rd_valid <= 1'b0;
      color_rd_slot  <= 6'd0;
      slot_release   <= 1'b0;
      write_credits  <= 7'd64;
    end else begin
      res_credit     <= slice_pop;
      color_rd_valid <= retire && selected_kind != KindNoWrite;
      color_rd_slot  <= retire_slot;
      slot_release   <= stage_valid;
      write_credits  <= write_credits - {6'd0, retire} + {6'd0, write_sent} + {6'd0, returned_no_write};
    end
  end

  // protocol checks
  slot_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retire |-> head_slot[current_slice] == retire_slot);

  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_credits <= 7'd64);

endmodule
