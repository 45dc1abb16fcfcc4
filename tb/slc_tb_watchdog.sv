`timescale 1ns/1ps
module slc_tb_watchdog (
  input logic clk
);

  import slc_pkg::*;
  import slc_tb_pkg::*;

  always @(posedge clk) begin
    int open;
    open = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      open = open + open_txns[p];
    end
    if (cycle > cycle_limit) begin
      bench::fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (open > 0 && cycle - last_response > longint'(progress_limit)) begin
      bench::fail($sformatf("watchdog: %0d requests open and no response for %0d cycles", open, progress_limit));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  end

endmodule
