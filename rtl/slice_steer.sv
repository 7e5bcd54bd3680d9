// Steer stage with the fragment counts, path choice, scoreboard check and result port
// A quad that writes is held here while the scoreboard refuses it (layout change of a tile with unretired
// writes, no free entry, or a full count), and waits here while the writer has no result credit. Either way
// the quads behind it are squashed. When it leaves, its mask goes to the write buffer unless the quad right
// behind writes the same location, since that quad's merge already contains it.
module slice_steer #(
  parameter int SCOREBOARD_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        steer_valid,
  input  logic [23:0]                 steer_tile,
  input  logic [1:0]                  steer_quad,
  input  logic [5:0]                  steer_slot,
  input  logic                        steer_way,
  input  logic [95:0]                 steer_index,
  input  logic [31:0]                 steer_used,
  input  logic [15:0]                 steer_old_count,
  input  logic [3:0]                  steer_written,
  input  logic [3:0]                  steer_full,
  input  logic [11:0]                 steer_fragment,
  input  logic                        steer_layout,
  input  logic                        merge_valid,
  input  logic                        merge_ahead,
  input  logic                        merge_writes,
  input  logic [23:0]                 merge_tile,
  input  logic [SCOREBOARD_DEPTH-1:0] merge_tile_equal,
  input  logic [SCOREBOARD_DEPTH-1:0] entry_valid,
  input  logic [SCOREBOARD_DEPTH-1:0] entry_full,
  input  logic [SCOREBOARD_DEPTH-1:0] allocation_last,
  input  logic [SCOREBOARD_DEPTH-1:0] free_entry,
  input  logic                        free_entry_valid,
  input  logic                        result_credit,
  input  logic                        force_expanded,
  output logic                        leave,
  output logic                        stall,
  output logic                        writes,
  output logic [15:0]                 count,
  output logic [3:0]                  bank_write,
  output logic [7:0]                  bank_address,
  output logic [127:0]                mask_word,
  output logic                        increment,
  output logic                        allocate,
  output logic [SCOREBOARD_DEPTH-1:0] increment_select,
  output logic                        res_valid,
  output logic [5:0]                  res_slot,
  output logic [1:0]                  res_kind,
  output logic [5:0]                  res_entry,
  output logic [23:0]                 res_tile,
  output logic [1:0]                  res_quad,
  output logic [127:0]                res_mask,
  output logic [15:0]                 res_pix,
  output logic                        stat_hold
);

  logic [SCOREBOARD_DEPTH-1:0] tile_equal;
  logic                        same_tile;
  logic [SCOREBOARD_DEPTH-1:0] present;
  logic [SCOREBOARD_DEPTH-1:0] entry_match;
  logic                        matched;
  logic                        hold;
  logic [3:0]                  credits;
  logic [3:0]                  credits_up;
  logic [3:0]                  credits_down;
  logic                        elide;
  logic                        partial;
  logic [1:0]                  kind;
  logic [5:0]                  entry;
  logic [15:0]                 pixel_result;
  logic                        result_clk;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;

    total = 4'd0;
    for (int i = 0; i < 8; i++)
      total = total + {3'b000, bits[i]};
    return total;
  endfunction

  // fragment counts and the merged mask word
  for (genvar p = 0; p < 4; p++) begin : g_count
    assign count[4*p +: 4] = steer_written[p] ? ones(steer_used[8*p +: 8]) + 4'd1 : steer_old_count[4*p +: 4];
    assign mask_word[96 + 8*p +: 8] = {4'b0000, count[4*p +: 4]};
    assign pixel_result[4*p +: 4] = {steer_written[p], steer_fragment[3*p +: 3]};
  end

  assign mask_word[95:0] = steer_index;

  // path
  assign writes = |steer_written;
  assign partial = |(steer_written & ~steer_full);
  assign kind = !writes ? 2'd2 : (force_expanded || partial) ? 2'd1 : 2'd0;

  // scoreboard match
  // The compare was made in the merge stage. An entry allocated in the previous cycle holds the tile of the
  // quad that was then in this stage, so its bit is replaced by the compare with that quad's tile.
  always_ff @(posedge clk) begin
    if (!stall) begin
      tile_equal <= merge_tile_equal;
      same_tile <= merge_tile == steer_tile;
    end else begin
      tile_equal <= present;
    end
  end

  assign present = (tile_equal & ~allocation_last) | ({SCOREBOARD_DEPTH{same_tile}} & allocation_last);
  assign entry_match = entry_valid & present;
  assign matched = |entry_match;

  // hold
  assign hold = writes && (matched ? (steer_layout || (|(entry_match & entry_full))) : !free_entry_valid);
  assign leave = steer_valid && !hold && (credits != 4'd0);
  assign stall = steer_valid && !leave;

  // scoreboard update
  assign increment = leave && writes;
  assign allocate = increment && !matched;
  assign increment_select = matched ? entry_match : free_entry;

  always_comb begin
    entry = 6'd0;
    for (int i = 0; i < SCOREBOARD_DEPTH; i++) begin
      if (increment_select[i])
        entry = entry | 6'(i);
    end
  end

  // write buffer
  assign elide = merge_valid && merge_ahead && merge_writes;
  assign bank_address = {steer_way, steer_tile[16:14], steer_tile[3:0]};

  for (genvar b = 0; b < 4; b++) begin : g_write
    assign bank_write[b] = increment && !elide && (steer_quad == 2'(b));
  end

  // result credits, 8 after reset
  assign credits_up = credits + 4'd1;
  assign credits_down = credits - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'd8;
    else if (result_credit && !leave)
      credits <= credits_up;
    else if (leave && !result_credit)
      credits <= credits_down;
  end

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      stat_hold <= 1'b0;
    end else begin
      res_valid <= leave;
      stat_hold <= steer_valid && hold;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (leave),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_slot <= steer_slot;
    res_kind <= kind;
    res_entry <= writes ? entry : 6'd0;
    res_tile <= steer_tile;
    res_quad <= steer_quad;
    res_mask <= mask_word;
    res_pix <= pixel_result;
  end

endmodule
