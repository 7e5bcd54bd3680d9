`timescale 1ns / 1ps

// Self-checking testbench of rop_backend
module rop_backend_tb;

  import rop_ref_model::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [11:0] ADDR_QUADS = 12'h010;
  localparam logic [11:0] ADDR_WRITES = 12'h014;
  localparam logic [11:0] ADDR_MISSES = 12'h018;
  localparam logic [11:0] ADDR_WRITEBACKS = 12'h01C;
  localparam logic [11:0] ADDR_HOLDS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4252_4F50;

  localparam logic [31:0] CTRL_FLUSH = 32'h1;
  localparam logic [31:0] CTRL_FORCE_EXPANDED = 32'h2;
  localparam logic [31:0] CTRL_HOLD_INPUT = 32'h4;

  localparam logic [31:0] STATUS_IDLE = 32'h2;
  localparam logic [31:0] STATUS_LINK_QUIET = 32'h40;

  // Outputs may still move in the first cycles of a reset, while it passes the
  // synchronizer and the partitions' reset registers.
  localparam int RESET_GRACE = 6;

  // Clocks and resets
  real   period_ns = 1.0;
  real   reg_period_ns = 5.0;
  real   reg_phase_ns = 0.0;
  logic  clk = 1'b0;
  logic  reg_clk = 1'b0;
  logic  rst_n = 1'b0;
  logic  reg_rst_n = 1'b0;

  // DUT ports
  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [31:0]  quad_cov = '0;
  logic [25:0]  quad_addr = '0;
  logic [255:0] quad_color = '0;
  logic         rop_valid;
  logic         rop_ready;
  logic [25:0]  rop_addr;
  logic [1:0]   rop_kind;
  logic [7:0]   rop_tag;
  logic [23:0]  rop_pix;
  logic [383:0] rop_data;
  logic         ret_valid;
  logic [7:0]   ret_tag;
  logic         l2_tx_valid;
  logic [127:0] l2_tx_data;
  logic         l2_tx_credit;
  logic         l2_rx_valid;
  logic [127:0] l2_rx_data;
  logic         l2_rx_credit;
  logic [511:0] rrb_in_data = '0;
  logic [15:0]  rrb_in_ctl = '0;
  logic [511:0] rrb_out_data;
  logic [15:0]  rrb_out_ctl;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

  rop_backend dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_cov     (quad_cov),
    .quad_addr    (quad_addr),
    .quad_color   (quad_color),
    .rop_valid    (rop_valid),
    .rop_ready    (rop_ready),
    .rop_addr     (rop_addr),
    .rop_kind     (rop_kind),
    .rop_tag      (rop_tag),
    .rop_pix      (rop_pix),
    .rop_data     (rop_data),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .l2_tx_valid  (l2_tx_valid),
    .l2_tx_data   (l2_tx_data),
    .l2_tx_credit (l2_tx_credit),
    .l2_rx_valid  (l2_rx_valid),
    .l2_rx_data   (l2_rx_data),
    .l2_rx_credit (l2_rx_credit),
    .rrb_in_data  (rrb_in_data),
    .rrb_in_ctl   (rrb_in_ctl),
    .rrb_out_data (rrb_out_data),
    .rrb_out_ctl  (rrb_out_ctl),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  l2_model u_l2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_valid  (l2_tx_valid),
    .tx_data   (l2_tx_data),
    .tx_credit (l2_tx_credit),
    .rx_valid  (l2_rx_valid),
    .rx_data   (l2_rx_data),
    .rx_credit (l2_rx_credit)
  );

  rop_model u_rop (
    .clk       (clk),
    .rst_n     (rst_n),
    .rop_valid (rop_valid),
    .rop_ready (rop_ready),
    .rop_addr  (rop_addr),
    .rop_kind  (rop_kind),
    .rop_tag   (rop_tag),
    .rop_pix   (rop_pix),
    .rop_data  (rop_data),
    .ret_valid (ret_valid),
    .ret_tag   (ret_tag)
  );

  reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk runs 0.1% slow, so its phase to clk drifts through a whole clk period
  // every 1000 reg_clk cycles.
  initial begin
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Quad source
  bit     offering = 0;
  int     source_gap_percent = 0;
  longint accepted_total = 0;
  int     must_hold = 0;
  bit     hold_input = 0;
  longint hold_input_from = 0;

  always @(posedge clk) begin
    if (judging && $isunknown(quad_ready))
      fail("quad_ready unknown");
    if (offering && quad_ready === 1'b1) begin
      quad_t taken;
      taken = source.pop_front();
      offering = 0;
      if (rst_n) begin
        bit busy_tile;
        accepted_total++;
        if (hold_input && cycle > hold_input_from)
          fail("quad accepted while CTRL.HOLD_INPUT was set");
        busy_tile = tile_has_unretired(taken.tile);
        if (accept_quad(taken.tile, taken.quad, taken.coverage, taken.color, taken.probe) &&
            busy_tile)
          must_hold++;
      end
    end
    if (!offering && source.size() > 0 && !chance(source_gap_percent))
      offering = 1;
  end

  always @(negedge clk) begin
    quad_valid <= offering;
    if (offering) begin
      quad_addr <= {source[0].tile, source[0].quad};
      quad_cov <= source[0].coverage;
      quad_color <= source[0].color;
    end
  end

  // Read-return bus, random data compared two cycles later
  bit           bus_active = 0;
  logic [527:0] bus_history [8];
  int           bus_samples = 0;
  bit           bus_match [8];

  initial
    foreach (bus_match[d])
      bus_match[d] = 1;

  always @(negedge clk)
    if (bus_active && chance(60)) begin
      rrb_in_data <= {random64(), random64(), random64(), random64(),
                      random64(), random64(), random64(), random64()};
      rrb_in_ctl <= 16'(random64());
    end

  always @(posedge clk) begin
    for (int d = 7; d > 0; d--)
      bus_history[d] = bus_history[d - 1];
    bus_history[0] = {rrb_in_ctl, rrb_in_data};
    if (bus_active) begin
      bus_samples++;
      if (bus_samples > 8)
        for (int d = 1; d < 8; d++)
          if ({rrb_out_ctl, rrb_out_data} !== bus_history[d])
            bus_match[d] = 0;
    end
  end

  function automatic int bus_latency();
    for (int d = 1; d < 8; d++)
      if (bus_match[d])
        return d;
    return -1;
  endfunction

  // Ports that must be quiet while rst_n is low
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > RESET_GRACE) begin
      if (quad_ready !== 1'b0)
        fail($sformatf("quad_ready is %b in reset", quad_ready));
      if (rop_valid !== 1'b0)
        fail($sformatf("rop_valid is %b in reset", rop_valid));
      if (l2_tx_valid !== 1'b0)
        fail($sformatf("l2_tx_valid is %b in reset", l2_tx_valid));
      if (l2_rx_credit !== 1'b0)
        fail($sformatf("l2_rx_credit is %b in reset", l2_rx_credit));
    end
    if (errors >= 25)
      end_run();
  end

  // Run control
  string test_name = "workload";
  int    seed = 1;
  string variant = "";

  function automatic void end_run();
    figure("cycles", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits end the run when they time out, naming the step that hung
  string  step = "";
  longint deadline = 0;
  int     quiet_cycles = 0;

  always @(posedge clk) begin
    if (deadline != 0 && cycle > deadline) begin
      fail($sformatf("%s: timed out with %0d quads to offer, %0d writes expected, L2 busy %0d, %0d acknowledges pending",
                     step, source.size(), expected.size(), l2_busy, pending_acks));
      end_run();
    end
    if (source.size() == 0 && !offering && expected.size() == 0 && l2_busy == 0 &&
        l2_tx_valid !== 1'b1 && rop_valid !== 1'b1)
      quiet_cycles <= quiet_cycles + 1;
    else
      quiet_cycles <= 0;
  end

  task automatic wait_source(input int limit = 200000);
    step = "waiting for the source to empty";
    deadline = cycle + limit;
    wait (source.size() == 0 && !offering);
    deadline = 0;
  endtask

  // Every accepted quad written and the L2 link quiet for 32 cycles
  task automatic drain(input string what, input int limit = 200000);
    step = what;
    deadline = cycle + limit;
    run_cycles(2);
    wait (quiet_cycles >= 32);
    deadline = 0;
  endtask

  task automatic wait_acks(input int limit = 20000);
    step = "waiting for the retire acknowledges";
    deadline = cycle + limit;
    wait (pending_acks == 0 && unacked_writes == 0);
    deadline = 0;
    run_cycles(2);
  endtask

  // Register port
  logic [31:0] ctrl_value = '0;

  task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 output logic [31:0] value, output bit done);
    u_reg.command_write = write;
    u_reg.command_addr = addr;
    u_reg.command_wdata = data;
    u_reg.command = 1;
    wait (!u_reg.command);
    value = u_reg.command_rdata;
    done = u_reg.command_done;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit          done;
    register_access(1, addr, data, ignored, done);
    if (!done)
      fail($sformatf("write of %h to %h abandoned", data, addr));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    register_access(0, addr, 32'h0, data, done);
    if (!done)
      fail($sformatf("read of %h abandoned", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] seen;
    read_register(addr, seen);
    if (seen !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, seen, want));
  endtask

  // Control changes only while the backend is idle, so every quad sees one setting
  task automatic set_ctrl(input logic [31:0] value);
    write_register(ADDR_CTRL, value);
    ctrl_value = value & ~CTRL_FLUSH;
    force_expanded = value[1];
  endtask

  task automatic check_counters(input string what);
    expect_register(ADDR_QUADS, 32'(quads_accepted), {what, ": QUADS"});
    expect_register(ADDR_WRITES, 32'(writes_taken), {what, ": WRITES"});
    expect_register(ADDR_MISSES, 32'(fill_requests), {what, ": MISSES"});
    expect_register(ADDR_WRITEBACKS, 32'(write_backs), {what, ": WRITEBACKS"});
  endtask

  // Flush every dirty line, then L2 must hold the reference mask of every tile
  task automatic flush_and_compare(input string what);
    logic [31:0] value;
    int          base;
    drain({what, " before the flush"});
    base = write_backs;
    write_register(ADDR_CTRL, ctrl_value | CTRL_FLUSH);
    for (int polls = 0; ; polls++) begin
      read_register(ADDR_CTRL, value);
      if ((value & ~CTRL_FLUSH) !== ctrl_value)
        fail($sformatf("%s: CTRL reads %h during a flush, expected %h", what, value, ctrl_value));
      if (value[0] === 1'b0)
        break;
      if (polls > 400) begin
        fail($sformatf("%s: flush still busy after 400 polls", what));
        end_run();
      end
    end
    drain({what, " after the flush"});
    void'(compare_l2(what));
    note($sformatf("%s: flush wrote back %0d lines, %0d tiles compared", what,
                   write_backs - base, ref_mem.size()));
  endtask

  // L2 link as the backend counts its credits. A flit on l2_tx in cycle t has taken its
  // credit by cycle t + 1, a credit pulse in cycle c is counted from cycle c + 2, and STATUS
  // bit 6 shows the link as it was QUIET_LAG cycles before. The bit must therefore read 0 in
  // every cycle m in which more flits were sent by cycle m - 1 - QUIET_LAG than credits
  // returned by cycle m - 2 - QUIET_LAG, and can read 1 from cycle c + 2 + QUIET_LAG after
  // the last credit.
  localparam int QUIET_LAG = 2;
  localparam int LINK_HISTORY = 4096;

  longint link_flits = 0;
  longint link_credits = 0;
  longint link_credit_cycle = 0;
  bit     link_owed [LINK_HISTORY];
  bit     link_settled = 0;
  int     link_reads_low = 0;
  int     link_reads_high = 0;

  // A core reset restores the credits. The bit then reads 1 from the third cycle after the
  // core leaves reset, at most 8 cycles after the last edge that samples rst_n low, so the
  // reset counts as a credit 4 cycles after that edge.
  always @(posedge clk) begin
    longint credits_before;
    if (!rst_n) begin
      link_flits = 0;
      link_credits = 0;
      link_credit_cycle = cycle + 4;
    end
    credits_before = link_credits;
    if (rst_n && l2_tx_valid === 1'b1)
      link_flits++;
    if (rst_n && l2_tx_credit === 1'b1) begin
      link_credits++;
      link_credit_cycle = cycle;
    end
    link_owed[(cycle + 1 + QUIET_LAG) % LINK_HISTORY] = link_flits > credits_before;
  end

  // The clk cycle in which a moment falls, cycle k starting at the k-th rising edge
  function automatic longint cycle_at(input realtime moment);
    return longint'($floor(moment / period_ns + 0.5));
  endfunction

  // A read samples STATUS in one clk cycle between the first reg_clk edge that samples the
  // request and the rise of reg_ack. Bit 6 is judged only when the interface fixes it in every
  // cycle of that span: 0 when a credit was owed throughout, and 1 when the test expects no
  // more link traffic and the span starts after the last credit has reached the bit. The
  // verdict is 0 or 1 for a judged read and -1 for an open one.
  task automatic read_status(input string what, output logic [31:0] value, output int verdict);
    longint first;
    longint last;
    bit     owed;

    read_register(ADDR_STATUS, value);
    first = cycle_at(u_reg.request_time - 0.001);
    last = cycle_at(u_reg.ack_rise_time);
    owed = first <= last && last - first < LINK_HISTORY / 2;
    for (longint m = first; m <= last && owed; m++)
      owed = link_owed[m % LINK_HISTORY];
    verdict = -1;
    if (owed) begin
      verdict = 0;
      link_reads_low++;
      if (value[6] !== 1'b0)
        fail($sformatf("%s: STATUS %h reads link quiet in cycles %0d to %0d, with a link credit owed in each",
                       what, value, first, last));
    end else if (link_settled && link_flits == link_credits && first >= link_credit_cycle + 2 + QUIET_LAG) begin
      verdict = 1;
      link_reads_high++;
      if (value[6] !== 1'b1)
        fail($sformatf("%s: STATUS %h in cycles %0d to %0d, not link quiet, with the last credit in cycle %0d",
                       what, value, first, last, link_credit_cycle));
    end
    if (value[31:7] !== '0)
      fail($sformatf("%s: STATUS %h has unused bits set", what, value));
  endtask

  task automatic poll_status(input int index, input bit want, input string what,
                             output logic [31:0] value);
    int verdict;
    for (int polls = 0; ; polls++) begin
      read_status(what, value, verdict);
      if (value[index] === want)
        return;
      if (polls >= 400) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after 400 reads", what, index, want));
        end_run();
      end
    end
  endtask

  realtime core_released_at = 0;

  task automatic core_reset(input real hold_ns);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    expected.delete();
    #(hold_ns);
    rst_n = 1'b1;
    core_released_at = $realtime;
    reseed_from_l2();
    force_expanded = 0;
    ctrl_value = '0;
  endtask

  // Tiles of each slice, learned from rop_tag with one fully covered quad 0 to each new tile
  tile_t slice_tiles [4][$];

  task automatic learn_slices(input int per_slice);
    tile_t batch [$];
    for (int round = 0; round < 24; round++) begin
      int fewest;
      fewest = slice_tiles[0].size();
      for (int s = 1; s < 4; s++)
        if (slice_tiles[s].size() < fewest)
          fewest = slice_tiles[s].size();
      if (fewest >= per_slice)
        return;
      batch.delete();
      for (int i = 0; i < 64; i++) begin
        batch.push_back(fresh_tile());
        send(batch[i], 2'd0, 32'hFFFF_FFFF);
      end
      drain("slice learning");
      foreach (batch[i])
        if (tile_slice.exists(batch[i]))
          slice_tiles[tile_slice[batch[i]]].push_back(batch[i]);
    end
    fail($sformatf("fewer than %0d tiles of some slice in 1536 new tiles (%0d %0d %0d %0d)", per_slice,
                   slice_tiles[0].size(), slice_tiles[1].size(), slice_tiles[2].size(),
                   slice_tiles[3].size()));
  endtask

  // Waits until the writes of a slice reach a number, and fails naming the step otherwise
  task automatic wait_slice_writes(input int slice, input int count, input int limit,
                                   input string what);
    for (int waited = 0; slice_writes[slice] < count; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%s: slice %0d sent %0d writes, %0d expected", what, slice,
                       slice_writes[slice], count));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Tests
  // Workload of 128 resident tiles, tile-interleaved at one quad per clock
  task automatic test_workload();
    tile_t   region [128];
    int      order [128];
    logic [11:0] base_x;
    logic [11:0] base_y;
    longint  start_accepts;
    longint  window_accepts;
    int      window_fills;
    int      hits;
    int      latency_max;
    int      position;

    ack_delay_min = 20;
    ack_delay_max = 60;
    l2_delay_min = 24;
    l2_delay_max = 40;
    base_x = 12'(random_below(256) * 16);
    base_y = 12'(random_below(512) * 8);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 16; x++)
        region[16*y + x] = {base_y + 12'(y), base_x + 12'(x)};

    // rasterizer order, in rows of 2 x 2 tile blocks
    position = 0;
    for (int block_y = 0; block_y < 4; block_y++)
      for (int block_x = 0; block_x < 8; block_x++)
        for (int sub = 0; sub < 4; sub++) begin
          order[position] = (2*block_y + sub/2) * 16 + 2*block_x + sub%2;
          position++;
        end

    // warm-up, with a little back-pressure
    ready_low_percent = 5;
    for (int quad = 0; quad < 4; quad++)
      for (int t = 0; t < 128; t++)
        send(region[order[t]], 2'(quad), 32'hFFFF_FFFF);
    drain("workload warm-up");
    wait_acks();
    ready_low_percent = 0;

    // steady stream
    for (int i = 0; i < 5200; i++) begin
      int style;
      logic [31:0] coverage;
      style = random_below(100);
      if (style < 75)
        coverage = 32'hFFFF_FFFF;
      else if (style < 95)
        coverage = random_coverage(70, 10);
      else
        coverage = random_coverage(0, 50);
      send(region[order[i % 128]], 2'(random_below(4)), coverage);
    end
    start_accepts = accepted_total;
    while (accepted_total < start_accepts + 600)
      @(posedge clk);
    figure("window_start_ns", longint'($realtime));
    start_accepts = accepted_total;
    window_fills = fill_requests;
    measure_latency = 1;
    run_cycles(4000);
    measure_latency = 0;
    window_accepts = accepted_total - start_accepts;
    window_fills = fill_requests - window_fills;
    figure("window_end_ns", longint'($realtime));
    figure("quads_per_kcycle", window_accepts * 1000 / 4000);
    figure("window_fills", window_fills);
    figure("stream_latency_max", stream_latency_max);
    drain("workload stream");

    // Latency probes: each finds the backend empty, hits and is not held. A probe that
    // missed does not count.
    hits = 0;
    latency_max = -1;
    for (int i = 0; i < 24; i++) begin
      tile_t tile;
      int    mark;
      bit    missed;
      wait_acks();
      run_cycles(8);
      tile = region[random_below(128)];
      mark = l2_log.size();
      probe_latency = -1;
      send(tile, 2'(random_below(4)), 32'hFFFF_FFFF, 1);
      drain("latency probe");
      missed = 0;
      for (int e = mark; e < l2_log.size(); e++)
        if (l2_log[e].kind == FILL_REQUEST && l2_log[e].tile == tile)
          missed = 1;
      if (!missed) begin
        hits++;
        if (probe_latency > latency_max)
          latency_max = probe_latency;
        if (probe_latency > 10)
          fail($sformatf("probe quad to tile %h took %0d cycles to rop_valid, more than 16",
                         tile, probe_latency + 6));
      end
    end
    if (hits < 16)
      fail($sformatf("only %0d of 24 latency probes hit", hits));
    figure("quad_latency_max", latency_max);

    flush_and_compare("workload");
    check_counters("workload");
  endtask

  // Random mixes of coverage, tiles, back-pressure, retire delays and L2 delays
  task automatic test_random();
    tile_t hot [16];
    tile_t pool [];
    int    fresh_percent;
    bit    heavy_misses;
    bit    slow_acks;

    heavy_misses = variant == "misses";
    slow_acks = variant == "slow_acks";
    pool = new[heavy_misses ? 2048 : 192];
    fresh_percent = heavy_misses ? 10 : 3;
    foreach (hot[i])
      hot[i] = fresh_tile();
    foreach (pool[i])
      pool[i] = fresh_tile();

    for (int phase = 0; phase < 4; phase++) begin
      ready_low_percent = random_range(0, 30);
      ack_delay_min = slow_acks ? random_range(60, 100) : random_range(1, 20);
      ack_delay_max = ack_delay_min + (slow_acks ? 200 : random_range(0, 150));
      l2_delay_min = random_range(8, 30);
      l2_delay_max = l2_delay_min + random_range(0, 60);
      l2_stall_percent = random_range(0, 25);
      source_gap_percent = random_range(0, 30);
      note($sformatf("phase %0d: rop_ready low %0d%%, acks %0d to %0d, L2 %0d to %0d stall %0d%%, gaps %0d%%",
                     phase, ready_low_percent, ack_delay_min, ack_delay_max, l2_delay_min,
                     l2_delay_max, l2_stall_percent, source_gap_percent));
      for (int i = 0; i < 700; i++) begin
        tile_t tile;
        int    draw;
        int    style;
        logic [31:0] coverage;
        draw = random_below(100);
        if (draw < 40)
          tile = hot[random_below(16)];
        else if (draw < 100 - fresh_percent)
          tile = pool[random_below(pool.size())];
        else
          tile = fresh_tile();
        style = random_below(100);
        if (style < 30)
          coverage = 32'hFFFF_FFFF;
        else if (style < 38)
          coverage = '0;
        else
          coverage = random_coverage(40, 20);
        send(tile, 2'(random_below(4)), coverage);
      end
      drain("random phase");

      // a control change and acknowledges for tags with no write, between phases
      if (chance(50))
        set_ctrl(ctrl_value ^ CTRL_FORCE_EXPANDED);
      wait_acks();
      for (int i = 0; i < 4; i++)
        spurious_tags.push_back(8'(random64()));
      run_cycles(10);
    end
    source_gap_percent = 0;
    ready_low_percent = 0;
    l2_stall_percent = 0;
    figure("held_quads", must_hold);
    flush_and_compare("random");
    check_counters("random");
  endtask

  // Same-location stream into one slice at one quad per clock
  task automatic test_same_location();
    tile_t       tile;
    tile_t       other;
    logic [1:0]  quad;
    longint      start_accepts;
    longint      rate;

    ack_delay_min = 20;
    ack_delay_max = 60;
    tile = fresh_tile();
    other = fresh_tile();
    quad = 2'(random_below(4));

    // Make every pixel expanded first, so the stream changes no layout and is never held
    send(tile, quad, all_partial());
    drain("same-location set-up");
    wait_acks();
    for (int i = 0; i < 1400; i++)
      send(tile, quad, random_coverage(0, 20));
    start_accepts = accepted_total;
    while (accepted_total < start_accepts + 100)
      @(posedge clk);
    start_accepts = accepted_total;
    run_cycles(1000);
    rate = accepted_total - start_accepts;
    figure("same_location_per_kcycle", rate);
    if (rate < 1000)
      fail($sformatf("same-location stream took %0d quads in 1000 cycles, not one per clock", rate));
    drain("same-location stream");

    // the same location with layout changes, so with holds
    for (int i = 0; i < 300; i++)
      send(tile, quad, random_coverage(40, 20));
    drain("same location with holds");

    // two tiles and all quad positions, back to back, with short retire delays
    ack_delay_min = 2;
    ack_delay_max = 10;
    for (int i = 0; i < 600; i++)
      send(chance(50) ? tile : other, 2'(random_below(4)), random_coverage(20, 20));
    drain("two-tile stream");
    for (int i = 0; i < 300; i++)
      send(tile, 2'(i % 2), random_coverage(10, 20));
    drain("alternating quads");
    fragment_slots();
    figure("held_quads", must_hold);
    flush_and_compare("same location");
    check_counters("same location");
  endtask

  // One slice at full depth, with two writes to each of 48 tiles and one to a 49th and no
  // retire. The 49th must wait, and a layout-changing quad to each of the 48 must wait for
  // its own tile's retires. Once all are retired, 48 new tiles must get in with no retire.
  localparam int SCOREBOARD_DEPTH = 48;

  task automatic full_scoreboard(input int slice, output int depth);
    tile_t       tiles [$];
    int          base;
    logic [31:0] status;

    depth = 0;
    tiles = slice_tiles[slice];
    if (tiles.size() < 2 * SCOREBOARD_DEPTH + 1) begin
      fail($sformatf("only %0d tiles of slice %0d known", tiles.size(), slice));
      return;
    end
    wait_acks();

    // 48 tiles in use and the 49th waiting
    ack_hold = 1;
    ack_release.delete();
    base = slice_writes[slice];
    for (int i = 0; i < SCOREBOARD_DEPTH; i++) begin
      send(tiles[i], 2'd1, 32'hFFFF_FFFF);
      send(tiles[i], 2'd2, 32'hFFFF_FFFF);
    end
    send(tiles[SCOREBOARD_DEPTH], 2'd1, 32'hFFFF_FFFF);
    wait_slice_writes(slice, base + 2 * SCOREBOARD_DEPTH, 5000, "full scoreboard");
    run_cycles(200);
    for (int entry = 0; entry < 64; entry++)
      if (u_rop.tag_unacked[{2'(slice), 6'(entry)}] > 0)
        depth++;
    note($sformatf("slice %0d holds %0d tiles on %0d tags with no retire", slice,
                   SCOREBOARD_DEPTH, depth));
    if (slice_writes[slice] != base + 2 * SCOREBOARD_DEPTH)
      fail($sformatf("slice %0d sent %0d writes for 48 tiles and a 49th with no retire, not 96",
                     slice, slice_writes[slice] - base));
    if (depth != SCOREBOARD_DEPTH)
      fail($sformatf("slice %0d has 48 tiles outstanding on %0d tags", slice, depth));
    if (slice == 0) begin
      read_register(ADDR_STATUS, status);
      if (status[1] !== 1'b0)
        fail($sformatf("STATUS %h reads idle while quads wait on the scoreboard", status));
    end

    // layout changes to the 48 tiles queue behind the 49th, which takes the first freed entry
    for (int i = 0; i < SCOREBOARD_DEPTH; i++)
      send(tiles[i], 2'd1, all_partial());
    ack_release[tiles[SCOREBOARD_DEPTH - 1]] = 1;
    wait_slice_writes(slice, base + 2 * SCOREBOARD_DEPTH + 1, 2000, "49th tile after one retire");
    for (int i = 0; i < SCOREBOARD_DEPTH - 1; i++) begin
      run_cycles(24);
      if (slice_writes[slice] != base + 2 * SCOREBOARD_DEPTH + 1 + i)
        fail($sformatf("slice %0d sent a write while the layout change to tile %h waited",
                       slice, tiles[i]));
      ack_release[tiles[i]] = 1;
      wait_slice_writes(slice, base + 2 * SCOREBOARD_DEPTH + 2 + i, 2000,
                        "layout change after its tile retired");
    end
    wait_slice_writes(slice, base + 3 * SCOREBOARD_DEPTH + 1, 2000, "last layout change");
    ack_hold = 0;
    ack_release.delete();
    drain("layout changes at full depth");
    wait_acks();

    // every entry free again
    ack_hold = 1;
    base = slice_writes[slice];
    for (int i = 0; i < SCOREBOARD_DEPTH; i++)
      send(tiles[SCOREBOARD_DEPTH + 1 + i], 2'd1, 32'hFFFF_FFFF);
    wait_slice_writes(slice, base + SCOREBOARD_DEPTH, 5000, "48 new tiles after every retire");

    // Each of these tiles in turn gets a burst of writes while its retires come back one
    // to three cycles behind, so that a write and a retire meet on every entry.
    ack_delay_min = 1;
    ack_delay_max = 3;
    for (int i = 0; i < SCOREBOARD_DEPTH; i++) begin
      base = slice_writes[slice];
      for (int quad = 0; quad < 20; quad++)
        send(tiles[SCOREBOARD_DEPTH + 1 + i], 2'(1 + quad % 3), 32'hFFFF_FFFF);
      wait_slice_writes(slice, base + 1, 2000, "burst to a tile with unretired writes");
      ack_release[tiles[SCOREBOARD_DEPTH + 1 + i]] = 1;
      wait_slice_writes(slice, base + 20, 2000, "burst to a tile with unretired writes");
    end
    ack_hold = 0;
    ack_release.delete();
    ack_delay_min = 10;
    ack_delay_max = 40;
    drain("write and retire bursts");
    wait_acks();

    // and free once more
    ack_hold = 1;
    base = slice_writes[slice];
    for (int i = 0; i < SCOREBOARD_DEPTH; i++)
      send(tiles[i], 2'd2, 32'hFFFF_FFFF);
    wait_slice_writes(slice, base + SCOREBOARD_DEPTH, 5000, "48 tiles after the bursts");
    ack_hold = 0;
    drain("tiles after the bursts");
    wait_acks();
  endtask

  // Sparse random coverage on every pixel of every quad position in every slice. Each
  // location is walked on a copy of its reference mask word, so that the coverage can add
  // fragments until every fragment slot has been chosen at every pixel.
  task automatic fragment_slots();
    int kinds;

    learn_slices(1);
    wait_acks();
    foreach (slots_chosen[i])
      slots_chosen[i] = '0;
    count_slots = 1;
    for (int slice = 0; slice < 4; slice++) begin
      tile_t tile;
      tile = slice_tiles[slice][0];
      for (int quad = 0; quad < 4; quad++) begin
        logic [127:0] word;
        word = ref_mem[tile][128*quad +: 128];
        for (int i = 0; i < 96; i++) begin
          logic [31:0] coverage;
          for (int p = 0; p < 4; p++) begin
            coverage[8*p +: 8] = sparse_samples(word, p);
            void'(merge_rule::pixel(word, p, coverage[8*p +: 8]));
          end
          send(tile, 2'(quad), coverage);
        end
      end
    end
    drain("fragment slots");
    count_slots = 0;

    kinds = 8;
    foreach (slots_chosen[i])
      if ($countones(slots_chosen[i]) < kinds)
        kinds = $countones(slots_chosen[i]);
    figure("free_index_kinds", kinds);
    foreach (slots_chosen[i])
      if (slots_chosen[i] != 8'hFF)
        fail($sformatf("slice %0d quad %0d pixel %0d chose only fragment slots %b", i / 16,
                       (i / 4) % 4, i % 4, slots_chosen[i]));
  endtask

  // Holds of layout-changing quads, and a full scoreboard
  task automatic test_scoreboard();
    tile_t       tile;
    tile_t       pool [8];
    int          depth_min;
    logic [31:0] holds_before;
    logic [31:0] holds_after;

    ack_delay_min = 10;
    ack_delay_max = 40;

    // compressed to expanded while the first write is unretired
    tile = fresh_tile();
    read_register(ADDR_HOLDS, holds_before);
    ack_hold = 1;
    send(tile, 2'd0, 32'hFFFF_FFFF);
    wait_source();
    while (expected.size() != 0)
      @(posedge clk);
    send(tile, 2'd0, all_partial());
    run_cycles(300);
    if (expected.size() != 1)
      fail("layout-changing write left while the tile's first write was unretired");
    ack_hold = 0;
    drain("hold, compressed to expanded");
    wait_acks();
    read_register(ADDR_HOLDS, holds_after);
    figure("hold_cycles", holds_after - holds_before);
    if (holds_after - holds_before < 250 || holds_after - holds_before > 400)
      fail($sformatf("HOLDS rose by %0d for a hold of about 300 cycles", holds_after - holds_before));

    // expanded to compressed
    ack_hold = 1;
    send(tile, 2'd1, all_partial());
    wait_source();
    while (expected.size() != 0)
      @(posedge clk);
    send(tile, 2'd1, 32'hFFFF_FFFF);
    send(tile, 2'd2, 32'hFFFF_FFFF);
    run_cycles(200);
    if (expected.size() != 2)
      fail("layout-changing write left while the tile's earlier write was unretired");
    ack_hold = 0;
    drain("hold, expanded to compressed");

    // random holds on a few tiles
    foreach (pool[i])
      pool[i] = fresh_tile();
    ack_delay_min = 5;
    ack_delay_max = 120;
    ready_low_percent = 10;
    for (int i = 0; i < 1500; i++)
      send(pool[random_below(8)], 2'(random_below(4)), random_coverage(40, 20));
    drain("random holds");
    ready_low_percent = 0;
    if (must_hold < 20)
      fail($sformatf("only %0d quads had to be held", must_hold));

    // every entry of every slice
    learn_slices(2 * SCOREBOARD_DEPTH + 1);
    depth_min = SCOREBOARD_DEPTH;
    for (int slice = 0; slice < 4; slice++) begin
      int depth;
      full_scoreboard(slice, depth);
      if (depth < depth_min)
        depth_min = depth;
    end
    figure("scoreboard_depth", depth_min);
    figure("held_quads", must_hold);
    flush_and_compare("scoreboard");
    check_counters("scoreboard");
  endtask

  // Misses, evictions and the cases of a quad behind a miss
  tile_t       set_tiles [$];
  int          set_slice = 0;
  longint      touch_order [tile_t];
  longint      touches = 0;

  function automatic bit in_set(input tile_t tile);
    foreach (set_tiles[i])
      if (set_tiles[i] == tile)
        return 1;
    return 0;
  endfunction

  function automatic void touch(input tile_t tile, input logic [31:0] coverage);
    send(tile, 2'd0, coverage);
    touches++;
    touch_order[tile] = touches;
  endfunction

  // The set's tile that was last written back and not refetched since
  function automatic tile_t outside_tile();
    tile_t outside;
    int    latest;
    outside = set_tiles[0];
    latest = -1;
    foreach (set_tiles[i]) begin
      for (int e = l2_log.size() - 1; e >= 0; e--)
        if (l2_log[e].tile == set_tiles[i] &&
            (l2_log[e].kind == FILL_DATA || l2_log[e].kind == WRITE_BACK)) begin
          if (l2_log[e].kind == WRITE_BACK && e > latest) begin
            latest = e;
            outside = set_tiles[i];
          end
          break;
        end
    end
    return outside;
  endfunction

  task automatic cached_pair(input tile_t outside, output tile_t older, output tile_t newer);
    tile_t cached [$];
    foreach (set_tiles[i])
      if (set_tiles[i] != outside)
        cached.push_back(set_tiles[i]);
    if (touch_order[cached[0]] < touch_order[cached[1]]) begin
      older = cached[0];
      newer = cached[1];
    end else begin
      older = cached[1];
      newer = cached[0];
    end
  endtask

  // The slice hash and the set index are free at the ports, so we find three tiles of one
  // set from the traffic. With one miss per slice in a round, a write-back names its
  // evictor. The directed cases then expect the least recently used way to be the victim,
  // and each checks that its case was reached.
  task automatic find_conflict_set();
    tile_t victim;
    tile_t evictor;
    bit    found;

    found = 0;
    for (int round = 0; round < 250 && !found; round++) begin
      int mark;
      mark = l2_log.size();
      for (int i = 0; i < 4; i++)
        touch(fresh_tile(), all_partial());
      drain("set discovery");
      for (int e = mark; e < l2_log.size() && !found; e++)
        if (l2_log[e].kind == WRITE_BACK) begin
          int requests;
          requests = 0;
          for (int f = mark; f < l2_log.size(); f++)
            if (l2_log[f].kind == FILL_REQUEST && l2_log[f].slice == l2_log[e].slice) begin
              requests++;
              evictor = l2_log[f].tile;
            end
          if (requests == 1) begin
            victim = l2_log[e].tile;
            set_slice = l2_log[e].slice;
            found = 1;
          end
        end
    end
    if (!found) begin
      fail("no eviction was seen in 1000 new tiles");
      return;
    end
    set_tiles.push_back(victim);
    set_tiles.push_back(evictor);

    // refetch the victim to find the third tile of the set
    for (int attempt = 0; attempt < 4 && set_tiles.size() < 3; attempt++) begin
      int mark;
      mark = l2_log.size();
      touch(victim, all_partial());
      drain("set discovery refetch");
      for (int e = mark; e < l2_log.size(); e++)
        if (l2_log[e].kind == WRITE_BACK && l2_log[e].slice == set_slice) begin
          victim = l2_log[e].tile;
          if (!in_set(victim))
            set_tiles.push_back(victim);
        end
    end
    if (set_tiles.size() < 3)
      fail("the third tile of the conflict set was not found");
    else
      note($sformatf("slice %0d set holds tiles %h %h %h", set_slice, set_tiles[0],
                     set_tiles[1], set_tiles[2]));
  endtask

  task automatic test_miss();
    tile_t  outside;
    tile_t  older;
    tile_t  newer;
    tile_t  pool [];
    int     mark;
    int     covered;
    longint first_cycle;
    longint start_accepts;
    int     start_fills;
    int     start_write_backs;
    int     fills_before [4];
    int     refetch_min;

    ack_delay_min = 20;
    ack_delay_max = 60;
    l2_delay_min = 4;
    l2_delay_max = 6;
    find_conflict_set();
    if (set_tiles.size() < 3)
      return;
    l2_delay_min = 24;
    l2_delay_max = 40;

    // two quads of a new tile back to back, then a third quad of it
    outside = outside_tile();
    mark = l2_log.size();
    touch(outside, all_partial());
    touch(outside, all_partial());
    send(outside, 2'd1, all_partial());
    drain("new tile back to back");
    if (count_events(FILL_REQUEST, mark) != 1)
      fail($sformatf("%0d fill requests for quads of one new tile", count_events(FILL_REQUEST, mark)));

    // a hit in the same set right behind the miss
    covered = 0;
    for (int round = 0; round < 3 && covered == 0; round++) begin
      wait_acks();
      outside = outside_tile();
      cached_pair(outside, older, newer);
      touch(newer, all_partial());
      touch(older, all_partial());
      drain("set-up");
      mark = l2_log.size();
      touch(outside, all_partial());
      touch(older, all_partial());
      drain("hit behind a miss");
      if (find_event(mark, WRITE_BACK, newer) >= 0 && find_event(mark, FILL_REQUEST, older) < 0)
        covered++;
    end
    if (covered == 0)
      fail("a hit in the same set right behind a miss was not reached in three tries");

    // the victim right behind the miss, twice, with its write-back first at L2
    covered = 0;
    for (int round = 0; round < 3; round++) begin
      int write_back;
      int refetch;
      wait_acks();
      outside = outside_tile();
      cached_pair(outside, older, newer);
      touch(older, all_partial());
      touch(newer, all_partial());
      drain("set-up");
      mark = l2_log.size();
      touch(outside, all_partial());
      touch(older, all_partial());
      drain("victim behind a miss");
      write_back = find_event(mark, WRITE_BACK, older);
      refetch = find_event(mark, FILL_REQUEST, older);
      if (write_back >= 0 && refetch >= 0) begin
        covered++;
        if (refetch < write_back)
          fail($sformatf("tile %h was requested again before its write-back reached L2", older));
      end
    end
    figure("victim_behind_miss", covered);
    if (covered < 2)
      fail($sformatf("a dirty victim right behind its miss was reached %0d times, not twice", covered));

    // a clean victim right behind the miss
    wait_acks();
    outside = outside_tile();
    cached_pair(outside, older, newer);
    touch(older, all_partial());
    touch(newer, all_partial());
    flush_and_compare("clean set-up");
    mark = l2_log.size();
    touch(outside, all_partial());
    touch(older, all_partial());
    drain("clean victim behind a miss");
    if (find_event(mark, FILL_REQUEST, older) < 0)
      fail("the clean victim right behind its miss was not reached");
    if (find_event(mark, WRITE_BACK, older) >= 0)
      fail("a clean line was written back");

    // Throughput at a low miss rate: a resident set of 128 tiles and now and then a new
    // tile, with L2 answering 20 cycles after the request
    l2_delay_min = 20;
    l2_delay_max = 20;
    pool = new[128];
    foreach (pool[i]) begin
      pool[i] = fresh_tile();
      for (int quad = 0; quad < 4; quad++)
        send(pool[i], 2'(quad), random_coverage(60, 10));
    end
    drain("low miss rate warm-up");
    wait_acks();
    for (int i = 0; i < 3000; i++)
      send(chance(5) ? fresh_tile() : pool[i % 128], 2'(random_below(4)), random_coverage(60, 10));
    start_accepts = accepted_total;
    start_fills = fill_requests;
    first_cycle = cycle;
    wait_source();
    figure("low_miss_rate_pct", (fill_requests - start_fills) * 100 / (accepted_total - start_accepts));
    figure("low_miss_quads_per_kcycle", (accepted_total - start_accepts) * 1000 / (cycle - first_cycle));
    drain("low miss rate stream");

    // miss rate and throughput with a working set larger than the cache
    l2_delay_min = 24;
    l2_delay_max = 40;
    pool = new[1536];
    foreach (pool[i])
      pool[i] = fresh_tile();
    for (int i = 0; i < 2400; i++)
      send(pool[random_below(1536)], 2'(random_below(4)), random_coverage(40, 10));
    start_accepts = accepted_total;
    start_fills = fill_requests;
    start_write_backs = write_backs;
    first_cycle = cycle;
    wait_source();
    figure("miss_rate_pct", (fill_requests - start_fills) * 100 / (accepted_total - start_accepts));
    figure("miss_quads_per_kcycle", (accepted_total - start_accepts) * 1000 / (cycle - first_cycle));
    figure("miss_write_backs", write_backs - start_write_backs);
    drain("miss stream");

    // Refetched lines whose last data beat is not zero, in every slice. Quad 3 of 512 new
    // tiles gets partial coverage on every pixel, which puts counts into the line's last
    // beat, and a second pass in the same order finds many of them evicted and merges into
    // the refetched words.
    for (int slice = 0; slice < 4; slice++)
      fills_before[slice] = full_beat_fills[slice];
    pool = new[512];
    foreach (pool[i]) begin
      pool[i] = fresh_tile();
      send(pool[i], 2'd3, all_partial());
    end
    foreach (pool[i])
      send(pool[i], 2'd3, all_partial());
    drain("refetches with a full last beat");
    refetch_min = full_beat_fills[0] - fills_before[0];
    for (int slice = 0; slice < 4; slice++) begin
      if (full_beat_fills[slice] - fills_before[slice] < refetch_min)
        refetch_min = full_beat_fills[slice] - fills_before[slice];
      if (full_beat_fills[slice] - fills_before[slice] < 16)
        fail($sformatf("slice %0d refetched %0d lines with a nonzero last beat, fewer than 16",
                       slice, full_beat_fills[slice] - fills_before[slice]));
    end
    figure("full_last_beat_fills_min", refetch_min);
    flush_and_compare("miss");
    check_counters("miss");
  endtask

  // Back-pressure from the render output
  task automatic test_backpressure();
    tile_t       warm [64];
    tile_t       tile;
    longint      start_accepts;
    int          low_cycles;
    int          held;
    int          taken_before;
    logic [31:0] status;

    ack_delay_min = 20;
    ack_delay_max = 60;
    foreach (warm[i]) begin
      warm[i] = fresh_tile();
      for (int quad = 0; quad < 4; quad++)
        send(warm[i], 2'(quad), 32'hFFFF_FFFF);
    end
    drain("back-pressure warm-up");
    wait_acks();

    // rop_ready low until the backend stops taking quads
    ready_hold = 1;
    start_accepts = accepted_total;
    taken_before = writes_taken;
    for (int i = 0; i < 400; i++)
      send(warm[random_below(64)], 2'(random_below(4)), 32'hFFFF_FFFF);
    low_cycles = 0;
    for (int waited = 0; low_cycles < 200; waited++) begin
      if (waited > 5000) begin
        fail("quad_ready did not fall with rop_ready held low");
        break;
      end
      @(posedge clk);
      low_cycles = quad_ready === 1'b0 ? low_cycles + 1 : 0;
    end
    held = int'(accepted_total - start_accepts);
    figure("backpressure_quads", held);
    if (held < 64 || held > 192)
      fail($sformatf("%0d quads taken with rop_ready low, expected 64 queued writes plus the pipeline",
                     held));
    if (writes_taken != taken_before)
      fail("writes were taken while rop_ready was low");
    if (rop_valid !== 1'b1)
      fail("no write offered while the output queue is full");
    read_register(ADDR_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %h reads idle with a full output queue", status));
    ready_hold = 0;
    drain("back-pressure release");

    // a layout change behind a queued write of its tile
    wait_acks();
    tile = warm[0];
    ready_hold = 1;
    send(tile, 2'd3, 32'hFFFF_FFFF);
    send(tile, 2'd3, all_partial());
    for (int i = 0; i < 40; i++)
      send(warm[1 + random_below(63)], 2'(random_below(4)), 32'hFFFF_FFFF);
    run_cycles(300);
    ready_hold = 0;
    drain("layout change behind a queued write");

    // rop_ready toggling at random, and in long bursts
    ready_low_percent = 50;
    for (int i = 0; i < 800; i++)
      send(warm[random_below(64)], 2'(random_below(4)), random_coverage(50, 20));
    drain("random back-pressure");
    ready_low_percent = 0;
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < 150; i++)
        send(warm[random_below(64)], 2'(random_below(4)), random_coverage(60, 10));
      run_cycles(random_range(20, 120));
      ready_hold = 1;
      run_cycles(random_range(50, 250));
      ready_hold = 0;
    end
    drain("back-pressure bursts");

    // L2 withholds its credits while misses and write-backs need the link
    l2_hold_credits = 1;
    for (int i = 0; i < 48; i++)
      send(fresh_tile(), 2'(random_below(4)), random_coverage(40, 10));
    for (int i = 0; i < 200; i++)
      send(warm[random_below(64)], 2'(random_below(4)), random_coverage(40, 10));
    run_cycles(400);
    if (u_l2.buffered != 8)
      fail($sformatf("L2 holds %0d flits with its credits withheld, not all 8", u_l2.buffered));
    l2_hold_credits = 0;
    drain("L2 credits withheld");
    flush_and_compare("back-pressure");
    check_counters("back-pressure");
  endtask

  // Every register and the control bits
  task automatic test_regport();
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0000};
    tile_t       hot [32];
    tile_t       tile;
    logic [31:0] value;
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    int          base;
    int          slice;
    int          requests_before;
    int          checked_before;

    ack_delay_min = 10;
    ack_delay_max = 50;

    // Every access of this run leaves reg_ack low for five reg_clk cycles before its
    // request, so each is held to the acknowledge bound.
    u_reg.request_gap = 5;
    requests_before = u_reg.requests;
    checked_before = u_reg.bound_checked;

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after reset");
    expect_register(ADDR_STATUS, STATUS_IDLE | STATUS_LINK_QUIET, "STATUS idle after reset");
    expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    expect_register(ADDR_HOLDS, 32'h0, "HOLDS after reset");
    check_counters("after reset");

    // read-only and read-write behaviour
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, STATUS_IDLE | STATUS_LINK_QUIET, "STATUS after a write");
    foreach (patterns[i]) begin
      write_register(ADDR_SCRATCH, patterns[i]);
      expect_register(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    write_register(ADDR_SCRATCH | 12'h2, 32'h1357_9BDF);
    expect_register(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH written with address bits [1:0] set");
    expect_register(ADDR_SCRATCH | 12'h3, 32'h1357_9BDF, "SCRATCH read with address bits [1:0] set");
    set_ctrl(32'hFFFF_FFF8);
    expect_register(ADDR_CTRL, 32'h0, "CTRL unused bits");
    set_ctrl(CTRL_FORCE_EXPANDED);
    expect_register(ADDR_CTRL, CTRL_FORCE_EXPANDED, "CTRL.FORCE_EXPANDED");
    set_ctrl(32'h0);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'(random64()));
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_register(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after writes to unmapped addresses");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

    // counters against traffic
    foreach (hot[i])
      hot[i] = fresh_tile();
    for (int i = 0; i < 800; i++)
      send(hot[random_below(32)], 2'(random_below(4)), random_coverage(50, 15));
    drain("register traffic");
    check_counters("after traffic");
    write_register(ADDR_QUADS, 32'h0);
    write_register(ADDR_WRITES, 32'h0);
    write_register(ADDR_MISSES, 32'h0);
    write_register(ADDR_WRITEBACKS, 32'h0);
    check_counters("after writes to the counters");

    // FORCE_EXPANDED takes the expanded path for fully covered quads too
    set_ctrl(CTRL_FORCE_EXPANDED);
    for (int i = 0; i < 200; i++)
      send(hot[random_below(32)], 2'(random_below(4)), chance(70) ? 32'hFFFF_FFFF : random_coverage(50, 30));
    drain("FORCE_EXPANDED");
    set_ctrl(32'h0);
    for (int i = 0; i < 200; i++)
      send(hot[random_below(32)], 2'(random_below(4)), 32'hFFFF_FFFF);
    drain("FORCE_EXPANDED cleared");

    // HOLD_INPUT
    for (int i = 0; i < 400; i++)
      send(hot[random_below(32)], 2'(random_below(4)), random_coverage(60, 10));
    while (accepted_total < 1200 + 50)
      @(posedge clk);
    set_ctrl(CTRL_HOLD_INPUT);
    hold_input = 1;
    hold_input_from = cycle + 2;
    expect_register(ADDR_CTRL, CTRL_HOLD_INPUT, "CTRL.HOLD_INPUT");
    run_cycles(300);
    if (source.size() == 0)
      fail("no quad left to offer while HOLD_INPUT was set");
    hold_input = 0;
    set_ctrl(32'h0);
    drain("HOLD_INPUT cleared");

    // STATUS while a slice waits on its fill. The request's credit is back, and link quiet
    // does not wait for the fill.
    l2_hold_fills = 1;
    tile = fresh_tile();
    base = l2_log.size();
    send(tile, 2'd0, 32'hFFFF_FFFF);
    while (find_event(base, FILL_REQUEST, tile) < 0)
      @(posedge clk);
    run_cycles(20);
    slice = tile_slice[tile];
    read_register(ADDR_STATUS, value);
    if (value[2 + slice] !== 1'b1 || value[1] !== 1'b0 || value[6] !== 1'b1 || value[31:7] !== '0)
      fail($sformatf("STATUS %h while slice %0d waits on a fill", value, slice));
    l2_hold_fills = 0;
    drain("fill wait");
    expect_register(ADDR_STATUS, STATUS_IDLE | STATUS_LINK_QUIET, "STATUS after the fill");

    // HOLDS counts the cycles of a scoreboard hold
    wait_acks();
    read_register(ADDR_HOLDS, holds_before);
    ack_hold = 1;
    tile = hot[0];
    send(tile, 2'd2, 32'hFFFF_FFFF);
    wait_source();
    while (expected.size() != 0)
      @(posedge clk);
    send(tile, 2'd2, all_partial());
    run_cycles(300);
    ack_hold = 0;
    drain("hold");
    wait_acks();
    read_register(ADDR_HOLDS, holds_after);
    figure("hold_cycles", holds_after - holds_before);
    if (holds_after - holds_before < 250 || holds_after - holds_before > 400)
      fail($sformatf("HOLDS rose by %0d for a hold of about 300 cycles", holds_after - holds_before));

    // FLUSH with a slow L2, seen busy in CTRL and STATUS. Every line is clean before the
    // set-up, so exactly the set-up's tiles must be written back.
    flush_and_compare("flush set-up");
    base = l2_log.size();
    foreach (hot[i])
      for (int quad = 0; quad < 4; quad++)
        send(hot[i], 2'(quad), random_coverage(30, 10));
    drain("flush set-up");
    l2_stall_percent = 60;
    write_register(ADDR_CTRL, CTRL_FLUSH);
    read_register(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %h right after a flush of 32 dirty tiles", value));
    read_register(ADDR_CTRL, value);
    if (value !== CTRL_FLUSH)
      fail($sformatf("CTRL %h right after a flush of 32 dirty tiles", value));
    while (value[0] === 1'b1)
      read_register(ADDR_CTRL, value);
    l2_stall_percent = 0;
    drain("flush");
    expect_register(ADDR_STATUS, STATUS_IDLE | STATUS_LINK_QUIET, "STATUS after the flush");
    void'(compare_l2("FLUSH"));
    foreach (hot[i])
      if (find_event(base, WRITE_BACK, hot[i]) < 0)
        fail($sformatf("dirty tile %h was not written back by the flush", hot[i]));
    for (int e = base; e < l2_log.size(); e++)
      if (l2_log[e].kind == WRITE_BACK && !tile_used.exists(l2_log[e].tile))
        fail($sformatf("flush wrote back tile %h, which was never written", l2_log[e].tile));
    for (int e = base; e < l2_log.size(); e++)
      if (l2_log[e].kind == WRITE_BACK) begin
        bit hot_tile;
        hot_tile = 0;
        foreach (hot[i])
          if (hot[i] == l2_log[e].tile)
            hot_tile = 1;
        if (!hot_tile)
          fail($sformatf("flush wrote back tile %h, which was clean", l2_log[e].tile));
      end

    // a second flush finds every line clean
    base = write_backs;
    flush_and_compare("second flush");
    if (write_backs != base)
      fail($sformatf("flush of clean lines wrote back %0d lines", write_backs - base));

    // A flush that must wait for quads already in the slices. Every pixel of the eight
    // tiles is made expanded first, and partial coverage keeps it so, so the traffic is
    // never held, never misses and reaches the slices within 30 cycles of its accept.
    for (int i = 0; i < 8; i++)
      for (int quad = 0; quad < 4; quad++)
        send(hot[i], 2'(quad), all_partial());
    drain("flush behind traffic set-up");
    wait_acks();
    base = l2_log.size();
    for (int i = 0; i < 300; i++)
      send(hot[random_below(8)], 2'(random_below(4)), random_coverage(0, 20));
    wait_source();
    run_cycles(30);
    write_register(ADDR_CTRL, CTRL_FLUSH);
    value = CTRL_FLUSH;
    while (value[0] === 1'b1)
      read_register(ADDR_CTRL, value);
    drain("flush behind traffic");
    if (count_events(FILL_REQUEST, base) != 0)
      fail("a tile of the flush-behind-traffic case missed, so the case does not hold");
    void'(compare_l2("flush behind traffic"));

    // A flush in the middle of traffic to the same eight tiles. Nothing misses, so no line
    // is evicted, and the one flush must write back each tile once. A line dirtied again
    // behind the flush stays dirty until the next.
    for (int i = 0; i < 400; i++)
      send(hot[i % 8], 2'(random_below(4)), random_coverage(0, 20));
    run_cycles(100);
    base = l2_log.size();
    write_register(ADDR_CTRL, CTRL_FLUSH);
    value = CTRL_FLUSH;
    while (value[0] === 1'b1)
      read_register(ADDR_CTRL, value);
    if (source.size() == 0)
      fail("the traffic ended before the flush in traffic was done, so the case does not hold");
    if (count_events(FILL_REQUEST, base) != 0)
      fail("a tile missed during the flush in traffic, so the case does not hold");
    for (int i = 0; i < 8; i++) begin
      int count;
      count = 0;
      for (int e = base; e < l2_log.size(); e++)
        if (l2_log[e].kind == WRITE_BACK && l2_log[e].tile == hot[i])
          count++;
      if (count != 1)
        fail($sformatf("one flush in traffic wrote back tile %h %0d times", hot[i], count));
    end
    flush_and_compare("flush in traffic");
    check_counters("register port");

    figure("reg_ack_latency_max", u_reg.ack_latency_max);
    figure("reg_ack_bound_checks", u_reg.bound_checked - checked_before);
    if (u_reg.bound_checked - checked_before != u_reg.requests - requests_before)
      fail($sformatf("%0d of %0d register accesses were held to the acknowledge bound",
                     u_reg.bound_checked - checked_before, u_reg.requests - requests_before));
    u_reg.request_gap = 0;
  endtask

  // Reset of clk alone in mid-traffic, and register accesses across it
  task automatic test_reset_core();
    tile_t       pool [];
    logic [31:0] value;
    logic [31:0] quads_before;
    bit          done;
    realtime     released;
    int          waited;
    longint      accepts_before;
    longint      accepts_at_ack;

    set_ctrl(CTRL_FORCE_EXPANDED);
    write_register(ADDR_SCRATCH, 32'h1234_5678);
    ack_delay_min = 30;
    ack_delay_max = 120;
    l2_delay_min = 30;
    l2_delay_max = 60;
    l2_stall_percent = 40;
    pool = new[1200];
    foreach (pool[i])
      pool[i] = fresh_tile();
    for (int i = 0; i < 2500; i++)
      send(pool[random_below(pool.size())], 2'(random_below(4)), random_coverage(40, 15));

    // reset with retire acknowledges and L2 credits outstanding
    while (accepted_total < 400)
      @(posedge clk);
    waited = 0;
    while (!(pending_acks > 0 && u_l2.buffered > 0 && u_l2.fills.size() > 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail("no moment with acknowledges, L2 credits and fills outstanding");
    note($sformatf("core reset with %0d acknowledges, %0d L2 flits and %0d fills outstanding",
                   pending_acks, u_l2.buffered, u_l2.fills.size()));
    junk_inputs = 1;
    core_reset(43.7);
    junk_inputs = 0;
    released = $realtime;

    // a quad is offered in the first cycle after the reset, and the link partner keeps
    // its credits for a while, so the backend must live on its own eight
    l2_hold_credits = 1;
    while (quad_ready !== 1'b1) begin
      @(posedge clk);
      if ($realtime - released > 40.0 * period_ns) begin
        fail("quad_ready did not rise within 40 cycles of the reset");
        break;
      end
    end
    run_cycles(300);
    l2_hold_credits = 0;
    l2_stall_percent = 0;
    drain("traffic after the core reset");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after the core reset");
    expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH after the core reset");
    check_counters("after the core reset");
    flush_and_compare("core reset");

    // acknowledge already high when the core reset starts
    u_reg.start(1, ADDR_SCRATCH, 32'hCAFE_0001);
    u_reg.wait_ack(value, done);
    fork
      core_reset(40.9);
      for (int i = 0; i < 24; i++) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1) begin
          fail("reg_ack fell during a core reset while reg_req was still high");
          break;
        end
      end
    join
    u_reg.finish();
    expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH after a write acknowledged before the core reset");

    // requests that arrive while the core is in reset
    fork
      core_reset(61.3);
      begin
        #(3.1);
        register_access(1, ADDR_SCRATCH, 32'hCAFE_0002, value, done);
        if (rst_n !== 1'b1)
          fail("register write acknowledged while the core was in reset");
        register_access(0, ADDR_QUADS, 32'h0, value, done);
        if (value !== 32'h0)
          fail($sformatf("QUADS read %h in the reset", value));
      end
    join
    expect_register(ADDR_SCRATCH, 32'hCAFE_0002, "SCRATCH written during the core reset");

    // requests in flight when the core reset starts
    for (int i = 0; i < 200; i++)
      send(pool[random_below(pool.size())], 2'(random_below(4)), random_coverage(40, 15));
    drain("traffic before a read in flight");
    quads_before = 32'(quads_accepted);
    u_reg.start(0, ADDR_QUADS, 32'h0);
    #(1.3);
    fork
      core_reset(62.3);
      begin
        u_reg.wait_ack(value, done);
        u_reg.finish();
      end
    join
    // an acknowledge that rose before the reset ended belongs to the access from before it
    if (u_reg.ack_rise_time < core_released_at && value !== quads_before)
      fail($sformatf("QUADS read acknowledged during the core reset returned %h, not %h", value,
                     quads_before));
    if (u_reg.ack_rise_time > core_released_at && value !== 32'h0)
      fail($sformatf("QUADS read performed after the core reset returned %h, not 0", value));
    u_reg.start(1, ADDR_SCRATCH, 32'hCAFE_0003);
    #(1.3);
    fork
      core_reset(62.3);
      begin
        u_reg.wait_ack(value, done);
        u_reg.finish();
      end
    join
    if (u_reg.ack_rise_time < core_released_at)
      expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH after a write acknowledged during the core reset");
    else
      expect_register(ADDR_SCRATCH, 32'hCAFE_0003, "SCRATCH after a write performed after the core reset");

    // requests raised in the reset and held across the release, with a quad offered in every
    // cycle from the first. The quads are queued once the core is in reset and away from a clk
    // edge, so that none is taken before the reset and no draw meets a model's draw at an edge.
    fork
      core_reset(61.3);
      begin
        wait (!rst_n);
        repeat (16)
          @(posedge clk);
        #(0.25 * period_ns);
        for (int i = 0; i < 64; i++)
          send(pool[random_below(pool.size())], 2'(random_below(4)), random_coverage(40, 15));
        u_reg.start(0, ADDR_QUADS, 32'h0);
      end
    join
    accepts_before = accepted_total;
    u_reg.wait_ack(value, done);
    accepts_at_ack = accepted_total;
    u_reg.finish();
    note($sformatf("QUADS read across a core reset returned %h, %0d quads accepted by its acknowledge",
                   value, accepts_at_ack - accepts_before));
    if (u_reg.request_time >= core_released_at)
      fail("QUADS read across a core reset was first sampled after rst_n rose, so the case does not hold");
    if (accepts_at_ack == accepts_before)
      fail("no quad accepted before the QUADS read across a core reset was acknowledged, so the case does not hold");
    if (!done)
      fail("QUADS read across a core reset was not acknowledged");
    else if (value !== 32'h0)
      fail($sformatf("QUADS read across a core reset returned %h with quads offered from the first cycle, not 0",
                     value));
    drain("traffic after a QUADS read across a core reset");

    // HOLD_INPUT written the same way lets in at most the quads of the first two cycles
    fork
      core_reset(58.9);
      begin
        wait (!rst_n);
        repeat (16)
          @(posedge clk);
        #(0.25 * period_ns);
        for (int i = 0; i < 64; i++)
          send(pool[random_below(pool.size())], 2'(random_below(4)), random_coverage(40, 15));
        u_reg.start(1, ADDR_CTRL, CTRL_HOLD_INPUT);
      end
    join
    accepts_before = accepted_total;
    u_reg.wait_ack(value, done);
    u_reg.finish();
    ctrl_value = CTRL_HOLD_INPUT;
    if (u_reg.request_time >= core_released_at)
      fail("CTRL write across a core reset was first sampled after rst_n rose, so the case does not hold");
    if (!done)
      fail("CTRL write across a core reset was not acknowledged");
    expect_register(ADDR_CTRL, CTRL_HOLD_INPUT, "CTRL.HOLD_INPUT written across a core reset");
    run_cycles(100);
    note($sformatf("%0d quads accepted after a HOLD_INPUT write across a core reset",
                   accepted_total - accepts_before));
    if (accepted_total - accepts_before > 2)
      fail($sformatf("%0d quads accepted after a HOLD_INPUT write across a core reset, at most 2 allowed",
                     accepted_total - accepts_before));
    if (accepted_total == accepts_before)
      fail("no quad accepted after a HOLD_INPUT write across a core reset, with one offered from the first cycle");
    if (source.size() == 0)
      fail("no quad left to offer while HOLD_INPUT was set");
    set_ctrl(32'h0);
    drain("HOLD_INPUT cleared after the core reset");

    // traffic again, then the whole state
    for (int i = 0; i < 600; i++)
      send(pool[random_below(pool.size())], 2'(random_below(4)), random_coverage(40, 15));
    drain("traffic after the register cases");
    flush_and_compare("after the register cases");
    check_counters("after the register cases");
  endtask

  // Reset of reg_clk alone in mid-traffic
  task automatic test_reset_reg();
    tile_t       pool [64];
    logic [31:0] value;
    bit          done;
    longint      accepts_before;

    set_ctrl(CTRL_FORCE_EXPANDED);
    write_register(ADDR_SCRATCH, 32'h5EED_0001);
    // Fully covered quads on a small cached set change no layout and never miss, so the
    // traffic across the reset is never held.
    foreach (pool[i]) begin
      pool[i] = fresh_tile();
      for (int quad = 0; quad < 4; quad++)
        send(pool[i], 2'(quad), 32'hFFFF_FFFF);
    end
    drain("reset_reg warm-up");
    accepts_before = accepted_total;
    for (int i = 0; i < 2000; i++)
      send(pool[random_below(64)], 2'(random_below(4)), 32'hFFFF_FFFF);
    while (accepted_total < accepts_before + 300)
      @(posedge clk);

    // write in flight when reg_rst_n asserts
    u_reg.start(1, ADDR_SCRATCH, 32'h5EED_0002);
    #(2.1);
    reg_rst_n = 1'b0;
    u_reg.abandon();
    accepts_before = accepted_total;
    #(43.7);
    if (accepted_total < accepts_before + 10)
      fail($sformatf("only %0d quads were taken during a reset of reg_clk of 44 cycles",
                     accepted_total - accepts_before));
    @(posedge reg_clk);
    #(0.4);
    reg_rst_n = 1'b1;

    // a read in the first reg_clk cycle after the release
    register_access(0, ADDR_SCRATCH, 32'h0, value, done);
    if (!done || (value !== 32'h5EED_0001 && value !== 32'h5EED_0002))
      fail($sformatf("SCRATCH reads %h after a write in flight across a reset of reg_clk", value));
    expect_register(ADDR_CTRL, CTRL_FORCE_EXPANDED, "CTRL after a reset of reg_clk");
    drain("traffic across the reset of reg_clk");
    check_counters("after a reset of reg_clk");

    // a write in the first reg_clk cycle after a reset on an idle port
    @(posedge reg_clk);
    #(0.7);
    reg_rst_n = 1'b0;
    #(17.2);
    @(posedge reg_clk);
    #(1.9);
    reg_rst_n = 1'b1;
    register_access(1, ADDR_SCRATCH, 32'h5EED_0003, value, done);
    if (!done)
      fail("write in the first reg_clk cycle after the reset was not acknowledged");
    expect_register(ADDR_SCRATCH, 32'h5EED_0003, "SCRATCH written in the first cycle after the reset");

    // a read waiting for its acknowledge when the port resets, with traffic
    for (int i = 0; i < 600; i++)
      send(pool[random_below(64)], 2'(random_below(4)), random_coverage(40, 15));
    u_reg.start(0, ADDR_QUADS, 32'h0);
    @(posedge reg_clk);
    #(1.1);
    reg_rst_n = 1'b0;
    u_reg.abandon();
    #(19.3);
    reg_rst_n = 1'b1;
    expect_register(ADDR_SCRATCH, 32'h5EED_0003, "SCRATCH after a read in flight across a reset of reg_clk");
    drain("traffic after the second reset of reg_clk");
    expect_register(ADDR_CTRL, CTRL_FORCE_EXPANDED, "CTRL after the second reset of reg_clk");
    flush_and_compare("reset of reg_clk");
    check_counters("reset of reg_clk");
  endtask

  // Acknowledges for every tag while no write is unretired, which the backend must ignore.
  // Each slice must then still take 48 new tiles with no retire, so no entry was taken.
  task automatic test_stray_acks();
    ack_delay_min = 10;
    ack_delay_max = 40;
    learn_slices(SCOREBOARD_DEPTH);
    for (int pass = 0; pass < 2; pass++) begin
      wait_acks();
      for (int tag = 0; tag < 256; tag++)
        spurious_tags.push_back(8'(tag));
      step = "sending the acknowledges for unused tags";
      deadline = cycle + 2000;
      wait (spurious_tags.size() == 0);
      deadline = 0;
      run_cycles(10);

      for (int slice = 0; slice < 4; slice++) begin
        int base;
        int depth;
        ack_hold = 1;
        base = slice_writes[slice];
        for (int i = 0; i < SCOREBOARD_DEPTH; i++)
          send(slice_tiles[slice][i], 2'(1 + pass), 32'hFFFF_FFFF);
        wait_slice_writes(slice, base + SCOREBOARD_DEPTH, 5000, "48 tiles after acknowledges for unused tags");
        depth = 0;
        for (int entry = 0; entry < 64; entry++)
          if (u_rop.tag_unacked[{2'(slice), 6'(entry)}] > 0)
            depth++;
        if (depth != SCOREBOARD_DEPTH)
          fail($sformatf("slice %0d holds 48 tiles on %0d tags after acknowledges for unused tags",
                         slice, depth));
        ack_hold = 0;
        drain("tiles after acknowledges for unused tags");
        wait_acks();
      end
    end
    flush_and_compare("stray acknowledges");
    check_counters("stray acknowledges");
  endtask

  // Mask write buffer of each slice and quad position. Three writing quads to cached tiles are
  // followed by three quads with no coverage to other cached tiles at the same position. The
  // quads without coverage read the mask RAM in every cycle, so the buffer cannot drain while
  // the writes arrive, and its room rule must stop the third write at issue. A write that
  // finds the buffer full is lost and shows in a later write or in L2.
  localparam int BUFFER_TILES = 12;

  task automatic test_write_buffer();
    int base;

    ack_delay_min = 10;
    ack_delay_max = 40;
    learn_slices(BUFFER_TILES);

    // every pixel expanded first, so that partial coverage changes no layout and is never held
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < BUFFER_TILES; i++)
        for (int quad = 0; quad < 4; quad++)
          send(slice_tiles[slice][i], 2'(quad), all_partial());
    drain("write buffer set-up");
    wait_acks();
    base = l2_log.size();

    for (int slice = 0; slice < 4; slice++)
      for (int quad = 0; quad < 4; quad++)
        for (int round = 0; round < 4; round++) begin
          for (int k = 0; k < 6; k++)
            send(slice_tiles[slice][(6 * round + k) % BUFFER_TILES], 2'(quad), k < 3 ? all_partial() : '0);
          drain("writes against RAM reads");
        end

    // the same kinds of quad mixed at random, one quad position per slice at a time
    for (int slice = 0; slice < 4; slice++)
      for (int quad = 0; quad < 4; quad++) begin
        for (int i = 0; i < 200; i++)
          send(slice_tiles[slice][random_below(BUFFER_TILES)], 2'(quad), chance(50) ? all_partial() : '0);
        drain("random writes against RAM reads");
      end
    if (count_events(FILL_REQUEST, base) != 0)
      fail("a tile of the write buffer case missed, so the case does not hold");
    flush_and_compare("write buffer");
    check_counters("write buffer");
  endtask

  // Returns the credits that L2 withholds one at a time, with four STATUS reads after each,
  // until L2 has every write-back due and the backend holds all its credits. The backend is
  // idle meanwhile, so STATUS must read idle, and link quiet after the last return only.
  task automatic return_credits(input string what, input int write_backs_due);
    logic [31:0] value;
    int          verdict;
    int          returned;
    int          judged;
    bit          last;
    longint      counted;

    returned = 0;
    last = 0;
    while (!last) begin
      counted = link_credits;
      step = $sformatf("%s: credit %0d returned by L2", what, returned + 1);
      deadline = cycle + 2000;
      l2_credit_grants = 1;
      wait (link_credits > counted);
      deadline = 0;
      returned++;
      last = link_credits == link_flits && write_backs >= write_backs_due;
      link_settled = last;

      judged = 0;
      for (int read = 0; read < 4; read++) begin
        read_status($sformatf("%s, after credit %0d", what, returned), value, verdict);
        if ((value & ~STATUS_LINK_QUIET) !== STATUS_IDLE)
          fail($sformatf("%s: STATUS %h after credit %0d, with the backend idle", what, value, returned));
        if (verdict == (last ? 1 : 0))
          judged++;
      end
      if (judged < (last ? 3 : 4))
        fail($sformatf("%s: only %0d of 4 STATUS reads after credit %0d fell where bit 6 is fixed",
                       what, judged, returned));
    end
    note($sformatf("%s: credits returned one at a time, %0d in all", what, returned));
  endtask

  // The driver's power-down sequence over two dirty lines while L2 withholds its credits.
  // The two write-backs take 10 flits and the backend holds 8 credits, so the last two data
  // flits wait in the top, within the 4 beats that their slice may hand over, and FLUSH reads
  // 0 before they can leave.
  task automatic power_down_withheld(input tile_t first_tile, input tile_t second_tile,
                                     output int waiting);
    logic [31:0] value;
    int          verdict;
    int          base;
    int          due;
    longint      flits_before;
    string       what;

    what = $sformatf("power-down of tiles %h and %h", first_tile, second_tile);
    base = l2_log.size();
    due = write_backs + 2;
    for (int i = 0; i < 16; i++)
      send(i % 2 == 0 ? first_tile : second_tile, 2'(random_below(4)), random_coverage(50, 10));
    wait_source();
    l2_hold_credits = 1;
    l2_credit_grants = 0;
    link_settled = 1;

    // hold the input and wait for idle while the quads finish
    set_ctrl(CTRL_HOLD_INPUT);
    poll_status(1, 1'b1, {what, ", waiting for idle"}, value);

    // flush and wait for FLUSH to fall
    link_settled = 0;
    flits_before = link_flits;
    write_register(ADDR_CTRL, ctrl_value | CTRL_FLUSH);
    poll_status(0, 1'b0, {what, ", waiting for FLUSH"}, value);
    waiting = 10 - int'(link_flits - flits_before);
    if (waiting <= 0)
      fail($sformatf("%s: no write-back flit waited in the top when FLUSH read 0, so the case does not hold",
                     what));
    poll_status(1, 1'b1, {what, ", idle after the flush"}, value);

    // nothing moves while the credits are withheld
    for (int read = 0; read < 4; read++) begin
      read_status({what, ", credits withheld"}, value, verdict);
      if (value !== STATUS_IDLE || verdict != 0)
        fail($sformatf("%s: STATUS %h with %0d flits waiting and every credit withheld", what, value,
                       waiting));
    end

    return_credits(what, due);
    void'(compare_l2(what));
    if (count_events(FILL_REQUEST, base) != 0)
      fail($sformatf("%s: a tile missed, so the case does not hold", what));
    if (count_events(WRITE_BACK, base) != 2 || find_event(base, WRITE_BACK, first_tile) < 0 ||
        find_event(base, WRITE_BACK, second_tile) < 0)
      fail($sformatf("%s: %0d write-backs, not one of each tile", what, count_events(WRITE_BACK, base)));

    set_ctrl(32'h0);
    l2_hold_credits = 0;
  endtask

  localparam int LINK_TILES = 10;

  // The interface's set index, used only to choose tiles that cannot evict each other
  function automatic int set_of(input tile_t tile);
    return int'({tile[16:14], tile[3:0]});
  endfunction

  // STATUS bit 6 through the driver's power-down sequence with L2 credits withheld and with a
  // slow L2, through new traffic on a quiet link and through a core reset
  task automatic test_link_quiet();
    int          pairs [4][2] = '{'{1, 1}, '{0, 1}, '{1, 2}, '{3, 0}};
    tile_t       tiles [4][$];
    tile_t       dirty [$];
    tile_t       tile;
    logic [31:0] value;
    int          verdict;
    int          waiting;
    int          waiting_min;
    int          base;
    int          slice;
    longint      start_accepts;
    longint      flits_before;
    longint      released;
    longint      first;
    longint      last;
    bit          done;

    ack_delay_min = 10;
    ack_delay_max = 40;
    l2_delay_min = 8;
    l2_delay_max = 20;

    // Tiles of every slice in sets of their own, touched last so that none is evicted, and
    // then all lines clean
    learn_slices(2 * LINK_TILES);
    for (int s = 0; s < 4; s++) begin
      bit taken [int];
      foreach (slice_tiles[s][i])
        if (tiles[s].size() < LINK_TILES && !taken.exists(set_of(slice_tiles[s][i]))) begin
          taken[set_of(slice_tiles[s][i])] = 1;
          tiles[s].push_back(slice_tiles[s][i]);
        end
      if (tiles[s].size() < LINK_TILES) begin
        fail($sformatf("only %0d tiles of slice %0d in distinct sets", tiles[s].size(), s));
        return;
      end
    end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < LINK_TILES; i++)
        for (int quad = 0; quad < 4; quad++)
          send(tiles[s][i], 2'(quad), all_partial());
    flush_and_compare("link quiet set-up");
    wait_acks();
    link_settled = 1;
    read_status("quiet link", value, verdict);
    if (value !== (STATUS_IDLE | STATUS_LINK_QUIET) || verdict != 1)
      fail($sformatf("STATUS %h on a quiet link with the backend idle", value));

    // power-down with credits withheld, over four pairs of slices
    waiting_min = 10;
    for (int round = 0; round < 4; round++) begin
      power_down_withheld(tiles[pairs[round][0]][2 * round], tiles[pairs[round][1]][2 * round + 1],
                          waiting);
      if (waiting < waiting_min)
        waiting_min = waiting;
    end
    figure("flits_waiting_min", waiting_min);

    // A miss on a quiet link. Its fill request keeps its credit, so the bit must fall and stay
    // 0 through the fill wait and after the backend is idle again. Every line is clean, so
    // the request is the only flit.
    l2_hold_credits = 1;
    l2_credit_grants = 0;
    l2_hold_fills = 1;
    tile = fresh_tile();
    base = l2_log.size();
    flits_before = link_flits;
    link_settled = 0;
    send(tile, 2'd0, 32'hFFFF_FFFF);
    step = "fill request on a quiet link";
    deadline = cycle + 2000;
    while (find_event(base, FILL_REQUEST, tile) < 0)
      @(posedge clk);
    deadline = 0;
    slice = tile_slice[tile];
    for (int read = 0; read < 4; read++) begin
      read_status("fill wait with the request's credit withheld", value, verdict);
      if (value[2 + slice] !== 1'b1 || value[1] !== 1'b0 || verdict != 0)
        fail($sformatf("STATUS %h while slice %0d waits on a fill and its request's credit is withheld",
                       value, slice));
    end
    l2_hold_fills = 0;
    step = "miss with its request's credit withheld";
    deadline = cycle + 5000;
    wait (source.size() == 0 && !offering && expected.size() == 0);
    deadline = 0;
    poll_status(1, 1'b1, "idle with a credit withheld", value);
    if (link_flits - flits_before != 1)
      fail($sformatf("a miss on clean lines sent %0d flits, not one", link_flits - flits_before));
    return_credits("miss on a quiet link", write_backs);
    l2_hold_credits = 0;

    // Power-down with a slow L2 while quads still arrive. Once FLUSH reads 0 and link quiet
    // reads 1, L2 must hold every tile as the reference has it.
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        dirty.push_back(tiles[s][i]);
    drain("power-down set-up");
    wait_acks();
    base = l2_log.size();
    l2_stall_percent = 70;
    for (int i = 0; i < 600; i++)
      send(dirty[random_below(dirty.size())], 2'(random_below(4)), random_coverage(40, 10));
    start_accepts = accepted_total;
    while (accepted_total < start_accepts + 250)
      @(posedge clk);
    link_settled = 1;
    set_ctrl(CTRL_HOLD_INPUT);
    hold_input = 1;
    hold_input_from = cycle + 2;
    poll_status(1, 1'b1, "power-down with a slow L2, waiting for idle", value);
    link_settled = 0;
    write_register(ADDR_CTRL, ctrl_value | CTRL_FLUSH);
    poll_status(0, 1'b0, "power-down with a slow L2, waiting for FLUSH", value);
    poll_status(6, 1'b1, "power-down with a slow L2, waiting for link quiet", value);
    void'(compare_l2("power-down with a slow L2"));
    if (count_events(FILL_REQUEST, base) != 0)
      fail("a tile missed in the power-down with a slow L2, so the case does not hold");
    if (count_events(WRITE_BACK, base) == 0)
      fail("the power-down with a slow L2 wrote nothing back");
    check_counters("power-down with a slow L2");
    figure("link_reads_low", link_reads_low);
    figure("link_reads_high", link_reads_high);

    // The driver withdraws the quads that it still holds, and the backend is held in reset.
    // A STATUS read that arrives in the reset is performed once the core has left it. STATUS
    // reads 0 in the first two cycles, and idle and link quiet from the third.
    @(negedge clk);
    offering = 0;
    source.delete();
    hold_input = 0;
    link_settled = 0;
    l2_stall_percent = 0;
    fork
      core_reset(61.3);
      begin
        #(20.0);
        register_access(0, ADDR_STATUS, 32'h0, value, done);
      end
    join
    released = cycle_at(core_released_at) + 4;
    first = cycle_at(u_reg.request_time - 0.001) - released;
    last = cycle_at(u_reg.ack_rise_time) - released;
    note($sformatf("STATUS read across a core reset returned %h, from cycle %0d to %0d counted from the first cycle after it",
                   value, first, last));
    if (!done)
      fail("STATUS read across a core reset was not acknowledged");
    else if (last <= 1 ? value !== 32'h0 :
             first >= 3 ? value !== (STATUS_IDLE | STATUS_LINK_QUIET) :
             value !== 32'h0 && value !== (STATUS_IDLE | STATUS_LINK_QUIET))
      fail($sformatf("STATUS read across a core reset returned %h in cycles %0d to %0d after it", value,
                     first, last));
    link_settled = 1;
    read_status("after the core reset", value, verdict);
    if (value !== (STATUS_IDLE | STATUS_LINK_QUIET) || verdict != 1)
      fail($sformatf("STATUS %h after the core reset", value));

    // the flushed tiles come back from L2
    for (int i = 0; i < 300; i++)
      send(dirty[random_below(dirty.size())], 2'(random_below(4)), random_coverage(40, 10));
    drain("traffic after the power-down");
    check_counters("after the power-down");
    flush_and_compare("link quiet");
    check_counters("link quiet");
    link_settled = 1;
    read_status("the end of the run", value, verdict);
    if (value !== (STATUS_IDLE | STATUS_LINK_QUIET) || verdict != 1)
      fail($sformatf("STATUS %h at the end of the run", value));
  endtask

  initial begin
    longint unsigned name_hash;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("variant=%s", variant));
    name_hash = 0;
    foreach (test_name[i])
      name_hash = name_hash * 31 + longint'(test_name[i]);
    seed_random(longint'(seed) ^ name_hash);
    reg_phase_ns = real'(random_below(5000)) / 1000.0;
    reg_period_ns = 5.005;
    fill_palette();

    // power-on resets, released at times unrelated to either clock
    // The design's assertions stay off until the reset has passed its synchronizers, because
    // runs from a random start hold random state for the first few edges.
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(31.3);
    $asserton;
    reg_rst_n = 1'b1;
    #(9.1);
    rst_n = 1'b1;
    run_cycles(4);
    judging = 1;
    bus_active = 1;
    run_cycles(10);
    note($sformatf("test %s seed %0d variant '%s', reg_clk phase %0.3f ns", test_name, seed,
                   variant, reg_phase_ns));

    case (test_name)
      "workload":       test_workload();
      "random":         test_random();
      "same_location":  test_same_location();
      // The bench may hold twelve runs, so three cases run inside runs of their own kind.
      "scoreboard":     begin
                          test_scoreboard();
                          test_stray_acks();
                        end
      "miss":           test_miss();
      "backpressure":   begin
                          test_backpressure();
                          test_write_buffer();
                        end
      "regport":        test_regport();
      "reset_core":     begin
                          test_reset_core();
                          test_reset_reg();
                        end
      "reset_reg":      test_reset_reg();
      "link_quiet":     test_link_quiet();
      default:          fail({"unknown test ", test_name});
    endcase

    if (bus_latency() != 2)
      fail($sformatf("rrb_out does not follow rrb_in by two cycles (match at %0d)", bus_latency()));
    figure("bus_latency", bus_latency());
    end_run();
  end

  // Watchdog
  initial begin
    #(400_000.0 * period_ns);
    fail("watchdog: the run did not finish in 400,000 cycles");
    end_run();
  end

endmodule
