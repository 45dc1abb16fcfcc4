// Request switch of one slice, round-robin over the four ports and the buffer, with maintenance slots.
module slc_req_switch
  import slc_pkg::*;
  import slc_hub_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             test_mode,       // for the check alone

  // SOURCES
  input  logic [NUM_SOURCES-1:0]           source_valid,
  input  logic [NUM_SOURCES-1:0]           source_continues,
  input  slice_request_t [NUM_SOURCES-1:0] source_request,
  output logic [NUM_SOURCES-1:0]           source_grant,
  output logic [2:0]                       last_source,     // round-robin state, for the ports' own grant
  output logic                             slot_taken,      // this cycle is a maintenance slot

  // MAINTENANCE
  input  logic                             maint_req,

  // SWITCH REGISTER
  output logic                             out_valid,
  output logic                             out_maint_slot,
  output slice_request_t                   out_request
);

  localparam int SOURCE_BITS = 3;

  logic [2:0]             phase;
  logic [SOURCE_BITS-1:0] last_grant;
  logic                   slot_cycle;
  logic [NUM_SOURCES-1:0] claims;
  logic [NUM_SOURCES-1:0] grant;
  logic [SOURCE_BITS-1:0] grant_index;
  slice_request_t         selected;

  // Rotating priority, starting after the last grant.
  function automatic logic [NUM_SOURCES-1:0] pick(input logic [NUM_SOURCES-1:0] requests, input logic [SOURCE_BITS-1:0] after);
    logic [NUM_SOURCES-1:0] chosen;
    logic                   found;
    logic [SOURCE_BITS:0]   index;
    chosen = '0;
    found = 1'b0;
    for (int k = 1; k <= NUM_SOURCES; k++) begin
      index = (SOURCE_BITS + 1)'(after) + (SOURCE_BITS + 1)'(k);
      if (index >= (SOURCE_BITS + 1)'(NUM_SOURCES)) begin
        index = index - (SOURCE_BITS + 1)'(NUM_SOURCES);
      end
      if (!found && requests[index[SOURCE_BITS-1:0]]) begin
        chosen[index[SOURCE_BITS-1:0]] = 1'b1;
        found = 1'b1;
      end
    end
    return chosen;
  endfunction

  // MAINTENANCE SLOT SCHEDULE
  // Slice k owns the slots where the cycle count modulo 8 is 2k, so the writeback beats of the slices never meet on the chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // The slot is decided a cycle ahead from the maint_req of that cycle, so the
  // return wire from the channel ends at this register and not in the grants.
  // A slot that the slice no longer wants is left unused by the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= 1'b0;
    end else begin
      slot_cycle <= maint_req && (phase == 3'(2 * SLICE + MAINT_PERIOD - 1));
    end
  end

  assign slot_taken = slot_cycle;

  // ARBITRATION
  // A beat that continues the line granted in the previous cycle keeps the slice.
  assign claims = source_valid & source_continues;

  always_comb begin
    if (slot_cycle) begin
      grant = '0;
    end else if (|claims) begin
      grant = pick(claims, last_grant);
    end else begin
      grant = pick(source_valid, last_grant);
    end
  end

  assign source_grant = grant;

  always_comb begin
    grant_index = last_grant;
    for (int i = 0; i < NUM_SOURCES; i++) begin
      if (grant[i]) begin
        grant_index = SOURCE_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SOURCE_BITS'(NUM_SOURCES - 1);
    end else begin
      last_grant <= grant_index;
    end
  end

  assign last_source = last_grant;

  // REQUEST SELECT
  slice_request_t masked [NUM_SOURCES];

  for (genvar i = 0; i < NUM_SOURCES; i++) begin : g_source
    assign masked[i] = source_request[i] & {$bits(slice_request_t){grant[i]}};
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < NUM_SOURCES; i++) begin
      selected = selected | masked[i];
    end
  end

  // SWITCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_maint_slot <= 1'b0;
    end else begin
      out_valid <= |grant;
      out_maint_slot <= slot_cycle;
    end
  end

  logic request_clk;

  slc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (|grant),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    out_request <= selected;
  end

  one_grant : assert property (@(posedge clk) disable iff (!rst_n || test_mode) (grant & (grant - 1'b1)) == '0);

endmodule
