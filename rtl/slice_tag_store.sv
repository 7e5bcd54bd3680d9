// Tag RAM and the valid, dirty and LRU flops of 128 sets by two ways
module slice_tag_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_read,
  input  logic [6:0]  issue_set,
  input  logic        compare_valid,
  input  logic [6:0]  compare_set,
  input  logic [23:0] compare_tile,
  output logic        hit,
  output logic        hit_way,
  output logic [63:0] tag_word,
  input  logic        dirty_mark,
  input  logic [6:0]  dirty_set,
  input  logic        dirty_way,
  input  logic        engine_read,
  input  logic        engine_write,
  input  logic [6:0]  engine_set,
  input  logic        engine_way,
  input  logic [63:0] engine_word,
  input  logic        line_clean,
  output logic [1:0]  line_valid,
  output logic [1:0]  line_dirty,
  output logic        line_lru
);

  logic [255:0] valid_bits;
  logic [255:0] dirty_bits;
  logic [127:0] lru_bits;
  logic [1:0]   compare_line_valid;
  logic         dirty_update;
  logic [6:0]   dirty_update_set;
  logic         dirty_update_way;
  logic         hit_way0;
  logic         hit_way1;
  logic         lru_update;
  logic [6:0]   lru_update_set;
  logic         lru_update_way;
  logic         engine_owns;

  // tag RAM with one set per word, way w in bits [32*w +: 24]
  assign engine_owns = engine_read || engine_write;

  sram_128x64 u_tags (
    .clk   (clk),
    .ce    (issue_read || engine_owns),
    .we    (engine_write),
    .addr  (engine_owns ? engine_set : issue_set),
    .wdata (engine_word),
    .rdata (tag_word)
  );

  // The valid bits are looked up in the tag stage, in parallel with the RAM read.
  assign compare_line_valid = valid_bits[2*compare_set +: 2];

  // compare
  assign hit_way0 = compare_line_valid[0] && (tag_word[23:0] == compare_tile);
  assign hit_way1 = compare_line_valid[1] && (tag_word[55:32] == compare_tile);
  assign hit = hit_way0 || hit_way1;
  assign hit_way = hit_way1;

  // LRU points at the way to replace. It is updated a cycle after the hit to keep the compare path short.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lru_update <= 1'b0;
    else
      lru_update <= compare_valid && hit;
  end

  always_ff @(posedge clk) begin
    lru_update_set <= compare_set;
    lru_update_way <= hit_way;
  end

  // The dirty mark from the steer stage is applied a cycle later to keep the hold decision off the 256 bits.
  // The engine reads dirty bits only once the steer stage and the write buffers have been empty for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dirty_update <= 1'b0;
    else
      dirty_update <= dirty_mark;
  end

  always_ff @(posedge clk) begin
    dirty_update_set <= dirty_set;
    dirty_update_way <= dirty_way;
  end

  // line state
  // A fill sets valid and clears dirty. Valid is never cleared, because a victim is always refilled at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
      dirty_bits <= '0;
      lru_bits <= '0;
    end else begin
      if (engine_write)
        valid_bits[{engine_set, engine_way}] <= 1'b1;
      if (engine_write || line_clean)
        dirty_bits[{engine_set, engine_way}] <= 1'b0;
      if (dirty_update)
        dirty_bits[{dirty_update_set, dirty_update_way}] <= 1'b1;
      if (lru_update)
        lru_bits[lru_update_set] <= !lru_update_way;
    end
  end

  assign line_valid = valid_bits[2*engine_set +: 2];
  assign line_dirty = dirty_bits[2*engine_set +: 2];
  assign line_lru = lru_bits[engine_set];

endmodule
