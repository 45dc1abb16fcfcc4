// Writeback chain through the channels, from slice 3 toward the hub.
module slc_wb_chain
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  logic                             clk,
  input  logic [NUM_SLICES-1:0]            stage_rst_n,     // the reset of each stage's lane
  input  logic                             hub_rst_n,       // for the check alone
  input  logic                             test_mode,       // for the check alone
  input  logic                             scan_en,
  input  logic [NUM_SLICES-1:0]            slice_valid,
  input  writeback_beat_t [NUM_SLICES-1:0] slice_beat,
  output logic                             hub_valid,
  output writeback_beat_t                  hub_beat
);

  logic [NUM_SLICES:0] upstream_valid;
  writeback_beat_t     upstream_beat [NUM_SLICES+1];

  assign upstream_valid[NUM_SLICES] = 1'b0;
  assign upstream_beat[NUM_SLICES] = '0;

  // STAGES
  // Stage k takes its own slice's beat, else the beat passing from slice k + 1.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_stage
    logic            stage_clk;
    logic            load;
    logic            valid;
    writeback_beat_t beat;

    assign load = slice_valid[k] || upstream_valid[k+1];

    always_ff @(posedge clk) begin
      if (!stage_rst_n[k]) begin
        valid <= 1'b0;
      end else begin
        valid <= load;
      end
    end

    slc_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      beat <= slice_valid[k] ? slice_beat[k] : upstream_beat[k+1];
    end

    assign upstream_valid[k] = valid;
    assign upstream_beat[k] = beat;

    // The lane resets come through stages without a reset of their own, so
    // the check also waits for the hub's reset, which is asserted at once.
    no_collision : assert property (@(posedge clk) disable iff (!hub_rst_n || !stage_rst_n[k] || test_mode) !(slice_valid[k] && upstream_valid[k+1]));
  end

  assign hub_valid = upstream_valid[0];
  assign hub_beat = upstream_beat[0];

endmodule
