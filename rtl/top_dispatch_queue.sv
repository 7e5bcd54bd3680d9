// Dispatch queue and credit counter of one slice
// Quads for this slice wait here until the slice has a free input-queue entry. The dispatch
// register drives the slice's disp_ port and is loaded straight from the input queue head when
// this queue is empty and a credit is available, so an idle slice costs no extra cycle.
// The slice starts with eight credits and returns one on disp_credit for each entry it frees.
module top_dispatch_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enqueue,
  input  logic [31:0] enqueue_cov,
  input  logic [23:0] enqueue_tile,
  input  logic [1:0]  enqueue_quad,
  input  logic [5:0]  enqueue_slot,
  output logic        space,

  output logic        disp_valid,
  output logic [31:0] disp_cov,
  output logic [23:0] disp_tile,
  output logic [1:0]  disp_quad,
  output logic [5:0]  disp_slot,
  input  logic        disp_credit
);

  localparam int DEPTH = 16;
  localparam int CREDITS = 8;

  logic [63:0] enqueue_word;
  logic [63:0] entry_word [DEPTH];
  logic [63:0] head_word;
  logic [63:0] send_word;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  next_count;
  logic [3:0]  credits;
  logic [3:0]  next_credits;
  logic        credit_return;
  logic        bypass;
  logic        has_credit;
  logic        send;
  logic        push;
  logic        pop;
  logic        dispatch_clk;

  assign enqueue_word = {enqueue_slot, enqueue_quad, enqueue_tile, enqueue_cov};

  // send when a credit is left
  // The empty and credit flags are registered to keep the enqueue path short.
  assign send = has_credit && (!bypass || enqueue);
  assign push = enqueue && !(bypass && has_credit);
  assign pop = send && !bypass;
  assign space = !count[4];

  // queue storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= enqueue_word;
    end

    assign entry_word[entry] = stored;
  end

  assign head_word = entry_word[read_pointer];

  assign next_count = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      bypass <= 1'b1;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      count <= next_count;
      bypass <= next_count == 5'd0;
    end
  end

  // credits
  assign next_credits = credits - 4'(send) + 4'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 4'(CREDITS);
      has_credit <= 1'b1;
    end else begin
      credit_return <= disp_credit;
      credits <= next_credits;
      has_credit <= next_credits != 4'd0;
    end
  end

  // dispatch register
  assign send_word = bypass ? enqueue_word : head_word;

  clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    {disp_slot, disp_quad, disp_tile, disp_cov} <= send_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      disp_valid <= 1'b0;
    else
      disp_valid <= send;
  end

  flags: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bypass == (count == 5'd0) && has_credit == (credits != 4'd0));
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 5'(DEPTH)));
  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 4'(CREDITS));

endmodule
