// Tile scoreboard with one entry for each tile that has unretired writes
// The tile compare runs a stage ahead of the steer stage. Because an entry's tile only changes when the steer
// stage allocates it, the scoreboard also reports the entry allocated in the previous cycle, and the steer
// stage corrects its compare for that entry alone. A free entry is picked a cycle ahead as well.
module slice_scoreboard #(
  parameter int SCOREBOARD_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [23:0]                 lookup_tile,
  output logic [SCOREBOARD_DEPTH-1:0] lookup_equal,
  input  logic                        increment,
  input  logic                        allocate,
  input  logic [SCOREBOARD_DEPTH-1:0] increment_select,
  input  logic [23:0]                 allocate_tile,
  input  logic                        retire,
  input  logic [5:0]                  retire_entry,
  output logic [SCOREBOARD_DEPTH-1:0] entry_valid,
  output logic [SCOREBOARD_DEPTH-1:0] entry_full,
  output logic [SCOREBOARD_DEPTH-1:0] allocation_last,
  output logic [SCOREBOARD_DEPTH-1:0] free_entry,
  output logic                        free_entry_valid
);

  localparam int COUNT_WIDTH = 6;

  logic [SCOREBOARD_DEPTH-1:0] taken;
  logic [SCOREBOARD_DEPTH-1:0] still_free;

  // lowest set bit, by a prefix OR in log steps
  function automatic logic [SCOREBOARD_DEPTH-1:0] lowest_one(input logic [SCOREBOARD_DEPTH-1:0] bits);
    logic [SCOREBOARD_DEPTH-1:0] below;

    below = bits << 1;
    for (int step = 1; step < SCOREBOARD_DEPTH; step = step * 2)
      below = below | (below << step);
    return bits & ~below;
  endfunction

  // entries
  for (genvar i = 0; i < SCOREBOARD_DEPTH; i++) begin : g_entry
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_up;
    logic [COUNT_WIDTH-1:0] count_down;
    logic [23:0]            tile;
    logic                   up;
    logic                   down;
    logic                   tile_clk;

    assign up = increment && increment_select[i];
    assign down = retire && (retire_entry == 6'(i)) && (count != '0);

    // Both neighbours come straight from the count, so the late steer decision only selects.
    assign count_up = count + 1'b1;
    assign count_down = count - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else if (up && !down)
        count <= count_up;
      else if (down && !up)
        count <= count_down;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && increment_select[i]),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk)
      tile <= allocate_tile;

    assign lookup_equal[i] = tile == lookup_tile;
    assign entry_valid[i] = count != '0;
    assign entry_full[i] = &count;
  end

  // free entry for the next allocation
  assign taken = allocate ? increment_select : '0;
  assign still_free = ~entry_valid & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_last <= '0;
      free_entry <= '0;
      free_entry_valid <= 1'b0;
    end else begin
      allocation_last <= taken;
      free_entry <= lowest_one(still_free);
      free_entry_valid <= |still_free;
    end
  end

endmodule
