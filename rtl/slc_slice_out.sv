// Slice stage 4: data correction, store merge and check-bit update, and the response register.
module slc_slice_out
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // STAGE 3
  input  logic                      s3_response,
  input  logic [1:0]                s3_status,
  input  logic [2:0]                s3_dst,
  input  logic [ID_BITS-1:0]        s3_id,
  input  logic                      s3_read,
  input  logic                      s3_store,
  input  logic                      s3_fill_write,
  input  logic                      s3_fill_check,
  input  logic                      s3_swb,
  input  logic [WAY_BITS-1:0]       s3_way,
  input  logic [SET_BITS-1:0]       s3_set,
  input  logic [1:0]                s3_beat,
  input  logic [DATA_BITS-1:0]      s3_wdata,
  input  logic [STRB_BITS-1:0]      s3_wstrb,
  input  logic [4*CHECK_BITS-1:0]   s3_fill_check_row,

  // ERROR INJECTION
  input  logic                      inject_valid,
  input  logic                      inject_tag,
  input  logic                      inject_double,

  // STAGE 4 ROWS AND WRITE
  input  logic [DATA_BITS-1:0]      current_data,
  input  logic                      current_forwarded,
  input  logic [CHECK_BITS-1:0]     current_syndrome,
  input  logic [4*CHECK_BITS-1:0]   current_check_row,
  output logic                      write_data_en,
  output logic [WAY_BITS-1:0]       write_way,
  output logic [7:0]                write_row,
  output logic [DATA_BITS-1:0]      write_data,
  output logic                      write_check_en,
  output logic                      write_check_store,
  output logic                      write_macro,
  output logic [7:0]                write_check_addr,
  output logic [4*CHECK_BITS-1:0]   write_check,
  output logic [4*CHECK_BITS-1:0]   write_fill_check,
  output logic                      flip_next,

  // WRITEBACK BEAT (stage 4)
  output logic [DATA_BITS-1:0]      swb_corrected,
  output logic [CHECK_BITS-1:0]     swb_old_check,

  // RESPONSE
  output logic                      srsp_valid,
  output logic [2:0]                srsp_dst,
  output logic [ID_BITS-1:0]        srsp_id,
  output logic [1:0]                srsp_status,
  output logic [DATA_BITS-1:0]      srsp_data,
  output logic                      err_data_corrected,
  output logic                      err_data_uncorrected
);

  localparam int WORDS = DATA_BITS / 64;

  // STAGE 4 REGISTER
  logic                      s4_response;
  logic                      s4_read;
  logic                      s4_store;
  logic                      s4_fill_write;
  logic                      s4_fill_check;
  logic                      s4_swb;
  logic [1:0]                s4_status;
  logic [2:0]                s4_dst;
  logic [ID_BITS-1:0]        s4_id;
  logic [WAY_BITS-1:0]       s4_way;
  logic [SET_BITS-1:0]       s4_set;
  logic [1:0]                s4_beat;
  logic [DATA_BITS-1:0]      s4_wdata;
  logic [STRB_BITS-1:0]      s4_wstrb;
  logic [4*CHECK_BITS-1:0]   s4_fill_check_row;
  logic                      stage_clk;

  // CORRECTION AND MERGE
  logic [CHECK_BITS-1:0]     old_check;
  logic [CHECK_BITS-1:0]     new_check;
  logic [DATA_BITS-1:0]      corrected;
  logic [DATA_BITS-1:0]      merged;
  logic [WORDS-1:0]          single_error;
  logic [WORDS-1:0]          double_error;
  logic [WORDS-1:0]          word_full;
  logic                      read_single;
  logic                      read_double;
  logic                      store_single;
  logic                      store_double;
  logic [4*CHECK_BITS-1:0]   store_check_row;
  logic [WORDS-1:0]          last_partial;      // words of the last row written that a store did not fill

  // INJECTION
  logic                      inject_seen;
  logic                      inject_data;
  logic                      inject_data_double;
  logic                      armed;
  logic                      armed_double;
  logic [DATA_BITS-1:0]      flip;

  // RESPONSE
  logic [1:0]                status;
  logic                      response_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_response   <= 1'b0;
      s4_read       <= 1'b0;
      s4_store      <= 1'b0;
      s4_fill_write <= 1'b0;
      s4_fill_check <= 1'b0;
      s4_swb        <= 1'b0;
    end else begin
      s4_response   <= s3_response;
      s4_read       <= s3_read;
      s4_store      <= s3_store;
      s4_fill_write <= s3_fill_write;
      s4_fill_check <= s3_fill_check;
      s4_swb        <= s3_swb;
    end
  end

  slc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (s3_response | s3_swb),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s4_status         <= s3_status;
    s4_dst            <= s3_dst;
    s4_id             <= s3_id;
    s4_way            <= s3_way;
    s4_set            <= s3_set;
    s4_beat           <= s3_beat;
    s4_wdata          <= s3_wdata;
    s4_wstrb          <= s3_wstrb;
    s4_fill_check_row <= s3_fill_check_row;
  end

  // WORD CORRECTION
  // The syndrome comes from stage 3. Decoding it as the syndrome of an all-zero
  // word gives the error vector, which is added to the raw word.
  //
  // A row written by the slot one ahead arrives as written, but with the
  // syndrome of the row as that slot found it. The written word is clean,
  // except where a store kept a double-bit error, and there that syndrome is
  // still the one stored. So only a double-bit error in a word the store did
  // not fill is taken from it.
  //
  // A partial store merges its bytes into the raw word and encodes that. A
  // single-bit error in a byte that the store keeps is then fixed in the data,
  // and since the code is linear its syndrome, which equals the check bits of
  // that one bit, is added to the new check bits.
  assign old_check = current_check_row[s4_beat * CHECK_BITS +: CHECK_BITS];

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic [63:0] raw;
    logic [63:0] decoded;
    logic        decoded_single;
    logic        decoded_double;
    logic [63:0] keep;
    logic [63:0] fix_mask;
    logic [63:0] merged_raw;
    logic [63:0] row_word;
    logic [63:0] fix;
    logic [7:0]  merged_check;

    assign raw = current_data[64 * k +: 64];

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign keep[8 * b +: 8] = {8{~s4_wstrb[8 * k + b]}};
    end

    slc_ecc_dec u_decode (
      .data         (64'd0),
      .check        (current_syndrome[8 * k +: 8]),
      .corrected    (decoded),
      .single_error (decoded_single),
      .double_error (decoded_double)
    );

    assign single_error[k] = decoded_single & ~current_forwarded;
    assign double_error[k] = decoded_double & (~current_forwarded | last_partial[k]);

    // The forward and the choice of a store over a fill are joined with the
    // strobes ahead of the decoder's output, so the path from the syndrome to
    // the write data keeps a single select.
    assign fix_mask                = keep & {64{s4_store & ~current_forwarded}};
    assign corrected[64 * k +: 64] = current_forwarded ? raw : (raw ^ decoded);
    assign merged_raw              = (s4_wdata[64 * k +: 64] & ~keep) | (raw & keep);
    assign row_word                = s4_store ? merged_raw : s4_wdata[64 * k +: 64];
    assign fix                     = decoded & fix_mask;

    slc_ecc_enc u_merged_encode (
      .data  (merged_raw),
      .check (merged_check)
    );

    // A double-bit error is kept rather than written over: the old syndrome
    // goes into the new check bits, so the word still reads as uncorrectable.
    assign merged[64 * k +: 64]  = (row_word & ~fix_mask) | ((raw ^ decoded) & fix_mask);
    assign new_check[8 * k +: 8] = merged_check
                                 ^ (((|fix) | (double_error[k] & ~word_full[k])) ? current_syndrome[8 * k +: 8] : 8'd0);
    assign word_full[k]          = &s4_wstrb[8 * k +: 8];
  end

  assign read_single  = |single_error;
  assign read_double  = |double_error;
  assign store_single = |(single_error & ~word_full);
  assign store_double = |(double_error & ~word_full);

  // STORE MERGE
  // The new check bits go into their beat's lane through one constant select
  // per beat. Yosys reads a write through a variable part-select as a select
  // at a negative offset, which Verilator evaluates wrongly in the emitted
  // Verilog, so the mutant bench lost the check bits of beats 1 to 3.
  always_comb begin
    store_check_row = current_check_row;
    for (int b = 0; b < BEATS; b++) begin
      if (s4_beat == 2'(b)) begin
        store_check_row[b * CHECK_BITS +: CHECK_BITS] = new_check;
      end
    end
  end

  // ERROR INJECTION
  // The slot one behind a flipped write takes its row without the flip's
  // syndrome, so its commit is refused instead (flip_next). The pulse arms a
  // cycle late, so that the commit learns from registers alone whether the
  // next row written carries a flip.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_seen <= 1'b0;
      inject_data <= 1'b0;
    end else begin
      inject_seen <= inject_valid;
      inject_data <= inject_valid & ~inject_tag;
    end
    inject_data_double <= inject_double;
  end

  // An INJECT of either kind replaces the one armed in the slice.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed        <= 1'b0;
      armed_double <= 1'b0;
    end else if (inject_seen) begin
      armed        <= inject_data;
      armed_double <= inject_data_double;
    end else if (write_data_en) begin
      armed <= 1'b0;
    end
  end

  assign flip_next = inject_data | (armed & ~write_data_en);

  always_ff @(posedge clk) begin
    if (write_data_en) begin
      last_partial <= {WORDS{s4_store}} & ~word_full;
    end
  end

  assign flip = armed ? DATA_BITS'({armed_double, 1'b1}) : '0;

  // ROW WRITE
  assign write_data_en    = s4_store | s4_fill_write;
  assign write_way        = s4_way;
  assign write_row        = {s4_set, s4_beat};
  assign write_data       = merged ^ flip;
  assign write_check_en   = s4_store | s4_fill_check;
  assign write_check_store = s4_store;
  assign write_macro      = s4_way[2];
  assign write_check_addr = {s4_set, s4_way[1:0]};
  assign write_check      = s4_store ? store_check_row : s4_fill_check_row;
  assign write_fill_check = s4_fill_check_row;

  // A line leaving the slice carries corrected data with its stored check
  // bits, which still match it. A word with a double-bit error leaves as read.
  assign swb_corrected = corrected;
  assign swb_old_check = old_check;

  // RESPONSE REGISTER
  always_comb begin
    status = s4_status;
    if ((s4_read & read_double) | (s4_store & store_double)) begin
      status = ST_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      srsp_valid           <= 1'b0;
      err_data_corrected   <= 1'b0;
      err_data_uncorrected <= 1'b0;
    end else begin
      srsp_valid           <= s4_response;
      err_data_corrected   <= ((s4_read | s4_swb) & read_single & ~read_double) | (s4_store & store_single & ~store_double);
      err_data_uncorrected <= ((s4_read | s4_swb) & read_double) | (s4_store & store_double);
    end
  end

  slc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (s4_response),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    srsp_dst    <= s4_dst;
    srsp_id     <= s4_id;
    srsp_status <= status;
    srsp_data   <= s4_read ? corrected : '0;
  end

endmodule
