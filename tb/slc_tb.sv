`timescale 1ns/1ps
module slc_tb;

  import slc_pkg::*;
  import slc_model::*;
  import slc_tb_pkg::*;

  // CLOCKS
  real cache_period  = 0.938;
  real fabric_period = 2.5;
  real test_period   = 2.0;
  bit  test_clock_on = 1'b0;

  logic clk_cache  = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_test   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", cache_period)) begin
      cache_period = 0.938;
    end
    forever begin
      #(cache_period / 2.0) clk_cache = ~clk_cache;
    end
  end

  // The fabric clock starts a third of a cycle late so that its edges never meet the cache clock's.
  initial begin
    #(fabric_period / 3.0);
    forever begin
      #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
    end
  end

  always begin
    #(test_period / 2.0);
    clk_test = test_clock_on ? ~clk_test : 1'b0;
  end

  always @(negedge clk_cache) begin
    cycle = cycle + 1;
  end

  // RESETS AND TEST
  // Both resets start released and are asserted by the run's first step, so
  // that the synchronizers see an edge from any start state.
  logic       rst_cache_n  = 1'b1;
  logic       rst_fabric_n = 1'b1;
  logic       test_mode    = 1'b0;
  logic       scan_en      = 1'b0;
  logic [7:0] scan_in      = '0;
  logic [7:0] scan_out;

  always @(negedge clk_test) begin
    if (test_mode) begin
      scan_in <= 8'(bench::random_next());
    end
  end

  // DUT SIGNALS
  logic         req_valid [NUM_PORTS];
  logic         req_ready [NUM_PORTS];
  logic [2:0]   req_op    [NUM_PORTS];
  logic [39:0]  req_addr  [NUM_PORTS];
  logic [2:0]   req_class [NUM_PORTS];
  logic [5:0]   req_id    [NUM_PORTS];
  logic [127:0] req_wdata [NUM_PORTS];
  logic [15:0]  req_wstrb [NUM_PORTS];
  logic         rsp_valid  [NUM_PORTS];
  logic         rsp_ready  [NUM_PORTS];
  logic [5:0]   rsp_id     [NUM_PORTS];
  logic [1:0]   rsp_status [NUM_PORTS];
  logic [127:0] rsp_data   [NUM_PORTS];

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [4:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [4:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // A single subordinate, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // DESIGN
  slc_top dut (
    .req0_valid (req_valid[0]), .req0_ready (req_ready[0]), .req0_op (req_op[0]), .req0_addr (req_addr[0]),
    .req0_class (req_class[0]), .req0_id (req_id[0]), .req0_wdata (req_wdata[0]), .req0_wstrb (req_wstrb[0]),
    .rsp0_valid (rsp_valid[0]), .rsp0_ready (rsp_ready[0]), .rsp0_id (rsp_id[0]), .rsp0_status (rsp_status[0]),
    .rsp0_data (rsp_data[0]),
    .req1_valid (req_valid[1]), .req1_ready (req_ready[1]), .req1_op (req_op[1]), .req1_addr (req_addr[1]),
    .req1_class (req_class[1]), .req1_id (req_id[1]), .req1_wdata (req_wdata[1]), .req1_wstrb (req_wstrb[1]),
    .rsp1_valid (rsp_valid[1]), .rsp1_ready (rsp_ready[1]), .rsp1_id (rsp_id[1]), .rsp1_status (rsp_status[1]),
    .rsp1_data (rsp_data[1]),
    .req2_valid (req_valid[2]), .req2_ready (req_ready[2]), .req2_op (req_op[2]), .req2_addr (req_addr[2]),
    .req2_class (req_class[2]), .req2_id (req_id[2]), .req2_wdata (req_wdata[2]), .req2_wstrb (req_wstrb[2]),
    .rsp2_valid (rsp_valid[2]), .rsp2_ready (rsp_ready[2]), .rsp2_id (rsp_id[2]), .rsp2_status (rsp_status[2]),
    .rsp2_data (rsp_data[2]),
    .req3_valid (req_valid[3]), .req3_ready (req_ready[3]), .req3_op (req_op[3]), .req3_addr (req_addr[3]),
    .req3_class (req_class[3]), .req3_id (req_id[3]), .req3_wdata (req_wdata[3]), .req3_wstrb (req_wstrb[3]),
    .rsp3_valid (rsp_valid[3]), .rsp3_ready (rsp_ready[3]), .rsp3_id (rsp_id[3]), .rsp3_status (rsp_status[3]),
    .rsp3_data (rsp_data[3]),
    .m_axi_awvalid (m_axi_awvalid), .m_axi_awready (m_axi_awready), .m_axi_awid (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen), .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst), .m_axi_awcache (m_axi_awcache), .m_axi_awprot (m_axi_awprot),
    .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (m_axi_wready), .m_axi_wdata (m_axi_wdata),
    .m_axi_wstrb (m_axi_wstrb), .m_axi_wlast (m_axi_wlast),
    .m_axi_bvalid (m_axi_bvalid), .m_axi_bready (m_axi_bready), .m_axi_bid (m_axi_bid), .m_axi_bresp (m_axi_bresp),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hburst (ahb_hburst), .ahb_hprot (ahb_hprot), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
    .clk_cache (clk_cache), .rst_cache_n (rst_cache_n), .clk_fabric (clk_fabric), .rst_fabric_n (rst_fabric_n),
    .clk_test (clk_test)
  );

  // REQUESTERS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    slc_tb_requester #(.PORT(p)) u_requester (
      .clk        (clk_cache),
      .rst_n      (rst_cache_n),
      .test_mode  (test_mode),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_op     (req_op[p]),
      .req_addr   (req_addr[p]),
      .req_class  (req_class[p]),
      .req_id     (req_id[p]),
      .req_wdata  (req_wdata[p]),
      .req_wstrb  (req_wstrb[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_ready  (rsp_ready[p]),
      .rsp_id     (rsp_id[p]),
      .rsp_status (rsp_status[p]),
      .rsp_data   (rsp_data[p])
    );
  end

  // MEMORY
  slc_tb_axi u_memory (
    .clk     (clk_cache),
    .rst_n   (rst_cache_n),
    .test_mode (test_mode),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  // REGISTER BUS
  slc_tb_ahb u_register_bus (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .test_mode (test_mode),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  slc_tb_watchdog u_watchdog (
    .clk (clk_cache)
  );

  // PORT CLOSURE
  // While set, no port may take a request (a cache reset waits for the fabric domain's reset to end).
  bit ports_must_stay_closed = 1'b0;

  always @(posedge clk_cache) begin
    if (ports_must_stay_closed) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          bench::fail($sformatf("port %0d opened before the class table could be copied", p));
        end
      end
    end
  end

  // OUTPUTS UNDER RESET
  // The drivers' own checks start at the third edge of a reset, which a start from a random state
  // needs. Where a case asks for it, the outputs that the Resets table fixes are judged from the
  // first edge after each assertion.
  int cache_reset_edge  = 0;
  int fabric_reset_edge = 0;

  always @(posedge clk_cache) begin
    if (rst_cache_n || test_mode) begin
      cache_reset_edge = 0;
    end else begin
      cache_reset_edge = cache_reset_edge + 1;
      if (reset_outputs_checked) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (req_ready[p] && req_valid[p]) begin
            bench::fail($sformatf("req%0d_ready high at edge %0d of a cache reset, request taken", p, cache_reset_edge));
          end else if (req_ready[p]) begin
            bench::fail($sformatf("req%0d_ready high at edge %0d of a cache reset", p, cache_reset_edge));
          end
          if (rsp_valid[p] && rsp_ready[p]) begin
            bench::fail($sformatf("rsp%0d_valid high at edge %0d of a cache reset, response handed over", p,
                                  cache_reset_edge));
          end else if (rsp_valid[p]) begin
            bench::fail($sformatf("rsp%0d_valid high at edge %0d of a cache reset", p, cache_reset_edge));
          end
        end
        if (m_axi_awvalid) begin
          bench::fail($sformatf("m_axi_awvalid high at edge %0d of a cache reset", cache_reset_edge));
        end
        if (m_axi_wvalid) begin
          bench::fail($sformatf("m_axi_wvalid high at edge %0d of a cache reset", cache_reset_edge));
        end
        if (m_axi_bready) begin
          bench::fail($sformatf("m_axi_bready high at edge %0d of a cache reset", cache_reset_edge));
        end
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (rst_fabric_n || test_mode) begin
      fabric_reset_edge = 0;
    end else begin
      fabric_reset_edge = fabric_reset_edge + 1;
      if (reset_outputs_checked) begin
        if (ahb_hresp) begin
          bench::fail($sformatf("ahb_hresp ERROR at edge %0d of a fabric reset", fabric_reset_edge));
        end
        if (ahb_hreadyout) begin
          bench::fail($sformatf("ahb_hreadyout high at edge %0d of a fabric reset", fabric_reset_edge));
        end
      end
    end
  end

  `include "slc_tb_tasks.svh"
  `include "slc_tb_tests.svh"
  `include "slc_tb_register_tests.svh"
  `include "slc_tb_set_tests.svh"
  `include "slc_tb_progress_tests.svh"

  // RUN
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    bench::random_seed(seed);
    model::table_reset_shadow();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      active_base[c] = shadow_base[c];
      active_log2[c] = shadow_log2[c];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      open_txns[p] = 0;
      accepted[p] = 0;
      answered[p] = 0;
      answered_ok[p] = 0;
      retries_seen[p] = 0;
      fill_retries[p] = 0;
      misses_seen[p] = 0;
      errors_seen[p] = 0;
    end
    $display("NOTE test %s seed %0d cache period %0.3f ns", test_name, seed, cache_period);

    start_run();
    case (test_name)
      "workload": test_workload();
      "axi":      test_axi();
      "forward":  test_forward();
      "latency":  test_latency();
      "remap":    test_remap();
      "fill":     test_fill();
      "ecc":      test_ecc();
      "reset":    test_reset();
      "scan":     test_scan();
      "random":   test_random();
      "every_set": test_every_set();
      "waiting":  test_waiting();
      default:    bench::fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
