// Mask slice netlist through a synchronous reset from an unknown state
`timescale 1ns/1ps

module mask_slice_four_state_tb;
  localparam RESET_CYCLES = 15;
  localparam CHECK_CYCLES = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #0.5 clk = ~clk;

  wire disp_credit;
  wire res_valid;
  wire l2_tx_valid;
  wire l2_rx_credit;
  wire stat_flush_busy;
  wire stat_fill_wait;
  wire stat_idle;
  wire stat_miss;
  wire stat_writeback;
  wire stat_hold;

  // Transfers and test controls are held idle, and every data input stays unknown.
  mask_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (6'bx),
    .scan_out        (),
    .disp_valid      (1'b0),
    .disp_cov        (32'bx),
    .disp_tile       (24'bx),
    .disp_quad       (2'bx),
    .disp_slot       (6'bx),
    .disp_credit     (disp_credit),
    .res_valid       (res_valid),
    .res_slot        (),
    .res_kind        (),
    .res_entry       (),
    .res_tile        (),
    .res_quad        (),
    .res_mask        (),
    .res_pix         (),
    .res_credit      (1'b0),
    .ret_valid       (1'b0),
    .ret_entry       (6'bx),
    .l2_tx_valid     (l2_tx_valid),
    .l2_tx_data      (),
    .l2_tx_credit    (1'b0),
    .l2_rx_valid     (1'b0),
    .l2_rx_data      (64'bx),
    .l2_rx_credit    (l2_rx_credit),
    .cfg_flush       (1'b0),
    .cfg_force_exp   (1'b0),
    .stat_flush_busy (stat_flush_busy),
    .stat_fill_wait  (stat_fill_wait),
    .stat_idle       (stat_idle),
    .stat_miss       (stat_miss),
    .stat_writeback  (stat_writeback),
    .stat_hold       (stat_hold)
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
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // No control output may be unknown, checked once a cycle after the release
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_known("disp_credit", disp_credit);
      check_known("res_valid", res_valid);
      check_known("l2_tx_valid", l2_tx_valid);
      check_known("l2_rx_credit", l2_rx_credit);
      check_known("stat_flush_busy", stat_flush_busy);
      check_known("stat_fill_wait", stat_fill_wait);
      check_known("stat_idle", stat_idle);
      check_known("stat_miss", stat_miss);
      check_known("stat_writeback", stat_writeback);
      check_known("stat_hold", stat_hold);
    end

    if (unknown == 0) begin
      $display("checked 10 control outputs for %0d cycles after a %0d-cycle reset", CHECK_CYCLES, RESET_CYCLES);
      $display("FOUR-STATE PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknown);
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end
endmodule
