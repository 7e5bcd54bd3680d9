`timescale 1ns / 1ps

// Reference model of rop_backend, and the state that the testbench models share
package rop_ref_model;

  typedef logic [23:0]  tile_t;
  typedef logic [511:0] line_t;

  typedef struct {
    logic [25:0]  addr;
    logic [1:0]   kind;
    logic [23:0]  pix;
    logic [383:0] data;
    bit           layout_change;
    longint       accept_cycle;
    bit           probe;
  } write_t;

  typedef struct {
    longint cycle;
    int     kind;
    int     slice;
    tile_t  tile;
  } l2_event_t;

  localparam int FILL_REQUEST = 1;
  localparam int WRITE_BACK   = 2;
  localparam int FILL_DATA    = 3;

  // Run state
  longint cycle = 0;
  int     errors = 0;
  bit     judging = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  // The bench draws from its own generator so that a seed repeats in every simulator.
  // Helpers with a body live in classes because the simulator copies a plain function
  // into every place that calls it.
  class random_source;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(input longint unsigned value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (value * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    static function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() >> 33) % limit;
    endfunction
  endclass

  function automatic void seed_random(input longint unsigned seed);
    random_source::seed(seed);
  endfunction

  function automatic longint unsigned random64();
    return random_source::next();
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_source::below(limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_source::below(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_source::below(100) < percent;
  endfunction

  // Mask state
  line_t ref_mem [tile_t];
  line_t l2_mem [tile_t];
  bit    force_expanded = 0;

  write_t expected [$];

  // Learned tile to slice map, filled from rop_tag and from L2 headers
  int tile_slice [tile_t];

  function automatic void learn_slice(input tile_t tile, input int slice, input string where);
    if (!tile_slice.exists(tile))
      tile_slice[tile] = slice;
    else if (tile_slice[tile] != slice)
      fail($sformatf("tile %h seen in slice %0d by %s, earlier in slice %0d", tile, slice, where,
                     tile_slice[tile]));
  endfunction

  // Model settings, changed by the tests
  int  ready_low_percent = 0;
  bit  ready_hold = 0;
  int  ack_delay_min = 20;
  int  ack_delay_max = 60;
  bit  ack_hold = 0;
  int  l2_delay_min = 24;
  int  l2_delay_max = 40;
  int  l2_stall_percent = 0;
  bit  l2_hold_credits = 0;
  int  l2_credit_grants = 0;
  bit  ack_release [tile_t];
  bit  l2_hold_fills = 0;
  bit  junk_inputs = 0;
  logic [7:0] spurious_tags [$];

  // Traffic counts since the last reset of clk
  int quads_accepted = 0;
  int writes_taken = 0;
  int fill_requests = 0;
  int write_backs = 0;

  // Writes taken per slice, and fills per slice whose last data beat is not zero
  int slice_writes [4] = '{0, 0, 0, 0};
  int full_beat_fills [4] = '{0, 0, 0, 0};

  // Fragment slots chosen for partial coverage, one bit per slot, by slice, quad and pixel
  bit         count_slots = 0;
  bit [7:0]   slots_chosen [64];

  // Render-output side state, kept by the render-output model
  int tile_unacked [tile_t];
  int unacked_writes = 0;
  int pending_acks = 0;

  // L2 side state, kept by the L2 model
  int l2_busy = 0;
  l2_event_t l2_log [$];

  // Latency of the last probe quad and the largest of all writes in a window
  int  probe_latency = -1;
  bit  measure_latency = 0;
  int  stream_latency_max = 0;

  // Merge one pixel's coverage into a mask word and give the fragment slot it takes
  class merge_rule;
    static function logic [2:0] pixel(inout logic [127:0] word, input int p,
                                      input logic [7:0] samples);
      logic [3:0] count;
      logic [7:0] used;
      logic [2:0] slot;
      count = word[96 + 8*p +: 4];
      used = '0;
      if (samples != 8'hFF) begin
        if (count == 0)
          used[0] = 1'b1;
        else
          for (int s = 0; s < 8; s++)
            if (!samples[s])
              used[word[24*p + 3*s +: 3]] = 1'b1;
      end
      slot = 0;
      while (used[slot])
        slot++;
      for (int s = 0; s < 8; s++)
        if (samples[s])
          word[24*p + 3*s +: 3] = slot;
      word[96 + 8*p +: 8] = (samples == 8'hFF) ? 8'd1 : 8'($countones(used) + 1);
      return slot;
    endfunction
  endclass

  // Merge one quad into the reference mask and build its write.
  // Returns 0 for a quad without coverage, which writes nothing.
  function automatic bit merge_quad(input tile_t tile, input logic [1:0] quad,
                                    input logic [31:0] coverage, input logic [255:0] color,
                                    output write_t write);
    line_t        line;
    logic [127:0] word;
    logic [63:0]  entry [4];
    int           entries;
    bit           expanded;

    write = '{default: '0};
    if (coverage == 0)
      return 0;
    // A missing tile is read with an if, not with ?:, because a simulator that starts
    // from random state may take the default element of the missing entry.
    line = '0;
    if (ref_mem.exists(tile))
      line = ref_mem[tile];
    word = line[128*quad +: 128];
    expanded = force_expanded;
    entries = 0;

    for (int p = 0; p < 4; p++) begin
      logic [7:0] samples;
      logic [3:0] count;
      logic [2:0] slot;
      int         e;

      samples = coverage[8*p +: 8];
      count = word[96 + 8*p +: 4];
      if (samples == 0)
        continue;

      // fragment slot and count
      slot = merge_rule::pixel(word, p, samples);
      if (samples != 8'hFF) begin
        expanded = 1;
        if (count_slots && tile_slice.exists(tile))
          slots_chosen[16*tile_slice[tile] + 4*quad + p][slot] = 1'b1;
      end
      if ((count >= 2) != (word[96 + 8*p +: 4] >= 2))
        write.layout_change = 1;

      // equal-color merge
      e = 0;
      while (e < entries && entry[e] != color[64*p +: 64])
        e++;
      if (e == entries) begin
        entry[e] = color[64*p +: 64];
        entries++;
        write.data[64*e +: 64] = entry[e];
      end
      write.pix[6*p +: 6] = {1'b1, 2'(e), slot};
    end

    write.data[383:256] = word;
    write.kind = expanded ? 2'd1 : 2'd0;
    write.addr = {tile, quad};
    line[128*quad +: 128] = word;
    ref_mem[tile] = line;
    return 1;
  endfunction

  // Take an accepted quad into the model. Returns 1 when it changes its tile's layout.
  function automatic bit accept_quad(input tile_t tile, input logic [1:0] quad,
                                     input logic [31:0] coverage, input logic [255:0] color,
                                     input bit probe);
    write_t write;

    quads_accepted++;
    if (!merge_quad(tile, quad, coverage, color, write))
      return 0;
    write.accept_cycle = cycle;
    write.probe = probe;
    expected.push_back(write);
    return write.layout_change;
  endfunction

  // After a reset of clk the backend has dropped its cached lines, so the reference
  // restarts from what L2 holds.
  function automatic void reseed_from_l2();
    ref_mem.delete();
    foreach (l2_mem[tile])
      ref_mem[tile] = l2_mem[tile];
    expected.delete();
    quads_accepted = 0;
    writes_taken = 0;
    fill_requests = 0;
    write_backs = 0;
  endfunction

  function automatic bit tile_has_unretired(input tile_t tile);
    foreach (expected[i])
      if (expected[i].addr[25:2] == tile)
        return 1;
    return tile_unacked.exists(tile) && tile_unacked[tile] > 0;
  endfunction

  // Position of the first L2 event of a kind and tile at or after from, or -1
  function automatic int find_event(input int from, input int kind, input tile_t tile);
    for (int i = from; i < l2_log.size(); i++)
      if (l2_log[i].kind == kind && l2_log[i].tile == tile)
        return i;
    return -1;
  endfunction

  function automatic int count_events(input int kind, input int from);
    int total = 0;
    for (int i = from; i < l2_log.size(); i++)
      if (l2_log[i].kind == kind)
        total++;
    return total;
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // Stimulus
  typedef struct {
    tile_t        tile;
    logic [1:0]   quad;
    logic [31:0]  coverage;
    logic [255:0] color;
    bit           probe;
  } quad_t;

  quad_t       source [$];
  logic [63:0] palette [8];
  bit          tile_used [tile_t];

  class stimulus;
    static function tile_t fresh_tile();
      tile_t tile;
      do
        tile = 24'(random_source::next());
      while (tile_used.exists(tile) || ref_mem.exists(tile));
      tile_used[tile] = 1;
      return tile;
    endfunction

    // Pixels of one quad often share a color, so the equal-color merge is exercised
    static function logic [255:0] color();
      logic [255:0] value;
      int           style;
      style = random_source::below(4);
      for (int p = 0; p < 4; p++)
        case (style)
          0: value[64*p +: 64] = (p == 0) ? random_source::next() : value[63:0];
          1: value[64*p +: 64] = palette[random_source::below(2)];
          2: value[64*p +: 64] = palette[random_source::below(8)];
          default: value[64*p +: 64] = random_source::next();
        endcase
      return value;
    endfunction

    static function logic [7:0] partial_samples();
      logic [7:0] samples;
      do
        samples = 8'(random_source::next());
      while (samples == 8'h00 || samples == 8'hFF);
      return samples;
    endfunction

    // Few samples of one pixel, and half the time a single sample that shares its index
    // with another, which adds a fragment. Such a walk reaches every fragment slot.
    static function logic [7:0] sparse_samples(input logic [127:0] word, input int p);
      logic [7:0] samples;
      int         shared [$];
      int         picks;
      for (int s = 0; s < 8; s++)
        for (int t = 0; t < 8; t++)
          if (t != s && word[24*p + 3*s +: 3] == word[24*p + 3*t +: 3]) begin
            shared.push_back(s);
            break;
          end
      if (word[96 + 8*p +: 4] != 0 && shared.size() > 0 && random_source::below(2) == 0)
        return 8'(1 << shared[random_source::below(shared.size())]);
      case (random_source::below(8))
        0, 1, 2, 3: picks = 1;
        4, 5:       picks = 2;
        6:          picks = 3;
        default:    picks = 5;
      endcase
      samples = '0;
      while ($countones(samples) < picks)
        samples[random_source::below(8)] = 1'b1;
      return samples;
    endfunction

    static function logic [31:0] coverage(input int full_percent, input int empty_percent);
      logic [31:0] value;
      for (int p = 0; p < 4; p++) begin
        int draw;
        draw = random_source::below(100);
        if (draw < empty_percent)
          value[8*p +: 8] = 8'h00;
        else if (draw < empty_percent + full_percent)
          value[8*p +: 8] = 8'hFF;
        else
          value[8*p +: 8] = partial_samples();
      end
      return value;
    endfunction

    static function void send(input tile_t tile, input logic [1:0] quad, input logic [31:0] samples,
                              input bit probe);
      quad_t entry;
      entry.tile = tile;
      entry.quad = quad;
      entry.coverage = samples;
      entry.color = color();
      entry.probe = probe;
      source.push_back(entry);
    endfunction

    // L2 must hold the reference mask of every tile once all dirty lines are written back
    static function int compare_l2(input string what);
      int mismatches;
      mismatches = 0;
      foreach (ref_mem[tile]) begin
        line_t held;
        held = '0;
        if (l2_mem.exists(tile))
          held = l2_mem[tile];
        if (held !== ref_mem[tile]) begin
          mismatches++;
          if (mismatches <= 4)
            for (int q = 0; q < 4; q++)
              if (held[128*q +: 128] !== ref_mem[tile][128*q +: 128])
                fail($sformatf("%s: L2 tile %h quad %0d holds %h, reference %h", what, tile, q,
                               held[128*q +: 128], ref_mem[tile][128*q +: 128]));
        end
      end
      if (mismatches > 4)
        fail($sformatf("%s: %0d tiles differ between L2 and the reference", what, mismatches));
      return mismatches;
    endfunction
  endclass

  function automatic void fill_palette();
    foreach (palette[i])
      palette[i] = random_source::next();
  endfunction

  function automatic tile_t fresh_tile();
    return stimulus::fresh_tile();
  endfunction

  function automatic logic [255:0] random_color();
    return stimulus::color();
  endfunction

  function automatic logic [31:0] random_coverage(input int full_percent, input int empty_percent);
    return stimulus::coverage(full_percent, empty_percent);
  endfunction

  function automatic logic [7:0] sparse_samples(input logic [127:0] word, input int p);
    return stimulus::sparse_samples(word, p);
  endfunction

  function automatic logic [31:0] all_partial();
    return stimulus::coverage(0, 0);
  endfunction

  function automatic void send(input tile_t tile, input logic [1:0] quad, input logic [31:0] coverage,
                               input bit probe = 0);
    stimulus::send(tile, quad, coverage, probe);
  endfunction

  function automatic int compare_l2(input string what);
    return stimulus::compare_l2(what);
  endfunction

endpackage
