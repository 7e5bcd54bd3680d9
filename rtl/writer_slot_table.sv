// Slot-to-slice table and the retire pointer
// The top writes the slice of each slot when it stages the color, and the retire pointer walks the
// slots in order. The entry under the pointer is kept in a register one cycle ahead, so the retire
// decision reads no table.
module writer_slot_table (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slot_valid,
  input  logic [5:0] slot_id,
  input  logic [1:0] slot_slice,

  input  logic       retire,
  output logic [5:0] retire_slot,
  output logic       current_valid,
  output logic [1:0] current_slice,
  output logic       slots_held
);

  // input register
  logic       staged_valid;
  logic [5:0] staged_id;
  logic [1:0] staged_slice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= slot_valid;
  end

  always_ff @(posedge clk) begin
    staged_id    <= slot_id;
    staged_slice <= slot_slice;
  end

  // table
  logic [63:0]      entry_valid;
  logic [63:0][1:0] entry_slice;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (!rst_n)
        entry_valid[index] <= 1'b0;
      else if (staged_valid && staged_id == 6'(index))
        entry_valid[index] <= 1'b1;
      else if (retire && retire_slot == 6'(index))
        entry_valid[index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (staged_valid && staged_id == 6'(index))
        entry_slice[index] <= staged_slice;
    end
  end

  // retire pointer
  logic [5:0] following_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot    <= 6'd0;
      following_slot <= 6'd1;
    end else if (retire) begin
      retire_slot    <= following_slot;
      following_slot <= following_slot + 6'd1;
    end
  end

  // entry under the pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slice <= 2'd0;
    end else if (retire) begin
      if (staged_valid && staged_id == following_slot) begin
        current_valid <= 1'b1;
        current_slice <= staged_slice;
      end else begin
        current_valid <= entry_valid[following_slot];
        current_slice <= entry_slice[following_slot];
      end
    end else if (staged_valid && staged_id == retire_slot) begin
      current_valid <= 1'b1;
      current_slice <= staged_slice;
    end
  end

  assign slots_held = staged_valid || |entry_valid;

  // protocol checks
  slot_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    staged_valid |-> !entry_valid[staged_id]);

  table_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    current_valid == entry_valid[retire_slot]);

endmodule
