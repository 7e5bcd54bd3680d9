// Top-level netlist through both resets from an unknown state
`timescale 1ns/1ps

module rop_backend_four_state_tb;
  // Both resets are asynchronous and must stay low for 15 ns with the clocks running.
  localparam real RESET_NS = 15.0;
  localparam CHECK_CYCLES = 100;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  wire quad_ready;
  wire rop_valid;
  wire l2_tx_valid;
  wire l2_rx_credit;
  wire reg_ack;

  // Transfers and test controls are held idle, and every data input stays unknown.
  rop_backend dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (41'bx),
    .scan_out     (),
    .quad_valid   (1'b0),
    .quad_ready   (quad_ready),
    .quad_cov     (32'bx),
    .quad_addr    (26'bx),
    .quad_color   (256'bx),
    .rop_valid    (rop_valid),
    .rop_ready    (1'b1),
    .rop_addr     (),
    .rop_kind     (),
    .rop_tag      (),
    .rop_pix      (),
    .rop_data     (),
    .ret_valid    (1'b0),
    .ret_tag      (8'bx),
    .l2_tx_valid  (l2_tx_valid),
    .l2_tx_data   (),
    .l2_tx_credit (1'b0),
    .l2_rx_valid  (1'b0),
    .l2_rx_data   (128'bx),
    .l2_rx_credit (l2_rx_credit),
    .rrb_in_data  (512'bx),
    .rrb_in_ctl   (16'bx),
    .rrb_out_data (),
    .rrb_out_ctl  (),
    .reg_req      (1'b0),
    .reg_write    (1'bx),
    .reg_addr     (12'bx),
    .reg_wdata    (32'bx),
    .reg_ack      (reg_ack),
    .reg_rdata    ()
  );

  integer cycle;
  integer unknown = 0;

  task check_known(input [8*16-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      $display("unknown %0s at %0.1f ns, cycle %0d after reset", name, $realtime, cycle);
    end
  endtask

  initial begin
    // The release falls between clock edges, as an asynchronous reset may.
    #(RESET_NS + 0.25);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // No control output may be unknown, checked once a clk cycle after the release
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_known("quad_ready", quad_ready);
      check_known("rop_valid", rop_valid);
      check_known("l2_tx_valid", l2_tx_valid);
      check_known("l2_rx_credit", l2_rx_credit);
      check_known("reg_ack", reg_ack);
    end

    if (unknown == 0) begin
      $display("checked 5 control outputs for %0d cycles after a %0.1f ns reset", CHECK_CYCLES, RESET_NS);
      $display("FOUR-STATE PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknown);
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end
endmodule
