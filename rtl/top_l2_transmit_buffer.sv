// Four-beat transmit buffer of one slice's L2 port, with its credit return
// The framer takes one beat (a header) or two (a data flit) in a cycle, but the credit port
// returns one beat a cycle, so credits that are owed wait in a small counter.
module top_l2_transmit_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_credit,

  input  logic [1:0]  take,
  output logic        one_beat,
  output logic        two_beats,
  output logic [63:0] first_beat,
  output logic [63:0] second_beat
);

  localparam int DEPTH = 4;

  logic [63:0] entry_data [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  next_count;
  logic [2:0]  credits_owed;
  logic [2:0]  credits_due;

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (beat_valid && write_pointer == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= beat_data;
    end

    assign entry_data[entry] = stored;
  end

  assign first_beat = entry_data[read_pointer];
  assign second_beat = entry_data[read_pointer + 2'd1];

  // the framer sees registered fill flags
  assign next_count = count + 3'(beat_valid) - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      one_beat <= 1'b0;
      two_beats <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(beat_valid);
      read_pointer <= read_pointer + take;
      count <= next_count;
      one_beat <= next_count != 3'd0;
      two_beats <= next_count >= 3'd2;
    end
  end

  // credit return, one pulse a cycle
  assign credits_due = credits_owed + 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credit <= 1'b0;
      credits_owed <= 3'd0;
    end else begin
      beat_credit <= credits_due != 3'd0;
      credits_owed <= credits_due - 3'(credits_due != 3'd0);
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(beat_valid && count == 3'(DEPTH) && take == 2'd0));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 3'(take) <= count);
  flags: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) one_beat == (count != 3'd0) && two_beats == (count >= 3'd2));

endmodule
