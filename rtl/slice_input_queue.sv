// Slice input queue, where a quad keeps its entry until it leaves the steer stage so that it can replay
module slice_input_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        arrive,
  input  logic [63:0] arrive_quad,
  input  logic        issue,
  input  logic        rewind,
  input  logic [3:0]  rewind_pointer,
  input  logic        release_head,
  input  logic        flush_request,
  input  logic        flush_start,
  output logic        candidate_valid,
  output logic [63:0] candidate_quad,
  output logic [3:0]  candidate_pointer,
  output logic        flush_pending,
  output logic        flush_mark_reached,
  output logic        empty,
  output logic        disp_credit
);

  logic [3:0]  head;
  logic [3:0]  issue_pointer;
  logic [3:0]  tail;
  logic [3:0]  flush_mark;
  logic        stored_waiting;
  logic [63:0] entry [8];

  // entry storage
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        write_entry;
    logic        entry_clk;
    logic [63:0] stored;

    assign write_entry = arrive && (tail[2:0] == 3'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= arrive_quad;

    assign entry[i] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      issue_pointer <= '0;
      tail <= '0;
      disp_credit <= 1'b0;
    end else begin
      if (arrive)
        tail <= tail + 4'd1;
      if (release_head)
        head <= head + 4'd1;
      if (rewind)
        issue_pointer <= rewind_pointer;
      else if (issue)
        issue_pointer <= issue_pointer + 4'd1;
      disp_credit <= release_head;
    end
  end

  // oldest quad not yet issued
  // It comes straight from the input register while the queue holds none.
  assign stored_waiting = issue_pointer != tail;
  assign candidate_quad = stored_waiting ? entry[issue_pointer[2:0]] : arrive_quad;
  assign candidate_pointer = issue_pointer;
  assign candidate_valid = (stored_waiting || arrive) && !(flush_pending && flush_mark_reached);
  assign empty = (head == tail) && !arrive;

  // flush mark
  // A flush covers the quads already in the slice, so issue stops at the queue position that follows the
  // last of them until the flush has started. A second request moves the mark on.
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_pending <= 1'b0;
    else if (flush_request)
      flush_pending <= 1'b1;
    else if (flush_start)
      flush_pending <= 1'b0;
  end

  always_ff @(posedge clk)
    if (flush_request)
      flush_mark <= tail + {3'b000, arrive};

  assign flush_mark_reached = issue_pointer == flush_mark;

endmodule
