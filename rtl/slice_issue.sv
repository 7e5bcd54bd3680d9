// Issue decision with the tag and merge stage registers
// Each cycle the oldest waiting quad issues unless the fill and evict engine owns the RAMs or its mask bank's
// write buffer could overflow. At issue it is compared with the quads in the tag, merge and steer stages, so
// a quad to the same tile and quad position takes the merged mask of the one ahead and skips the RAM read.
// A miss in the tag stage squashes that quad and the one issuing, and a stalled steer stage squashes every
// quad behind it. Squashed quads replay from the input queue, so these stages never stall.
module slice_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         candidate_valid,
  input  logic [63:0]  candidate_quad,
  input  logic [3:0]   candidate_pointer,
  input  logic         engine_busy,
  input  logic [7:0]   bank_occupancy,
  input  logic         steer_valid,
  input  logic [23:0]  steer_tile,
  input  logic [1:0]   steer_quad,
  input  logic         steer_writes,
  input  logic [3:0]   steer_pointer,
  input  logic         steer_stall,
  input  logic         tag_hit,
  input  logic         tag_way,
  input  logic [3:0]   bank_bypass_hit,
  input  logic [511:0] bank_bypass_data,
  output logic         issue,
  output logic         tag_read,
  output logic [6:0]   tag_read_set,
  output logic         rewind,
  output logic [3:0]   rewind_pointer,
  output logic         miss,
  output logic         tag_valid,
  output logic [23:0]  tag_tile,
  output logic [6:0]   tag_set,
  output logic [3:0]   bank_read,
  output logic         merge_valid,
  output logic [63:0]  merge_quad,
  output logic [3:0]   merge_pointer,
  output logic         merge_way,
  output logic         merge_ahead,
  output logic [6:0]   merge_source,
  output logic [127:0] merge_buffer_data,
  output logic         merge_writes
);

  logic [31:0]  candidate_coverage;
  logic [25:0]  candidate_location;
  logic         candidate_writes;
  logic [1:0]   candidate_bank;
  logic [63:0]  tag_quad;
  logic [3:0]   tag_pointer;
  logic         tag_ahead;
  logic         tag_ahead_two;
  logic         tag_read_needed;
  logic [1:0]   tag_bank;
  logic         tag_writes;
  logic [1:0]   merge_bank;
  logic         match_tag;
  logic         match_merge;
  logic         match_steer;
  logic         read_needed;
  logic         tag_new_writer;
  logic         merge_new_writer;
  logic         steer_new_writer;
  logic [2:0]   pending [4];
  logic [3:0]   bank_has_room;
  logic         adds_writer;
  logic         tag_miss;
  logic         buffer_hit;
  logic [6:0]   source;

  assign candidate_coverage = candidate_quad[31:0];
  assign candidate_location = candidate_quad[57:32];
  assign candidate_writes = |candidate_coverage;
  assign candidate_bank = candidate_quad[57:56];

  assign tag_tile = tag_quad[55:32];
  assign tag_bank = tag_quad[57:56];
  assign tag_writes = |tag_quad[31:0];
  assign tag_set = {tag_quad[48:46], tag_quad[35:32]};
  assign merge_bank = merge_quad[57:56];
  assign merge_writes = |merge_quad[31:0];

  // tag RAM address
  // The set index is {tile_y[4:2], tile_x[3:0]}. Inside one slice the low tile_x bits follow from tile_y[1:0],
  // so the slice's tiles of a window 16 tiles wide and 32 high fill the 128 sets once.
  assign tag_read = candidate_valid && !engine_busy;
  assign tag_read_set = {candidate_quad[48:46], candidate_quad[35:32]};

  // same-location hazards
  assign match_tag = tag_valid && (candidate_location == tag_quad[57:32]);
  assign match_merge = merge_valid && (candidate_location == merge_quad[57:32]);
  assign match_steer = steer_valid && (candidate_location == {steer_quad, steer_tile});

  // A quad matching the steer stage finds that quad's write in the write buffer one cycle later. If the quad
  // ahead writes nothing, the RAM or an older buffer entry holds the mask instead.
  assign read_needed = !(match_tag || match_merge || (match_steer && steer_writes));

  // write buffer room
  // Every quad in flight that writes holds a future buffer entry, except one whose write is dropped because
  // the quad right behind it writes the same location. The buffer has two entries.
  assign tag_new_writer = tag_valid && tag_writes;
  assign merge_new_writer = merge_valid && merge_writes && !(tag_valid && tag_ahead && tag_writes);
  assign steer_new_writer = steer_valid && steer_writes && !(merge_valid && merge_ahead && merge_writes);

  for (genvar b = 0; b < 4; b++) begin : g_room
    assign pending[b] = {1'b0, bank_occupancy[2*b +: 2]}
                      + {2'b00, tag_new_writer && (tag_bank == 2'(b))}
                      + {2'b00, merge_new_writer && (merge_bank == 2'(b))}
                      + {2'b00, steer_new_writer && (steer_quad == 2'(b))};
    assign bank_has_room[b] = pending[b] <= 3'd1;
  end

  assign adds_writer = candidate_writes && !(match_tag && tag_writes);

  // issue
  assign issue = candidate_valid && !engine_busy && (!adds_writer || bank_has_room[candidate_bank]);

  // squash and replay
  assign tag_miss = tag_valid && !tag_hit;
  assign miss = tag_miss && !steer_stall;
  assign rewind = steer_stall || tag_miss;
  assign rewind_pointer = steer_stall ? steer_pointer + 4'd1 : tag_pointer;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      tag_valid <= issue && !steer_stall && !tag_miss;
      merge_valid <= tag_valid && tag_hit && !steer_stall;
    end
  end

  // tag stage
  always_ff @(posedge clk) begin
    tag_quad <= candidate_quad;
    tag_pointer <= candidate_pointer;
    tag_ahead <= match_tag;
    tag_ahead_two <= match_merge;
    tag_read_needed <= read_needed;
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign bank_read[b] = tag_valid && tag_read_needed && (tag_bank == 2'(b));
  end

  // merge stage
  // The source of the old mask word is decided here as one-hot selects: the quad right ahead, the quad two
  // ahead, the write buffer, or one of the four RAMs.
  assign buffer_hit = bank_bypass_hit[tag_bank];
  assign source[0] = tag_ahead;
  assign source[1] = tag_ahead_two && !tag_ahead;
  assign source[2] = buffer_hit && !tag_ahead && !tag_ahead_two;

  for (genvar b = 0; b < 4; b++) begin : g_source
    assign source[3 + b] = !buffer_hit && !tag_ahead && !tag_ahead_two && (tag_bank == 2'(b));
  end

  always_ff @(posedge clk) begin
    merge_quad <= tag_quad;
    merge_pointer <= tag_pointer;
    merge_ahead <= tag_ahead;
    merge_source <= source;
    merge_way <= tag_way;
    merge_buffer_data <= bank_bypass_data[128*tag_bank +: 128];
  end

  // The buffer room rule keeps every pending count within the two entries.
  property pending_within_buffer;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (pending[0] <= 3'd2) && (pending[1] <= 3'd2) && (pending[2] <= 3'd2) && (pending[3] <= 3'd2);
  endproperty
  assert property (pending_within_buffer);

endmodule
