// One pipeline station of the read-return bus, without reset
module top_bus_station (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_ctl,
  output logic [511:0] out_data,
  output logic [15:0]  out_ctl
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_ctl <= in_ctl;
  end

endmodule
