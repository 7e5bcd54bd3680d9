// Result queue of one slice
// The slice sends at most eight results ahead of their credits, so eight entries never overflow.
// Every result is written into the queue, and the input register stands in for the head while the
// queue is empty, so that a result can retire in the cycle it is registered.
module writer_result_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic [5:0]   res_slot,
  input  logic [1:0]   res_kind,
  input  logic [5:0]   res_entry,
  input  logic [23:0]  res_tile,
  input  logic [1:0]   res_quad,
  input  logic [127:0] res_mask,
  input  logic [15:0]  res_pix,

  input  logic         pop,
  output logic         head_valid,
  output logic [5:0]   head_slot,
  output logic [1:0]   head_kind,
  output logic [5:0]   head_entry,
  output logic [23:0]  head_tile,
  output logic [1:0]   head_quad,
  output logic [127:0] head_mask,
  output logic [15:0]  head_pix
);

  localparam int Width = 184;

  // input register
  logic             input_valid;
  logic [Width-1:0] input_fields;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= res_valid;
  end

  always_ff @(posedge clk) begin
    input_fields <= {res_slot, res_kind, res_entry, res_tile, res_quad, res_mask, res_pix};
  end

  // pointers
  // One bit more than the index, so that eight held results differ from an empty queue. The empty
  // flag is registered because it selects the whole head.
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_next;
  logic       queue_empty;

  assign write_pointer_next = write_pointer + {3'd0, input_valid};
  assign read_pointer_next  = read_pointer + {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_empty   <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      queue_empty   <= write_pointer_next == read_pointer_next;
    end
  end

  // storage
  logic [7:0][Width-1:0] storage;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic             entry_clk;
    logic [Width-1:0] fields;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid && write_pointer[2:0] == index),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= input_fields;
    end

    assign storage[index] = fields;
  end

  // head
  logic [Width-1:0] head_fields;

  assign head_valid  = input_valid || !queue_empty;
  assign head_fields = queue_empty ? input_fields : storage[read_pointer[2:0]];

  assign {head_slot, head_kind, head_entry, head_tile, head_quad, head_mask, head_pix} = head_fields;

  // protocol checks
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    input_valid |-> (write_pointer - read_pointer) < 4'd8);

  empty_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_empty == (write_pointer == read_pointer));

  pop_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
