`timescale 1ns/1ps
module slc_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import slc_tb_pkg::*;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int         WAIT_LIMIT    = 1000;

  int address_cmd = -1;   // command in its address phase
  int data_cmd    = -1;   // command in its data phase
  int waits       = 0;
  int quiet_edges = 0;    // edges since the fabric reset ended
  bit error_first = 1'b0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  function automatic void complete(int index, bit error, logic [31:0] data);
    ahb_cmd[index].error       = error;
    ahb_cmd[index].rdata       = data;
    ahb_cmd[index].wait_states = waits;
    ahb_cmd[index].done        = 1'b1;
  endfunction

  function automatic void abandon(int index);
    if (index >= 0) begin
      ahb_cmd[index].abandoned = 1'b1;
      ahb_cmd[index].done      = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n || test_mode) begin
      abandon(address_cmd);
      abandon(data_cmd);
      address_cmd = -1;
      data_cmd    = -1;
      waits       = 0;
      error_first = 1'b0;
      quiet_edges = 0;
      hsel   <= 1'b0;
      htrans <= HTRANS_IDLE;
    end else begin
      if (quiet_edges < 1000) begin
        quiet_edges = quiet_edges + 1;
      end

      // DATA PHASE
      if (hready) begin
        if (data_cmd >= 0) begin
          if (hresp && !error_first) begin
            bench::fail($sformatf("AHB ERROR response to %h without its first cycle", ahb_cmd[data_cmd].address));
          end
          complete(data_cmd, hresp, hrdata);
        end else if (hresp && quiet_edges > 2) begin
          bench::fail("AHB ERROR response with no transfer");
        end
        data_cmd    = address_cmd;
        address_cmd = -1;
        waits       = 0;
        error_first = 1'b0;
      end else if (data_cmd >= 0) begin
        waits = waits + 1;
        error_first = hresp;
        if (waits > WAIT_LIMIT) begin
          bench::fail($sformatf("AHB transfer to %h waited %0d cycles", ahb_cmd[data_cmd].address, waits));
          complete(data_cmd, 1'b1, '0);
          data_cmd = -1;
        end
      end else if (quiet_edges > 2) begin
        bench::fail("HREADYOUT low with no transfer in its data phase");
      end

      // ADDRESS PHASE
      if (address_cmd < 0 && ahb_queue.size() > 0) begin
        address_cmd = ahb_queue.pop_front();
      end
      if (address_cmd >= 0) begin
        hsel   <= 1'b1;
        htrans <= ahb_cmd[address_cmd].idle ? HTRANS_IDLE : HTRANS_NONSEQ;
        haddr  <= ahb_cmd[address_cmd].address;
        hwrite <= ahb_cmd[address_cmd].write;
        hsize  <= ahb_cmd[address_cmd].size;
      end else begin
        hsel   <= 1'b0;
        htrans <= HTRANS_IDLE;
      end
      if (data_cmd >= 0 && ahb_cmd[data_cmd].write) begin
        hwdata <= ahb_cmd[data_cmd].wdata;
      end
    end
  end

endmodule
