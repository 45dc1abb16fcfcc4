// Hsiao (46,39) SEC-DED check-bit encoder for a tag entry.
module slc_tag_ecc_enc (
  input  logic [38:0] data,
  output logic [6:0]  check
);

  // Row r sits at bits 39r up and selects the data bits covered by check bit r.
  // Data bits 0 to 34 take the 35 weight-3 columns in increasing order and bits
  // 35 to 38 four weight-5 columns, which leaves row 0 with 17 bits and every
  // other row with 18.
  localparam logic [272:0] ROW_MASK = {
    39'h3f69a46910,
    39'h5ed5525488,
    39'h5db2c93244,
    39'h6b8e388e22,
    39'h687e0781e1,
    39'h7001ff801f,
    39'h3000007fff
  };

  for (genvar row = 0; row < 7; row++) begin : g_row
    assign check[row] = ^(data & ROW_MASK[row * 39 +: 39]);
  end

endmodule
