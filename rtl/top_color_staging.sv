// Color trunk station and the staging buffer
// The color in the port register crosses to the north-east corner through one trunk station and
// is written into four 64x64 register files (one per pixel) at the quad's slot. The slot, with
// the number of the slice that takes the quad, goes to the writer in the cycle after the write,
// so the writer never reads a slot before its color is stored. The writer's read port drives
// the macros directly and takes their read data directly.
module top_color_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         port_valid,
  input  logic [5:0]   port_slot,
  input  logic [1:0]   port_slice,
  input  logic [255:0] port_color,

  output logic         slot_valid,
  output logic [5:0]   slot_id,
  output logic [1:0]   slot_slice,

  input  logic         color_rd_valid,
  input  logic [5:0]   color_rd_slot,
  output logic [255:0] color_rd_data
);

  logic         station_valid;
  logic [5:0]   station_slot;
  logic [1:0]   station_slice;
  logic [255:0] station_color;
  logic         staging_clk;

  // trunk station
  always_ff @(posedge clk) begin
    if (!rst_n)
      station_valid <= 1'b0;
    else
      station_valid <= port_valid;
  end

  always_ff @(posedge clk) begin
    station_slot <= port_slot;
    station_slice <= port_slice;
    station_color <= port_color;
  end

  // staging macros, one per pixel, clocked only while a port is used
  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (station_valid | color_rd_valid),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  regfile_64x64 u_staging0 (
    .clk        (staging_clk),
    .read_en    (color_rd_valid),
    .read_addr  (color_rd_slot),
    .read_data  (color_rd_data[63:0]),
    .write_en   (station_valid),
    .write_addr (station_slot),
    .write_data (station_color[63:0])
  );

  regfile_64x64 u_staging1 (
    .clk        (staging_clk),
    .read_en    (color_rd_valid),
    .read_addr  (color_rd_slot),
    .read_data  (color_rd_data[127:64]),
    .write_en   (station_valid),
    .write_addr (station_slot),
    .write_data (station_color[127:64])
  );

  regfile_64x64 u_staging2 (
    .clk        (staging_clk),
    .read_en    (color_rd_valid),
    .read_addr  (color_rd_slot),
    .read_data  (color_rd_data[191:128]),
    .write_en   (station_valid),
    .write_addr (station_slot),
    .write_data (station_color[191:128])
  );

  regfile_64x64 u_staging3 (
    .clk        (staging_clk),
    .read_en    (color_rd_valid),
    .read_addr  (color_rd_slot),
    .read_data  (color_rd_data[255:192]),
    .write_en   (station_valid),
    .write_addr (station_slot),
    .write_data (station_color[255:192])
  );

  // slot notice to the writer
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else
      slot_valid <= station_valid;
  end

  always_ff @(posedge clk) begin
    slot_id <= station_slot;
    slot_slice <= station_slice;
  end

endmodule
