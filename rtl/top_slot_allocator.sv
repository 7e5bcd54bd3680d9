// Staging slot allocation at the quad port
// Slots are handed out in a circular sequence of 64, so a quad's slot is also its sequence
// number. A quad takes its slot in the cycle it is accepted, and quad_ready is raised only while
// a slot is left for the next quad, so the color can go to the staging buffer straight from the
// port register. The writer frees slots in the same order with slot_release.
module top_slot_allocator (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       accept,
  output logic [5:0] accept_slot,
  output logic       slot_left,

  input  logic       slot_release,
  output logic       idle
);

  logic       release_pulse;
  logic [6:0] slots_in_use;
  logic [6:0] slots_kept;

  // release from the writer
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_pulse <= 1'b0;
    else
      release_pulse <= slot_release;
  end

  // accept arrives late, so it only selects between sums formed ahead
  assign slots_kept = slots_in_use - 7'(release_pulse);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_slot <= 6'd0;
      slots_in_use <= 7'd0;
    end else begin
      accept_slot <= accept ? accept_slot + 6'd1 : accept_slot;
      slots_in_use <= accept ? slots_kept + 7'd1 : slots_kept;
    end
  end

  // slot for the next quad
  // A release in this cycle is not counted.
  assign slot_left = accept ? slots_in_use < 7'd63 : slots_in_use < 7'd64;
  assign idle = slots_in_use == 7'd0;

  slot_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slots_in_use <= 7'd64);
  release_of_used_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(release_pulse && slots_in_use == 7'd0));

endmodule
