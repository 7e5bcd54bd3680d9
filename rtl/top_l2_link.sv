// L2 link in the south-east corner, with trunk stations for the two north slices
// The L2 wires of slices 0 and 1 run about 480 um over the writer, so each direction of their
// ports passes one pipeline station. The two share the station of the receive data, which runs
// north beside both. Slices 2 and 3 connect to the link directly.
module top_l2_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   slice_tx_valid,
  input  logic [255:0] slice_tx_data,
  output logic [3:0]   slice_tx_credit,
  output logic [3:0]   slice_rx_valid,
  output logic [255:0] slice_rx_data,
  input  logic [3:0]   slice_rx_credit,

  output logic         l2_tx_valid,
  output logic [127:0] l2_tx_data,
  input  logic         l2_tx_credit,
  input  logic         l2_rx_valid,
  input  logic [127:0] l2_rx_data,
  output logic         l2_rx_credit,
  output logic         link_quiet
);

  logic [3:0]   link_tx_valid;
  logic [255:0] link_tx_data;
  logic [3:0]   link_tx_credit;
  logic [3:0]   link_rx_valid;
  logic [63:0]  link_rx_data;
  logic [3:0]   link_rx_credit;

  logic [1:0]   station_tx_valid;
  logic [127:0] station_tx_data;
  logic [1:0]   station_tx_credit;
  logic [1:0]   station_rx_valid;
  logic [63:0]  station_rx_data;
  logic [1:0]   station_rx_credit;
  logic         transmit_quiet;

  // stations of slices 0 and 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_tx_valid <= 2'd0;
      station_tx_credit <= 2'd0;
      station_rx_valid <= 2'd0;
      station_rx_credit <= 2'd0;
    end else begin
      station_tx_valid <= slice_tx_valid[1:0];
      station_tx_credit <= link_tx_credit[1:0];
      station_rx_valid <= link_rx_valid[1:0];
      station_rx_credit <= slice_rx_credit[1:0];
    end
  end

  always_ff @(posedge clk) begin
    station_tx_data <= slice_tx_data[127:0];
    station_rx_data <= link_rx_data;
  end

  assign link_tx_valid = {slice_tx_valid[3:2], station_tx_valid};
  assign link_tx_data = {slice_tx_data[255:128], station_tx_data};
  assign link_rx_credit = {slice_rx_credit[3:2], station_rx_credit};

  assign slice_tx_credit = {link_tx_credit[3:2], station_tx_credit};
  assign slice_rx_valid = {link_rx_valid[3:2], station_rx_valid};
  assign slice_rx_data = {link_rx_data, link_rx_data, station_rx_data, station_rx_data};

  top_l2_transmit u_transmit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_valid  (link_tx_valid),
    .slice_data   (link_tx_data),
    .slice_credit (link_tx_credit),
    .l2_tx_valid  (l2_tx_valid),
    .l2_tx_data   (l2_tx_data),
    .l2_tx_credit   (l2_tx_credit),
    .transmit_quiet (transmit_quiet)
  );

  // link quiet, registered here in the corner
  // The transmit's slice_valid covers the stations of slices 0 and 1 and the ports of slices 2 and 3,
  // and this adds the beats of slices 0 and 1 entering their stations. Those valids reach the corner
  // late in the cycle, so the flag takes a cycle here before it crosses the die to the registers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_quiet <= 1'b0;
    else
      link_quiet <= transmit_quiet && slice_tx_valid[1:0] == 2'd0;
  end

  top_l2_receive u_receive (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .l2_rx_valid  (l2_rx_valid),
    .l2_rx_data   (l2_rx_data),
    .l2_rx_credit (l2_rx_credit),
    .slice_valid  (link_rx_valid),
    .slice_data   (link_rx_data),
    .slice_credit (link_rx_credit)
  );

endmodule
