// Hsiao (72,64) SEC-DED decoder and corrector.
module slc_ecc_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Must match the matrix in slc_ecc_enc.
  localparam logic [511:0] ROW_MASK = {
    64'hf8ed348d221a4420,
    64'h7cdaaa4a91152210,
    64'h3eb65926488c9108,
    64'h1f71c711c4438884,
    64'h8f0fc0f03c207842,
    64'hc7003ff003e007c1,
    64'he300000fffe0003f,
    64'hf1000000001fffff
  };

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] data_flip;
  logic [7:0]  check_flip;
  logic        syndrome_nonzero;

  // SYNDROME
  slc_ecc_enc u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // COLUMN MATCH
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    logic [7:0] column;

    for (genvar row = 0; row < 8; row++) begin : g_row
      assign column[row] = ROW_MASK[row * 64 + bit_index];
    end

    assign data_flip[bit_index] = (syndrome == column);
  end

  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check_flip[row] = (syndrome == (8'd1 << row));
  end

  // FLAGS
  assign corrected        = data ^ data_flip;
  assign syndrome_nonzero = |syndrome;
  assign single_error     = |data_flip | |check_flip;

  // Any nonzero syndrome that is not a column, including odd codes that no
  // column uses, is reported as uncorrectable.
  assign double_error = syndrome_nonzero & ~single_error;

endmodule
