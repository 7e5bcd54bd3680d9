// Transmit side of the L2 link, merging four slice ports into one 128-bit flit stream
// A message is taken whole from one slice before the next is started, and slices are served
// round robin at message boundaries. A slice's header beat becomes a header flit carrying the
// slice number, and its data beats are packed two to a flit, the earlier beat in the low half.
// A flit is sent only while a link credit is held.
module top_l2_transmit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   slice_valid,
  input  logic [255:0] slice_data,
  output logic [3:0]   slice_credit,

  output logic         l2_tx_valid,
  output logic [127:0] l2_tx_data,
  input  logic         l2_tx_credit,
  output logic         transmit_quiet
);

  localparam int LINK_CREDITS = 8;

  logic [3:0]   one_beat;
  logic [3:0]   two_beats;
  logic [63:0]  first_beat    [4];
  logic [63:0]  second_beat   [4];
  logic [1:0]   take          [4];

  logic         in_message;
  logic [1:0]   owner;
  logic [1:0]   flits_left;
  logic [1:0]   last_grant;
  logic [1:0]   grant;
  logic         grant_found;
  logic [1:0]   selected;
  logic [63:0]  selected_first;
  logic [63:0]  selected_second;
  logic [3:0]   link_credits;
  logic [3:0]   next_link_credits;
  logic         has_link_credit;
  logic         link_credit_return;
  logic         send_header;
  logic         send_data;
  logic         send;
  logic [127:0] flit;
  logic         flit_clk;

  // slice buffers
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    top_l2_transmit_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .beat_valid  (slice_valid[slice]),
      .beat_data   (slice_data[64*slice +: 64]),
      .beat_credit (slice_credit[slice]),
      .take        (take[slice]),
      .one_beat    (one_beat[slice]),
      .two_beats   (two_beats[slice]),
      .first_beat  (first_beat[slice]),
      .second_beat (second_beat[slice])
    );

    assign take[slice] = (send && selected == 2'(slice)) ? (in_message ? 2'd2 : 2'd1) : 2'd0;
  end

  // round robin from the slice after the last one served
  always_comb begin
    grant = last_grant;
    grant_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_found && one_beat[last_grant + 2'(step)]) begin
        grant = last_grant + 2'(step);
        grant_found = 1'b1;
      end
    end
  end

  // framing
  assign selected = in_message ? owner : grant;
  assign selected_first = first_beat[selected];
  assign selected_second = second_beat[selected];

  assign send_header = !in_message && grant_found && has_link_credit;
  assign send_data = in_message && two_beats[owner] && has_link_credit;
  assign send = send_header || send_data;

  assign flit = in_message ? {selected_second, selected_first}
                           : {selected_first[63:62], selected, selected_first[61:38], 100'd0};

  // a header of type 2 or 3 is followed by four data flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
      owner <= 2'd0;
      flits_left <= 2'd0;
      last_grant <= 2'd3;
    end else if (send_header) begin
      in_message <= selected_first[63];
      owner <= grant;
      flits_left <= 2'd3;
      last_grant <= grant;
    end else if (send_data) begin
      in_message <= flits_left != 2'd0;
      flits_left <= flits_left - 2'd1;
    end
  end

  // link credits
  assign next_link_credits = link_credits - 4'(send) + 4'(link_credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit_return <= 1'b0;
      link_credits <= 4'(LINK_CREDITS);
      has_link_credit <= 1'b1;
    end else begin
      link_credit_return <= l2_tx_credit;
      link_credits <= next_link_credits;
      has_link_credit <= next_link_credits != 4'd0;
    end
  end

  // flit register
  clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    l2_tx_data <= flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_tx_valid <= 1'b0;
    else
      l2_tx_valid <= send;
  end

  // link_credits never exceeds LINK_CREDITS = 8 (credit_bound), so bit 3 is set only when all 8 are held
  assign transmit_quiet = link_credits[3] && !in_message && one_beat == 4'd0 && slice_valid == 4'd0;

  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) link_credits <= 4'(LINK_CREDITS));

endmodule
