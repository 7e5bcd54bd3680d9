// Registered copies of the synchronized core reset, one for each partition and the top
module top_reset_fanout #(
  parameter int COPIES = 6
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] copy_n
);

  always_ff @(posedge clk) begin
    copy_n <= {COPIES{reset_n}};
  end

endmodule
