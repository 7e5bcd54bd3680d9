// Bidarka-ROP coverage-mask backend, top level
// Quads enter on the west port, take a staging slot in arrival order and go to one of four mask
// slices by a hash of the tile address, while their color is parked in the staging buffer. The
// slices' results pass a trunk station to the fragment writer, which restores quad order and
// sends the render-output writes. The top also carries the slices' L2 link, the retire
// acknowledge, the register port and the read-return bus stations.
module rop_backend (
  // quad input
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [31:0]  quad_cov,
  input  logic [25:0]  quad_addr,
  input  logic [255:0] quad_color,

  // render-output writes
  output logic         rop_valid,
  input  logic         rop_ready,
  output logic [25:0]  rop_addr,
  output logic [1:0]   rop_kind,
  output logic [7:0]   rop_tag,
  output logic [23:0]  rop_pix,
  output logic [383:0] rop_data,

  // retire acknowledge
  input  logic         ret_valid,
  input  logic [7:0]   ret_tag,

  // L2 mask link
  output logic         l2_tx_valid,
  output logic [127:0] l2_tx_data,
  input  logic         l2_tx_credit,
  input  logic         l2_rx_valid,
  input  logic [127:0] l2_rx_data,
  output logic         l2_rx_credit,

  // read-return bus
  input  logic [511:0] rrb_in_data,
  input  logic [15:0]  rrb_in_ctl,
  output logic [511:0] rrb_out_data,
  output logic [15:0]  rrb_out_ctl,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  // reg_addr[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // the top's own chains, scan_in[40:33], are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]  scan_out
);

  // resets
  logic         core_rst_n;
  logic [5:0]   partition_rst_n;
  logic         top_rst_n;
  logic         port_rst_n;
  logic         core_running;

  // quad path
  logic         accept;
  logic [5:0]   accept_slot;
  logic         slot_left;
  logic         port_valid;
  logic [5:0]   port_slot;
  logic [1:0]   port_slice;
  logic [255:0] port_color;
  logic         head_valid;
  logic [1:0]   head_slice;
  logic [5:0]   head_slot;
  logic [31:0]  head_cov;
  logic [25:0]  head_addr;
  logic         dispatch;
  logic [3:0]   dispatch_slice;
  logic [3:0]   dispatch_space;
  logic         input_empty;
  logic         slots_idle;

  // slice dispatch
  logic [3:0]   disp_valid;
  logic [127:0] disp_cov;
  logic [95:0]  disp_tile;
  logic [7:0]   disp_quad;
  logic [23:0]  disp_slot;
  logic [3:0]   disp_credit;

  // slice results, before and after the stations
  logic [3:0]   slice_res_valid;
  logic [23:0]  slice_res_slot;
  logic [7:0]   slice_res_kind;
  logic [23:0]  slice_res_entry;
  logic [95:0]  slice_res_tile;
  logic [7:0]   slice_res_quad;
  logic [511:0] slice_res_mask;
  logic [63:0]  slice_res_pix;
  logic [3:0]   slice_res_credit;
  logic [3:0]   writer_res_valid;
  logic [23:0]  writer_res_slot;
  logic [7:0]   writer_res_kind;
  logic [23:0]  writer_res_entry;
  logic [95:0]  writer_res_tile;
  logic [7:0]   writer_res_quad;
  logic [511:0] writer_res_mask;
  logic [63:0]  writer_res_pix;
  logic [3:0]   writer_res_credit;

  // retire
  logic [3:0]   slice_ret_valid;
  logic [23:0]  slice_ret_entry;

  // slice L2 ports
  logic [3:0]   slice_tx_valid;
  logic [255:0] slice_tx_data;
  logic [3:0]   slice_tx_credit;
  logic [3:0]   slice_rx_valid;
  logic [255:0] slice_rx_data;
  logic [3:0]   slice_rx_credit;

  // staging
  logic         slot_valid;
  logic [5:0]   slot_id;
  logic [1:0]   slot_slice;
  logic         slot_release;
  logic         color_rd_valid;
  logic [5:0]   color_rd_slot;
  logic [255:0] color_rd_data;

  // control and status
  logic         request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  acknowledge_rdata;
  logic         hold_input;
  logic [3:0]   cfg_flush;
  logic [3:0]   cfg_force_exp;
  logic [3:0]   stat_flush_busy;
  logic [3:0]   stat_fill_wait;
  logic [3:0]   stat_slice_idle;
  logic [3:0]   stat_miss;
  logic [3:0]   stat_writeback;
  logic [3:0]   stat_hold;
  logic         stat_write;
  logic         stat_writer_idle;
  logic         link_quiet;

  // bus
  logic [511:0] rrb_middle_data;
  logic [15:0]  rrb_middle_ctl;

  // reset synchronizers
  top_reset_sync u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_rst_n)
  );

  top_reset_fanout #(
    .COPIES (6)
  ) u_core_reset_fanout (
    .clk     (clk),
    .reset_n (core_rst_n),
    .copy_n  (partition_rst_n)
  );

  assign top_rst_n = partition_rst_n[0];

  top_reset_sync u_port_reset (
    .clk         (reg_clk),
    .raw_reset_n (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n     (port_rst_n)
  );

  top_reset_sync u_core_reset_seen (
    .clk         (reg_clk),
    .raw_reset_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_running)
  );

  // quad input and slot allocation
  top_input_queue u_input_queue (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .hold_input  (hold_input),
    .slot_left   (slot_left),
    .accept_slot (accept_slot),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad_cov    (quad_cov),
    .quad_addr   (quad_addr),
    .quad_color  (quad_color),
    .accept      (accept),
    .port_valid  (port_valid),
    .port_slot   (port_slot),
    .port_slice  (port_slice),
    .port_color  (port_color),
    .pop         (dispatch),
    .head_valid  (head_valid),
    .head_slice  (head_slice),
    .head_slot   (head_slot),
    .head_cov    (head_cov),
    .head_addr   (head_addr),
    .empty       (input_empty)
  );

  top_slot_allocator u_slot_allocator (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .accept       (accept),
    .accept_slot  (accept_slot),
    .slot_left    (slot_left),
    .slot_release (slot_release),
    .idle         (slots_idle)
  );

  // tile hash result picks the dispatch queue
  assign dispatch = head_valid && dispatch_space[head_slice];

  for (genvar slice = 0; slice < 4; slice++) begin : g_dispatch
    assign dispatch_slice[slice] = dispatch && head_slice == 2'(slice);
  end

  // dispatch queues
  top_dispatch_queue u_dispatch0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .enqueue       (dispatch_slice[0]),
    .enqueue_cov   (head_cov),
    .enqueue_tile  (head_addr[25:2]),
    .enqueue_quad  (head_addr[1:0]),
    .enqueue_slot  (head_slot),
    .space         (dispatch_space[0]),
    .disp_valid    (disp_valid[0]),
    .disp_cov      (disp_cov[31:0]),
    .disp_tile     (disp_tile[23:0]),
    .disp_quad     (disp_quad[1:0]),
    .disp_slot     (disp_slot[5:0]),
    .disp_credit   (disp_credit[0])
  );

  top_dispatch_queue u_dispatch1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .enqueue       (dispatch_slice[1]),
    .enqueue_cov   (head_cov),
    .enqueue_tile  (head_addr[25:2]),
    .enqueue_quad  (head_addr[1:0]),
    .enqueue_slot  (head_slot),
    .space         (dispatch_space[1]),
    .disp_valid    (disp_valid[1]),
    .disp_cov      (disp_cov[63:32]),
    .disp_tile     (disp_tile[47:24]),
    .disp_quad     (disp_quad[3:2]),
    .disp_slot     (disp_slot[11:6]),
    .disp_credit   (disp_credit[1])
  );

  top_dispatch_queue u_dispatch2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .enqueue       (dispatch_slice[2]),
    .enqueue_cov   (head_cov),
    .enqueue_tile  (head_addr[25:2]),
    .enqueue_quad  (head_addr[1:0]),
    .enqueue_slot  (head_slot),
    .space         (dispatch_space[2]),
    .disp_valid    (disp_valid[2]),
    .disp_cov      (disp_cov[95:64]),
    .disp_tile     (disp_tile[71:48]),
    .disp_quad     (disp_quad[5:4]),
    .disp_slot     (disp_slot[17:12]),
    .disp_credit   (disp_credit[2])
  );

  top_dispatch_queue u_dispatch3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .enqueue       (dispatch_slice[3]),
    .enqueue_cov   (head_cov),
    .enqueue_tile  (head_addr[25:2]),
    .enqueue_quad  (head_addr[1:0]),
    .enqueue_slot  (head_slot),
    .space         (dispatch_space[3]),
    .disp_valid    (disp_valid[3]),
    .disp_cov      (disp_cov[127:96]),
    .disp_tile     (disp_tile[95:72]),
    .disp_quad     (disp_quad[7:6]),
    .disp_slot     (disp_slot[23:18]),
    .disp_credit   (disp_credit[3])
  );

  // color trunk and staging buffer
  top_color_staging u_color_staging (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .port_valid     (port_valid),
    .port_slot      (port_slot),
    .port_slice     (port_slice),
    .port_color     (port_color),
    .slot_valid     (slot_valid),
    .slot_id        (slot_id),
    .slot_slice     (slot_slice),
    .color_rd_valid (color_rd_valid),
    .color_rd_slot  (color_rd_slot),
    .color_rd_data  (color_rd_data)
  );

  // mask slices
  mask_slice u_slice0 (
    .clk             (clk),
    .rst_n           (partition_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .disp_valid      (disp_valid[0]),
    .disp_cov        (disp_cov[31:0]),
    .disp_tile       (disp_tile[23:0]),
    .disp_quad       (disp_quad[1:0]),
    .disp_slot       (disp_slot[5:0]),
    .disp_credit     (disp_credit[0]),
    .res_valid       (slice_res_valid[0]),
    .res_slot        (slice_res_slot[5:0]),
    .res_kind        (slice_res_kind[1:0]),
    .res_entry       (slice_res_entry[5:0]),
    .res_tile        (slice_res_tile[23:0]),
    .res_quad        (slice_res_quad[1:0]),
    .res_mask        (slice_res_mask[127:0]),
    .res_pix         (slice_res_pix[15:0]),
    .res_credit      (slice_res_credit[0]),
    .ret_valid       (slice_ret_valid[0]),
    .ret_entry       (slice_ret_entry[5:0]),
    .l2_tx_valid     (slice_tx_valid[0]),
    .l2_tx_data      (slice_tx_data[63:0]),
    .l2_tx_credit    (slice_tx_credit[0]),
    .l2_rx_valid     (slice_rx_valid[0]),
    .l2_rx_data      (slice_rx_data[63:0]),
    .l2_rx_credit    (slice_rx_credit[0]),
    .cfg_flush       (cfg_flush[0]),
    .cfg_force_exp   (cfg_force_exp[0]),
    .stat_flush_busy (stat_flush_busy[0]),
    .stat_fill_wait  (stat_fill_wait[0]),
    .stat_idle       (stat_slice_idle[0]),
    .stat_miss       (stat_miss[0]),
    .stat_writeback  (stat_writeback[0]),
    .stat_hold       (stat_hold[0])
  );

  mask_slice u_slice1 (
    .clk             (clk),
    .rst_n           (partition_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .disp_valid      (disp_valid[1]),
    .disp_cov        (disp_cov[63:32]),
    .disp_tile       (disp_tile[47:24]),
    .disp_quad       (disp_quad[3:2]),
    .disp_slot       (disp_slot[11:6]),
    .disp_credit     (disp_credit[1]),
    .res_valid       (slice_res_valid[1]),
    .res_slot        (slice_res_slot[11:6]),
    .res_kind        (slice_res_kind[3:2]),
    .res_entry       (slice_res_entry[11:6]),
    .res_tile        (slice_res_tile[47:24]),
    .res_quad        (slice_res_quad[3:2]),
    .res_mask        (slice_res_mask[255:128]),
    .res_pix         (slice_res_pix[31:16]),
    .res_credit      (slice_res_credit[1]),
    .ret_valid       (slice_ret_valid[1]),
    .ret_entry       (slice_ret_entry[11:6]),
    .l2_tx_valid     (slice_tx_valid[1]),
    .l2_tx_data      (slice_tx_data[127:64]),
    .l2_tx_credit    (slice_tx_credit[1]),
    .l2_rx_valid     (slice_rx_valid[1]),
    .l2_rx_data      (slice_rx_data[127:64]),
    .l2_rx_credit    (slice_rx_credit[1]),
    .cfg_flush       (cfg_flush[1]),
    .cfg_force_exp   (cfg_force_exp[1]),
    .stat_flush_busy (stat_flush_busy[1]),
    .stat_fill_wait  (stat_fill_wait[1]),
    .stat_idle       (stat_slice_idle[1]),
    .stat_miss       (stat_miss[1]),
    .stat_writeback  (stat_writeback[1]),
    .stat_hold       (stat_hold[1])
  );

  mask_slice u_slice2 (
    .clk             (clk),
    .rst_n           (partition_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .disp_valid      (disp_valid[2]),
    .disp_cov        (disp_cov[95:64]),
    .disp_tile       (disp_tile[71:48]),
    .disp_quad       (disp_quad[5:4]),
    .disp_slot       (disp_slot[17:12]),
    .disp_credit     (disp_credit[2]),
    .res_valid       (slice_res_valid[2]),
    .res_slot        (slice_res_slot[17:12]),
    .res_kind        (slice_res_kind[5:4]),
    .res_entry       (slice_res_entry[17:12]),
    .res_tile        (slice_res_tile[71:48]),
    .res_quad        (slice_res_quad[5:4]),
    .res_mask        (slice_res_mask[383:256]),
    .res_pix         (slice_res_pix[47:32]),
    .res_credit      (slice_res_credit[2]),
    .ret_valid       (slice_ret_valid[2]),
    .ret_entry       (slice_ret_entry[17:12]),
    .l2_tx_valid     (slice_tx_valid[2]),
    .l2_tx_data      (slice_tx_data[191:128]),
    .l2_tx_credit    (slice_tx_credit[2]),
    .l2_rx_valid     (slice_rx_valid[2]),
    .l2_rx_data      (slice_rx_data[191:128]),
    .l2_rx_credit    (slice_rx_credit[2]),
    .cfg_flush       (cfg_flush[2]),
    .cfg_force_exp   (cfg_force_exp[2]),
    .stat_flush_busy (stat_flush_busy[2]),
    .stat_fill_wait  (stat_fill_wait[2]),
    .stat_idle       (stat_slice_idle[2]),
    .stat_miss       (stat_miss[2]),
    .stat_writeback  (stat_writeback[2]),
    .stat_hold       (stat_hold[2])
  );

  mask_slice u_slice3 (
    .clk             (clk),
    .rst_n           (partition_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .disp_valid      (disp_valid[3]),
    .disp_cov        (disp_cov[127:96]),
    .disp_tile       (disp_tile[95:72]),
    .disp_quad       (disp_quad[7:6]),
    .disp_slot       (disp_slot[23:18]),
    .disp_credit     (disp_credit[3]),
    .res_valid       (slice_res_valid[3]),
    .res_slot        (slice_res_slot[23:18]),
    .res_kind        (slice_res_kind[7:6]),
    .res_entry       (slice_res_entry[23:18]),
    .res_tile        (slice_res_tile[95:72]),
    .res_quad        (slice_res_quad[7:6]),
    .res_mask        (slice_res_mask[511:384]),
    .res_pix         (slice_res_pix[63:48]),
    .res_credit      (slice_res_credit[3]),
    .ret_valid       (slice_ret_valid[3]),
    .ret_entry       (slice_ret_entry[23:18]),
    .l2_tx_valid     (slice_tx_valid[3]),
    .l2_tx_data      (slice_tx_data[255:192]),
    .l2_tx_credit    (slice_tx_credit[3]),
    .l2_rx_valid     (slice_rx_valid[3]),
    .l2_rx_data      (slice_rx_data[255:192]),
    .l2_rx_credit    (slice_rx_credit[3]),
    .cfg_flush       (cfg_flush[3]),
    .cfg_force_exp   (cfg_force_exp[3]),
    .stat_flush_busy (stat_flush_busy[3]),
    .stat_fill_wait  (stat_fill_wait[3]),
    .stat_idle       (stat_slice_idle[3]),
    .stat_miss       (stat_miss[3]),
    .stat_writeback  (stat_writeback[3]),
    .stat_hold       (stat_hold[3])
  );

  // result stations
  top_result_station u_result0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .slice_valid   (slice_res_valid[0]),
    .slice_slot    (slice_res_slot[5:0]),
    .slice_kind    (slice_res_kind[1:0]),
    .slice_entry   (slice_res_entry[5:0]),
    .slice_tile    (slice_res_tile[23:0]),
    .slice_quad    (slice_res_quad[1:0]),
    .slice_mask    (slice_res_mask[127:0]),
    .slice_pix     (slice_res_pix[15:0]),
    .slice_credit  (slice_res_credit[0]),
    .writer_valid  (writer_res_valid[0]),
    .writer_slot   (writer_res_slot[5:0]),
    .writer_kind   (writer_res_kind[1:0]),
    .writer_entry  (writer_res_entry[5:0]),
    .writer_tile   (writer_res_tile[23:0]),
    .writer_quad   (writer_res_quad[1:0]),
    .writer_mask   (writer_res_mask[127:0]),
    .writer_pix    (writer_res_pix[15:0]),
    .writer_credit (writer_res_credit[0])
  );

  top_result_station u_result1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .slice_valid   (slice_res_valid[1]),
    .slice_slot    (slice_res_slot[11:6]),
    .slice_kind    (slice_res_kind[3:2]),
    .slice_entry   (slice_res_entry[11:6]),
    .slice_tile    (slice_res_tile[47:24]),
    .slice_quad    (slice_res_quad[3:2]),
    .slice_mask    (slice_res_mask[255:128]),
    .slice_pix     (slice_res_pix[31:16]),
    .slice_credit  (slice_res_credit[1]),
    .writer_valid  (writer_res_valid[1]),
    .writer_slot   (writer_res_slot[11:6]),
    .writer_kind   (writer_res_kind[3:2]),
    .writer_entry  (writer_res_entry[11:6]),
    .writer_tile   (writer_res_tile[47:24]),
    .writer_quad   (writer_res_quad[3:2]),
    .writer_mask   (writer_res_mask[255:128]),
    .writer_pix    (writer_res_pix[31:16]),
    .writer_credit (writer_res_credit[1])
  );

  top_result_station u_result2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .slice_valid   (slice_res_valid[2]),
    .slice_slot    (slice_res_slot[17:12]),
    .slice_kind    (slice_res_kind[5:4]),
    .slice_entry   (slice_res_entry[17:12]),
    .slice_tile    (slice_res_tile[71:48]),
    .slice_quad    (slice_res_quad[5:4]),
    .slice_mask    (slice_res_mask[383:256]),
    .slice_pix     (slice_res_pix[47:32]),
    .slice_credit  (slice_res_credit[2]),
    .writer_valid  (writer_res_valid[2]),
    .writer_slot   (writer_res_slot[17:12]),
    .writer_kind   (writer_res_kind[5:4]),
    .writer_entry  (writer_res_entry[17:12]),
    .writer_tile   (writer_res_tile[71:48]),
    .writer_quad   (writer_res_quad[5:4]),
    .writer_mask   (writer_res_mask[383:256]),
    .writer_pix    (writer_res_pix[47:32]),
    .writer_credit (writer_res_credit[2])
  );

  top_result_station u_result3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .slice_valid   (slice_res_valid[3]),
    .slice_slot    (slice_res_slot[23:18]),
    .slice_kind    (slice_res_kind[7:6]),
    .slice_entry   (slice_res_entry[23:18]),
    .slice_tile    (slice_res_tile[95:72]),
    .slice_quad    (slice_res_quad[7:6]),
    .slice_mask    (slice_res_mask[511:384]),
    .slice_pix     (slice_res_pix[63:48]),
    .slice_credit  (slice_res_credit[3]),
    .writer_valid  (writer_res_valid[3]),
    .writer_slot   (writer_res_slot[23:18]),
    .writer_kind   (writer_res_kind[7:6]),
    .writer_entry  (writer_res_entry[23:18]),
    .writer_tile   (writer_res_tile[95:72]),
    .writer_quad   (writer_res_quad[7:6]),
    .writer_mask   (writer_res_mask[511:384]),
    .writer_pix    (writer_res_pix[63:48]),
    .writer_credit (writer_res_credit[3])
  );

  // fragment writer
  fragment_writer u_writer (
    .clk            (clk),
    .rst_n          (partition_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[32:24]),
    .scan_out       (scan_out[32:24]),
    .res_valid      (writer_res_valid),
    .res_slot       (writer_res_slot),
    .res_kind       (writer_res_kind),
    .res_entry      (writer_res_entry),
    .res_tile       (writer_res_tile),
    .res_quad       (writer_res_quad),
    .res_mask       (writer_res_mask),
    .res_pix        (writer_res_pix),
    .res_credit     (writer_res_credit),
    .slot_valid     (slot_valid),
    .slot_id        (slot_id),
    .slot_slice     (slot_slice),
    .slot_release   (slot_release),
    .color_rd_valid (color_rd_valid),
    .color_rd_slot  (color_rd_slot),
    .color_rd_data  (color_rd_data),
    .rop_valid      (rop_valid),
    .rop_ready      (rop_ready),
    .rop_addr       (rop_addr),
    .rop_kind       (rop_kind),
    .rop_tag        (rop_tag),
    .rop_pix        (rop_pix),
    .rop_data       (rop_data),
    .stat_write     (stat_write),
    .stat_idle      (stat_writer_idle)
  );

  // retire acknowledge
  top_retire_router u_retire_router (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .slice_valid (slice_ret_valid),
    .slice_entry (slice_ret_entry)
  );

  // L2 link
  top_l2_link u_l2_link (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .slice_tx_valid  (slice_tx_valid),
    .slice_tx_data   (slice_tx_data),
    .slice_tx_credit (slice_tx_credit),
    .slice_rx_valid  (slice_rx_valid),
    .slice_rx_data   (slice_rx_data),
    .slice_rx_credit (slice_rx_credit),
    .l2_tx_valid     (l2_tx_valid),
    .l2_tx_data      (l2_tx_data),
    .l2_tx_credit    (l2_tx_credit),
    .l2_rx_valid     (l2_rx_valid),
    .l2_rx_data      (l2_rx_data),
    .l2_rx_credit    (l2_rx_credit),
    .link_quiet      (link_quiet)
  );

  // register port and control registers
  top_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .core_running      (core_running),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_word_address  (reg_addr[11:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  top_control_registers u_control_registers (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .quad_accepted     (port_valid),
    .top_idle          (input_empty && slots_idle),
    .slice_flush_busy  (stat_flush_busy),
    .slice_fill_wait   (stat_fill_wait),
    .slice_idle        (stat_slice_idle),
    .slice_miss        (stat_miss),
    .slice_writeback   (stat_writeback),
    .slice_hold        (stat_hold),
    .writer_write      (stat_write),
    .writer_idle       (stat_writer_idle),
    .link_quiet        (link_quiet),
    .cfg_flush         (cfg_flush),
    .cfg_force_exp     (cfg_force_exp),
    .hold_input        (hold_input)
  );

  // read-return bus, one station in each edge trunk
  top_bus_station u_bus_south (
    .clk      (clk),
    .in_data  (rrb_in_data),
    .in_ctl   (rrb_in_ctl),
    .out_data (rrb_middle_data),
    .out_ctl  (rrb_middle_ctl)
  );

  top_bus_station u_bus_north (
    .clk      (clk),
    .in_data  (rrb_middle_data),
    .in_ctl   (rrb_middle_ctl),
    .out_data (rrb_out_data),
    .out_ctl  (rrb_out_ctl)
  );

  // The top's own chains are stitched in the layout, so their outputs stay low until then.
  assign scan_out[40:33] = 8'd0;

endmodule
