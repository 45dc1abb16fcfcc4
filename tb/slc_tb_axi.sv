`timescale 1ns/1ps
module slc_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp
);

  import slc_pkg::*;
  import slc_model::*;
  import slc_tb_pkg::*;

  typedef struct packed {
    logic [4:0]  id;
    logic [33:0] line;
  } aw_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } w_t;

  typedef struct {
    logic [4:0]   id;
    logic [33:0]  line;
    logic [511:0] data;
    longint       due;
  } b_t;

  aw_t    aw_queue [$];
  w_t     w_queue  [$];
  b_t     b_queue  [$];
  b_t     b_now;
  bit     b_active    = 1'b0;
  bit     id_busy     [32];
  bit     line_busy   [line_address_t];
  int     reset_edges = 0;
  int     w_count     = 0;            // W beats since the last burst boundary
  bit     aw_waiting  = 1'b0;
  bit     w_waiting   = 1'b0;
  logic [64:0]  aw_held = '0;
  logic [144:0] w_held  = '0;

  initial begin
    for (int i = 0; i < 32; i++) begin
      id_busy[i] = 1'b0;
    end
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
  end

  function automatic void clear();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    line_busy.delete();
    for (int i = 0; i < 32; i++) begin
      id_busy[i] = 1'b0;
    end
    b_active        = 1'b0;
    w_count         = 0;
    aw_waiting      = 1'b0;
    w_waiting       = 1'b0;
    axi_outstanding = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || test_mode) begin
      reset_edges = reset_edges + 1;
      if (reset_edges == 1) begin
        clear();
      end
      if (reset_edges >= 3 && !test_mode && (awvalid || wvalid)) begin
        bench::fail("AXI valid during cache reset");
      end
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      reset_edges = 0;

      // WLAST WITHOUT A BEAT
      // The interface specification keeps m_axi_wlast low while m_axi_wvalid is low.
      if (!wvalid && wlast !== 1'b0) begin
        bench::fail("WLAST not low while WVALID is low");
      end

      // HANDSHAKE STABILITY
      if (aw_waiting && (!awvalid || aw_held != {awid, awaddr, awlen, awsize, awburst, awcache, awprot})) begin
        bench::fail("AW valid or payload changed before its handshake");
      end
      if (w_waiting && (!wvalid || w_held != {wdata, wstrb, wlast})) begin
        bench::fail("W valid or payload changed before its handshake");
      end
      aw_waiting = awvalid && !awready;
      w_waiting  = wvalid && !wready;
      aw_held    = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
      w_held     = {wdata, wstrb, wlast};

      // WRITE ADDRESS
      if (awvalid && awready) begin
        if (awlen != 8'd3 || awsize != 3'd4 || awburst != 2'd1 || awcache != 4'b0011 || awprot != 3'b000) begin
          bench::fail($sformatf("AW burst fields len %0d size %0d burst %0d cache %b prot %b", awlen, awsize, awburst,
                         awcache, awprot));
        end
        if (awaddr[5:0] != 6'd0) begin
          bench::fail($sformatf("AW address %h not line aligned", awaddr));
        end
        if (id_busy[awid]) begin
          bench::fail($sformatf("AW id %0d reused before its B response", awid));
        end
        if (line_busy.exists(awaddr[39:6])) begin
          bench::fail($sformatf("two writebacks of line %h outstanding", awaddr[39:6]));
        end
        if (axi_outstanding >= BUF_LINES) begin
          bench::fail("more than 32 writebacks outstanding");
        end
        id_busy[awid] = 1'b1;
        line_busy[awaddr[39:6]] = 1'b1;
        axi_outstanding = axi_outstanding + 1;
        aw_queue.push_back({awid, awaddr[39:6]});
      end

      // WRITE DATA
      if (wvalid && wready) begin
        w_t beat;
        if (wstrb != 16'hffff) begin
          bench::fail($sformatf("W strobes %h", wstrb));
        end
        w_count = (w_count + 1) % 4;
        if (wlast != (w_count == 0)) begin
          bench::fail("WLAST not on the fourth beat of a burst");
        end
        beat.data = wdata;
        beat.last = wlast;
        w_queue.push_back(beat);
      end

      // BURSTS
      while (aw_queue.size() > 0 && w_queue.size() >= 4) begin
        aw_t aw;
        b_t  b;
        aw = aw_queue.pop_front();
        b.id   = aw.id;
        b.line = aw.line;
        for (int k = 0; k < 4; k++) begin
          w_t beat;
          beat = w_queue.pop_front();
          b.data[128*k +: 128] = beat.data;
        end
        b.due = cycle + longint'(bench::random_below(bdelay_max + 1));
        b_queue.push_back(b);
      end

      // WRITE RESPONSE
      if (b_active && bvalid && bready) begin
        id_busy[b_now.id] = 1'b0;
        if (line_busy.exists(b_now.line)) begin
          line_busy.delete(b_now.line);
        end
        axi_outstanding = axi_outstanding - 1;
        b_active = 1'b0;
      end
      if (!b_active && !axi_stall) begin
        int ready_count;
        ready_count = 0;
        foreach (b_queue[k]) begin
          if (b_queue[k].due <= cycle) begin
            ready_count = ready_count + 1;
          end
        end
        if (ready_count > 0) begin
          int pick;
          int chosen;
          pick = bench::random_below(ready_count);
          chosen = -1;
          foreach (b_queue[k]) begin
            if (b_queue[k].due <= cycle) begin
              if (pick == 0) begin
                chosen = k;
              end
              pick = pick - 1;
            end
          end
          b_now = b_queue[chosen];
          b_queue.delete(chosen);
          b_active = 1'b1;
          axi_bursts = axi_bursts + 1;
          if (slverr_next > 0) begin
            slverr_next = slverr_next - 1;
            axi_slverr = axi_slverr + 1;
            model::line_lost(b_now.line);
            bresp <= 2'b10;
          end else begin
            if (!model::writeback_legal(b_now.line, b_now.data)) begin
              bench::fail($sformatf("writeback of line %h carries %h, latest %h", b_now.line, b_now.data,
                             model::latest_line(b_now.line)));
            end
            model::memory_write_line(b_now.line, b_now.data);
            bresp <= 2'b00;
          end
          bid <= b_now.id;
        end
      end

      awready <= !axi_stall && (awready_percent >= 100 || bench::random_percent(awready_percent));
      wready  <= !axi_stall && (wready_percent >= 100 || bench::random_percent(wready_percent));
      bvalid  <= b_active;
    end
  end

endmodule
