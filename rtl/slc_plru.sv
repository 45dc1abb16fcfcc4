// Tree pseudo-LRU state of every set, with the victim pick and the update of a lookup.
module slc_plru
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // STAGE 0 READ
  input  logic                  read_enable,
  input  logic [SET_BITS-1:0]   read_set,

  // SWEEP
  input  logic                  sweep_active,
  input  logic [SET_BITS-1:0]   sweep_set,

  // STAGE 1
  input  logic [WAYS-1:0]       eligible,
  input  logic                  touch,
  input  logic                  touch_hit,
  input  logic [WAYS-1:0]       hit_way,
  output logic [WAYS-1:0]       victim,
  output logic                  victim_found,

  // STAGE 2
  input  logic                  commit
);

  localparam int NODES = WAYS - 1;

  logic [NODES-1:0]     state [SETS];
  logic [NODES-1:0]     read_state;
  logic [NODES-1:0]     current;
  logic [NODES-1:0]     updated;
  logic [SET_BITS-1:0]  stage1_set;
  logic [NODES-1:0]     stage2_state;
  logic [SET_BITS-1:0]  stage2_set;
  logic                 stage2_touch;
  logic [NODES-1:0]     stage3_state;
  logic [SET_BITS-1:0]  stage3_set;
  logic                 stage3_touch;

  // Node 0 chooses the half, nodes 1 and 2 the pair within the lower and upper
  // half, nodes 3 to 6 the way within each pair. A node at 0 points to its lower
  // side as the least recently used, and the pick takes the other side only
  // when the pointed side holds no eligible way. Every way's condition is
  // formed in parallel, so the pick is a few gates deep.
  function automatic logic [WAYS-1:0] pick(input logic [NODES-1:0] nodes, input logic [WAYS-1:0] mask);
    logic [WAYS-1:0] chosen;
    logic [3:0]      pair_any;
    logic [1:0]      half_any;
    logic [1:0]      take_half;
    logic [3:0]      take_pair;
    logic [7:0]      take_way;
    for (int q = 0; q < 4; q++) begin
      pair_any[q] = |mask[2 * q +: 2];
    end
    half_any[0]  = pair_any[0] | pair_any[1];
    half_any[1]  = pair_any[2] | pair_any[3];
    take_half[1] = half_any[1] & (nodes[0] | ~half_any[0]);
    take_half[0] = ~take_half[1];
    for (int h = 0; h < 2; h++) begin
      take_pair[2 * h + 1] = pair_any[2 * h + 1] & (nodes[1 + h] | ~pair_any[2 * h]);
      take_pair[2 * h]     = ~take_pair[2 * h + 1];
    end
    for (int q = 0; q < 4; q++) begin
      take_way[2 * q + 1] = mask[2 * q + 1] & (nodes[3 + q] | ~mask[2 * q]);
      take_way[2 * q]     = ~take_way[2 * q + 1];
    end
    for (int w = 0; w < WAYS; w++) begin
      chosen[w] = mask[w] & take_half[w / 4] & take_pair[w / 2] & take_way[w];
    end
    return chosen;
  endfunction

  function automatic logic [NODES-1:0] mark_used(input logic [NODES-1:0] nodes, input logic [WAYS-1:0] way);
    logic [NODES-1:0] result;
    result = nodes;
    if (|way) begin
      result[0] = ~(|way[7:4]);
    end
    for (int h = 0; h < 2; h++) begin
      if (|way[4 * h +: 4]) begin
        result[1 + h] = ~(|way[4 * h + 2 +: 2]);
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (|way[2 * q +: 2]) begin
        result[3 + q] = ~way[2 * q + 1];
      end
    end
    return result;
  endfunction

  // STATE ARRAY
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic             sweep_here;
    logic             write_here;
    logic             set_clk;
    logic [NODES-1:0] nodes;

    assign sweep_here = sweep_active & (sweep_set == SET_BITS'(s));
    assign write_here = stage2_touch & commit & (stage2_set == SET_BITS'(s));

    slc_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (sweep_here | write_here),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (sweep_here) begin
        nodes <= '0;
      end else begin
        nodes <= stage2_state;
      end
    end

    assign state[s] = nodes;
  end

  // STAGE 0 READ
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_state <= state[read_set];
      stage1_set <= read_set;
    end
  end

  // STAGE 1 PICK AND UPDATE
  // The update of the operation one slot ahead is taken before it commits, and
  // that of the one two slots ahead once committed.
  always_comb begin
    if (stage2_touch & (stage2_set == stage1_set)) begin
      current = stage2_state;
    end else if (stage3_touch & (stage3_set == stage1_set)) begin
      current = stage3_state;
    end else begin
      current = read_state;
    end
  end

  assign victim       = pick(current, eligible);
  assign victim_found = |eligible;
  // The updates for a hit and for the victim are formed side by side and
  // chosen last, since the hit is known late.
  assign updated = touch_hit ? mark_used(current, hit_way) : mark_used(current, victim);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_touch <= 1'b0;
      stage3_touch <= 1'b0;
    end else begin
      stage2_touch <= touch;
      stage3_touch <= stage2_touch & commit;
    end
  end

  always_ff @(posedge clk) begin
    stage2_state <= updated;
    stage2_set   <= stage1_set;
    stage3_state <= stage2_state;
    stage3_set   <= stage2_set;
  end

endmodule
