`timescale 1ns / 1ps

// Four-phase master of the register port, with the port's protocol checks
module reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import rop_ref_model::*;

  // Reset of the core as seen in reg_clk cycles. An acknowledge may still rise in the
  // first cycles of a core reset, while the reset passes the port's synchronizer.
  localparam int CORE_RESET_GRACE = 4;
  localparam int PORT_RESET_GRACE = 3;

  bit    judging_port = 0;
  int    core_reset_cycles = 0;
  int    port_reset_cycles = 0;
  logic  ack_before = 1'b0;
  logic  req_before = 1'b0;
  logic  write_before = 1'b0;
  logic [31:0] rdata_before = '0;
  realtime ack_rise_time = 0;
  realtime request_time = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Acknowledge bound, judged from the first edge that samples a request. The core must
  // have run for a few reg_clk cycles, and reg_ack must have been sampled low on five
  // edges, so that it has been low for four whole cycles.
  localparam int ACK_BOUND = 8;
  localparam int CORE_RUNNING = 4;
  localparam int ACK_LOW_EDGES = 5;

  int request_gap = 0;
  int requests = 0;
  int bound_checked = 0;
  int ack_latency_max = -1;
  int core_running_edges = 0;
  int ack_low_edges = 0;
  bit bound_armed = 0;
  int bound_edges = 0;

  // Requests change at the falling edge, away from the port's sampling edge
  task automatic start(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    repeat (request_gap)
      @(negedge reg_clk);
    @(negedge reg_clk);
    requests++;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 32'(random64());
    reg_req = 1'b1;
  endtask

  // Waits for the acknowledge. Returns 0 when the port was reset while waiting.
  task automatic wait_ack(output logic [31:0] rdata, output bit done);
    done = 0;
    rdata = '0;
    for (int waited = 0; waited < 4000; waited++) begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        return;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1;
        return;
      end
    end
    fail($sformatf("register access to %h not acknowledged in 4000 reg_clk cycles", reg_addr));
  endtask

  task automatic finish();
    @(negedge reg_clk);
    reg_req = 1'b0;
    for (int waited = 0; waited < 200; waited++) begin
      if (reg_ack !== 1'b1 || !reg_rst_n)
        return;
      @(negedge reg_clk);
    end
    fail("reg_ack still high 200 reg_clk cycles after reg_req fell");
  endtask

  // The bus master resets with the port and drops its request
  task automatic abandon();
    reg_req = 1'b0;
  endtask

  // Whole accesses are served here, so the bench's many calls stay small
  bit          command = 0;
  bit          command_write = 0;
  logic [11:0] command_addr = '0;
  logic [31:0] command_wdata = '0;
  logic [31:0] command_rdata = '0;
  bit          command_done = 0;

  initial
    forever begin
      wait (command);
      start(command_write, command_addr, command_wdata);
      wait_ack(command_rdata, command_done);
      if (command_done)
        finish();
      else
        abandon();
      command = 0;
    end

  // Protocol checks, sampled at the rising edge
  always @(posedge reg_clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    port_reset_cycles = reg_rst_n ? 0 : port_reset_cycles + 1;
    if (!reg_rst_n) begin
      if (judging && port_reset_cycles > PORT_RESET_GRACE && reg_ack !== 1'b0)
        fail("reg_ack not low during a reset of reg_clk");
      judging_port = 0;
    end else if (judging && judging_port) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
        ack_rise_time = $realtime;
        if (req_before !== 1'b1)
          fail("reg_ack rose without a request");
        if (core_reset_cycles > CORE_RESET_GRACE)
          fail("reg_ack rose while the core was in reset");
        if (!write_before && $isunknown(reg_rdata))
          fail("reg_rdata unknown while reg_ack is high after a read");
      end
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && ack_before === 1'b1 && !write_before && reg_rdata !== rdata_before)
        fail("reg_rdata changed while reg_ack was high after a read");
    end else if (judging) begin
      judging_port = 1;
    end

    if (reg_req === 1'b1 && req_before !== 1'b1)
      request_time = $realtime;

    // acknowledge bound
    core_running_edges = rst_n ? core_running_edges + 1 : 0;
    ack_low_edges = reg_ack === 1'b0 ? ack_low_edges + 1 : 0;
    if (!reg_rst_n || !rst_n) begin
      bound_armed = 0;
    end else if (bound_armed) begin
      bound_edges++;
      if (reg_ack === 1'b1) begin
        bound_armed = 0;
        bound_checked++;
        if (bound_edges - 1 > ack_latency_max)
          ack_latency_max = bound_edges - 1;
      end else if (bound_edges > ACK_BOUND) begin
        bound_armed = 0;
        fail($sformatf("reg_ack not high %0d reg_clk cycles after the request to %h was sampled",
                       ACK_BOUND, reg_addr));
      end
    end else if (judging && reg_req === 1'b1 && req_before !== 1'b1 &&
                 core_running_edges > CORE_RUNNING && ack_low_edges >= ACK_LOW_EDGES) begin
      bound_armed = 1;
      bound_edges = 0;
    end

    ack_before = reg_ack;
    req_before = reg_req;
    write_before = reg_write;
    rdata_before = reg_rdata;
  end

endmodule
