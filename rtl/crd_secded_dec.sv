// SEC-DED check and correction of one 64-bit word, extended Hamming (72,64).
module crd_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of each data bit, as laid out in crd_secded_enc
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITION = data_positions();

  // SYNDROME
  // The overall parity is taken straight over the 72 received bits, which is
  // shallower than going through the recomputed check[7].
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] syndrome;
  logic       parity_error;
  logic       outside;                      // syndrome past position 71

  crd_secded_enc u_encoder (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check[6:0] ^ expected[6:0];
  assign parity_error = ^{data, check};
  assign outside = syndrome[6] & (syndrome[5:3] != 3'd0);

  // FLAGS
  // An odd parity error whose syndrome points past the word comes from three
  // or more errors, so it is reported as uncorrectable.
  assign single_error = parity_error & ~outside;
  assign double_error = parity_error ? outside : (syndrome != 7'd0);

  // CORRECTION
  for (genvar i = 0; i < 64; i++) begin : g_correct
    assign corrected[i] = data[i] ^ (parity_error & (syndrome == POSITION[i]));
  end

endmodule
