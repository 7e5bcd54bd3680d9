// Fragment writer partition
// Results of the four slices wait in one queue per slice and retire in slot order, following the
// slot-to-slice table that the top fills as it stages each color. A retired write reads its color,
// merges equal pixel colors into shared entries and passes through the output queue to the render
// output. A result reaches rop_valid six cycles after its input register when nothing waits ahead.
module fragment_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic [3:0]   res_valid,
  input  logic [23:0]  res_slot,
  input  logic [7:0]   res_kind,
  input  logic [23:0]  res_entry,
  input  logic [95:0]  res_tile,
  input  logic [7:0]   res_quad,
  input  logic [511:0] res_mask,
  input  logic [63:0]  res_pix,
  output logic [3:0]   res_credit,

  input  logic         slot_valid,
  input  logic [5:0]   slot_id,
  input  logic [1:0]   slot_slice,
  output logic         slot_release,

  output logic         color_rd_valid,
  output logic [5:0]   color_rd_slot,
  input  logic [255:0] color_rd_data,

  output logic         rop_valid,
  input  logic         rop_ready,
  output logic [25:0]  rop_addr,
  output logic [1:0]   rop_kind,
  output logic [7:0]   rop_tag,
  output logic [23:0]  rop_pix,
  output logic [383:0] rop_data,

  output logic         stat_write,
  output logic         stat_idle
);

  // Chains are stitched in the layout.
  assign scan_out = 9'd0;

  // result queues
  logic [3:0]        slice_pop;
  logic [3:0]        head_valid;
  logic [3:0][5:0]   head_slot;
  logic [3:0][1:0]   head_kind;
  logic [3:0][5:0]   head_entry;
  logic [3:0][23:0]  head_tile;
  logic [3:0][1:0]   head_quad;
  logic [3:0][127:0] head_mask;
  logic [3:0][15:0]  head_pix;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    writer_result_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .res_valid  (res_valid[slice]),
      .res_slot   (res_slot[6*slice +: 6]),
      .res_kind   (res_kind[2*slice +: 2]),
      .res_entry  (res_entry[6*slice +: 6]),
      .res_tile   (res_tile[24*slice +: 24]),
      .res_quad   (res_quad[2*slice +: 2]),
      .res_mask   (res_mask[128*slice +: 128]),
      .res_pix    (res_pix[16*slice +: 16]),
      .pop        (slice_pop[slice]),
      .head_valid (head_valid[slice]),
      .head_slot  (head_slot[slice]),
      .head_kind  (head_kind[slice]),
      .head_entry (head_entry[slice]),
      .head_tile  (head_tile[slice]),
      .head_quad  (head_quad[slice]),
      .head_mask  (head_mask[slice]),
      .head_pix   (head_pix[slice])
    );
  end

  // slot table
  logic       retire;
  logic [5:0] retire_slot;
  logic       current_valid;
  logic [1:0] current_slice;
  logic       slots_held;

  writer_slot_table u_slot_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_slice    (slot_slice),
    .retire        (retire),
    .retire_slot   (retire_slot),
    .current_valid (current_valid),
    .current_slice (current_slice),
    .slots_held    (slots_held)
  );

  // retire
  logic         write_sent;
  logic         credits_full;
  logic         retired_write;
  logic         retired_expanded;
  logic [7:0]   retired_tag;
  logic [25:0]  retired_address;
  logic [127:0] retired_mask;
  logic [15:0]  retired_pix;

  writer_retire u_retire (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .retire_slot      (retire_slot),
    .current_valid    (current_valid),
    .current_slice    (current_slice),
    .retire           (retire),
    .slice_pop        (slice_pop),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_kind        (head_kind),
    .head_entry       (head_entry),
    .head_tile        (head_tile),
    .head_quad        (head_quad),
    .head_mask        (head_mask),
    .head_pix         (head_pix),
    .write_sent       (write_sent),
    .res_credit       (res_credit),
    .color_rd_valid   (color_rd_valid),
    .color_rd_slot    (color_rd_slot),
    .slot_release     (slot_release),
    .credits_full     (credits_full),
    .retired_write    (retired_write),
    .retired_expanded (retired_expanded),
    .retired_tag      (retired_tag),
    .retired_address  (retired_address),
    .retired_mask     (retired_mask),
    .retired_pix      (retired_pix)
  );

  // color merge
  logic         write_valid;
  logic [383:0] write_data;
  logic [25:0]  write_address;
  logic         write_expanded;
  logic [7:0]   write_tag;
  logic [20:0]  write_pix;

  writer_color_merge u_color_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .retired_write    (retired_write),
    .retired_expanded (retired_expanded),
    .retired_tag      (retired_tag),
    .retired_address  (retired_address),
    .retired_mask     (retired_mask),
    .retired_pix      (retired_pix),
    .color_rd_data    (color_rd_data),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_address    (write_address),
    .write_expanded   (write_expanded),
    .write_tag        (write_tag),
    .write_pix        (write_pix)
  );

  // output queue
  writer_output_queue u_output_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_address  (write_address),
    .write_expanded (write_expanded),
    .write_tag      (write_tag),
    .write_pix      (write_pix),
    .rop_valid      (rop_valid),
    .rop_ready      (rop_ready),
    .rop_addr       (rop_addr),
    .rop_kind       (rop_kind),
    .rop_tag        (rop_tag),
    .rop_pix        (rop_pix),
    .rop_data       (rop_data),
    .write_sent     (write_sent)
  );

  // status
  assign stat_write = write_sent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_idle <= 1'b1;
    else
      stat_idle <= head_valid == 4'd0 && !slots_held && credits_full;
  end

endmodule
