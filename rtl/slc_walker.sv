// Migration walker: visits the class's old sets in order and releases each one.
module slc_walker
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // TABLE
  input  logic                  cfg_mig_start,
  input  logic [2:0]            cfg_mig_class,
  input  logic [7:0]            cfg_old_base,
  input  logic [3:0]            cfg_old_log2,
  input  logic [7:0]            cfg_new_base,
  input  logic [3:0]            cfg_new_log2,

  // WALK STATE
  output logic                  walk_active,
  output logic [2:0]            walk_class,
  output logic [SET_BITS-1:0]   walk_set,
  output logic [7:0]            walk_new_fixed,   // new base bits above the size
  output logic [7:0]            walk_new_mask,    // line bits that pick the new set
  output logic                  walk_busy,
  output logic                  cancel_valid,

  // TAKE OPERATIONS
  input  logic                  free_any,
  input  logic                  credit_ok,
  output logic                  take_ready,
  input  logic                  take_empty,
  input  logic [WAYS-1:0]       take_broken,
  input  logic                  migrate_active,

  output logic                  err_walk_skip
);

  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_DRAIN,
    WALK_SCAN,
    WALK_RELEASE
  } walk_state_t;

  walk_state_t          state;
  logic [2:0]           drain_count;
  logic [SET_BITS-1:0]  last_set;
  logic [SET_BITS-1:0]  set_count;
  logic [WAYS-1:0]      skip_mask;

  logic [7:0]           new_mask;

  assign set_count = SET_BITS'((7'd1 << (cfg_old_log2 - 4'd2)) - 7'd1);
  assign new_mask  = 8'((9'd1 << cfg_new_log2) - 9'd1);

  // STATE MACHINE
  // A set is marked as walked on entry. Requests that saw it unmarked commit
  // within the drain time, so the cancel at its end catches their reservations.
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= WALK_IDLE;
      walk_active <= 1'b0;
      walk_class  <= '0;
      walk_set    <= '0;
      walk_new_fixed <= '0;
      walk_new_mask  <= '0;
      last_set    <= '0;
      drain_count <= '0;
      skip_mask   <= '0;
    end else begin
      if (skip_mask != '0) begin
        skip_mask <= skip_mask & (skip_mask - WAYS'(1));
      end

      case (state)
        WALK_IDLE: begin
          if (cfg_mig_start) begin
            state       <= WALK_DRAIN;
            walk_active <= 1'b1;
            walk_class  <= cfg_mig_class;
            walk_set    <= SET_BITS'(cfg_old_base >> 2);
            last_set    <= SET_BITS'(cfg_old_base >> 2) + set_count;
            walk_new_fixed <= cfg_new_base & ~new_mask;
            walk_new_mask  <= new_mask;
            drain_count <= 3'(DRAIN_CYCLES - 1);
          end
        end

        WALK_DRAIN: begin
          if (drain_count == '0) begin
            state <= WALK_SCAN;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end

        WALK_SCAN: begin
          if (take_empty) begin
            state     <= WALK_RELEASE;
            skip_mask <= take_broken;
          end
        end

        WALK_RELEASE: begin
          if (~migrate_active & (skip_mask == '0)) begin
            if (walk_set == last_set) begin
              state       <= WALK_IDLE;
              walk_active <= 1'b0;
            end else begin
              state       <= WALK_DRAIN;
              walk_set    <= walk_set + 1'b1;
              drain_count <= 3'(DRAIN_CYCLES - 1);
            end
          end
        end

        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  assign cancel_valid = (state == WALK_DRAIN) & (drain_count == '0);
  assign take_ready   = (state == WALK_SCAN) & free_any & credit_ok;
  assign walk_busy    = walk_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      err_walk_skip <= 1'b0;
    end else begin
      err_walk_skip <= skip_mask != '0;
    end
  end

endmodule
