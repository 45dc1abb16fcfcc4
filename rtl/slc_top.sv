// Top level of the shared cache slice array, with the hub, the channels and four slices.
module slc_top
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  // REQUEST PORT 0
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [2:0]   req0_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  req0_addr,          // bits 3:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   req0_class,
  input  logic [5:0]   req0_id,
  input  logic [127:0] req0_wdata,
  input  logic [15:0]  req0_wstrb,

  // REQUEST PORT 1
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [2:0]   req1_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  req1_addr,          // bits 3:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   req1_class,
  input  logic [5:0]   req1_id,
  input  logic [127:0] req1_wdata,
  input  logic [15:0]  req1_wstrb,

  // REQUEST PORT 2
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [2:0]   req2_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  req2_addr,          // bits 3:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   req2_class,
  input  logic [5:0]   req2_id,
  input  logic [127:0] req2_wdata,
  input  logic [15:0]  req2_wstrb,

  // REQUEST PORT 3
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [2:0]   req3_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  req3_addr,          // bits 3:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   req3_class,
  input  logic [5:0]   req3_id,
  input  logic [127:0] req3_wdata,
  input  logic [15:0]  req3_wstrb,

  // RESPONSE PORT 0
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [5:0]   rsp0_id,
  output logic [1:0]   rsp0_status,
  output logic [127:0] rsp0_data,

  // RESPONSE PORT 1
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [5:0]   rsp1_id,
  output logic [1:0]   rsp1_status,
  output logic [127:0] rsp1_data,

  // RESPONSE PORT 2
  output logic         rsp2_valid,
  input  logic         rsp2_ready,
  output logic [5:0]   rsp2_id,
  output logic [1:0]   rsp2_status,
  output logic [127:0] rsp2_data,

  // RESPONSE PORT 3
  output logic         rsp3_valid,
  input  logic         rsp3_ready,
  output logic [5:0]   rsp3_id,
  output logic [1:0]   rsp3_status,
  output logic [127:0] rsp3_data,

  // MEMORY PORT
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [4:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [4:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,           // ignored, every beat is a single transfer
  input  logic [3:0]   ahb_hprot,            // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  // The assertions of the hub's units are off while test_mode is high: the
  // resets are released during shift, and shifted state is no state of the
  // protocol.
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,              // stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // CLOCKS AND RESETS
  input  logic         clk_cache,
  input  logic         rst_cache_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         clk_test
);

  // CLOCKS
  logic [4:0]            clk_slot;
  logic                  scan_enable;
  logic                  hub_clk;
  logic                  fabric_clk;
  logic [NUM_SLICES-1:0] slice_clk;

  slc_shift_clocks u_shift_clocks (
    .clk_test    (clk_test),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_slot    (clk_slot),
    .scan_enable (scan_enable)
  );

  slc_clock_mux u_hub_clock_mux (
    .clk0    (clk_cache),
    .clk1    (clk_slot[0]),
    .select  (test_mode),
    .clk_out (hub_clk)
  );

  slc_clock_mux u_fabric_clock_mux (
    .clk0    (clk_fabric),
    .clk1    (clk_slot[0]),
    .select  (test_mode),
    .clk_out (fabric_clk)
  );

  slc_clock_mux u_slice0_clock_mux (
    .clk0    (clk_cache),
    .clk1    (clk_slot[1]),
    .select  (test_mode),
    .clk_out (slice_clk[0])
  );

  slc_clock_mux u_slice1_clock_mux (
    .clk0    (clk_cache),
    .clk1    (clk_slot[2]),
    .select  (test_mode),
    .clk_out (slice_clk[1])
  );

  slc_clock_mux u_slice2_clock_mux (
    .clk0    (clk_cache),
    .clk1    (clk_slot[3]),
    .select  (test_mode),
    .clk_out (slice_clk[2])
  );

  slc_clock_mux u_slice3_clock_mux (
    .clk0    (clk_cache),
    .clk1    (clk_slot[4]),
    .select  (test_mode),
    .clk_out (slice_clk[3])
  );

  // RESETS
  // The hub takes the synchronized cache reset. The channels and slices take it
  // through the reset chain of the channels (see SWITCHES AND CHANNELS).
  logic                  cache_rst_n;
  logic                  fabric_rst_n;
  logic [NUM_SLICES-1:0] lane_rst_n;
  logic [NUM_SLICES-1:0] slice_rst_n;

  slc_reset_sync u_cache_reset_sync (
    .clk       (hub_clk),
    .rst_in_n  (rst_cache_n),
    .test_mode (test_mode),
    .rst_out_n (cache_rst_n)
  );

  slc_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // TEST
  // Scan insertion stitches the chains and drives scan_out, so until then the slice chains are left open.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SLICES-1:0][7:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // CLASS TABLE AND REGISTERS
  remap_table_t                        table_view;
  slice_config_t                       slice_config;
  logic                                ports_open;
  logic                                table_loaded;
  logic                                clear_broken;
  logic [NUM_SLICES-1:0]               inject_valid;
  logic                                inject_tag;
  logic                                inject_double;
  logic [NUM_SLICES-1:0]               walk_busy;
  logic [NUM_SLICES-1:0]               init_done;
  logic [NUM_SLICES-1:0]               init_done_hub;
  slice_errors_t [NUM_SLICES-1:0]      slice_errors;
  logic [NUM_COUNTERS-1:0][31:0]       counts;
  logic                                axi_error;

  logic        cache_xfer_valid;
  logic [1:0]  cache_xfer_kind;
  logic [4:0]  cache_xfer_addr;
  logic [95:0] cache_xfer_data;
  logic        cache_xfer_error;
  logic [31:0] cache_xfer_rdata;

  // The sweep flags of the far lanes are registered once more on their way
  // into the class table, because the wire from channel 1 takes most of a
  // cycle. The ports open a cycle later for it.
  always_ff @(posedge hub_clk) begin
    if (!cache_rst_n) begin
      init_done_hub <= '0;
    end else begin
      init_done_hub <= init_done;
    end
  end

  slc_class_table u_class_table (
    .clk           (hub_clk),
    .rst_n         (cache_rst_n),
    .xfer_valid    (cache_xfer_valid),
    .xfer_kind     (cache_xfer_kind),
    .xfer_addr     (cache_xfer_addr),
    .xfer_data     (cache_xfer_data),
    .xfer_error    (cache_xfer_error),
    .xfer_rdata    (cache_xfer_rdata),
    .table_loaded  (table_loaded),
    .walk_busy     (walk_busy),
    .init_done     (init_done_hub),
    .counts        (counts),
    .table_view    (table_view),
    .slice_config  (slice_config),
    .clear_broken  (clear_broken),
    .inject_valid  (inject_valid),
    .inject_tag    (inject_tag),
    .inject_double (inject_double),
    .ports_open    (ports_open)
  );

  slc_error_counters u_error_counters (
    .clk          (hub_clk),
    .rst_n        (cache_rst_n),
    .slice_errors (slice_errors),
    .axi_error    (axi_error),
    .counts       (counts)
  );

  // TABLE HANDSHAKE AND AHB-LITE
  logic        fabric_xfer_valid;
  logic [1:0]  fabric_xfer_kind;
  logic [4:0]  fabric_xfer_addr;
  logic [95:0] fabric_xfer_data;
  logic        fabric_xfer_done;
  logic        fabric_xfer_error;
  logic [31:0] fabric_xfer_rdata;
  logic        fabric_cache_in_reset;
  logic        fabric_copy_needed;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        fabric_xfer_accept;          // observed by the handshake proof only
  /* verilator lint_on UNUSEDSIGNAL */

  slc_table_sync u_table_sync (
    .scan_en               (scan_enable),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .fabric_valid          (fabric_xfer_valid),
    .fabric_kind           (fabric_xfer_kind),
    .fabric_addr           (fabric_xfer_addr),
    .fabric_data           (fabric_xfer_data),
    .fabric_accept         (fabric_xfer_accept),
    .fabric_done           (fabric_xfer_done),
    .fabric_error          (fabric_xfer_error),
    .fabric_rdata          (fabric_xfer_rdata),
    .fabric_cache_in_reset (fabric_cache_in_reset),
    .fabric_copy_needed    (fabric_copy_needed),
    .cache_clk             (hub_clk),
    .cache_rst_n           (cache_rst_n),
    .cache_table_loaded    (table_loaded),
    .cache_valid           (cache_xfer_valid),
    .cache_kind            (cache_xfer_kind),
    .cache_addr            (cache_xfer_addr),
    .cache_data            (cache_xfer_data),
    .cache_error           (cache_xfer_error),
    .cache_rdata           (cache_xfer_rdata)
  );

  slc_ahb_regs u_ahb_regs (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .xfer_valid     (fabric_xfer_valid),
    .xfer_kind      (fabric_xfer_kind),
    .xfer_addr      (fabric_xfer_addr),
    .xfer_data      (fabric_xfer_data),
    .xfer_done      (fabric_xfer_done),
    .xfer_error     (fabric_xfer_error),
    .xfer_rdata     (fabric_xfer_rdata),
    .cache_in_reset (fabric_cache_in_reset),
    .copy_needed    (fabric_copy_needed)
  );

  // REQUESTER PORTS
  // Every port sees the inputs and state of all four switches.
  logic [NUM_SLICES-1:0][NUM_SOURCES-1:0] switch_valid;
  logic [NUM_SLICES-1:0][NUM_SOURCES-1:0] switch_grant;
  logic [NUM_SLICES-1:0][2:0]             switch_last;
  logic [NUM_SLICES-1:0]                  switch_slot;
  logic [NUM_SOURCES-1:0]                 source_continues;
  slice_request_t [NUM_SOURCES-1:0]       source_request;
  logic [NUM_PORTS-1:0]                   port_head_valid;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]   port_head_slice;
  logic [NUM_PORTS-1:0]                   port_head_continues;
  slice_request_t [NUM_PORTS-1:0]         port_head_request;
  logic [NUM_PORTS-1:0]                   port_grant;
  logic [NUM_PORTS-1:0]                   port_response_valid;
  port_response_t [NUM_PORTS-1:0]         port_response;

  slc_port #(
    .PORT (0)
  ) u_port0 (
    .clk            (hub_clk),
    .rst_n          (cache_rst_n),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .ports_open     (ports_open),
    .table_view     (table_view),
    .req_valid      (req0_valid),
    .req_ready      (req0_ready),
    .req_op         (req0_op),
    .req_addr       (req0_addr[39:4]),
    .req_class      (req0_class),
    .req_id         (req0_id),
    .req_wdata      (req0_wdata),
    .req_wstrb      (req0_wstrb),
    .rsp_valid      (rsp0_valid),
    .rsp_ready      (rsp0_ready),
    .rsp_id         (rsp0_id),
    .rsp_status     (rsp0_status),
    .rsp_data       (rsp0_data),
    .head_valid     (port_head_valid[0]),
    .head_slice     (port_head_slice[0]),
    .head_continues (port_head_continues[0]),
    .head_request   (port_head_request[0]),
    .head_grant     (port_grant[0]),
    .lane_valid     (switch_valid),
    .lane_continues (source_continues),
    .lane_last      (switch_last),
    .lane_slot      (switch_slot),
    .response_valid (port_response_valid[0]),
    .response       (port_response[0])
  );

  slc_port #(
    .PORT (1)
  ) u_port1 (
    .clk            (hub_clk),
    .rst_n          (cache_rst_n),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .ports_open     (ports_open),
    .table_view     (table_view),
    .req_valid      (req1_valid),
    .req_ready      (req1_ready),
    .req_op         (req1_op),
    .req_addr       (req1_addr[39:4]),
    .req_class      (req1_class),
    .req_id         (req1_id),
    .req_wdata      (req1_wdata),
    .req_wstrb      (req1_wstrb),
    .rsp_valid      (rsp1_valid),
    .rsp_ready      (rsp1_ready),
    .rsp_id         (rsp1_id),
    .rsp_status     (rsp1_status),
    .rsp_data       (rsp1_data),
    .head_valid     (port_head_valid[1]),
    .head_slice     (port_head_slice[1]),
    .head_continues (port_head_continues[1]),
    .head_request   (port_head_request[1]),
    .head_grant     (port_grant[1]),
    .lane_valid     (switch_valid),
    .lane_continues (source_continues),
    .lane_last      (switch_last),
    .lane_slot      (switch_slot),
    .response_valid (port_response_valid[1]),
    .response       (port_response[1])
  );

  slc_port #(
    .PORT (2)
  ) u_port2 (
    .clk            (hub_clk),
    .rst_n          (cache_rst_n),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .ports_open     (ports_open),
    .table_view     (table_view),
    .req_valid      (req2_valid),
    .req_ready      (req2_ready),
    .req_op         (req2_op),
    .req_addr       (req2_addr[39:4]),
    .req_class      (req2_class),
    .req_id         (req2_id),
    .req_wdata      (req2_wdata),
    .req_wstrb      (req2_wstrb),
    .rsp_valid      (rsp2_valid),
    .rsp_ready      (rsp2_ready),
    .rsp_id         (rsp2_id),
    .rsp_status     (rsp2_status),
    .rsp_data       (rsp2_data),
    .head_valid     (port_head_valid[2]),
    .head_slice     (port_head_slice[2]),
    .head_continues (port_head_continues[2]),
    .head_request   (port_head_request[2]),
    .head_grant     (port_grant[2]),
    .lane_valid     (switch_valid),
    .lane_continues (source_continues),
    .lane_last      (switch_last),
    .lane_slot      (switch_slot),
    .response_valid (port_response_valid[2]),
    .response       (port_response[2])
  );

  slc_port #(
    .PORT (3)
  ) u_port3 (
    .clk            (hub_clk),
    .rst_n          (cache_rst_n),
    .scan_en        (scan_enable),
    .test_mode      (test_mode),
    .ports_open     (ports_open),
    .table_view     (table_view),
    .req_valid      (req3_valid),
    .req_ready      (req3_ready),
    .req_op         (req3_op),
    .req_addr       (req3_addr[39:4]),
    .req_class      (req3_class),
    .req_id         (req3_id),
    .req_wdata      (req3_wdata),
    .req_wstrb      (req3_wstrb),
    .rsp_valid      (rsp3_valid),
    .rsp_ready      (rsp3_ready),
    .rsp_id         (rsp3_id),
    .rsp_status     (rsp3_status),
    .rsp_data       (rsp3_data),
    .head_valid     (port_head_valid[3]),
    .head_slice     (port_head_slice[3]),
    .head_continues (port_head_continues[3]),
    .head_request   (port_head_request[3]),
    .head_grant     (port_grant[3]),
    .lane_valid     (switch_valid),
    .lane_continues (source_continues),
    .lane_last      (switch_last),
    .lane_slot      (switch_slot),
    .response_valid (port_response_valid[3]),
    .response       (port_response[3])
  );

  // WRITEBACK BUFFER AND MEMORY PORT
  logic                                   install_valid;
  logic [NUM_SLICES-1:0]                  install_slice;
  slice_request_t                         install_request;
  logic                                   install_grant;
  logic                                   buffer_response_valid;
  logic [1:0]                             buffer_response_status;
  logic                                   chain_valid;
  writeback_beat_t                        chain_beat;
  logic [NUM_SLICES-1:0]                  buffer_credit;
  logic [NUM_SLICES-1:0]                  buffer_done_valid;
  logic [NUM_SLICES-1:0][ENTRY_BITS-1:0]  buffer_done_entry;
  logic                                   aw_push;
  logic [4:0]                             aw_id;
  logic [LINE_BITS-1:0]                   aw_line;
  logic [1:0]                             aw_count;
  logic                                   w_push;
  logic [DATA_BITS-1:0]                   w_data;
  logic                                   w_last;
  logic [1:0]                             w_count;
  logic                                   b_valid;
  logic [4:0]                             b_id;

  slc_wbuf u_wbuf (
    .clk             (hub_clk),
    .rst_n           (cache_rst_n),
    .scan_en         (scan_enable),
    .test_mode       (test_mode),
    .table_view      (table_view),
    .chain_valid     (chain_valid),
    .chain_beat      (chain_beat),
    .install_valid   (install_valid),
    .install_slice   (install_slice),
    .install_request (install_request),
    .install_grant   (install_grant),
    .response_valid  (buffer_response_valid),
    .response_status (buffer_response_status),
    .aw_push         (aw_push),
    .aw_id           (aw_id),
    .aw_line         (aw_line),
    .aw_count        (aw_count),
    .w_push          (w_push),
    .w_data          (w_data),
    .w_last          (w_last),
    .w_count         (w_count),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .credit          (buffer_credit),
    .done_valid      (buffer_done_valid),
    .done_entry      (buffer_done_entry)
  );

  slc_axi_wr u_axi_wr (
    .clk           (hub_clk),
    .rst_n         (cache_rst_n),
    .scan_en       (scan_enable),
    .test_mode     (test_mode),
    .aw_push       (aw_push),
    .aw_id         (aw_id),
    .aw_line       (aw_line),
    .aw_count      (aw_count),
    .w_push        (w_push),
    .w_data        (w_data),
    .w_last        (w_last),
    .w_count       (w_count),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_error       (axi_error),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp)
  );

  // SLICE PINS
  logic [NUM_SLICES-1:0]                  sreq_valid;
  logic [NUM_SLICES-1:0][2:0]             sreq_op;
  logic [NUM_SLICES-1:0][2:0]             sreq_src;
  logic [NUM_SLICES-1:0][ID_BITS-1:0]     sreq_id;
  logic [NUM_SLICES-1:0][2:0]             sreq_class;
  logic [NUM_SLICES-1:0][LINE_BITS-1:0]   sreq_line;
  logic [NUM_SLICES-1:0][1:0]             sreq_beat;
  logic [NUM_SLICES-1:0][SET_BITS-1:0]    sreq_set;
  logic [NUM_SLICES-1:0][SET_BITS-1:0]    sreq_old_set;
  logic [NUM_SLICES-1:0][DATA_BITS-1:0]   sreq_wdata;
  logic [NUM_SLICES-1:0][STRB_BITS-1:0]   sreq_wstrb;
  logic [NUM_SLICES-1:0]                  srsp_valid;
  logic [NUM_SLICES-1:0][2:0]             srsp_dst;
  logic [NUM_SLICES-1:0][ID_BITS-1:0]     srsp_id;
  logic [NUM_SLICES-1:0][1:0]             srsp_status;
  logic [NUM_SLICES-1:0][DATA_BITS-1:0]   srsp_data;
  logic [NUM_SLICES-1:0]                  swb_valid;
  logic [NUM_SLICES-1:0][1:0]             swb_kind;
  logic [NUM_SLICES-1:0][ENTRY_BITS-1:0]  swb_entry;
  logic [NUM_SLICES-1:0][LINE_BITS-1:0]   swb_line;
  logic [NUM_SLICES-1:0][2:0]             swb_class;
  logic [NUM_SLICES-1:0][1:0]             swb_beat;
  logic [NUM_SLICES-1:0][DATA_BITS-1:0]   swb_data;
  logic [NUM_SLICES-1:0][CHECK_BITS-1:0]  swb_check;
  logic [NUM_SLICES-1:0]                  swbc_credit;
  logic [NUM_SLICES-1:0]                  swbc_done_valid;
  logic [NUM_SLICES-1:0][ENTRY_BITS-1:0]  swbc_done_entry;
  logic [NUM_SLICES-1:0]                  maint_req;
  logic [NUM_SLICES-1:0]                  maint_slot;
  logic [NUM_SLICES-1:0]                  cfg_mig_start;
  logic [NUM_SLICES-1:0][2:0]             cfg_mig_class;
  logic [NUM_SLICES-1:0][7:0]             cfg_old_base;
  logic [NUM_SLICES-1:0][3:0]             cfg_old_log2;
  logic [NUM_SLICES-1:0][7:0]             cfg_new_base;
  logic [NUM_SLICES-1:0][3:0]             cfg_new_log2;
  logic [NUM_SLICES-1:0]                  cfg_clear_broken;
  logic [NUM_SLICES-1:0]                  cfg_inject_valid;
  logic [NUM_SLICES-1:0]                  cfg_inject_tag;
  logic [NUM_SLICES-1:0]                  cfg_inject_double;
  logic [NUM_SLICES-1:0]                  slice_walk_busy;
  logic [NUM_SLICES-1:0]                  slice_init_done;
  logic [NUM_SLICES-1:0]                  err_data_corrected;
  logic [NUM_SLICES-1:0]                  err_data_uncorrected;
  logic [NUM_SLICES-1:0]                  err_tag_corrected;
  logic [NUM_SLICES-1:0]                  err_tag_broken;
  logic [NUM_SLICES-1:0]                  err_broken_request;
  logic [NUM_SLICES-1:0]                  err_walk_skip;

  // SWITCH SOURCES
  // Source 4 is the buffer, whose installs never continue a line.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_source
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign switch_valid[s][p] = port_head_valid[p] && port_head_slice[p][s];
    end

    assign switch_valid[s][NUM_PORTS] = install_valid && !install_grant && install_slice[s];
  end

  assign source_continues = {1'b0, port_head_continues};
  assign source_request = {install_request, port_head_request};

  // GRANTS
  // Each port works out its own grant. The buffer takes its grant from a
  // register a cycle later and is not offered in that cycle, which leaves it
  // one beat every two cycles, as many as its read port gives.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_grant
    port_grant_agrees : assert property (@(posedge hub_clk) disable iff (!cache_rst_n || test_mode)
      port_grant[p] == (switch_grant[0][p] | switch_grant[1][p] | switch_grant[2][p] | switch_grant[3][p]));
  end

  always_ff @(posedge hub_clk) begin
    if (!cache_rst_n) begin
      install_grant <= 1'b0;
    end else begin
      install_grant <= switch_grant[0][NUM_PORTS] | switch_grant[1][NUM_PORTS] | switch_grant[2][NUM_PORTS] | switch_grant[3][NUM_PORTS];
    end
  end

  // SWITCHES AND CHANNELS
  logic [NUM_SLICES-1:0]                  return_valid;
  slice_response_t [NUM_SLICES-1:0]       return_response;
  logic [NUM_SLICES-1:0]                  return_maint_req;
  writeback_beat_t [NUM_SLICES-1:0]       swb_beat_bundle;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SLICES:0]                    reset_chain;     // the last lane's output goes nowhere
  /* verilator lint_on UNUSEDSIGNAL */

  assign reset_chain[0] = cache_rst_n;

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_lane
    logic           switch_out_valid;
    logic           switch_out_maint_slot;
    slice_request_t switch_out_request;

    slc_req_switch #(
      .SLICE (k)
    ) u_switch (
      .clk              (hub_clk),
      .rst_n            (cache_rst_n),
      .scan_en          (scan_enable),
      .test_mode        (test_mode),
      .source_valid     (switch_valid[k]),
      .source_continues (source_continues),
      .source_request   (source_request),
      .source_grant     (switch_grant[k]),
      .last_source      (switch_last[k]),
      .slot_taken       (switch_slot[k]),
      .maint_req        (return_maint_req[k]),
      .out_valid        (switch_out_valid),
      .out_maint_slot   (switch_out_maint_slot),
      .out_request      (switch_out_request)
    );

    slc_channel #(
      .LANE (k)
    ) u_channel (
      .clk                  (hub_clk),
      .scan_en              (scan_enable),
      .test_mode            (test_mode),
      .hub_rst_n            (cache_rst_n),
      .rst_in_n             (reset_chain[k]),
      .rst_next_n           (reset_chain[k+1]),
      .lane_rst_n           (lane_rst_n[k]),
      .slice_rst_n          (slice_rst_n[k]),
      .request_valid        (switch_out_valid),
      .request_maint_slot   (switch_out_maint_slot),
      .request              (switch_out_request),
      .config_in            (slice_config),
      .clear_broken         (clear_broken),
      .inject_valid         (inject_valid[k]),
      .inject_tag           (inject_tag),
      .inject_double        (inject_double),
      .credit               (buffer_credit[k]),
      .done_valid           (buffer_done_valid[k]),
      .done_entry           (buffer_done_entry[k]),
      .response_valid       (return_valid[k]),
      .response             (return_response[k]),
      .maint_req            (return_maint_req[k]),
      .walk_busy            (walk_busy[k]),
      .init_done            (init_done[k]),
      .errors               (slice_errors[k]),
      .sreq_valid           (sreq_valid[k]),
      .sreq_op              (sreq_op[k]),
      .sreq_src             (sreq_src[k]),
      .sreq_id              (sreq_id[k]),
      .sreq_class           (sreq_class[k]),
      .sreq_line            (sreq_line[k]),
      .sreq_beat            (sreq_beat[k]),
      .sreq_set             (sreq_set[k]),
      .sreq_old_set         (sreq_old_set[k]),
      .sreq_wdata           (sreq_wdata[k]),
      .sreq_wstrb           (sreq_wstrb[k]),
      .maint_slot           (maint_slot[k]),
      .swbc_credit          (swbc_credit[k]),
      .swbc_done_valid      (swbc_done_valid[k]),
      .swbc_done_entry      (swbc_done_entry[k]),
      .cfg_mig_start        (cfg_mig_start[k]),
      .cfg_mig_class        (cfg_mig_class[k]),
      .cfg_old_base         (cfg_old_base[k]),
      .cfg_old_log2         (cfg_old_log2[k]),
      .cfg_new_base         (cfg_new_base[k]),
      .cfg_new_log2         (cfg_new_log2[k]),
      .cfg_clear_broken     (cfg_clear_broken[k]),
      .cfg_inject_valid     (cfg_inject_valid[k]),
      .cfg_inject_tag       (cfg_inject_tag[k]),
      .cfg_inject_double    (cfg_inject_double[k]),
      .srsp_valid           (srsp_valid[k]),
      .srsp_dst             (srsp_dst[k]),
      .srsp_id              (srsp_id[k]),
      .srsp_status          (srsp_status[k]),
      .srsp_data            (srsp_data[k]),
      .slice_maint_req      (maint_req[k]),
      .slice_walk_busy      (slice_walk_busy[k]),
      .slice_init_done      (slice_init_done[k]),
      .err_data_corrected   (err_data_corrected[k]),
      .err_data_uncorrected (err_data_uncorrected[k]),
      .err_tag_corrected    (err_tag_corrected[k]),
      .err_tag_broken       (err_tag_broken[k]),
      .err_broken_request   (err_broken_request[k]),
      .err_walk_skip        (err_walk_skip[k])
    );

    // MIGRATION START ORDER
    // A request whose set differs from its old set was remapped under the
    // new entry, and it must not reach the slice before the start pulse.
    // start_pending serves only the assertion, so synthesis removes it.
    logic start_pending;

    always_ff @(posedge hub_clk) begin
      if (!cache_rst_n) begin
        start_pending <= 1'b0;
      end else if (slice_config.mig_start) begin
        start_pending <= 1'b1;
      end else if (cfg_mig_start[k]) begin
        start_pending <= 1'b0;
      end
    end

    start_before_new_set : assert property (@(posedge hub_clk) disable iff (!cache_rst_n || test_mode)
      !(sreq_valid[k] && start_pending && !cfg_mig_start[k] && (sreq_class[k] == slice_config.mig_class) && (sreq_set[k] != sreq_old_set[k])));

    always_comb begin
      swb_beat_bundle[k].slice = 2'(k);
      swb_beat_bundle[k].kind = swb_kind[k];
      swb_beat_bundle[k].entry = swb_entry[k];
      swb_beat_bundle[k].line = swb_line[k];
      swb_beat_bundle[k].class_index = swb_class[k];
      swb_beat_bundle[k].beat = swb_beat[k];
      swb_beat_bundle[k].data = swb_data[k];
      swb_beat_bundle[k].check = swb_check[k];
    end
  end

  // RESPONSE RETURN
  slc_rsp_return u_rsp_return (
    .clk            (hub_clk),
    .rst_n          (cache_rst_n),
    .test_mode      (test_mode),
    .slice_valid    (return_valid),
    .slice_response (return_response),
    .port_valid     (port_response_valid),
    .port_response  (port_response),
    .buffer_valid   (buffer_response_valid),
    .buffer_status  (buffer_response_status)
  );

  // WRITEBACK CHAIN
  slc_wb_chain u_wb_chain (
    .clk         (hub_clk),
    .stage_rst_n (lane_rst_n),
    .hub_rst_n   (cache_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_enable),
    .slice_valid (swb_valid),
    .slice_beat  (swb_beat_bundle),
    .hub_valid   (chain_valid),
    .hub_beat    (chain_beat)
  );

  // SLICES, WEST TO EAST

  slc_slice u_slice0 (
    .clk                  (slice_clk[0]),
    .rst_n                (slice_rst_n[0]),
    .test_mode            (test_mode),
    .scan_en              (scan_enable),
    .scan_in              (8'd0),
    .scan_out             (slice_scan_out[0]),
    .sreq_valid           (sreq_valid[0]),
    .sreq_op              (sreq_op[0]),
    .sreq_src             (sreq_src[0]),
    .sreq_id              (sreq_id[0]),
    .sreq_class           (sreq_class[0]),
    .sreq_line            (sreq_line[0]),
    .sreq_beat            (sreq_beat[0]),
    .sreq_set             (sreq_set[0]),
    .sreq_old_set         (sreq_old_set[0]),
    .sreq_wdata           (sreq_wdata[0]),
    .sreq_wstrb           (sreq_wstrb[0]),
    .srsp_valid           (srsp_valid[0]),
    .srsp_dst             (srsp_dst[0]),
    .srsp_id              (srsp_id[0]),
    .srsp_status          (srsp_status[0]),
    .srsp_data            (srsp_data[0]),
    .swb_valid            (swb_valid[0]),
    .swb_kind             (swb_kind[0]),
    .swb_entry            (swb_entry[0]),
    .swb_line             (swb_line[0]),
    .swb_class            (swb_class[0]),
    .swb_beat             (swb_beat[0]),
    .swb_data             (swb_data[0]),
    .swb_check            (swb_check[0]),
    .swbc_credit          (swbc_credit[0]),
    .swbc_done_valid      (swbc_done_valid[0]),
    .swbc_done_entry      (swbc_done_entry[0]),
    .maint_req            (maint_req[0]),
    .maint_slot           (maint_slot[0]),
    .cfg_mig_start        (cfg_mig_start[0]),
    .cfg_mig_class        (cfg_mig_class[0]),
    .cfg_old_base         (cfg_old_base[0]),
    .cfg_old_log2         (cfg_old_log2[0]),
    .cfg_new_base         (cfg_new_base[0]),
    .cfg_new_log2         (cfg_new_log2[0]),
    .cfg_clear_broken     (cfg_clear_broken[0]),
    .cfg_inject_valid     (cfg_inject_valid[0]),
    .cfg_inject_tag       (cfg_inject_tag[0]),
    .cfg_inject_double    (cfg_inject_double[0]),
    .walk_busy            (slice_walk_busy[0]),
    .init_done            (slice_init_done[0]),
    .err_data_corrected   (err_data_corrected[0]),
    .err_data_uncorrected (err_data_uncorrected[0]),
    .err_tag_corrected    (err_tag_corrected[0]),
    .err_tag_broken       (err_tag_broken[0]),
    .err_broken_request   (err_broken_request[0]),
    .err_walk_skip        (err_walk_skip[0])
  );

  slc_slice u_slice1 (
    .clk                  (slice_clk[1]),
    .rst_n                (slice_rst_n[1]),
    .test_mode            (test_mode),
    .scan_en              (scan_enable),
    .scan_in              (8'd0),
    .scan_out             (slice_scan_out[1]),
    .sreq_valid           (sreq_valid[1]),
    .sreq_op              (sreq_op[1]),
    .sreq_src             (sreq_src[1]),
    .sreq_id              (sreq_id[1]),
    .sreq_class           (sreq_class[1]),
    .sreq_line            (sreq_line[1]),
    .sreq_beat            (sreq_beat[1]),
    .sreq_set             (sreq_set[1]),
    .sreq_old_set         (sreq_old_set[1]),
    .sreq_wdata           (sreq_wdata[1]),
    .sreq_wstrb           (sreq_wstrb[1]),
    .srsp_valid           (srsp_valid[1]),
    .srsp_dst             (srsp_dst[1]),
    .srsp_id              (srsp_id[1]),
    .srsp_status          (srsp_status[1]),
    .srsp_data            (srsp_data[1]),
    .swb_valid            (swb_valid[1]),
    .swb_kind             (swb_kind[1]),
    .swb_entry            (swb_entry[1]),
    .swb_line             (swb_line[1]),
    .swb_class            (swb_class[1]),
    .swb_beat             (swb_beat[1]),
    .swb_data             (swb_data[1]),
    .swb_check            (swb_check[1]),
    .swbc_credit          (swbc_credit[1]),
    .swbc_done_valid      (swbc_done_valid[1]),
    .swbc_done_entry      (swbc_done_entry[1]),
    .maint_req            (maint_req[1]),
    .maint_slot           (maint_slot[1]),
    .cfg_mig_start        (cfg_mig_start[1]),
    .cfg_mig_class        (cfg_mig_class[1]),
    .cfg_old_base         (cfg_old_base[1]),
    .cfg_old_log2         (cfg_old_log2[1]),
    .cfg_new_base         (cfg_new_base[1]),
    .cfg_new_log2         (cfg_new_log2[1]),
    .cfg_clear_broken     (cfg_clear_broken[1]),
    .cfg_inject_valid     (cfg_inject_valid[1]),
    .cfg_inject_tag       (cfg_inject_tag[1]),
    .cfg_inject_double    (cfg_inject_double[1]),
    .walk_busy            (slice_walk_busy[1]),
    .init_done            (slice_init_done[1]),
    .err_data_corrected   (err_data_corrected[1]),
    .err_data_uncorrected (err_data_uncorrected[1]),
    .err_tag_corrected    (err_tag_corrected[1]),
    .err_tag_broken       (err_tag_broken[1]),
    .err_broken_request   (err_broken_request[1]),
    .err_walk_skip        (err_walk_skip[1])
  );

  slc_slice u_slice2 (
    .clk                  (slice_clk[2]),
    .rst_n                (slice_rst_n[2]),
    .test_mode            (test_mode),
    .scan_en              (scan_enable),
    .scan_in              (8'd0),
    .scan_out             (slice_scan_out[2]),
    .sreq_valid           (sreq_valid[2]),
    .sreq_op              (sreq_op[2]),
    .sreq_src             (sreq_src[2]),
    .sreq_id              (sreq_id[2]),
    .sreq_class           (sreq_class[2]),
    .sreq_line            (sreq_line[2]),
    .sreq_beat            (sreq_beat[2]),
    .sreq_set             (sreq_set[2]),
    .sreq_old_set         (sreq_old_set[2]),
    .sreq_wdata           (sreq_wdata[2]),
    .sreq_wstrb           (sreq_wstrb[2]),
    .srsp_valid           (srsp_valid[2]),
    .srsp_dst             (srsp_dst[2]),
    .srsp_id              (srsp_id[2]),
    .srsp_status          (srsp_status[2]),
    .srsp_data            (srsp_data[2]),
    .swb_valid            (swb_valid[2]),
    .swb_kind             (swb_kind[2]),
    .swb_entry            (swb_entry[2]),
    .swb_line             (swb_line[2]),
    .swb_class            (swb_class[2]),
    .swb_beat             (swb_beat[2]),
    .swb_data             (swb_data[2]),
    .swb_check            (swb_check[2]),
    .swbc_credit          (swbc_credit[2]),
    .swbc_done_valid      (swbc_done_valid[2]),
    .swbc_done_entry      (swbc_done_entry[2]),
    .maint_req            (maint_req[2]),
    .maint_slot           (maint_slot[2]),
    .cfg_mig_start        (cfg_mig_start[2]),
    .cfg_mig_class        (cfg_mig_class[2]),
    .cfg_old_base         (cfg_old_base[2]),
    .cfg_old_log2         (cfg_old_log2[2]),
    .cfg_new_base         (cfg_new_base[2]),
    .cfg_new_log2         (cfg_new_log2[2]),
    .cfg_clear_broken     (cfg_clear_broken[2]),
    .cfg_inject_valid     (cfg_inject_valid[2]),
    .cfg_inject_tag       (cfg_inject_tag[2]),
    .cfg_inject_double    (cfg_inject_double[2]),
    .walk_busy            (slice_walk_busy[2]),
    .init_done            (slice_init_done[2]),
    .err_data_corrected   (err_data_corrected[2]),
    .err_data_uncorrected (err_data_uncorrected[2]),
    .err_tag_corrected    (err_tag_corrected[2]),
    .err_tag_broken       (err_tag_broken[2]),
    .err_broken_request   (err_broken_request[2]),
    .err_walk_skip        (err_walk_skip[2])
  );

  slc_slice u_slice3 (
    .clk                  (slice_clk[3]),
    .rst_n                (slice_rst_n[3]),
    .test_mode            (test_mode),
    .scan_en              (scan_enable),
    .scan_in              (8'd0),
    .scan_out             (slice_scan_out[3]),
    .sreq_valid           (sreq_valid[3]),
    .sreq_op              (sreq_op[3]),
    .sreq_src             (sreq_src[3]),
    .sreq_id              (sreq_id[3]),
    .sreq_class           (sreq_class[3]),
    .sreq_line            (sreq_line[3]),
    .sreq_beat            (sreq_beat[3]),
    .sreq_set             (sreq_set[3]),
    .sreq_old_set         (sreq_old_set[3]),
    .sreq_wdata           (sreq_wdata[3]),
    .sreq_wstrb           (sreq_wstrb[3]),
    .srsp_valid           (srsp_valid[3]),
    .srsp_dst             (srsp_dst[3]),
    .srsp_id              (srsp_id[3]),
    .srsp_status          (srsp_status[3]),
    .srsp_data            (srsp_data[3]),
    .swb_valid            (swb_valid[3]),
    .swb_kind             (swb_kind[3]),
    .swb_entry            (swb_entry[3]),
    .swb_line             (swb_line[3]),
    .swb_class            (swb_class[3]),
    .swb_beat             (swb_beat[3]),
    .swb_data             (swb_data[3]),
    .swb_check            (swb_check[3]),
    .swbc_credit          (swbc_credit[3]),
    .swbc_done_valid      (swbc_done_valid[3]),
    .swbc_done_entry      (swbc_done_entry[3]),
    .maint_req            (maint_req[3]),
    .maint_slot           (maint_slot[3]),
    .cfg_mig_start        (cfg_mig_start[3]),
    .cfg_mig_class        (cfg_mig_class[3]),
    .cfg_old_base         (cfg_old_base[3]),
    .cfg_old_log2         (cfg_old_log2[3]),
    .cfg_new_base         (cfg_new_base[3]),
    .cfg_new_log2         (cfg_new_log2[3]),
    .cfg_clear_broken     (cfg_clear_broken[3]),
    .cfg_inject_valid     (cfg_inject_valid[3]),
    .cfg_inject_tag       (cfg_inject_tag[3]),
    .cfg_inject_double    (cfg_inject_double[3]),
    .walk_busy            (slice_walk_busy[3]),
    .init_done            (slice_init_done[3]),
    .err_data_corrected   (err_data_corrected[3]),
    .err_data_uncorrected (err_data_uncorrected[3]),
    .err_tag_corrected    (err_tag_corrected[3]),
    .err_tag_broken       (err_tag_broken[3]),
    .err_broken_request   (err_broken_request[3]),
    .err_walk_skip        (err_walk_skip[3])
  );

endmodule
