// The mask slice caches the fragment masks of 256 tiles, merges each quad's coverage into its mask word and
// steers the quad to the compressed or expanded path. Quads wait in an eight-entry input queue and pass four
// stages (tag read, tag compare with mask read, merge, steer with the scoreboard check) before the result
// register. A miss or a stall in the steer stage squashes the quads behind it, and they replay from the queue.
// Every port is registered.
module mask_slice #(
  parameter int SCOREBOARD_DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,
  input  logic         disp_valid,
  input  logic [31:0]  disp_cov,
  input  logic [23:0]  disp_tile,
  input  logic [1:0]   disp_quad,
  input  logic [5:0]   disp_slot,
  output logic         disp_credit,
  output logic         res_valid,
  output logic [5:0]   res_slot,
  output logic [1:0]   res_kind,
  output logic [5:0]   res_entry,
  output logic [23:0]  res_tile,
  output logic [1:0]   res_quad,
  output logic [127:0] res_mask,
  output logic [15:0]  res_pix,
  input  logic         res_credit,
  input  logic         ret_valid,
  input  logic [5:0]   ret_entry,
  output logic         l2_tx_valid,
  output logic [63:0]  l2_tx_data,
  input  logic         l2_tx_credit,
  input  logic         l2_rx_valid,
  input  logic [63:0]  l2_rx_data,
  output logic         l2_rx_credit,
  input  logic         cfg_flush,
  input  logic         cfg_force_exp,
  output logic         stat_flush_busy,
  output logic         stat_fill_wait,
  output logic         stat_idle,
  output logic         stat_miss,
  output logic         stat_writeback,
  output logic         stat_hold
);

  // input registers
  logic        arrive;
  logic [63:0] arrive_quad;
  logic        result_credit;
  logic        retire;
  logic [5:0]  retire_entry;
  logic        tx_credit;
  logic        rx_valid;
  logic [63:0] rx_data;
  logic        flush_request;
  logic        force_expanded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
      result_credit <= 1'b0;
      retire <= 1'b0;
      tx_credit <= 1'b0;
      rx_valid <= 1'b0;
      flush_request <= 1'b0;
      force_expanded <= 1'b0;
    end else begin
      arrive <= disp_valid;
      result_credit <= res_credit;
      retire <= ret_valid;
      tx_credit <= l2_tx_credit;
      rx_valid <= l2_rx_valid;
      flush_request <= cfg_flush;
      force_expanded <= cfg_force_exp;
    end
  end

  always_ff @(posedge clk) begin
    arrive_quad <= {disp_slot, disp_quad, disp_tile, disp_cov};
    retire_entry <= ret_entry;
    rx_data <= l2_rx_data;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = 6'b000000;

  // queue and issue
  logic         candidate_valid;
  logic [63:0]  candidate_quad;
  logic [3:0]   candidate_pointer;
  logic         flush_pending;
  logic         flush_mark_reached;
  logic         flush_start;
  logic         queue_empty;
  logic         issue;
  logic         rewind;
  logic [3:0]   rewind_pointer;
  logic         miss;
  logic         tag_read;
  logic [6:0]   tag_read_set;
  logic         tag_valid;
  logic [23:0]  tag_tile;
  logic [6:0]   tag_set;
  logic [3:0]   bank_read;
  logic         merge_valid;
  logic [63:0]  merge_quad;
  logic [3:0]   merge_pointer;
  logic         merge_way;
  logic         merge_ahead;
  logic [6:0]   merge_source;
  logic [127:0] merge_buffer_data;
  logic         merge_writes;

  // tag store
  logic         hit;
  logic         hit_way;
  logic [63:0]  tag_word;
  logic [1:0]   line_valid;
  logic [1:0]   line_dirty;
  logic         line_lru;

  // mask banks
  logic [3:0]   bank_bypass_hit;
  logic [511:0] bank_bypass_data;
  logic [511:0] bank_read_data;
  logic [7:0]   bank_occupancy;
  logic [3:0]   bank_empty;
  logic         banks_empty;

  // steer stage
  logic         steer_valid;
  logic [23:0]  steer_tile;
  logic [1:0]   steer_quad;
  logic [5:0]   steer_slot;
  logic [3:0]   steer_pointer;
  logic         steer_way;
  logic [95:0]  steer_index;
  logic [31:0]  steer_used;
  logic [15:0]  steer_old_count;
  logic [3:0]   steer_written;
  logic [3:0]   steer_full;
  logic [11:0]  steer_fragment;
  logic         steer_layout;
  logic         leave;
  logic         stall;
  logic         steer_writes;
  logic [15:0]  steer_count;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address;
  logic [127:0] mask_word;

  // scoreboard
  logic [SCOREBOARD_DEPTH-1:0] lookup_equal;
  logic [SCOREBOARD_DEPTH-1:0] entry_valid;
  logic [SCOREBOARD_DEPTH-1:0] entry_full;
  logic [SCOREBOARD_DEPTH-1:0] allocation_last;
  logic [SCOREBOARD_DEPTH-1:0] free_entry;
  logic                        free_entry_valid;
  logic                        increment;
  logic                        allocate;
  logic [SCOREBOARD_DEPTH-1:0] increment_select;

  // fill and evict engine
  logic         engine_busy;
  logic         engine_idle;
  logic         flush_ready;
  logic         engine_tag_read;
  logic         engine_tag_write;
  logic [6:0]   line_set;
  logic         line_way;
  logic [63:0]  tag_write_word;
  logic         line_clean;
  logic         engine_bank_access;
  logic         engine_bank_write;
  logic [7:0]   engine_bank_address;
  logic [511:0] engine_bank_data;

  slice_input_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .arrive             (arrive),
    .arrive_quad        (arrive_quad),
    .issue              (issue),
    .rewind             (rewind),
    .rewind_pointer     (rewind_pointer),
    .release_head       (leave),
    .flush_request      (flush_request),
    .flush_start        (flush_start),
    .candidate_valid    (candidate_valid),
    .candidate_quad     (candidate_quad),
    .candidate_pointer  (candidate_pointer),
    .flush_pending      (flush_pending),
    .flush_mark_reached (flush_mark_reached),
    .empty              (queue_empty),
    .disp_credit        (disp_credit)
  );

  slice_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .candidate_valid   (candidate_valid),
    .candidate_quad    (candidate_quad),
    .candidate_pointer (candidate_pointer),
    .engine_busy       (engine_busy),
    .bank_occupancy    (bank_occupancy),
    .steer_valid       (steer_valid),
    .steer_tile        (steer_tile),
    .steer_quad        (steer_quad),
    .steer_writes      (steer_writes),
    .steer_pointer     (steer_pointer),
    .steer_stall       (stall),
    .tag_hit           (hit),
    .tag_way           (hit_way),
    .bank_bypass_hit   (bank_bypass_hit),
    .bank_bypass_data  (bank_bypass_data),
    .issue             (issue),
    .tag_read          (tag_read),
    .tag_read_set      (tag_read_set),
    .rewind            (rewind),
    .rewind_pointer    (rewind_pointer),
    .miss              (miss),
    .tag_valid         (tag_valid),
    .tag_tile          (tag_tile),
    .tag_set           (tag_set),
    .bank_read         (bank_read),
    .merge_valid       (merge_valid),
    .merge_quad        (merge_quad),
    .merge_pointer     (merge_pointer),
    .merge_way         (merge_way),
    .merge_ahead       (merge_ahead),
    .merge_source      (merge_source),
    .merge_buffer_data (merge_buffer_data),
    .merge_writes      (merge_writes)
  );

  slice_tag_store u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_read    (tag_read),
    .issue_set     (tag_read_set),
    .compare_valid (tag_valid),
    .compare_set   (tag_set),
    .compare_tile  (tag_tile),
    .hit           (hit),
    .hit_way       (hit_way),
    .tag_word      (tag_word),
    .dirty_mark    (increment),
    .dirty_set     (bank_address[6:0]),
    .dirty_way     (steer_way),
    .engine_read   (engine_tag_read),
    .engine_write  (engine_tag_write),
    .engine_set    (line_set),
    .engine_way    (line_way),
    .engine_word   (tag_write_word),
    .line_clean    (line_clean),
    .line_valid    (line_valid),
    .line_dirty    (line_dirty),
    .line_lru      (line_lru)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    slice_mask_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .read           (bank_read[b]),
      .read_set       (tag_set),
      .read_way       (hit_way),
      .bypass_hit     (bank_bypass_hit[b]),
      .bypass_data    (bank_bypass_data[128*b +: 128]),
      .read_data      (bank_read_data[128*b +: 128]),
      .write          (bank_write[b]),
      .write_address  (bank_address),
      .write_data     (mask_word),
      .engine_access  (engine_bank_access),
      .engine_write   (engine_bank_write),
      .engine_address (engine_bank_address),
      .engine_data    (engine_bank_data[128*b +: 128]),
      .occupancy      (bank_occupancy[2*b +: 2]),
      .empty          (bank_empty[b])
    );
  end

  assign banks_empty = &bank_empty;

  slice_merge u_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .merge_valid       (merge_valid),
    .merge_quad        (merge_quad),
    .merge_pointer     (merge_pointer),
    .merge_way         (merge_way),
    .merge_source      (merge_source),
    .merge_buffer_data (merge_buffer_data),
    .ram_data          (bank_read_data),
    .steer_count       (steer_count),
    .result_mask       (res_mask),
    .load              (!stall),
    .steer_valid       (steer_valid),
    .steer_tile        (steer_tile),
    .steer_quad        (steer_quad),
    .steer_slot        (steer_slot),
    .steer_pointer     (steer_pointer),
    .steer_way         (steer_way),
    .steer_index       (steer_index),
    .steer_used        (steer_used),
    .steer_old_count   (steer_old_count),
    .steer_written     (steer_written),
    .steer_full        (steer_full),
    .steer_fragment    (steer_fragment),
    .steer_layout      (steer_layout)
  );

  slice_scoreboard #(
    .SCOREBOARD_DEPTH (SCOREBOARD_DEPTH)
  ) u_scoreboard (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_tile      (merge_quad[55:32]),
    .lookup_equal     (lookup_equal),
    .increment        (increment),
    .allocate         (allocate),
    .increment_select (increment_select),
    .allocate_tile    (steer_tile),
    .retire           (retire),
    .retire_entry     (retire_entry),
    .entry_valid      (entry_valid),
    .entry_full       (entry_full),
    .allocation_last  (allocation_last),
    .free_entry       (free_entry),
    .free_entry_valid (free_entry_valid)
  );

  slice_steer #(
    .SCOREBOARD_DEPTH (SCOREBOARD_DEPTH)
  ) u_steer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .steer_valid      (steer_valid),
    .steer_tile       (steer_tile),
    .steer_quad       (steer_quad),
    .steer_slot       (steer_slot),
    .steer_way        (steer_way),
    .steer_index      (steer_index),
    .steer_used       (steer_used),
    .steer_old_count  (steer_old_count),
    .steer_written    (steer_written),
    .steer_full       (steer_full),
    .steer_fragment   (steer_fragment),
    .steer_layout     (steer_layout),
    .merge_valid      (merge_valid),
    .merge_ahead      (merge_ahead),
    .merge_writes     (merge_writes),
    .merge_tile       (merge_quad[55:32]),
    .merge_tile_equal (lookup_equal),
    .entry_valid      (entry_valid),
    .entry_full       (entry_full),
    .allocation_last  (allocation_last),
    .free_entry       (free_entry),
    .free_entry_valid (free_entry_valid),
    .result_credit    (result_credit),
    .force_expanded   (force_expanded),
    .leave            (leave),
    .stall            (stall),
    .writes           (steer_writes),
    .count            (steer_count),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .mask_word        (mask_word),
    .increment        (increment),
    .allocate         (allocate),
    .increment_select (increment_select),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_kind         (res_kind),
    .res_entry        (res_entry),
    .res_tile         (res_tile),
    .res_quad         (res_quad),
    .res_mask         (res_mask),
    .res_pix          (res_pix),
    .stat_hold        (stat_hold)
  );

  // The flush starts once issue has reached the mark, every stage is empty and the write buffers have drained.
  assign flush_ready = flush_pending && flush_mark_reached
                    && !tag_valid && !merge_valid && !steer_valid && banks_empty;

  slice_fill_evict u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .miss             (miss),
    .miss_tile        (tag_tile),
    .miss_tag_word    (tag_word),
    .pipeline_drained (!merge_valid && !steer_valid),
    .banks_empty      (banks_empty),
    .flush_ready      (flush_ready),
    .flush_pending    (flush_pending),
    .flush_start      (flush_start),
    .busy             (engine_busy),
    .tag_read         (engine_tag_read),
    .tag_write        (engine_tag_write),
    .line_set         (line_set),
    .line_way         (line_way),
    .tag_write_word   (tag_write_word),
    .line_clean       (line_clean),
    .tag_word         (tag_word),
    .line_valid       (line_valid),
    .line_dirty       (line_dirty),
    .line_lru         (line_lru),
    .bank_access      (engine_bank_access),
    .bank_write       (engine_bank_write),
    .bank_address     (engine_bank_address),
    .bank_write_data  (engine_bank_data),
    .bank_read_data   (bank_read_data),
    .tx_credit        (tx_credit),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .l2_tx_valid      (l2_tx_valid),
    .l2_tx_data       (l2_tx_data),
    .l2_rx_credit     (l2_rx_credit),
    .stat_flush_busy  (stat_flush_busy),
    .stat_fill_wait   (stat_fill_wait),
    .stat_miss        (stat_miss),
    .stat_writeback   (stat_writeback),
    .idle             (engine_idle)
  );

  // idle status
  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_idle <= 1'b0;
    else
      stat_idle <= queue_empty && !tag_valid && !merge_valid && !steer_valid && !res_valid
                && banks_empty && engine_idle && !flush_pending;
  end

endmodule
