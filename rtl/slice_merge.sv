// Merge stage and the steer stage register
// The old mask word comes from the quad right ahead (now in the steer stage), the quad two ahead (now in the
// result register), the write buffer or the mask RAM, most recent first, as chosen in the tag stage. The
// steer stage register keeps the merged indices and flags, and the steer stage finishes the fragment counts.
module slice_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merge_valid,
  input  logic [63:0]  merge_quad,
  input  logic [3:0]   merge_pointer,
  input  logic         merge_way,
  input  logic [6:0]   merge_source,
  input  logic [127:0] merge_buffer_data,
  input  logic [511:0] ram_data,
  input  logic [15:0]  steer_count,
  input  logic [127:0] result_mask,
  input  logic         load,
  output logic         steer_valid,
  output logic [23:0]  steer_tile,
  output logic [1:0]   steer_quad,
  output logic [5:0]   steer_slot,
  output logic [3:0]   steer_pointer,
  output logic         steer_way,
  output logic [95:0]  steer_index,
  output logic [31:0]  steer_used,
  output logic [15:0]  steer_old_count,
  output logic [3:0]   steer_written,
  output logic [3:0]   steer_full,
  output logic [11:0]  steer_fragment,
  output logic         steer_layout
);

  logic [31:0]  coverage;
  logic         take_steer;
  logic         take_result;
  logic         take_buffer;
  logic [3:0]   take_ram;
  logic [127:0] stored_word;
  logic [95:0]  old_index;
  logic [15:0]  old_count;
  logic [3:0]   old_zero;
  logic [3:0]   old_expanded;
  logic [3:0]   steer_zero;
  logic [3:0]   steer_expanded;
  logic [95:0]  new_index;
  logic [31:0]  used;
  logic [11:0]  fragment;
  logic [3:0]   written;
  logic [3:0]   full;
  logic [3:0]   new_zero;
  logic [3:0]   new_expanded;
  logic [3:0]   layout_change;
  logic         stage_clk;

  assign coverage = merge_quad[31:0];

  // source select
  assign take_steer = merge_source[0];
  assign take_result = merge_source[1];
  assign take_buffer = merge_source[2];
  assign take_ram = merge_source[6:3];

  assign stored_word = ({128{take_result}} & result_mask)
                     | ({128{take_buffer}} & merge_buffer_data)
                     | ({128{take_ram[0]}} & ram_data[127:0])
                     | ({128{take_ram[1]}} & ram_data[255:128])
                     | ({128{take_ram[2]}} & ram_data[383:256])
                     | ({128{take_ram[3]}} & ram_data[511:384]);

  // The quad right ahead gives its registered flags and indices. Its counts are finished only in the steer
  // stage, so they go to the old count register and never through the merge.
  assign old_index = take_steer ? steer_index : stored_word[95:0];

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [7:0] stored_state;

    assign stored_state = stored_word[96 + 8*p +: 8];
    assign old_count[4*p +: 4] = take_steer ? steer_count[4*p +: 4] : stored_state[3:0];
    assign old_zero[p] = take_steer ? steer_zero[p] : (stored_state == 8'd0);
    assign old_expanded[p] = take_steer ? steer_expanded[p] : (stored_state[7:1] != 7'd0);

    slice_merge_pixel u_pixel (
      .old_index     (old_index[24*p +: 24]),
      .old_zero      (old_zero[p]),
      .old_expanded  (old_expanded[p]),
      .coverage      (coverage[8*p +: 8]),
      .new_index     (new_index[24*p +: 24]),
      .used          (used[8*p +: 8]),
      .fragment      (fragment[3*p +: 3]),
      .written       (written[p]),
      .full          (full[p]),
      .new_zero      (new_zero[p]),
      .new_expanded  (new_expanded[p]),
      .layout_change (layout_change[p])
    );
  end

  // steer stage register
  always_ff @(posedge clk) begin
    if (!rst_n)
      steer_valid <= 1'b0;
    else if (load)
      steer_valid <= merge_valid;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load && merge_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    steer_tile <= merge_quad[55:32];
    steer_quad <= merge_quad[57:56];
    steer_slot <= merge_quad[63:58];
    steer_pointer <= merge_pointer;
    steer_way <= merge_way;
    steer_index <= new_index;
    steer_used <= used;
    steer_old_count <= old_count;
    steer_written <= written;
    steer_full <= full;
    steer_fragment <= fragment;
    steer_zero <= new_zero;
    steer_expanded <= new_expanded;
    steer_layout <= |layout_change;
  end

endmodule
