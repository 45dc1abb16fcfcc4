// Broken-way marks of every set, left by double-bit tag errors.
module slc_broken
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // STAGE 0 READ
  input  logic                  read_enable,
  input  logic [SET_BITS-1:0]   read_set,
  output logic [WAYS-1:0]       read_marks,

  // SWEEP AND CLEAR
  input  logic                  sweep_active,
  input  logic [SET_BITS-1:0]   sweep_set,
  input  logic                  clear_all,

  // MARK (stage 2)
  input  logic                  mark_valid,
  input  logic [SET_BITS-1:0]   mark_set,
  input  logic [WAY_BITS-1:0]   mark_way
);

  logic [WAYS-1:0] marks [SETS];

  // MARK ARRAY
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic            clear_here;
    logic            mark_here;
    logic            set_clk;
    logic [WAYS-1:0] set_marks;

    assign clear_here = clear_all | (sweep_active & (sweep_set == SET_BITS'(s)));
    assign mark_here  = mark_valid & (mark_set == SET_BITS'(s));

    slc_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (clear_here | mark_here),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (clear_here) begin
        set_marks <= '0;
      end else begin
        set_marks <= set_marks | (WAYS'(1) << mark_way);
      end
    end

    assign marks[s] = set_marks;
  end

  // STAGE 0 READ
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_marks <= marks[read_set];
    end
  end

endmodule
