// Quad port register and input queue
// Every accepted quad passes the port register, whose color goes on to the staging buffer, and
// its coverage and address wait in a three-entry queue until the quad's slice has dispatch
// space. quad_ready is registered, so it is raised only while the queue can still take the quad
// in the port register, the one on the port in this cycle and one more, and while a staging
// slot is left. The tile hash is computed on the way into the queue.
module top_input_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_input,
  input  logic         slot_left,
  input  logic [5:0]   accept_slot,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [31:0]  quad_cov,
  input  logic [25:0]  quad_addr,
  input  logic [255:0] quad_color,

  output logic         accept,
  output logic         port_valid,
  output logic [5:0]   port_slot,
  output logic [1:0]   port_slice,
  output logic [255:0] port_color,

  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_slice,
  output logic [5:0]   head_slot,
  output logic [31:0]  head_cov,
  output logic [25:0]  head_addr,

  output logic         empty
);

  localparam int DEPTH = 3;

  logic [31:0] port_cov;
  logic [25:0] port_addr;

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  next_read_pointer;
  logic [1:0]  count;
  logic [1:0]  remaining;
  logic [1:0]  next_head_slice;
  logic        ready_if_accept;
  logic        ready_if_not;

  logic [1:0]  entry_slice [DEPTH];
  logic [5:0]  entry_slot  [DEPTH];
  logic [31:0] entry_cov   [DEPTH];
  logic [25:0] entry_addr  [DEPTH];

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // port register
  assign accept = quad_valid && quad_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  always_ff @(posedge clk) begin
    port_slot <= accept_slot;
    port_cov <= quad_cov;
    port_addr <= quad_addr;
    port_color <= quad_color;
  end

  // tile hash of {tile_y, tile_x, quad}
  assign port_slice[1] = port_addr[3] ^ port_addr[14];
  assign port_slice[0] = port_addr[2] ^ port_addr[15];

  // queue storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  stored_slice;
    logic [5:0]  stored_slot;
    logic [31:0] stored_cov;
    logic [25:0] stored_addr;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (port_valid && write_pointer == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_slice <= port_slice;
      stored_slot <= port_slot;
      stored_cov <= port_cov;
      stored_addr <= port_addr;
    end

    assign entry_slice[entry] = stored_slice;
    assign entry_slot[entry] = stored_slot;
    assign entry_cov[entry] = stored_cov;
    assign entry_addr[entry] = stored_addr;
  end

  // pointers and count
  assign remaining = count - 2'(pop);
  assign next_read_pointer = pop ? next_pointer(read_pointer) : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (port_valid)
        write_pointer <= next_pointer(write_pointer);
      read_pointer <= next_read_pointer;
      count <= remaining + 2'(port_valid);
    end
  end

  // The head's valid flag and slice are registered, because they steer the dispatch queues.
  always_comb begin
    case (next_read_pointer)
      2'd1: next_head_slice = entry_slice[1];
      2'd2: next_head_slice = entry_slice[2];
      default: next_head_slice = entry_slice[0];
    endcase
    if (remaining == 2'd0)
      next_head_slice = port_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slice <= 2'd0;
    end else begin
      head_valid <= remaining != 2'd0 || port_valid;
      head_slice <= next_head_slice;
    end
  end

  // head data

  always_comb begin
    case (read_pointer)
      2'd1: begin
        head_slot = entry_slot[1];
        head_cov = entry_cov[1];
        head_addr = entry_addr[1];
      end
      2'd2: begin
        head_slot = entry_slot[2];
        head_cov = entry_cov[2];
        head_addr = entry_addr[2];
      end
      default: begin
        head_slot = entry_slot[0];
        head_cov = entry_cov[0];
        head_addr = entry_addr[0];
      end
    endcase
  end

  // ready for the next cycle
  // Both values of quad_valid are worked out ahead, because quad_valid arrives late.
  assign ready_if_not = 3'(remaining) + 3'(port_valid) < 3'(DEPTH);
  assign ready_if_accept = 3'(remaining) + 3'(port_valid) < 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_ready <= 1'b0;
    else
      quad_ready <= !hold_input && slot_left && (accept ? ready_if_accept : ready_if_not);
  end

  assign empty = !port_valid && count == 2'd0;

  head_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid == (count != 2'd0));
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(port_valid && count == 2'(DEPTH) && !pop));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count == 2'd0));
  pointer_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_pointer != 2'd3 && write_pointer != 2'd3);

endmodule
