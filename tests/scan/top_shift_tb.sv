// Shift and capture test through every scan chain of the stitched top and its slices.
`timescale 1ns / 1ps
`include "probes.vh"

module top_shift_tb;

  localparam int CHAINS     = 8;
  localparam int TEST_CLOCK = 2;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN     = 128;

  logic              clk_test = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.vh"

  always #(TEST_CLOCK / 2.0) clk_test = ~clk_test;

  int          length [CHAINS];
  int          parity [CHAINS];
  int          errors [CHAINS];
  logic [31:0] lfsr   [CHAINS];
  logic        applied [CHAINS][MAX_CYCLES];
  logic        expected_qn [CHAINS][MAX_CYCLES];
  int          captures [CHAINS][MAX_CYCLES];
  int          shifted [CHAINS][MAX_CYCLES];
  int          segments;
  int          segment_end [CHAINS][8];
  logic        capturing = 1'b0;
  int          longest;
  int          cycles;
  int          value;
  int          passed;
  int          failed;
  int          unknown;
  int          twice;
  int          late;
  int          idle;
  int          start;
  logic        expected;

  `include "capture.vh"

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("shift: chain %0d has no length", i);
        $fatal(1);
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", i), value)) begin
        $display("shift: chain %0d has no parity", i);
        $fatal(1);
      end
      parity[i] = value;
      if (length[i] > longest) begin
        longest = length[i];
      end
      errors[i] = 0;
      lfsr[i] = 32'h1 + 32'h9e3779b9 * (i + 1);
      for (int position = 0; position < length[i]; position++) begin
        captures[i][position] = 0;
        shifted[i][position] = 0;
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("shift: chains of %0d flops exceed the bench", longest);
      $fatal(1);
    end

    // The slot ring loads outside test mode. Two slot periods in shift
    // let the capture flop on the last slot take scan_en.
    repeat (8) @(posedge clk_test);
    test_mode = 1'b1;
    repeat (2) @(posedge `SHIFT_CLOCK);
    passed = 0;
    failed = 0;

    // SHIFT
    // scan_in changes halfway between first-slot edges, and scan_out is read
    // after the last slot's edge of the same cycle.
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
      applied[i][0] = lfsr[i][0];
      scan_in[i] = lfsr[i][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge `SHIFT_CLOCK);
      #5;
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        applied[i][cycle + 1] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
      #4.5;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] - 1) begin
          expected = applied[i][cycle - length[i] + 1] ^ parity[i][0];
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0) begin
              $display("shift: chain %0d first mismatch at cycle %0d (scan_out %b, expected %b)",
                       i, cycle, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0) begin
        passed++;
        $display("shift: chain %0d length %0d parity %0d ok over %0d bits", i, length[i], parity[i], cycles - length[i] + 1);
      end else begin
        failed++;
        $display("shift: chain %0d length %0d parity %0d FAILED, %0d of %0d bits wrong", i, length[i], parity[i],
                 errors[i], cycles - length[i] + 1);
      end
      errors[i] = 0;
    end

    // CAPTURE
    // scan_en falls after the last slot's edge of one cycle, so the capture
    // flop on that slot takes it at the end of the next, and the following
    // cycle captures in slot order 0 to 4. Every clock edge in that window
    // must find SE low, and every slot must capture.
    scan_en = 1'b0;
    @(posedge `SHIFT_CLOCK);
    #9;
    snapshot();
    capturing = 1'b1;
    #0.5;
    scan_en = 1'b1;
    for (int step = 0; step < longest; step++) begin
      @(posedge `SHIFT_CLOCK);
      #9.5;
      capturing = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (step < length[i]) begin
          expected = expected_qn[i][length[i] - 1 - step] ^ step[0];
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0) begin
              $display("capture: chain %0d first mismatch %0d flops from scan_out (scan_out %b, expected %b)",
                       i, step, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
    end

    // RESULT
    for (int i = 0; i < CHAINS; i++) begin
      unknown = 0;
      twice = 0;
      late = 0;
      start = 0;
      for (int position = 0; position < length[i]; position++) begin
        if (expected_qn[i][position] === 1'bx) begin
          unknown++;
        end
        if (captures[i][position] > 1) begin
          twice++;
        end
        if (shifted[i][position] > 0) begin
          late++;
        end
      end
      for (int segment = 0; segment < segments; segment++) begin
        idle = 0;
        for (int position = start; position < segment_end[i][segment]; position++) begin
          if (captures[i][position] == 0) begin
            idle++;
          end
        end
        if (idle == segment_end[i][segment] - start) begin
          $display("capture: chain %0d segment %0d never captured", i, segment);
          errors[i]++;
        end
        start = segment_end[i][segment];
      end
      if (twice > 0) begin
        $display("capture: chain %0d has %0d flops that captured more than once", i, twice);
        errors[i]++;
      end
      if (late > 0) begin
        $display("capture: chain %0d has %0d flops that shifted in the capture cycle", i, late);
        errors[i]++;
      end
      if (errors[i] == 0) begin
        passed++;
        $display("capture: chain %0d ok, %0d of %0d captured bits unknown", i, unknown, length[i]);
      end else begin
        failed++;
        $display("capture: chain %0d FAILED", i);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
