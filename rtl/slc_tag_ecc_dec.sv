// Hsiao (46,39) SEC-DED decoder and corrector for a tag entry.
module slc_tag_ecc_dec (
  input  logic [38:0] data,
  input  logic [6:0]  check,
  output logic [38:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Must match the matrix in slc_tag_ecc_enc.
  localparam logic [272:0] ROW_MASK = {
    39'h3f69a46910,
    39'h5ed5525488,
    39'h5db2c93244,
    39'h6b8e388e22,
    39'h687e0781e1,
    39'h7001ff801f,
    39'h3000007fff
  };

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [38:0] data_flip;
  logic [6:0]  check_flip;
  logic        syndrome_nonzero;

  // SYNDROME
  slc_tag_ecc_enc u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // COLUMN MATCH
  for (genvar bit_index = 0; bit_index < 39; bit_index++) begin : g_data
    logic [6:0] column;

    for (genvar row = 0; row < 7; row++) begin : g_row
      assign column[row] = ROW_MASK[row * 39 + bit_index];
    end

    assign data_flip[bit_index] = (syndrome == column);
  end

  for (genvar row = 0; row < 7; row++) begin : g_check
    assign check_flip[row] = (syndrome == (7'd1 << row));
  end

  // FLAGS
  assign corrected        = data ^ data_flip;
  assign syndrome_nonzero = |syndrome;
  assign single_error     = |data_flip | |check_flip;

  // Any nonzero syndrome that is not a column, including odd codes that no
  // column uses, is reported as uncorrectable.
  assign double_error = syndrome_nonzero & ~single_error;

endmodule
