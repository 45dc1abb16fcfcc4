// Hsiao (72,64) SEC-DED check-bit encoder.
module slc_ecc_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Row r sits at bits 64r up and selects the data bits covered by check bit r.
  // Data bits 0 to 55 take the 56 weight-3 columns in increasing order and bits
  // 56 to 63 the eight rotations of 8'h1f, so each row covers exactly 26 bits.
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

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign check[row] = ^(data & ROW_MASK[row * 64 +: 64]);
  end

endmodule
