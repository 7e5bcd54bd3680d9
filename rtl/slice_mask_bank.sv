// One mask RAM with its two-entry write buffer
// Writes wait in the buffer and drain in cycles in which the RAM is not read. A write to an address already
// in the buffer replaces that entry, so an address is held at most once and a lookup finds at most one entry.
// The fill and evict engine reaches the RAM directly and only while the buffer is empty.
module slice_mask_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read,
  input  logic [6:0]   read_set,
  input  logic         read_way,
  output logic         bypass_hit,
  output logic [127:0] bypass_data,
  output logic [127:0] read_data,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         engine_access,
  input  logic         engine_write,
  input  logic [7:0]   engine_address,
  input  logic [127:0] engine_data,
  output logic [1:0]   occupancy,
  output logic         empty
);

  logic [1:0]   entry_valid;
  logic [7:0]   entry_address [2];
  logic [127:0] entry_data [2];
  logic [1:0]   lookup_hit;
  logic [1:0]   write_match;
  logic [1:0]   write_slot;
  logic         drain;
  logic         drain_slot;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;

  // lookup for the tag stage, with the way late from the tag compare
  for (genvar e = 0; e < 2; e++) begin : g_lookup
    assign lookup_hit[e] = entry_valid[e]
                        && (entry_address[e][6:0] == read_set)
                        && (entry_address[e][7] == read_way);
  end

  assign bypass_hit = |lookup_hit;
  assign bypass_data = ({128{lookup_hit[0]}} & entry_data[0]) | ({128{lookup_hit[1]}} & entry_data[1]);

  // write placement, the entry holding the address or else the first free one
  for (genvar e = 0; e < 2; e++) begin : g_match
    assign write_match[e] = entry_valid[e] && (entry_address[e] == write_address);
  end

  assign write_slot = (|write_match) ? write_match : (entry_valid[0] ? 2'b10 : 2'b01);

  // drain
  assign drain = !read && !engine_access && (|entry_valid);
  assign drain_slot = !entry_valid[0];

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++)
        entry_valid[e] <= (entry_valid[e] && !(drain && (drain_slot == e[0]))) || (write && write_slot[e]);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_slot[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [7:0]   address;
    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      address <= write_address;
      data <= write_data;
    end

    assign entry_address[e] = address;
    assign entry_data[e] = data;
  end

  assign occupancy = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign empty = !(|entry_valid);

  // RAM port
  assign ram_enable = read || engine_access || drain;
  assign ram_write = engine_access ? engine_write : drain;
  assign ram_address = engine_access ? engine_address
                     : read ? {read_way, read_set}
                     : entry_address[drain_slot];
  assign ram_write_data = engine_access ? engine_data : entry_data[drain_slot];

  sram_256x128 u_masks (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data),
    .rdata (read_data)
  );

  // The issue rule leaves an entry free for every write that does not replace one.
  property write_finds_entry;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      write |-> ((|write_match) || !(&entry_valid));
  endproperty
  assert property (write_finds_entry);

endmodule
