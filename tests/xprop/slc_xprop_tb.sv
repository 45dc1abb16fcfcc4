// Four-state check that no control output of slc_top is unknown after each reset and under light traffic.
`timescale 1ns/1ps

module slc_xprop_tb;

  import slc_pkg::*;

  localparam real         CACHE_PERIOD  = 0.938;
  localparam real         FABRIC_PERIOD = 2.5;
  localparam int          WAIT_LIMIT    = 2000;      // cycles for one handshake or one response
  localparam int          RETRY_LIMIT   = 64;
  localparam int          OPEN_LIMIT    = 200;       // STATUS reads while the ports open
  localparam int          TIME_LIMIT_NS = 60000;
  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [11:0] REG_CLASS0    = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h024;
  localparam logic [11:0] REG_CORRECTED = 12'h040;
  localparam logic [11:0] REG_ACTIVE0   = 12'h060;

  // Class 0 keeps its reset entry (base 0, 32 sets), so lines 32 apart share one set of slice 0.
  localparam logic [33:0] SET_LINE      = 34'h100;
  localparam int          SET_STRIDE    = 32;
  localparam int          SET_LINES     = 10;

  // CLOCKS
  // The test clock stays low, as in functional use, so the slot ring keeps its unknown start state.
  logic clk_cache  = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_test   = 1'b0;

  always #(CACHE_PERIOD / 2.0) clk_cache = ~clk_cache;

  initial begin
    #(FABRIC_PERIOD / 3.0);
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
    end
  end

  // DUT SIGNALS
  logic         rst_cache_n;
  logic         rst_fabric_n;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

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
  logic         m_axi_awready = 1'b1;
  logic [4:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [4:0]   m_axi_bid    = '0;
  logic [1:0]   m_axi_bresp  = 2'b00;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot  = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // A single subordinate, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_op[p]    = OP_READ;
      req_addr[p]  = '0;
      req_class[p] = '0;
      req_id[p]    = '0;
      req_wdata[p] = '0;
      req_wstrb[p] = '0;
      rsp_ready[p] = 1'b1;
    end
  end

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

  // UNKNOWN VALUE MONITOR
  // Outputs are sampled at the falling edge of their own clock, where every flop output has settled.
  string phase = "power-up reset";
  bit    cache_armed  = 1'b0;
  bit    fabric_armed = 1'b0;
  string signal_names [$];
  int    signal_unknown [$];
  int    cache_samples  = 0;
  int    fabric_samples = 0;
  int    unknown_total  = 0;
  int    errors         = 0;

  // TRAFFIC COUNTS
  int    sent_total      = 0;
  int    responses_total = 0;
  int    bursts_done     = 0;
  int    ahb_reads       = 0;
  int    status_count [4] = '{0, 0, 0, 0};

  function automatic void sample(string name, logic [127:0] value, bit unknown);
    int index;
    index = -1;
    foreach (signal_names[i]) begin
      if (signal_names[i] == name) begin
        index = i;
      end
    end
    if (index < 0) begin
      signal_names.push_back(name);
      signal_unknown.push_back(0);
      index = signal_names.size() - 1;
    end
    if (unknown) begin
      if (signal_unknown[index] == 0) begin
        $display("XPROP: %s unknown (%h) at %0.3f ns during %s", name, value, $realtime, phase);
      end
      signal_unknown[index]++;
      unknown_total++;
    end
  endfunction

  function automatic void check(string name, logic [127:0] value);
    sample(name, value, $isunknown(value));
  endfunction

  always @(negedge clk_cache) begin
    if (cache_armed) begin
      cache_samples++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        check($sformatf("req%0d_ready", p), req_ready[p]);
        check($sformatf("rsp%0d_valid", p), rsp_valid[p]);
        if (rsp_valid[p] === 1'b1) begin
          check($sformatf("rsp%0d_status with valid", p), rsp_status[p]);
          check($sformatf("rsp%0d_id with valid", p), rsp_id[p]);
        end
      end
      check("m_axi_awvalid", m_axi_awvalid);
      check("m_axi_wvalid", m_axi_wvalid);
      check("m_axi_wlast", m_axi_wlast);
      check("m_axi_bready", m_axi_bready);
      check("scan_out", scan_out);
      if (m_axi_awvalid === 1'b1) begin
        check("m_axi_awid with valid", m_axi_awid);
        check("m_axi_awaddr with valid", m_axi_awaddr);
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_armed) begin
      fabric_samples++;
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  // PHASES, FAILURE AND SUMMARY
  function automatic void set_phase(string name);
    phase = name;
    $display("XPROP PHASE: %s at %0.3f ns", name, $realtime);
  endfunction

  function automatic void fail(string reason);
    $display("XPROP: %s at %0.3f ns during %s", reason, $realtime, phase);
    errors++;
  endfunction

  task automatic finish_test;
    $display("XPROP SUMMARY: %0d cache and %0d fabric samples, %0d AXI bursts, %0d AHB reads",
             cache_samples, fabric_samples, bursts_done, ahb_reads);
    $display("XPROP SUMMARY: port 0 responses OK %0d, MISS %0d, RETRY %0d, ERROR %0d",
             status_count[ST_OK], status_count[ST_MISS], status_count[ST_RETRY], status_count[ST_ERROR]);
    foreach (signal_names[i]) begin
      if (signal_unknown[i] > 0) begin
        $display("XPROP UNKNOWN: %s in %0d samples", signal_names[i], signal_unknown[i]);
      end
    end
    if (unknown_total == 0 && errors == 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $display("XPROP FAIL: %0d unknown samples, %0d other errors", unknown_total, errors);
    $fatal(1);
  endtask

  initial begin
    #(TIME_LIMIT_NS * 1ns);
    fail($sformatf("time-out after %0d ns", TIME_LIMIT_NS));
    finish_test();
  end

  // RESPONSES ON PORT 0
  logic [1:0] last_status = ST_OK;

  always @(posedge clk_cache) begin
    if (rst_cache_n === 1'b1 && rsp_valid[0] === 1'b1 && rsp_ready[0] === 1'b1) begin
      last_status = rsp_status[0];
      responses_total++;
      if (!$isunknown(rsp_status[0])) begin
        status_count[rsp_status[0]]++;
      end
    end
  end

  // MEMORY
  // AW and W are always ready, and a B follows once a burst has both its address and its last beat.
  logic [4:0] aw_ids [$];
  int         w_lasts     = 0;

  always @(posedge clk_cache) begin
    if (rst_cache_n !== 1'b1) begin
      aw_ids.delete();
      w_lasts = 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid === 1'b1) begin
        aw_ids.push_back(m_axi_awid);
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1) begin
        w_lasts++;
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        m_axi_bvalid <= 1'b0;
        bursts_done++;
      end else if (!m_axi_bvalid && aw_ids.size() > 0 && w_lasts > 0) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= aw_ids.pop_front();
        w_lasts--;
      end
    end
  end

  // REQUESTER PORT 0
  logic [5:0] next_id = '0;

  function automatic logic [127:0] pattern(logic [33:0] line, logic [1:0] beat);
    return {4{line[29:0], beat}};
  endfunction

  task automatic send(logic [2:0] op, logic [33:0] line, logic [1:0] beat, logic [5:0] id);
    int waited;
    req_valid[0] <= 1'b1;
    req_op[0]    <= op;
    req_addr[0]  <= {line, beat, 4'h0};
    req_class[0] <= 3'd0;
    req_id[0]    <= id;
    req_wdata[0] <= pattern(line, beat);
    req_wstrb[0] <= '1;
    waited = 0;
    do begin
      @(posedge clk_cache);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("port 0 never took a request");
        finish_test();
      end
    end while (req_ready[0] !== 1'b1);
    req_valid[0] <= 1'b0;
    sent_total++;
  endtask

  task automatic drain;
    int waited;
    waited = 0;
    while (responses_total < sent_total) begin
      @(posedge clk_cache);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("port 0 responses missing");
        finish_test();
      end
    end
  endtask

  task automatic request(logic [2:0] op, logic [33:0] line, logic [1:0] beat, logic [5:0] id, output logic [1:0] status);
    drain();
    send(op, line, beat, id);
    drain();
    status = last_status;
  endtask

  task automatic fill_line(logic [33:0] line, logic [5:0] id);
    logic [1:0] status;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int attempt = 0; attempt <= RETRY_LIMIT; attempt++) begin
        request(OP_FILL, line, 2'(beat), id, status);
        if (status != ST_RETRY) begin
          break;
        end
        if (attempt == RETRY_LIMIT) begin
          fail($sformatf("FILL of line %h beat %0d retried %0d times", line, beat, RETRY_LIMIT));
        end
      end
    end
  endtask

  // A READ or WRITE that misses is filled and sent again, and a RETRY is sent again.
  task automatic access(logic [2:0] op, logic [33:0] line, logic [1:0] beat);
    logic [1:0] status;
    logic [5:0] id;
    for (int attempt = 0; attempt <= RETRY_LIMIT; attempt++) begin
      id = next_id;
      next_id = next_id + 6'd1;
      request(op, line, beat, id, status);
      if (status == ST_OK || status == ST_ERROR) begin
        return;
      end
      if (status == ST_MISS) begin
        fill_line(line, id);
      end
    end
    fail($sformatf("op %0d to line %h beat %0d never completed", op, line, beat));
  endtask

  // Back-to-back READs without waiting for their responses, until stopped.
  task automatic stream_reads;
    for (int step = 0; ; step++) begin
      send(OP_READ, SET_LINE + 34'(SET_STRIDE * (step % 8)), 2'(step / 8), next_id);
      next_id = next_id + 6'd1;
    end
  endtask

  // REGISTER BUS
  task automatic ahb_wait_ready;
    int waited;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("AHB-Lite transfer never completed");
        finish_test();
      end
    end while (ahb_hready !== 1'b1);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
    ahb_wait_ready();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_wait_ready();
    data  = ahb_hrdata;
    error = ahb_hresp;
    ahb_reads++;
    if (error === 1'b0) begin
      check("ahb_hrdata of a read", ahb_hrdata);
    end
  endtask

  task automatic ahb_idle;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
  endtask

  // STATUS[4] rises once the table is copied and every slice has swept its tags.
  task automatic wait_open;
    logic [31:0] data;
    logic        error;
    @(posedge clk_fabric);
    for (int poll = 0; poll < OPEN_LIMIT; poll++) begin
      ahb_read(REG_STATUS, data, error);
      if (error === 1'b0 && data[4] === 1'b1) begin
        break;
      end
      if (poll == OPEN_LIMIT - 1) begin
        fail("STATUS never showed the ports open");
        finish_test();
      end
    end
    @(posedge clk_cache);
  endtask

  // Register reads in the background, stopped between transfers unless a fabric reset cuts them off.
  bit polling = 1'b0;
  bit polled  = 1'b1;

  task automatic poll_registers;
    logic [31:0] data;
    logic        error;
    polled = 1'b0;
    while (polling) begin
      case (ahb_reads % 4)
        0: ahb_read(REG_STATUS, data, error);
        1: ahb_read(REG_CORRECTED, data, error);
        2: ahb_read(REG_ACTIVE0, data, error);
        default: ahb_read(REG_CLASS0, data, error);
      endcase
    end
    polled = 1'b1;
  endtask

  task automatic stop_polling;
    polling = 1'b0;
    wait (polled);
  endtask

  // RESETS
  // Each reset is asserted at a falling edge, held for exactly its minimum number of rising edges
  // and released at a falling edge.
  task automatic hold_cache_reset;
    rst_cache_n = 1'b0;
    repeat (CACHE_RESET_CYCLES) @(posedge clk_cache);
    @(negedge clk_cache);
    rst_cache_n = 1'b1;
  endtask

  task automatic hold_fabric_reset;
    rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // Requests in flight are lost with the cache reset, so the port's counts restart.
  task automatic clear_port;
    req_valid[0] <= 1'b0;
    sent_total = 0;
    responses_total = 0;
  endtask

  // TRAFFIC
  // Dirty lines fill one set of slice 0 past its eight ways, so dirty victims leave on the memory port.
  task automatic traffic;
    access(OP_WRITE, SET_LINE, 2'd0);
    for (int beat = 0; beat < BEATS; beat++) begin
      access(OP_READ, SET_LINE, 2'(beat));
    end
    access(OP_WRITE, SET_LINE + 34'd1, 2'd2);
    access(OP_READ, SET_LINE + 34'd1, 2'd2);
    for (int k = 1; k < SET_LINES; k++) begin
      access(OP_WRITE, SET_LINE + 34'(SET_STRIDE * k), 2'(k % BEATS));
      access(OP_READ, SET_LINE + 34'(SET_STRIDE * k), 2'(k % BEATS));
    end
  endtask

  task automatic wait_bursts(int count);
    int waited;
    waited = 0;
    while (bursts_done < count) begin
      @(posedge clk_cache);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0d AXI bursts seen, %0d expected", bursts_done, count));
        return;
      end
    end
  endtask

  // SEQUENCE
  int          bursts_before;
  logic [31:0] status_data;
  logic        status_error;

  initial begin
    rst_cache_n  = 1'b0;
    rst_fabric_n = 1'b0;

    // Both resets from power-up, each released after its own minimum length.
    fork
      begin
        repeat (CACHE_RESET_CYCLES) @(posedge clk_cache);
        @(negedge clk_cache);
        rst_cache_n = 1'b1;
        cache_armed = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        fabric_armed = 1'b1;
      end
    join

    set_phase("opening after power-up");
    wait_open();

    set_phase("traffic with register reads");
    polling = 1'b1;
    fork
      poll_registers();
    join_none
    traffic();
    drain();
    wait_bursts(1);
    stop_polling();

    // Cache reset alone. The READs stop at a falling edge, so the port's count of accepted requests
    // stays exact, and a READ is offered from the first cycle after the release.
    set_phase("cache reset alone");
    polling = 1'b1;
    fork
      poll_registers();
      begin : cache_stream
        stream_reads();
      end
    join_none
    repeat (40) @(posedge clk_cache);
    @(negedge clk_cache);
    disable cache_stream;
    clear_port();
    hold_cache_reset();
    set_phase("access after cache reset");
    access(OP_READ, SET_LINE + 34'd2, 2'd1);
    access(OP_WRITE, SET_LINE + 34'd2, 2'd1);
    stop_polling();
    drain();

    // Fabric reset alone under port traffic. The register bus manager is reset with it and reads
    // STATUS from the first cycle after the release.
    set_phase("fabric reset alone");
    polling = 1'b1;
    fork
      begin : fabric_poller
        poll_registers();
      end
      begin : fabric_stream
        stream_reads();
      end
    join_none
    repeat (30) @(posedge clk_cache);
    @(negedge clk_fabric);
    disable fabric_poller;
    polling = 1'b0;
    polled = 1'b1;
    ahb_idle();
    hold_fabric_reset();
    set_phase("access after fabric reset");
    ahb_read(REG_STATUS, status_data, status_error);
    wait_open();
    @(negedge clk_cache);
    disable fabric_stream;
    req_valid[0] <= 1'b0;
    drain();
    access(OP_READ, SET_LINE + 34'd2, 2'd1);

    // Both resets together in mid-traffic.
    set_phase("both resets");
    polling = 1'b1;
    fork
      begin : both_poller
        poll_registers();
      end
      begin : both_stream
        stream_reads();
      end
    join_none
    repeat (25) @(posedge clk_cache);
    @(negedge clk_cache);
    disable both_stream;
    clear_port();
    fork
      hold_cache_reset();
      begin
        @(negedge clk_fabric);
        disable both_poller;
        polling = 1'b0;
        polled = 1'b1;
        ahb_idle();
        hold_fabric_reset();
      end
    join

    set_phase("traffic after both resets");
    wait_open();
    bursts_before = bursts_done;
    traffic();
    drain();
    wait_bursts(bursts_before + 1);

    if (responses_total == 0 || ahb_reads == 0) begin
      fail("the traffic produced no responses or no register reads");
    end
    finish_test();
  end

endmodule
