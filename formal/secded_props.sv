// Proof harness of the SEC-DED encoder and decoder.
module secded_props (
  input logic [63:0] data,
  input logic [71:0] error,                 // any pattern, for the codeword lemma
  input logic [6:0]  first,                 // error positions in the 72-bit word
  input logic [6:0]  second
);

  // CODE WORD
  logic [7:0]  check;
  logic [71:0] received;

  crd_secded_enc u_encoder (
    .data  (data),
    .check (check)
  );

  assign received = {check, data} ^ error;

  // CODEWORD LEMMA
  // Adding a code word to any received word changes neither flag, and the
  // correction mask stays the same. The classes below are then proved on the
  // error pattern alone, which stands for every code word plus that pattern.
  logic [63:0] received_corrected;
  logic        received_single;
  logic        received_double;
  logic [63:0] error_corrected;
  logic        error_single;
  logic        error_double;

  crd_secded_dec u_received (
    .data         (received[63:0]),
    .check        (received[71:64]),
    .corrected    (received_corrected),
    .single_error (received_single),
    .double_error (received_double)
  );

  crd_secded_dec u_error (
    .data         (error[63:0]),
    .check        (error[71:64]),
    .corrected    (error_corrected),
    .single_error (error_single),
    .double_error (error_double)
  );

  // ERROR CLASSES
  logic [71:0] single_pattern;
  logic [71:0] double_pattern;
  logic [63:0] clean_corrected;
  logic        clean_single;
  logic        clean_double;
  logic [63:0] single_corrected;
  logic        single_single;
  logic        single_double;
  logic [63:0] double_corrected;
  logic        double_single;
  logic        double_double;

  assign single_pattern = 72'd1 << first;
  assign double_pattern = single_pattern | (72'd1 << second);

  crd_secded_dec u_clean (
    .data         (64'd0),
    .check        (8'd0),
    .corrected    (clean_corrected),
    .single_error (clean_single),
    .double_error (clean_double)
  );

  crd_secded_dec u_single (
    .data         (single_pattern[63:0]),
    .check        (single_pattern[71:64]),
    .corrected    (single_corrected),
    .single_error (single_single),
    .double_error (single_double)
  );

  crd_secded_dec u_double (
    .data         (double_pattern[63:0]),
    .check        (double_pattern[71:64]),
    .corrected    (double_corrected),
    .single_error (double_single),
    .double_error (double_double)
  );

  // DATA DEPENDENCE
  logic [7:0] flipped_check;

  crd_secded_enc u_flipped (
    .data  (data ^ (64'd1 << first[5:0])),
    .check (flipped_check)
  );

  // PROPERTIES
  always_comb begin
    assume (first < 7'd72);
    assume (second < 7'd72);
    assume (first != second);

    assert (received_single == error_single);
    assert (received_double == error_double);
    assert ((received_corrected ^ received[63:0]) == (error_corrected ^ error[63:0]));

    assert (clean_corrected == 64'd0);
    assert (!clean_single);
    assert (!clean_double);

    assert (single_corrected == 64'd0);
    assert (single_single);
    assert (!single_double);

    assert (double_corrected == double_pattern[63:0]);
    assert (double_double);
    assert (!double_single);

    assert (flipped_check != check);
  end

endmodule
