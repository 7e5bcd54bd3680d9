// Register port on reg_clk and its side of the crossing to the control registers
// A port request is copied into holding registers and raised as an internal request level,
// which the core synchronizes. The core answers with an acknowledge level and read data that it
// holds until the request falls. Once we see the acknowledge (and the core out of reset) we take
// the data, raise reg_ack and drop the internal request, whether or not reg_req is still high,
// so a completed access is never repeated. reg_ack stays high until reg_req falls, even through
// a core reset, and the next internal request waits until the core's acknowledge is low.
module top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_running,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_word_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic       acknowledge_seen;
  logic [1:0] settle;
  logic       settled;
  logic       start;
  logic       complete;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // An acknowledge that the core raised for a request dropped by our reset can still be on
  // its way through the synchronizer, so no request starts in the first two cycles after reset.
  assign settled = settle == 2'd2;

  // A request starts while the core is in reset as in any other cycle. The core ignores it until it
  // leaves reset, and by then its synchronizer holds it, so the core performs it in the first cycle.
  // An acknowledge that arrives while the core is in reset is ignored, and a request still up is
  // performed again once the core is running.
  assign start = reg_req && !reg_ack && !request && !acknowledge_seen && settled;
  assign complete = request && acknowledge_seen && core_running;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settle <= 2'd0;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (!settled)
        settle <= settle + 2'd1;
      if (start)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;
      reg_ack <= complete || (reg_ack && reg_req);
      if (complete)
        reg_rdata <= acknowledge_rdata;
    end
  end

  // held stable while the request is up
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_word_address;
      request_wdata <= reg_wdata;
    end
  end

endmodule
