// SEC-DED check bits of one 64-bit word, extended Hamming (72,64).
module crd_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // CODE LAYOUT
  // Data bits take the Hamming positions 3 to 71 that are not powers of two,
  // in order (data[0] at 3, data[1] at 5, data[2] at 6, data[63] at 71).
  // check[k] for k = 0 to 6 sits at position 2^k and covers the positions
  // with bit k set. check[7] is the parity of all 71 other bits.
  function automatic logic [6:0][63:0] hamming_masks();
    logic [6:0][63:0] masks;
    int index;
    masks = '0;
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++) begin
          masks[k][index] = position[k];
        end
        index++;
      end
    end
    return masks;
  endfunction

  // Overall parity folded onto the data: a data bit in an odd number of
  // Hamming checks cancels out of check[7], so only even-weight positions stay.
  function automatic logic [63:0] parity_mask(input logic [6:0][63:0] masks);
    logic [63:0] mask;
    mask = '1;
    for (int k = 0; k < 7; k++) begin
      mask = mask ^ masks[k];
    end
    return mask;
  endfunction

  localparam logic [6:0][63:0] HAMMING_MASK = hamming_masks();
  localparam logic [63:0] PARITY_MASK = parity_mask(HAMMING_MASK);

  for (genvar k = 0; k < 7; k++) begin : g_check
    assign check[k] = ^(data & HAMMING_MASK[k]);
  end

  assign check[7] = ^(data & PARITY_MASK);

endmodule
