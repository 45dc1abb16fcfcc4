// First-in first-out queue with one-hot pointers and a gated clock on every entry.
module slc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 2,
  parameter int COUNT_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,  // for the check alone
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [WIDTH-1:0] selected [DEPTH];
  logic             pop_taken;

  assign pop_taken = pop & head_valid;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop_taken) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (push && !pop_taken) begin
        count <= count + COUNT_BITS'(1);
      end else if (pop_taken && !push) begin
        count <= count - COUNT_BITS'(1);
      end
      head_valid <= push || (count > COUNT_BITS'(1)) || (head_valid && !pop_taken);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_pointer[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign selected[i] = entry & {WIDTH{read_pointer[i]}};
  end

  // HEAD SELECT
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | selected[i];
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(push && !pop_taken && count == COUNT_BITS'(DEPTH)));

endmodule
