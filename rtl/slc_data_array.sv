// Data and check banks of the slice, with their port schedule, row forwarding and check-row write buffer.
module slc_data_array
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // STAGE 2 READ
  input  logic                      read_data,
  input  logic [WAY_BITS-1:0]       read_way,
  input  logic [7:0]                read_row,
  input  logic                      read_check,
  input  logic                      read_macro,
  input  logic [7:0]                read_check_addr,
  output logic                      read_conflict,

  // STAGE 4 WRITE
  input  logic                      write_data_en,
  input  logic [WAY_BITS-1:0]       write_way,
  input  logic [7:0]                write_row,
  input  logic [DATA_BITS-1:0]      write_data,
  input  logic                      write_check_en,
  input  logic                      write_check_store,
  input  logic                      write_macro,
  input  logic [7:0]                write_check_addr,
  input  logic [4*CHECK_BITS-1:0]   write_check,
  input  logic [4*CHECK_BITS-1:0]   write_fill_check,

  // STAGE 4 ROWS
  output logic [DATA_BITS-1:0]      current_data,
  output logic                      current_forwarded,
  output logic [CHECK_BITS-1:0]     current_syndrome,
  output logic [4*CHECK_BITS-1:0]   current_check_row
);

  localparam int CHECK_ROW_BITS = 4 * CHECK_BITS;

  logic [DATA_BITS-1:0]       data_rdata [WAYS];
  logic [CHECK_ROW_BITS-1:0]  check_rdata [2];
  logic                       same_data_write;

  // Check-row write buffer, one entry per check macro
  logic [1:0]                 buffer_valid;
  logic [7:0]                 buffer_addr [2];
  logic [CHECK_ROW_BITS-1:0]  buffer_row [2];
  logic                       buffer_hit;
  logic                       buffer_update;
  logic                       read_from_buffer;
  logic                       check_sram_read;
  logic                       check_sram_we;
  logic [7:0]                 check_sram_addr;
  logic [CHECK_ROW_BITS-1:0]  check_sram_data;

  // Stage 3
  logic [WAYS-1:0]            stage3_select;
  logic                       stage3_data_forward;
  logic                       stage3_data_read;
  logic [1:0]                 stage3_beat;
  logic [7:0]                 stage3_row;
  logic                       stage3_check_forward;
  logic                       stage3_check_buffer;
  logic                       stage3_check_read;
  logic                       stage3_macro;
  logic [7:0]                 stage3_check_addr;
  logic [DATA_BITS-1:0]       stage3_data;
  logic [CHECK_ROW_BITS-1:0]  stage3_check_row;
  logic [CHECK_BITS-1:0]      stage3_check;
  logic [CHECK_BITS-1:0]      stage3_expected;
  logic                       stage3_fill_forward;

  // Stage 4
  logic                       stage4_check_forward;
  logic                       stage4_data_forward;
  logic [DATA_BITS-1:0]       raw_data;
  logic [CHECK_BITS-1:0]      raw_syndrome;
  logic [CHECK_ROW_BITS-1:0]  raw_check_row;
  logic                       raw_clk;

  // Last writes
  logic [DATA_BITS-1:0]       last_data;
  logic [CHECK_ROW_BITS-1:0]  last_check_sram;
  logic [CHECK_ROW_BITS-1:0]  last_check_row;
  logic                       last_data_clk;
  logic                       last_check_sram_clk;
  logic                       last_check_row_clk;

  // ---------------------------------------------------------------------------
  // CHECK-ROW WRITE BUFFER
  // ---------------------------------------------------------------------------
  // The entry of a macro holds the newest value of one check row. A store
  // leaves its row there, and a store to another row moves the old one to the
  // macro in the write slot the store owns anyway. A fill or install writes a
  // whole row: into the entry when it holds that row, else to the macro. So
  // the four stores of a line read the check macro once and write it once.
  assign buffer_hit    = buffer_valid[write_macro] & (buffer_addr[write_macro] == write_check_addr);
  assign buffer_update = write_check_en & (buffer_hit | write_check_store);
  assign check_sram_we = write_check_en & ~buffer_hit & (~write_check_store | buffer_valid[write_macro]);

  always_comb begin
    if (write_check_store) begin
      check_sram_addr = buffer_addr[write_macro];
      check_sram_data = buffer_row[write_macro];
    end else begin
      check_sram_addr = write_check_addr;
      check_sram_data = write_fill_check;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_buffer
    logic                      update_here;
    logic                      buffer_clk;
    logic [7:0]                addr_q;
    logic [CHECK_ROW_BITS-1:0] row_q;

    assign update_here = buffer_update & (write_macro == 1'(m));

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_valid[m] <= 1'b0;
      end else if (update_here) begin
        buffer_valid[m] <= 1'b1;
      end
    end

    slc_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (update_here),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      addr_q <= write_check_addr;
      row_q  <= write_check;
    end

    assign buffer_addr[m] = addr_q;
    assign buffer_row[m]  = row_q;
  end

  // The macro never takes a store's own row, only the fill row or the row that
  // a store moves out of the entry, so the store merge ends at the entry.

  // A stage 2 read looks at the entry as the stage 4 update leaves it.
  always_comb begin
    if (buffer_update & (write_macro == read_macro)) begin
      read_from_buffer = read_check & (write_check_addr == read_check_addr);
    end else begin
      read_from_buffer = read_check & buffer_valid[read_macro] & (buffer_addr[read_macro] == read_check_addr);
    end
  end

  assign check_sram_read = read_check & ~read_from_buffer;

  // ---------------------------------------------------------------------------
  // PORT SCHEDULE
  // ---------------------------------------------------------------------------
  // The write of stage 4 has the macro. A stage 2 read of the same row is
  // served from that write one cycle later, and a read of another row of the
  // same macro is refused.
  assign same_data_write = read_data & write_data_en & (write_way == read_way);
  assign read_conflict   = (same_data_write & (write_row != read_row))
                         | (check_sram_read & check_sram_we & (write_macro == read_macro)
                            & (check_sram_addr != read_check_addr));

  for (genvar w = 0; w < WAYS; w++) begin : g_data
    logic write_here;
    logic read_here;

    assign write_here = write_data_en & (write_way == WAY_BITS'(w));
    assign read_here  = read_data & (read_way == WAY_BITS'(w));

    slc_sram_256x128 u_data_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_here | read_here),
      .we      (write_here),
      .addr    (write_here ? write_row : read_row),
      .wdata   (write_data),
      .rdata   (data_rdata[w])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_check
    logic write_here;
    logic read_here;

    assign write_here = check_sram_we & (write_macro == 1'(m));
    assign read_here  = check_sram_read & (read_macro == 1'(m));

    slc_sram_256x64 u_check_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_here | read_here),
      .we      (write_here),
      .addr    (write_here ? check_sram_addr : read_check_addr),
      .wdata   (check_sram_data),
      .rdata   (check_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // STAGE 3 SELECT
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_data_read     <= 1'b0;
      stage3_check_read    <= 1'b0;
      stage3_data_forward  <= 1'b0;
      stage3_check_forward <= 1'b0;
      stage3_check_buffer  <= 1'b0;
      stage3_select        <= '0;
    end else begin
      stage3_data_read     <= read_data;
      stage3_check_read    <= read_check;
      stage3_data_forward  <= same_data_write & (write_row == read_row);
      stage3_check_forward <= check_sram_read & check_sram_we & (write_macro == read_macro)
                            & (check_sram_addr == read_check_addr);
      stage3_check_buffer  <= read_from_buffer;
      stage3_select        <= read_data ? (WAYS'(1) << read_way) : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage3_beat       <= read_row[1:0];
    stage3_row        <= read_row;
    stage3_macro      <= read_macro;
    stage3_check_addr <= read_check_addr;
  end

  // READ DATA COLLECTION
  // The ways are placed in mirrored pairs (0 and 1 at the west end, 6 and 7
  // at the east end). Each pair's select is a kept module, so that it stays
  // in its pair's channel and one 128-bit bus climbs each channel. A flat
  // netlist joined ways of distant pairs in one gate, which pulled their read
  // data across the macros. The joins are kept modules too, and the
  // floorplan places them in the strip north of their pairs, so that the
  // chain runs along the strip and not across the macros.
  logic [DATA_BITS-1:0] pair_data [WAYS/2];
  logic [DATA_BITS-1:0] pair_chain [WAYS/2];

  for (genvar p = 0; p < WAYS / 2; p++) begin : g_pair
    slc_read_merge u_merge (
      .west_data   (data_rdata[2 * p]),
      .west_select (stage3_select[2 * p]),
      .east_data   (data_rdata[2 * p + 1]),
      .east_select (stage3_select[2 * p + 1]),
      .merged      (pair_data[p])
    );

    if (p == WAYS / 2 - 1) begin : g_end
      assign pair_chain[p] = pair_data[p];
    end else begin : g_chain
      slc_read_join u_join (
        .pair_data (pair_data[p]),
        .from_east (pair_chain[p + 1]),
        .joined    (pair_chain[p])
      );
    end
  end

  assign stage3_data = stage3_data_forward ? last_data : pair_chain[0];

  // A fill or install completion one slot ahead rewrites every beat of the
  // row, this beat included, so its row is taken before the syndrome. Only
  // the registered fill row is forwarded here, to keep the store merge out of
  // this path.
  assign stage3_fill_forward = stage3_check_read & write_check_en & ~write_check_store
                             & (write_macro == stage3_macro) & (write_check_addr == stage3_check_addr);

  always_comb begin
    if (stage3_fill_forward) begin
      stage3_check_row = write_fill_check;
    end else if (stage3_check_buffer) begin
      stage3_check_row = buffer_row[stage3_macro];
    end else if (stage3_check_forward) begin
      stage3_check_row = last_check_sram;
    end else if (stage3_macro) begin
      stage3_check_row = check_rdata[1];
    end else begin
      stage3_check_row = check_rdata[0];
    end
  end

  // SYNDROME
  // A data row written one slot ahead lands after this syndrome is formed.
  // Stage 4 takes the written row and judges the syndrome made here.
  assign stage3_check = stage3_check_row[stage3_beat * CHECK_BITS +: CHECK_BITS];

  for (genvar k = 0; k < 2; k++) begin : g_syndrome
    slc_ecc_enc u_encode (
      .data  (stage3_data[64 * k +: 64]),
      .check (stage3_expected[8 * k +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // STAGE 4 ROWS
  // ---------------------------------------------------------------------------
  // The data and check rows written one slot ahead land after this read, so
  // they are taken here.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_check_forward <= 1'b0;
      stage4_data_forward  <= 1'b0;
    end else begin
      stage4_check_forward <= stage3_check_read & write_check_en & (write_macro == stage3_macro)
                            & (write_check_addr == stage3_check_addr);
      stage4_data_forward  <= write_data_en & (|(stage3_select & (WAYS'(1) << write_way)))
                            & (write_row == stage3_row);
    end
  end

  slc_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (stage3_data_read | stage3_check_read),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data      <= stage3_data;
    raw_syndrome  <= stage3_expected ^ stage3_check;
    raw_check_row <= stage3_check_row;
  end

  assign current_data      = stage4_data_forward ? last_data : raw_data;
  assign current_forwarded = stage4_data_forward;
  assign current_syndrome  = raw_syndrome;
  assign current_check_row = stage4_check_forward ? last_check_row : raw_check_row;

  // ---------------------------------------------------------------------------
  // LAST WRITES
  // ---------------------------------------------------------------------------
  slc_clock_gate u_last_data_gate (
    .clk       (clk),
    .enable    (write_data_en),
    .scan_en   (scan_en),
    .gated_clk (last_data_clk)
  );

  always_ff @(posedge last_data_clk) begin
    last_data <= write_data;
  end

  slc_clock_gate u_last_check_sram_gate (
    .clk       (clk),
    .enable    (check_sram_we),
    .scan_en   (scan_en),
    .gated_clk (last_check_sram_clk)
  );

  always_ff @(posedge last_check_sram_clk) begin
    last_check_sram <= check_sram_data;
  end

  slc_clock_gate u_last_check_row_gate (
    .clk       (clk),
    .enable    (write_check_en),
    .scan_en   (scan_en),
    .gated_clk (last_check_row_clk)
  );

  always_ff @(posedge last_check_row_clk) begin
    last_check_row <= write_check;
  end

endmodule
