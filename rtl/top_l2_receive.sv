// Receive side of the L2 link, splitting 128-bit flits into 64-bit beats for the slices
// Flits from L2 wait in an eight-flit buffer, for which L2 holds the credits. The flit at the
// head moves into a flit register, and l2_rx_credit returns its buffer entry. Each message goes
// to the slice named in its header, as a header beat for the header flit and two beats, low
// half first, for each data flit. A beat is sent only while the top holds a credit for that
// slice's nine-beat receive buffer.
module top_l2_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         l2_rx_valid,
  input  logic [127:0] l2_rx_data,
  output logic         l2_rx_credit,

  output logic [3:0]   slice_valid,
  output logic [63:0]  slice_data,
  input  logic [3:0]   slice_credit
);

  localparam int DEPTH = 8;
  localparam int SLICE_CREDITS = 9;

  logic         port_valid;
  logic [127:0] port_data;
  logic [127:0] entry_data [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic         buffer_valid;
  logic         pop;

  logic         flit_valid;
  logic [127:0] flit;
  logic         flit_clk;
  logic         flit_done;

  logic         in_message;
  logic [1:0]   owner;
  logic [2:0]   beats_left;
  logic         upper_half;
  logic [1:0]   destination;
  logic         send_header;
  logic         send_data;
  logic         send;
  logic [63:0]  beat;
  logic         beat_clk;

  logic [3:0]   credit_return;
  logic [3:0]   slice_credits [4];
  logic [3:0]   has_credit;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= l2_rx_valid;
  end

  always_ff @(posedge clk) begin
    port_data <= l2_rx_data;
  end

  // flit buffer, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (port_valid && write_pointer == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= port_data;
    end

    assign entry_data[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(port_valid);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(port_valid) - 4'(pop);
    end
  end

  assign buffer_valid = count != 4'd0;

  // flit register, refilled as its last beat leaves
  assign flit_done = send_header || (send_data && upper_half);
  assign pop = buffer_valid && (!flit_valid || flit_done);

  clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      l2_rx_credit <= 1'b0;
    end else begin
      flit_valid <= pop || (flit_valid && !flit_done);
      l2_rx_credit <= pop;
    end
  end

  // splitting
  assign destination = in_message ? owner : flit[125:124];
  assign send_header = flit_valid && !in_message && has_credit[flit[125:124]];
  assign send_data = flit_valid && in_message && has_credit[owner];
  assign send = send_header || send_data;

  assign beat = !in_message ? {flit[127:126], flit[123:100], 38'd0}
              : upper_half  ? flit[127:64]
              :               flit[63:0];

  // a header of type 2 or 3 is followed by eight data beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
      owner <= 2'd0;
      beats_left <= 3'd0;
      upper_half <= 1'b0;
    end else if (send_header) begin
      in_message <= flit[127];
      owner <= flit[125:124];
      beats_left <= 3'd7;
      upper_half <= 1'b0;
    end else if (send_data) begin
      in_message <= beats_left != 3'd0;
      beats_left <= beats_left - 3'd1;
      upper_half <= !upper_half;
    end
  end

  // slice credits, with registered flags for the splitter
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0] next_credits;

    assign next_credits = slice_credits[slice] - 4'(send && destination == 2'(slice)) + 4'(credit_return[slice]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[slice] <= 1'b0;
        slice_credits[slice] <= 4'(SLICE_CREDITS);
        has_credit[slice] <= 1'b1;
        slice_valid[slice] <= 1'b0;
      end else begin
        credit_return[slice] <= slice_credit[slice];
        slice_credits[slice] <= next_credits;
        has_credit[slice] <= next_credits != 4'd0;
        slice_valid[slice] <= send && destination == 2'(slice);
      end
    end

    credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slice_credits[slice] <= 4'(SLICE_CREDITS));
  end

  // beat register, shared by the four slice ports
  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    slice_data <= beat;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(port_valid && count == 4'(DEPTH) && !pop));

endmodule
