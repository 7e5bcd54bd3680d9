// Fill and evict engine with the write-back and fill buffers and the slice's L2 port
// A miss queues its fill request at once, waits until the quads ahead of it have left the steer stage and
// the write buffers are empty, and then reads a dirty victim into the write-back buffer. The fill is written
// to the four mask RAMs and the tag in one cycle, after which the victim's write-back may leave. A flush walks
// the sets and writes every dirty line back through the same buffer, leaving the lines valid and clean.
module slice_fill_evict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         miss,
  input  logic [23:0]  miss_tile,
  input  logic [63:0]  miss_tag_word,
  input  logic         pipeline_drained,
  input  logic         banks_empty,
  input  logic         flush_ready,
  input  logic         flush_pending,
  output logic         flush_start,
  output logic         busy,
  output logic         tag_read,
  output logic         tag_write,
  output logic [6:0]   line_set,
  output logic         line_way,
  output logic [63:0]  tag_write_word,
  output logic         line_clean,
  input  logic [63:0]  tag_word,
  input  logic [1:0]   line_valid,
  input  logic [1:0]   line_dirty,
  input  logic         line_lru,
  output logic         bank_access,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [511:0] bank_write_data,
  input  logic [511:0] bank_read_data,
  input  logic         tx_credit,
  input  logic         rx_valid,
  input  logic [63:0]  rx_data,
  output logic         l2_tx_valid,
  output logic [63:0]  l2_tx_data,
  output logic         l2_rx_credit,
  output logic         stat_flush_busy,
  output logic         stat_fill_wait,
  output logic         stat_miss,
  output logic         stat_writeback,
  output logic         idle
);

  typedef enum logic [3:0] {
    IDLE,
    MISS_DRAIN,
    MISS_VICTIM,
    MISS_READ,
    MISS_CAPTURE,
    FILL_WAIT,
    FILL_WRITE,
    FLUSH_SET,
    FLUSH_TAG,
    FLUSH_LINE,
    FLUSH_READ,
    FLUSH_CAPTURE,
    FLUSH_END
  } engine_state_t;

  engine_state_t state;
  logic [23:0]   fill_tile;
  logic [63:0]   held_tags;
  logic          victim_way;
  logic          victim_dirty;
  logic          flush_way;
  logic          capture;
  logic [23:0]   line_tile;
  logic          last_set;
  logic          next_set;
  logic          fill_request;
  logic          writeback_valid;
  logic          writeback_waits;
  logic [23:0]   writeback_tile;
  logic [511:0]  writeback_data;
  logic          writeback_clk;
  logic          request_ready;
  logic          writeback_ready;
  logic          sending;
  logic [2:0]    beat;
  logic [2:0]    tx_credits;
  logic          send_request;
  logic          send_header;
  logic          send_data;
  logic          send;
  logic [3:0]    rx_count;
  logic [3:0]    rx_return;
  logic [511:0]  fill_data;

  // victim, an invalid way first and else the LRU way
  assign victim_way = !line_valid[0] ? 1'b0 : !line_valid[1] ? 1'b1 : line_lru;
  assign victim_dirty = line_dirty[victim_way];
  assign flush_way = !line_dirty[0];
  assign last_set = line_set == 7'd127;
  assign line_tile = line_way ? held_tags[55:32] : held_tags[23:0];

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (miss)
            state <= MISS_DRAIN;
          else if (flush_ready)
            state <= FLUSH_SET;
        MISS_DRAIN:
          if (pipeline_drained && banks_empty)
            state <= MISS_VICTIM;
        MISS_VICTIM:
          if (!victim_dirty)
            state <= FILL_WAIT;
          else if (!writeback_valid)
            state <= MISS_READ;
        MISS_READ:
          state <= MISS_CAPTURE;
        MISS_CAPTURE:
          state <= FILL_WAIT;
        FILL_WAIT:
          if (rx_count == 4'd9)
            state <= FILL_WRITE;
        FILL_WRITE:
          state <= IDLE;
        FLUSH_SET:
          if (|line_dirty)
            state <= FLUSH_TAG;
          else if (last_set)
            state <= FLUSH_END;
        FLUSH_TAG:
          state <= FLUSH_LINE;
        FLUSH_LINE:
          if (!writeback_valid)
            state <= FLUSH_READ;
        FLUSH_READ:
          state <= FLUSH_CAPTURE;
        FLUSH_CAPTURE:
          if (!line_way && line_dirty[1])
            state <= FLUSH_LINE;
          else if (last_set)
            state <= FLUSH_END;
          else
            state <= FLUSH_SET;
        FLUSH_END:
          if (!writeback_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;
  assign flush_start = (state == IDLE) && !miss && flush_ready;

  // line registers
  assign next_set = !last_set
                 && ((state == FLUSH_SET && !(|line_dirty))
                  || (state == FLUSH_CAPTURE && !(!line_way && line_dirty[1])));

  always_ff @(posedge clk)
    if (state == IDLE && miss)
      fill_tile <= miss_tile;

  always_ff @(posedge clk) begin
    if (state == IDLE && miss)
      held_tags <= miss_tag_word;
    else if (state == FLUSH_TAG)
      held_tags <= tag_word;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && miss)
      line_set <= {miss_tile[16:14], miss_tile[3:0]};
    else if (flush_start)
      line_set <= 7'd0;
    else if (next_set)
      line_set <= line_set + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (state == MISS_VICTIM)
      line_way <= victim_way;
    else if (state == FLUSH_LINE)
      line_way <= flush_way;
  end

  // tag store and mask banks
  // Every RAM access is decoded from the state alone, so the line lookups only steer the sequence. A flush
  // reads each set's tags while it checks the set's dirty bits.
  assign tag_read = state == FLUSH_SET;
  assign tag_write = state == FILL_WRITE;
  assign tag_write_word = line_way ? {8'h00, fill_tile, held_tags[31:0]} : {held_tags[63:32], 8'h00, fill_tile};
  assign line_clean = state == FLUSH_CAPTURE;

  assign bank_access = state == MISS_READ || state == FLUSH_READ || state == FILL_WRITE;
  assign bank_write = state == FILL_WRITE;
  assign bank_address = {line_way, line_set};
  assign bank_write_data = fill_data;

  // write-back buffer
  assign capture = state == MISS_CAPTURE || state == FLUSH_CAPTURE;

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_tile <= line_tile;
    writeback_data <= bank_read_data;
  end

  // A victim's write-back waits for the fill, so the fill request goes first. A flushed line leaves at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_waits <= 1'b0;
    end else begin
      if (capture)
        writeback_valid <= 1'b1;
      else if (send_data && beat == 3'd7)
        writeback_valid <= 1'b0;
      if (state == MISS_CAPTURE)
        writeback_waits <= 1'b1;
      else if (state == FILL_WRITE)
        writeback_waits <= 1'b0;
    end
  end

  // fill request
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_request <= 1'b0;
    else if (state == IDLE && miss)
      fill_request <= 1'b1;
    else if (send_request)
      fill_request <= 1'b0;
  end

  // transmit
  // L2 keeps per-tile order, so a fill request for the tile in the write-back buffer waits until that
  // write-back has left. Messages are never interleaved.
  assign request_ready = fill_request && !(writeback_valid && writeback_tile == fill_tile);
  assign writeback_ready = writeback_valid && !writeback_waits;
  assign send_request = !sending && tx_credits != 3'd0 && request_ready;
  assign send_header = !sending && tx_credits != 3'd0 && !request_ready && writeback_ready;
  assign send_data = sending && tx_credits != 3'd0;
  assign send = send_request || send_header || send_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 3'd0;
      tx_credits <= 3'd4;
      l2_tx_valid <= 1'b0;
      stat_writeback <= 1'b0;
    end else begin
      if (send_header)
        sending <= 1'b1;
      else if (send_data && beat == 3'd7)
        sending <= 1'b0;
      if (send_data)
        beat <= beat + 3'd1;
      tx_credits <= tx_credits + {2'b00, tx_credit} - {2'b00, send};
      l2_tx_valid <= send;
      stat_writeback <= send_header;
    end
  end

  always_ff @(posedge clk) begin
    if (send_request)
      l2_tx_data <= {2'd1, fill_tile, 38'd0};
    else if (send_header)
      l2_tx_data <= {2'd2, writeback_tile, 38'd0};
    else if (send_data)
      l2_tx_data <= writeback_data[64*beat +: 64];
  end

  // receive
  // A fill is a header and eight data beats. Their nine credits go back once the fill is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_count <= 4'd0;
      rx_return <= 4'd0;
      l2_rx_credit <= 1'b0;
    end else begin
      if (state == FILL_WRITE)
        rx_count <= 4'd0;
      else if (rx_valid)
        rx_count <= rx_count + 4'd1;
      rx_return <= rx_return - {3'b000, rx_return != 4'd0} + (state == FILL_WRITE ? 4'd9 : 4'd0);
      l2_rx_credit <= rx_return != 4'd0;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_fill
    logic        beat_clk;
    logic [63:0] data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_valid && rx_count == 4'(k + 1)),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk)
      data <= rx_data;

    assign fill_data[64*k +: 64] = data;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_flush_busy <= 1'b0;
      stat_fill_wait <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      stat_flush_busy <= flush_pending
                      || state inside {FLUSH_SET, FLUSH_TAG, FLUSH_LINE, FLUSH_READ, FLUSH_CAPTURE, FLUSH_END};
      stat_fill_wait <= fill_request
                     || state inside {MISS_DRAIN, MISS_VICTIM, MISS_READ, MISS_CAPTURE, FILL_WAIT, FILL_WRITE};
      stat_miss <= state == IDLE && miss;
    end
  end

  assign idle = state == IDLE && !fill_request && !writeback_valid && rx_count == 4'd0 && rx_return == 4'd0;

  property miss_finds_engine_idle;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      miss |-> state == IDLE;
  endproperty
  assert property (miss_finds_engine_idle);

  property fill_fits_buffer;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      rx_valid |-> rx_count != 4'd9;
  endproperty
  assert property (fill_fits_buffer);

  property credits_returned_before_fill;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (state == FILL_WRITE) |-> rx_return == 4'd0;
  endproperty
  assert property (credits_returned_before_fill);

endmodule
