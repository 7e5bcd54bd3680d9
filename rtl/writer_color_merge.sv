// Color placement and equal-color merge
// A retired write waits two cycles for its staged color and then compares the four pixel colors
// pairwise. In the next cycle every written pixel gets a color entry, shared with the lowest written
// pixel of the same color or else new, in pixel order. The packed write leaves unregistered because
// the output queue registers it and writes its macros at the same edge.
module writer_color_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         retired_write,
  input  logic         retired_expanded,
  input  logic [7:0]   retired_tag,
  input  logic [25:0]  retired_address,
  input  logic [127:0] retired_mask,
  input  logic [15:0]  retired_pix,

  input  logic [255:0] color_rd_data,

  output logic         write_valid,
  output logic [383:0] write_data,
  output logic [25:0]  write_address,
  output logic         write_expanded,
  output logic [7:0]   write_tag,
  output logic [20:0]  write_pix
);

  localparam int Width = 179;

  // wait for the color read
  logic             wait_valid;
  logic             wait_clk;
  logic [Width-1:0] wait_fields;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_valid <= 1'b0;
    else
      wait_valid <= retired_write;
  end

  clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (retired_write),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_fields <= {retired_expanded, retired_tag, retired_address, retired_mask, retired_pix};
  end

  // color capture
  logic             color_valid;
  logic             color_clk;
  logic [Width-1:0] color_fields;
  logic [255:0]     color;

  always_ff @(posedge clk) begin
    if (!rst_n)
      color_valid <= 1'b0;
    else
      color_valid <= wait_valid;
  end

  clock_gate u_color_gate (
    .clk       (clk),
    .enable    (wait_valid),
    .scan_en   (scan_en),
    .gated_clk (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color_fields <= wait_fields;
    color        <= color_rd_data;
  end

  // pairwise compare
  logic [63:0] color0;
  logic [63:0] color1;
  logic [63:0] color2;
  logic [63:0] color3;
  logic [5:0]  equal;

  assign {color3, color2, color1, color0} = color;

  assign equal[0] = color1 == color0;
  assign equal[1] = color2 == color0;
  assign equal[2] = color2 == color1;
  assign equal[3] = color3 == color0;
  assign equal[4] = color3 == color1;
  assign equal[5] = color3 == color2;

  logic             merge_valid;
  logic             merge_clk;
  logic [Width-1:0] merge_fields;
  logic [255:0]     merge_color;
  logic             equal_10;
  logic             equal_20;
  logic             equal_21;
  logic             equal_30;
  logic             equal_31;
  logic             equal_32;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= color_valid;
  end

  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (color_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_fields <= color_fields;
    merge_color  <= color;
    {equal_32, equal_31, equal_30, equal_21, equal_20, equal_10} <= equal;
  end

  // entry assignment
  logic         merge_expanded;
  logic [7:0]   merge_tag;
  logic [25:0]  merge_address;
  logic [127:0] merge_mask;
  logic [15:0]  merge_pix;
  logic [3:0]   written;
  logic [3:0]   first;
  logic [3:0][1:0] rank;
  logic            entry1;
  logic [1:0]      entry2;
  logic [1:0]      entry3;

  assign {merge_expanded, merge_tag, merge_address, merge_mask, merge_pix} = merge_fields;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_written
    assign written[pixel] = merge_pix[4*pixel+3];
  end

  // A pixel starts an entry unless a lower written pixel has its color.
  assign first[0] = written[0];
  assign first[1] = written[1] && !(written[0] && equal_10);
  assign first[2] = written[2] && !(written[0] && equal_20) && !(written[1] && equal_21);
  assign first[3] = written[3] && !(written[0] && equal_30) && !(written[1] && equal_31)
                    && !(written[2] && equal_32);

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, first[0]};
  assign rank[2] = {1'b0, first[0]} + {1'b0, first[1]};
  assign rank[3] = {1'b0, first[0]} + {1'b0, first[1]} + {1'b0, first[2]};

  // Pixel 0 always takes entry 0 and pixel 1 entry 0 or 1. Colors compare exactly, so the lowest
  // equal written pixel is the one that started the entry.
  assign entry1 = first[1] && first[0];
  assign entry2 = first[2] ? rank[2]
                : (written[0] && equal_20) ? 2'd0
                : {1'b0, entry1};
  assign entry3 = first[3] ? rank[3]
                : (written[0] && equal_30) ? 2'd0
                : (written[1] && equal_31) ? {1'b0, entry1}
                : entry2;

  // entry colors
  logic [3:0][63:0] entry_color;

  for (genvar position = 0; position < 4; position++) begin : g_entry_color
    logic [3:0][63:0] candidate;

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_candidate
      assign candidate[pixel] = (first[pixel] && rank[pixel] == position) ? merge_color[64*pixel +: 64] : 64'd0;
    end

    assign entry_color[position] = candidate[0] | candidate[1] | candidate[2] | candidate[3];
  end

  // packed write
  // The entry bits that are always zero are left out of write_pix and put back at the port.
  assign write_pix[3:0]   = written[0] ? {1'b1, merge_pix[2:0]} : 4'd0;
  assign write_pix[8:4]   = written[1] ? {1'b1, entry1, merge_pix[6:4]} : 5'd0;
  assign write_pix[14:9]  = written[2] ? {1'b1, entry2, merge_pix[10:8]} : 6'd0;
  assign write_pix[20:15] = written[3] ? {1'b1, entry3, merge_pix[14:12]} : 6'd0;

  assign write_valid    = merge_valid;
  assign write_data     = {merge_mask, entry_color};
  assign write_address  = merge_address;
  assign write_expanded = merge_expanded;
  assign write_tag      = merge_tag;

endmodule
