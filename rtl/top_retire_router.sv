// Retire acknowledge port register and routing to the slice named in the tag
module top_retire_router (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ret_valid,
  input  logic [7:0]  ret_tag,

  output logic [3:0]  slice_valid,
  output logic [23:0] slice_entry
);

  logic       port_valid;
  logic [7:0] port_tag;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= ret_valid;
  end

  always_ff @(posedge clk) begin
    port_tag <= ret_tag;
  end

  // one register set per slice, placed near that slice's port
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n)
        slice_valid[slice] <= 1'b0;
      else
        slice_valid[slice] <= port_valid & (port_tag[7:6] == 2'(slice));
    end

    always_ff @(posedge clk) begin
      slice_entry[6*slice +: 6] <= port_tag[5:0];
    end
  end

endmodule
