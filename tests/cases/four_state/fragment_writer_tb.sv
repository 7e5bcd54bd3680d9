// Fragment writer netlist through a synchronous reset from an unknown state
`timescale 1ns/1ps

module fragment_writer_four_state_tb;
  localparam RESET_CYCLES = 15;
  localparam CHECK_CYCLES = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #0.5 clk = ~clk;

  wire [3:0] res_credit;
  wire slot_release;
  wire color_rd_valid;
  wire rop_valid;
  wire stat_write;
  wire stat_idle;

  // Transfers and test controls are held idle, and every data input stays unknown.
  fragment_writer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'bx),
    .scan_out       (),
    .res_valid      (4'b0),
    .res_slot       (24'bx),
    .res_kind       (8'bx),
    .res_entry      (24'bx),
    .res_tile       (96'bx),
    .res_quad       (8'bx),
    .res_mask       (512'bx),
    .res_pix        (64'bx),
    .res_credit     (res_credit),
    .slot_valid     (1'b0),
    .slot_id        (6'bx),
    .slot_slice     (2'bx),
    .slot_release   (slot_release),
    .color_rd_valid (color_rd_valid),
    .color_rd_slot  (),
    .color_rd_data  (256'bx),
    .rop_valid      (rop_valid),
    .rop_ready      (1'b1),
    .rop_addr       (),
    .rop_kind       (),
    .rop_tag        (),
    .rop_pix        (),
    .rop_data       (),
    .stat_write     (stat_write),
    .stat_idle      (stat_idle)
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
      check_known("res_credit[0]", res_credit[0]);
      check_known("res_credit[1]", res_credit[1]);
      check_known("res_credit[2]", res_credit[2]);
      check_known("res_credit[3]", res_credit[3]);
      check_known("slot_release", slot_release);
      check_known("color_rd_valid", color_rd_valid);
      check_known("rop_valid", rop_valid);
      check_known("stat_write", stat_write);
      check_known("stat_idle", stat_idle);
    end

    if (unknown == 0) begin
      $display("checked 9 control outputs for %0d cycles after a %0d-cycle reset", CHECK_CYCLES, RESET_CYCLES);
      $display("FOUR-STATE PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknown);
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end
endmodule
