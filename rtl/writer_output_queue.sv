// Output queue and render-output port
// Each write goes into the queue, its 384 data bits into six register files and its address, kind,
// tag and pixel fields into a flop queue beside them. The port register loads the oldest write not
// yet offered, from the macro word read for it one cycle before or, while nothing older waits, from
// the write held since its arrival. The read address follows the port in the same cycle, so the next
// word is always read ahead and a write can leave every clock. The retire credits keep at most 64
// writes here, port register included, so the macros never fill.
module writer_output_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [383:0] write_data,
  input  logic [25:0]  write_address,
  input  logic         write_expanded,
  input  logic [7:0]   write_tag,
  input  logic [20:0]  write_pix,

  output logic         rop_valid,
  input  logic         rop_ready,
  output logic [25:0]  rop_addr,
  output logic [1:0]   rop_kind,
  output logic [7:0]   rop_tag,
  output logic [23:0]  rop_pix,
  output logic [383:0] rop_data,

  output logic         write_sent
);

  localparam int InfoWidth = 56;

  // pointers
  logic [5:0] write_pointer;
  logic [5:0] load_pointer;
  logic [5:0] load_following;
  logic       load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= 6'd0;
      load_pointer   <= 6'd0;
      load_following <= 6'd1;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 6'd1;
      if (load) begin
        load_pointer   <= load_following;
        load_following <= load_following + 6'd1;
      end
    end
  end

  // write held for the port
  logic         held_valid;
  logic         held_clk;
  logic [383:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= write_valid;
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= write_data;
  end

  // read ahead
  // The word under the load pointer is read whenever it has been written, and read again in every
  // cycle that the port stalls, because the macro keeps its read data for one cycle only.
  logic       read_enable;
  logic [5:0] read_address;
  logic       read_done;

  assign read_address = load ? load_following : load_pointer;
  assign read_enable  = load ? load_following != write_pointer : load_pointer != write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read_enable;
  end

  // data macros
  logic         macro_clk;
  logic [383:0] read_data;

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (write_valid || read_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  for (genvar index = 0; index < 6; index++) begin : g_macro
    regfile_64x64 u_data (
      .clk        (macro_clk),
      .read_en    (read_enable),
      .read_addr  (read_address),
      .read_data  (read_data[64*index +: 64]),
      .write_en   (write_valid),
      .write_addr (write_pointer),
      .write_data (write_data[64*index +: 64])
    );
  end

  // write information
  logic [63:0][InfoWidth-1:0] info;

  for (genvar index = 0; index < 64; index++) begin : g_info
    logic                 info_clk;
    logic [InfoWidth-1:0] fields;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == index),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      fields <= {write_address, write_expanded, write_tag, write_pix};
    end

    assign info[index] = fields;
  end

  // port register
  logic        next_ready;
  logic        port_clk;
  logic        port_expanded;
  logic [20:0] port_pix;

  assign next_ready = read_done || held_valid;
  assign load       = next_ready && (!rop_valid || rop_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rop_valid  <= 1'b0;
      write_sent <= 1'b0;
    end else begin
      rop_valid  <= load || (rop_valid && !rop_ready);
      write_sent <= rop_valid && rop_ready;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rop_data <= read_done ? read_data : held_data;
    {rop_addr, port_expanded, rop_tag, port_pix} <= info[load_pointer];
  end

  // Kinds 2 and 3 are never sent, and the entry bits of pixels 0 and 1 that are always zero are not
  // stored, so these port bits are tied low.
  assign rop_kind = {1'b0, port_expanded};
  assign rop_pix  = {port_pix[20:9], port_pix[8], 1'b0, port_pix[7:4], port_pix[3], 2'b00, port_pix[2:0]};

  // queue checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid |-> write_pointer + 6'd1 != load_pointer);

endmodule
