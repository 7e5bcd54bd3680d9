// Trunk station between one slice's result port and the writer, with the credit return
module top_result_station (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slice_valid,
  input  logic [5:0]   slice_slot,
  input  logic [1:0]   slice_kind,
  input  logic [5:0]   slice_entry,
  input  logic [23:0]  slice_tile,
  input  logic [1:0]   slice_quad,
  input  logic [127:0] slice_mask,
  input  logic [15:0]  slice_pix,
  output logic         slice_credit,

  output logic         writer_valid,
  output logic [5:0]   writer_slot,
  output logic [1:0]   writer_kind,
  output logic [5:0]   writer_entry,
  output logic [23:0]  writer_tile,
  output logic [1:0]   writer_quad,
  output logic [127:0] writer_mask,
  output logic [15:0]  writer_pix,
  input  logic         writer_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_valid <= 1'b0;
      slice_credit <= 1'b0;
    end else begin
      writer_valid <= slice_valid;
      slice_credit <= writer_credit;
    end
  end

  always_ff @(posedge clk) begin
    writer_slot <= slice_slot;
    writer_kind <= slice_kind;
    writer_entry <= slice_entry;
    writer_tile <= slice_tile;
    writer_quad <= slice_quad;
    writer_mask <= slice_mask;
    writer_pix <= slice_pix;
  end

endmodule
