// Proof harness showing that each capture of the table handshake is one accepted transfer, whole, under any reset.
module slc_table_sync_props #(
  parameter int FABRIC_RESET_EDGES = 8,
  parameter int CACHE_RESET_EDGES  = 32
) (
  input logic        fabric_tick,
  input logic        cache_tick,
  input logic        rst_fabric_raw_n,
  input logic        rst_cache_raw_n,
  input logic        fabric_valid,
  input logic [1:0]  fabric_kind,
  input logic [4:0]  fabric_addr,
  input logic [95:0] fabric_data,
  input logic        cache_table_loaded,
  input logic        cache_error,
  input logic [31:0] cache_rdata
);

  // CLOCKS
  // Each clock advances on its own free input, within the ratio assumed below.
  reg fabric_clk = 1'b0;
  reg cache_clk = 1'b0;

  always @($global_clock) begin
    if (fabric_tick) fabric_clk <= !fabric_clk;
    if (cache_tick) cache_clk <= !cache_clk;
  end

  // PREVIOUS STEP
  // Flops update at the step where their clock has risen, from the values of the step before.
  reg        fabric_clk_q = 1'b0;
  reg        cache_clk_q = 1'b0;
  reg        fabric_accept_q;
  reg        fabric_done_q;
  reg        fabric_error_q;
  reg        fabric_rst_n_q;
  reg [31:0] fabric_rdata_q;
  reg [1:0]  fabric_kind_q;
  reg [4:0]  fabric_addr_q;
  reg [95:0] fabric_data_q;
  reg        fabric_valid_q;
  reg        cache_valid_q;
  reg        cache_rst_n_q;
  reg [1:0]  cache_kind_q;
  reg [4:0]  cache_addr_q;
  reg [95:0] cache_data_q;
  reg        cache_error_q;
  reg [31:0] cache_rdata_q;
  reg        cache_table_loaded_q;
  reg        rst_fabric_raw_n_q;
  reg        rst_cache_raw_n_q;
  reg [3:0]  fabric_reset_edges_q;
  reg [5:0]  cache_reset_edges_q;

  wire fabric_rose = fabric_clk && !fabric_clk_q;
  wire cache_rose = cache_clk && !cache_clk_q;

  // RESET SYNCHRONIZERS
  wire fabric_rst_n;
  wire cache_rst_n;

  slc_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (rst_fabric_raw_n),
    .test_mode (1'b0),
    .rst_out_n (fabric_rst_n)
  );

  slc_reset_sync u_cache_reset_sync (
    .clk       (cache_clk),
    .rst_in_n  (rst_cache_raw_n),
    .test_mode (1'b0),
    .rst_out_n (cache_rst_n)
  );

  // DESIGN
  wire        fabric_accept;
  wire        fabric_done;
  wire        fabric_error;
  wire [31:0] fabric_rdata;
  wire        fabric_cache_in_reset;
  wire        fabric_copy_needed;
  wire        cache_valid;
  wire [1:0]  cache_kind;
  wire [4:0]  cache_addr;
  wire [95:0] cache_data;

  slc_table_sync dut (
    .scan_en               (1'b0),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .fabric_valid          (fabric_valid),
    .fabric_kind           (fabric_kind),
    .fabric_addr           (fabric_addr),
    .fabric_data           (fabric_data),
    .fabric_accept         (fabric_accept),
    .fabric_done           (fabric_done),
    .fabric_error          (fabric_error),
    .fabric_rdata          (fabric_rdata),
    .fabric_cache_in_reset (fabric_cache_in_reset),
    .fabric_copy_needed    (fabric_copy_needed),
    .cache_clk             (cache_clk),
    .cache_rst_n           (cache_rst_n),
    .cache_table_loaded    (cache_table_loaded),
    .cache_valid           (cache_valid),
    .cache_kind            (cache_kind),
    .cache_addr            (cache_addr),
    .cache_data            (cache_data),
    .cache_error           (cache_error),
    .cache_rdata           (cache_rdata)
  );

  always @($global_clock) begin
    fabric_clk_q <= fabric_clk;
    cache_clk_q <= cache_clk;
    fabric_accept_q <= fabric_accept;
    fabric_done_q <= fabric_done;
    fabric_error_q <= fabric_error;
    fabric_rst_n_q <= fabric_rst_n;
    fabric_rdata_q <= fabric_rdata;
    fabric_kind_q <= fabric_kind;
    fabric_addr_q <= fabric_addr;
    fabric_data_q <= fabric_data;
    fabric_valid_q <= fabric_valid;
    cache_valid_q <= cache_valid;
    cache_rst_n_q <= cache_rst_n;
    cache_kind_q <= cache_kind;
    cache_addr_q <= cache_addr;
    cache_data_q <= cache_data;
    cache_error_q <= cache_error;
    cache_rdata_q <= cache_rdata;
    cache_table_loaded_q <= cache_table_loaded;
    rst_fabric_raw_n_q <= rst_fabric_raw_n;
    rst_cache_raw_n_q <= rst_cache_raw_n;
    fabric_reset_edges_q <= fabric_reset_edges;
    cache_reset_edges_q <= cache_reset_edges;
  end

  // ENVIRONMENT
  // Inputs of each domain change only at that domain's rising edge, as flop outputs do.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started && !fabric_rose) begin
      assume (fabric_valid == fabric_valid_q);
      assume (fabric_kind == fabric_kind_q);
      assume (fabric_addr == fabric_addr_q);
      assume (fabric_data == fabric_data_q);
    end
    if (started && !cache_rose) begin
      assume (cache_table_loaded == cache_table_loaded_q);
      assume (cache_error == cache_error_q);
      assume (cache_rdata == cache_rdata_q);
    end
  end

  // Both resets start asserted, may assert at any step, and are held for their minimum lengths
  // in rising edges of their own clocks.
  reg [3:0] fabric_reset_edges = 4'd0;
  reg [5:0] cache_reset_edges = 6'd0;

  always @($global_clock) begin
    if (rst_fabric_raw_n) fabric_reset_edges <= 4'd0;
    else if (fabric_rose && fabric_reset_edges != 4'd15) fabric_reset_edges <= fabric_reset_edges + 4'd1;
    if (rst_cache_raw_n) cache_reset_edges <= 6'd0;
    else if (cache_rose && cache_reset_edges != 6'd63) cache_reset_edges <= cache_reset_edges + 6'd1;
  end

  always @($global_clock) begin
    if (!started) begin
      assume (!rst_fabric_raw_n);
      assume (!rst_cache_raw_n);
    end else begin
      if (rst_fabric_raw_n && !rst_fabric_raw_n_q) assume (fabric_reset_edges_q >= 4'(FABRIC_RESET_EDGES));
      if (rst_cache_raw_n && !rst_cache_raw_n_q) assume (cache_reset_edges_q >= 6'(CACHE_RESET_EDGES));
    end
  end

  // Both clocks run, at about 1,066 and 400 MHz or at one rate in test mode, so two fabric rising
  // edges always have a cache rising edge between them, and four cache rising edges a fabric one.
  reg       fabric_edge_alone = 1'b0;
  reg [1:0] cache_edges_alone = 2'd0;

  always @($global_clock) begin
    if (cache_rose) fabric_edge_alone <= 1'b0;
    else if (fabric_rose) fabric_edge_alone <= 1'b1;
    if (fabric_rose) cache_edges_alone <= 2'd0;
    else if (cache_rose) cache_edges_alone <= cache_edges_alone + 2'd1;
    if (fabric_rose && !cache_rose) assume (!fabric_edge_alone);
    if (cache_rose && !fabric_rose) assume (cache_edges_alone != 2'd3);
  end

  // Flops start in any state, so the checks begin once each domain has had a rising edge in reset.
  reg fabric_armed = 1'b0;
  reg cache_armed = 1'b0;

  always @($global_clock) begin
    if (fabric_rose && !fabric_rst_n_q) fabric_armed <= 1'b1;
    if (cache_rose && !cache_rst_n_q) cache_armed <= 1'b1;
  end

  wire armed = fabric_armed && cache_armed;

  // REFERENCE OF ACCEPTED TRANSFERS
  reg        pending = 1'b0;
  reg        processed = 1'b0;
  reg [1:0]  expected_kind;
  reg [4:0]  expected_addr;
  reg [95:0] expected_data;
  reg        recorded_error;
  reg [31:0] recorded_rdata;

  wire launch = fabric_armed && fabric_rose && fabric_accept_q;
  wire consumed = cache_armed && cache_rose && cache_valid_q && cache_rst_n_q;

  always @($global_clock) begin
    if (launch) begin
      pending <= 1'b1;
      processed <= 1'b0;
      expected_kind <= fabric_kind_q;
      expected_addr <= fabric_addr_q;
      expected_data <= fabric_data_q;
    end else if (consumed) begin
      pending <= 1'b0;
      processed <= 1'b1;
      recorded_error <= cache_error_q;
      recorded_rdata <= cache_rdata_q;
    end
    // A cache reset ends every transfer accepted before or during it.
    if (!cache_rst_n) begin
      pending <= 1'b0;
    end
  end

  // PROPERTIES
  always @($global_clock) begin
    if (armed) begin
      // Every capture is a transfer that was accepted and not yet captured, with its whole payload.
      if (consumed) begin
        assert (pending);
        assert (cache_kind_q == expected_kind);
        assert (cache_addr_q == expected_addr);
        assert (cache_data_q == expected_data);
      end
      // OKAY reaches the fabric side only for a transfer that the cache side took, with its response.
      if (fabric_rose && fabric_done_q && fabric_rst_n_q && !fabric_error_q) begin
        assert (processed);
        assert (!recorded_error);
        assert (fabric_rdata_q == recorded_rdata);
      end
    end
  end

  // REACHABILITY
  always @($global_clock) begin
    if (armed) begin
      cover (consumed && expected_kind == 2'd2);
      cover (fabric_rose && fabric_done_q && !fabric_error_q);
      cover (consumed && !rst_fabric_raw_n);
    end
  end

endmodule

// Behaviour of the kit cells behind the wrappers, for the proof only.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = !A;
endmodule

module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
