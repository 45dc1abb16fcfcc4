// Flush test through the eight chains of the whole array: the stitched top with its four stitched slices.
`timescale 1ns / 1ps
`include "slots.vh"

module array_flush_tb;

  localparam int  CHAINS     = 8;
  localparam int  SLOTS      = 5;
  localparam int  MAX_CYCLES = 16384;
  localparam int  MARGIN     = 64;
  localparam real TEST_CLOCK = 2.0;
  localparam real SLOT_STEP  = 2.0;
  localparam real SLOT_CYCLE = 10.0;
  localparam real EDGE_TOLERANCE = 0.001;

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
  int          unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        applied [CHAINS][MAX_CYCLES];
  realtime     last_rise [SLOTS];
  realtime     previous_slot0;
  int          clock_errors;
  int          longest;
  int          cycles;
  int          value;
  int          passed;
  int          failed;
  logic        expected;

  // SLOT CLOCK EDGES
  always @(posedge `SLOT0) last_rise[0] = $realtime;
  always @(posedge `SLOT1) last_rise[1] = $realtime;
  always @(posedge `SLOT2) last_rise[2] = $realtime;
  always @(posedge `SLOT3) last_rise[3] = $realtime;
  always @(posedge `SLOT4) last_rise[4] = $realtime;

  function automatic logic [31:0] next_lfsr(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        $display("flush: chain %0d has no length", i);
        $fatal(1);
      end
      length[i] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", i), value)) begin
        $display("flush: chain %0d has no parity", i);
        $fatal(1);
      end
      parity[i] = value;
      if (length[i] < 1) begin
        $display("flush: chain %0d has length %0d", i, length[i]);
        $fatal(1);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
      errors[i] = 0;
      unknown[i] = 0;
      lfsr[i] = 32'h2545f491 * (i + 1) + 32'h1;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("flush: chains of %0d flops exceed the bench", longest);
      $fatal(1);
    end
    for (int k = 0; k < SLOTS; k++) begin
      last_rise[k] = -1.0;
    end
    clock_errors = 0;

    // RING LOAD AND MODE ENTRY
    // The ring loads outside test mode. Two slot cycles in test mode let the
    // scan enable capture flop on the last slot take scan_en.
    repeat (8) @(posedge clk_test);
    test_mode = 1'b1;
    repeat (2) @(posedge `SLOT0);

    // SHIFT
    // scan_in changes 5 ns after a slot 0 edge, between slots 2 and 3, and
    // scan_out is read 9.5 ns after it, after slot 4 and before the next slot 0.
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = next_lfsr(lfsr[i]);
      applied[i][0] = lfsr[i][0];
      scan_in[i] = lfsr[i][0];
    end
    previous_slot0 = -1.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge `SLOT0);
      #5;
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = next_lfsr(lfsr[i]);
        applied[i][cycle + 1] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
      #4.5;

      // Every slot rose once in this cycle, 2 ns after the one before.
      for (int k = 1; k < SLOTS; k++) begin
        if (last_rise[k] - last_rise[0] - k * SLOT_STEP > EDGE_TOLERANCE ||
            last_rise[0] + k * SLOT_STEP - last_rise[k] > EDGE_TOLERANCE) begin
          if (clock_errors == 0) begin
            $display("flush: slot %0d rose at %0.3f ns, slot 0 at %0.3f ns, in cycle %0d", k, last_rise[k],
                     last_rise[0], cycle);
          end
          clock_errors++;
        end
      end
      if (previous_slot0 >= 0.0 && (last_rise[0] - previous_slot0 - SLOT_CYCLE > EDGE_TOLERANCE ||
                                    previous_slot0 + SLOT_CYCLE - last_rise[0] > EDGE_TOLERANCE)) begin
        if (clock_errors == 0) begin
          $display("flush: slot 0 period %0.3f ns in cycle %0d", last_rise[0] - previous_slot0, cycle);
        end
        clock_errors++;
      end
      previous_slot0 = last_rise[0];

      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] - 1) begin
          expected = applied[i][cycle - length[i] + 1] ^ parity[i][0];
          if (scan_out[i] === 1'bx || scan_out[i] === 1'bz) begin
            unknown[i]++;
          end
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0) begin
              $display("flush: chain %0d first mismatch after %0d shifts (scan_out %b, expected %b)", i,
                       cycle + 1, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
    end

    // RESULT
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0) begin
        passed++;
        $display("flush: chain %0d length %0d parity %0d ok, %0d bits out after %0d shifts each", i, length[i],
                 parity[i], cycles - length[i] + 1, length[i]);
      end else begin
        failed++;
        $display("flush: chain %0d length %0d parity %0d FAILED, %0d of %0d bits wrong, %0d unknown", i, length[i],
                 parity[i], errors[i], cycles - length[i] + 1, unknown[i]);
      end
    end
    if (clock_errors == 0) begin
      $display("flush: slot clocks ok, 2 ns apart with a 10 ns period over %0d cycles", cycles);
    end else begin
      failed++;
      $display("flush: slot clocks FAILED in %0d checks", clock_errors);
    end
    $display("flush: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
