module memory_models_tb;

  localparam int RANDOM_CYCLES = 4000;

  logic clk;
  logic scan_en;

  // SINGLE-PORT STIMULUS
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [127:0] rdata_data;
  logic [63:0]  rdata_check;
  logic [255:0] rdata_tag;

  // REGISTER FILE STIMULUS
  logic         wen;
  logic         ren;
  logic [6:0]   waddr;
  logic [6:0]   raddr;
  logic [63:0]  rf_wdata;
  logic [63:0]  rdata_rf;

  slc_sram_256x128 u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[127:0]),
    .rdata   (rdata_data)
  );

  slc_sram_256x64 u_check (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[63:0]),
    .rdata   (rdata_check)
  );

  slc_sram_64x256 u_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr[5:0]),
    .wdata   (wdata),
    .rdata   (rdata_tag)
  );

  slc_regfile_128x64 u_rf (
    .wclk    (clk),
    .rclk    (clk),
    .scan_en (scan_en),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (rf_wdata),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata_rf)
  );

  // REFERENCE
  logic [127:0] ref_data  [256];
  logic [63:0]  ref_check [256];
  logic [255:0] ref_tag   [64];
  logic [63:0]  ref_rf    [128];

  logic [127:0] expect_data;
  logic [63:0]  expect_check;
  logic [255:0] expect_tag;
  logic [63:0]  expect_rf;
  logic         known;
  logic         rf_known;

  int misses;
  int reads;
  int rf_reads;

  task automatic miss(input string what);
    misses++;
    if (misses <= 20) begin
      $display("MISS at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Inputs change at the falling edge. The reference takes the rising edge,
  // and outputs are compared at the following falling edge, so every read is
  // checked in the cycle after it and rdata holds through cycles without one.
  always @(posedge clk) begin
    if (ce && !scan_en) begin
      expect_data  <= ref_data[addr];
      expect_check <= ref_check[addr];
      expect_tag   <= ref_tag[addr[5:0]];
      if (we) begin
        ref_data[addr]       <= wdata[127:0];
        ref_check[addr]      <= wdata[63:0];
        ref_tag[addr[5:0]]   <= wdata;
      end
    end
    if (ren && !scan_en) begin
      expect_rf <= ref_rf[raddr];
    end
    if (wen && !scan_en) begin
      ref_rf[waddr] <= rf_wdata;
    end
  end

  always begin
    @(negedge clk);
    if (known) begin
      reads++;
      if (rdata_data !== expect_data) begin
        miss($sformatf("256x128 row %0d read %h, expected %h", addr, rdata_data, expect_data));
      end
      if (rdata_check !== expect_check) begin
        miss($sformatf("256x64 read %h, expected %h", rdata_check, expect_check));
      end
      if (rdata_tag !== expect_tag) begin
        miss($sformatf("64x256 read %h, expected %h", rdata_tag, expect_tag));
      end
    end
    if (rf_known) begin
      rf_reads++;
      if (rdata_rf !== expect_rf) begin
        miss($sformatf("128x64 read %h, expected %h", rdata_rf, expect_rf));
      end
    end
  end

  task automatic idle();
    ce       = 1'b0;
    we       = 1'b0;
    wen      = 1'b0;
    ren      = 1'b0;
    scan_en  = 1'b0;
  endtask

  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic single_port(input logic write, input logic [7:0] row, input logic [255:0] value);
    ce    = 1'b1;
    we    = write;
    addr  = row;
    wdata = value;
    cycle();
    idle();
  endtask

  task automatic regfile(input logic write, input logic read, input logic [6:0] write_row, input logic [6:0] read_row, input logic [63:0] value);
    wen      = write;
    ren      = read;
    waddr    = write_row;
    raddr    = read_row;
    rf_wdata = value;
    cycle();
    idle();
  endtask

  // SEQUENCE
  initial begin
    misses   = 0;
    reads    = 0;
    rf_reads = 0;
    known    = 1'b0;
    rf_known = 1'b0;
    addr     = 8'd0;
    wdata    = '0;
    waddr    = 7'd0;
    raddr    = 7'd0;
    rf_wdata = '0;
    idle();
    cycle();

    // Fill every row so that no comparison meets an unwritten word.
    for (int row = 0; row < 256; row++) begin
      single_port(1'b1, row[7:0], random_word());
    end
    for (int row = 0; row < 128; row++) begin
      regfile(1'b1, 1'b0, row[6:0], 7'd0, {$urandom, $urandom});
    end
    single_port(1'b0, 8'd0, '0);
    regfile(1'b0, 1'b1, 7'd0, 7'd0, '0);
    known    = 1'b1;
    rf_known = 1'b1;

    // Overwrite with fewer ones
    single_port(1'b1, 8'd17, {256{1'b1}});
    single_port(1'b1, 8'd17, {64{4'h5}});
    single_port(1'b0, 8'd17, '0);
    if (rdata_data !== {32{4'h5}} || rdata_check !== {16{4'h5}} || rdata_tag !== {64{4'h5}}) begin
      miss("single-port overwrite with fewer ones");
    end
    regfile(1'b1, 1'b0, 7'd9, 7'd0, {64{1'b1}});
    regfile(1'b1, 1'b0, 7'd9, 7'd0, {16{4'ha}});
    regfile(1'b0, 1'b1, 7'd0, 7'd9, '0);
    if (rdata_rf !== {16{4'ha}}) begin
      miss("register file overwrite with fewer ones");
    end

    // Read during write returns the old word
    single_port(1'b1, 8'd33, {256{1'b1}});
    single_port(1'b1, 8'd33, '0);
    if (rdata_data !== {128{1'b1}}) begin
      miss("single-port read during write");
    end
    regfile(1'b1, 1'b0, 7'd44, 7'd0, {64{1'b1}});
    regfile(1'b1, 1'b1, 7'd44, 7'd44, '0);
    if (rdata_rf !== {64{1'b1}}) begin
      miss("register file read during write");
    end

    // Neither chip enable low nor scan enable high writes
    ce    = 1'b0;
    we    = 1'b1;
    addr  = 8'd33;
    wdata = {256{1'b1}};
    cycle();
    ce      = 1'b1;
    scan_en = 1'b1;
    cycle();
    idle();
    wen      = 1'b1;
    scan_en  = 1'b1;
    waddr    = 7'd44;
    rf_wdata = {64{1'b1}};
    cycle();
    idle();
    single_port(1'b0, 8'd33, '0);
    regfile(1'b0, 1'b1, 7'd0, 7'd44, '0);
    if (rdata_data !== '0 || rdata_rf !== '0) begin
      miss("write with chip enable low or in scan shift");
    end

    // Random traffic against the reference
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      ce       = $urandom_range(3) != 0;
      we       = 1'($urandom_range(1));
      addr     = 8'($urandom_range(255));
      wdata    = random_word();
      scan_en  = $urandom_range(15) == 0;
      wen      = 1'($urandom_range(1));
      ren      = 1'($urandom_range(1));
      waddr    = 7'($urandom_range(127));
      raddr    = $urandom_range(3) == 0 ? waddr : 7'($urandom_range(127));
      rf_wdata = {$urandom, $urandom};
      cycle();
    end
    idle();
    cycle();

    $display("%0d single-port and %0d register file comparisons, %0d misses", reads, rf_reads, misses);
    if (misses == 0 && reads > RANDOM_CYCLES) begin
      $display("MEMORY MODEL TEST PASS");
    end else begin
      $display("MEMORY MODEL TEST FAIL");
    end
    $finish;
  end

endmodule
