// Coverage merge of one pixel into its eight fragment indices
module slice_merge_pixel (
  input  logic [23:0] old_index,
  input  logic        old_zero,
  input  logic        old_expanded,
  input  logic [7:0]  coverage,
  output logic [23:0] new_index,
  output logic [7:0]  used,
  output logic [2:0]  fragment,
  output logic        written,
  output logic        full,
  output logic        new_zero,
  output logic        new_expanded,
  output logic        layout_change
);

  logic [7:0] kept;
  logic [7:0] free;

  assign written = |coverage;
  assign full = &coverage;

  // indices kept by uncovered samples, index 0 alone for a pixel never written
  always_comb begin
    kept = 8'h00;
    for (int s = 0; s < 8; s++) begin
      if (!coverage[s])
        kept[old_zero ? 3'd0 : old_index[3*s +: 3]] = 1'b1;
    end
  end

  assign used = (written && !full) ? kept : 8'h00;

  // lowest free index
  // At most seven samples are uncovered, so an index is always free.
  assign free = ~used;

  always_comb begin
    fragment = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (free[i])
        fragment = 3'(i);
    end
  end

  // new indices
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (coverage[s])
        new_index[3*s +: 3] = fragment;
      else if (written && old_zero)
        new_index[3*s +: 3] = 3'd0;
      else
        new_index[3*s +: 3] = old_index[3*s +: 3];
    end
  end

  assign new_zero = old_zero && !written;
  assign new_expanded = written ? (|used) : old_expanded;
  assign layout_change = written && (old_expanded != new_expanded);

endmodule
