// AHB-Lite subordinate on the fabric clock with the shadow class table.
module slc_ahb_regs
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,        // NONSEQ and SEQ are handled alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TABLE TRANSFERS
  output logic        xfer_valid,
  output logic [1:0]  xfer_kind,
  output logic [4:0]  xfer_addr,
  output logic [95:0] xfer_data,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,
  input  logic        cache_in_reset,
  input  logic        copy_needed
);

  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_HOLD,
    PHASE_CACHE_START,
    PHASE_CACHE_WAIT
  } phase_t;

  phase_t                      phase;
  logic                        data_phase_ready;
  logic                        error_q;
  logic [NUM_CLASSES-1:0][7:0] shadow_base;
  logic [NUM_CLASSES-1:0][3:0] shadow_log2;
  logic                        write_pending;
  logic [2:0]                  write_class;
  logic [4:0]                  access_word;
  logic                        access_write;
  logic                        access_class;
  logic                        copy_busy;
  logic                        copy_start;

  // READY
  // Held low for as long as the port is in reset, so that a transfer put on the bus then waits
  // for logic that is out of reset instead of being answered OKAY and lost. This departs from the
  // AHB-Lite habit of a high HREADYOUT during reset.
  assign hreadyout = data_phase_ready && rst_n;

  // The reset asserts asynchronously and the flop clears only at the next edge, so the
  // response is gated as well and reads OKAY from the assertion on.
  assign hresp = error_q && rst_n;

  // ADDRESS DECODE
  logic       address_phase;
  logic [4:0] word;
  logic       size_ok;
  logic       class_register;
  logic       cache_register;
  logic       cache_read_only;
  logic       legal;

  assign address_phase = hsel && hready && htrans[1];
  assign word = haddr[6:2];
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign class_register = haddr[11:5] == 7'd0;

  always_comb begin
    cache_register = 1'b0;
    cache_read_only = 1'b0;
    if (haddr[11:7] == 5'd0) begin
      if (word >= REG_COMMIT && word <= REG_INJECT) begin
        cache_register = 1'b1;
        cache_read_only = word == REG_STATUS;
      end else if (word >= REG_DATA_CORRECTED && word <= REG_AXI_ERRORS) begin
        cache_register = 1'b1;
        cache_read_only = 1'b1;
      end else if (word >= REG_ACTIVE_FIRST) begin
        cache_register = 1'b1;
        cache_read_only = 1'b1;
      end
    end
  end

  assign legal = size_ok && (class_register || cache_register) && !(hwrite && cache_read_only);

  // COMMIT ENTRY
  logic [2:0] commit_class;
  logic       commit_access;
  logic       commit_entry_valid;

  assign commit_class = hwdata[2:0];
  assign commit_access = access_write && (access_word == REG_COMMIT);
  assign commit_entry_valid = entry_valid(shadow_base[commit_class], shadow_log2[commit_class]);

  // TRANSFER PAYLOAD
  // The payload stays stable while xfer_valid is high, since hwdata is held in wait states and the shadow is not written.
  logic [95:0] shadow_flat;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      shadow_flat[12*c +: 12] = {shadow_log2[c], shadow_base[c]};
    end
  end

  always_comb begin
    if (copy_busy) begin
      xfer_kind = XFER_COPY;
      xfer_data = shadow_flat;
    end else if (commit_access) begin
      xfer_kind = XFER_COMMIT;
      xfer_data = {81'd0, commit_class, shadow_log2[commit_class], shadow_base[commit_class]};
    end else begin
      xfer_kind = access_write ? XFER_WRITE : XFER_READ;
      xfer_data = {64'd0, hwdata};
    end
  end

  assign xfer_addr = access_word;

  // COPY AFTER A CACHE RESET
  assign copy_start = copy_needed && !cache_in_reset && !copy_busy && !xfer_valid
                   && (phase != PHASE_CACHE_START) && (phase != PHASE_CACHE_WAIT);

  // DATA PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_NONE;
      data_phase_ready <= 1'b1;
      error_q <= 1'b0;
      hrdata <= '0;
      write_pending <= 1'b0;
      xfer_valid <= 1'b0;
      copy_busy <= 1'b0;
    end else begin
      write_pending <= 1'b0;

      if (copy_start) begin
        copy_busy <= 1'b1;
        xfer_valid <= 1'b1;
      end

      case (phase)
        PHASE_ERROR_FIRST: begin
          data_phase_ready <= 1'b1;
          phase <= PHASE_ERROR_SECOND;
        end
        PHASE_HOLD: begin
          if (!copy_busy && !copy_start) begin
            if (access_class) begin
              data_phase_ready <= 1'b1;
              write_pending <= 1'b1;
              phase <= PHASE_NONE;
            end else if (cache_in_reset) begin
              error_q <= 1'b1;
              phase <= PHASE_ERROR_FIRST;
            end else begin
              phase <= PHASE_CACHE_START;
            end
          end
        end
        PHASE_CACHE_START: begin
          if (cache_in_reset || (commit_access && !commit_entry_valid)) begin
            error_q <= 1'b1;
            phase <= PHASE_ERROR_FIRST;
          end else begin
            xfer_valid <= 1'b1;
            phase <= PHASE_CACHE_WAIT;
          end
        end
        PHASE_CACHE_WAIT: begin
          if (xfer_done) begin
            xfer_valid <= 1'b0;
            if (xfer_error) begin
              error_q <= 1'b1;
              phase <= PHASE_ERROR_FIRST;
            end else begin
              data_phase_ready <= 1'b1;
              hrdata <= xfer_rdata;
              phase <= PHASE_NONE;
            end
          end
        end
        default: begin
          error_q <= 1'b0;
          phase <= PHASE_NONE;
          if (address_phase) begin
            hrdata <= '0;
            if (!legal) begin
              data_phase_ready <= 1'b0;
              error_q <= 1'b1;
              phase <= PHASE_ERROR_FIRST;
            end else if (class_register && !hwrite) begin
              hrdata <= {20'd0, shadow_log2[haddr[4:2]], shadow_base[haddr[4:2]]};
              if (write_pending && write_class == haddr[4:2]) begin
                hrdata <= {20'd0, hwdata[11:0]};
              end
            end else if (copy_busy || copy_start) begin
              data_phase_ready <= 1'b0;
              phase <= PHASE_HOLD;
            end else if (class_register) begin
              write_pending <= 1'b1;
            end else if (cache_in_reset) begin
              data_phase_ready <= 1'b0;
              error_q <= 1'b1;
              phase <= PHASE_ERROR_FIRST;
            end else begin
              data_phase_ready <= 1'b0;
              phase <= PHASE_CACHE_START;
            end
          end
        end
      endcase

      if (copy_busy && xfer_done) begin
        copy_busy <= 1'b0;
        xfer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase && (phase == PHASE_NONE || phase == PHASE_ERROR_SECOND)) begin
      access_word <= word;
      access_write <= hwrite;
      access_class <= class_register;
      write_class <= haddr[4:2];
    end
  end

  // SHADOW TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        shadow_base[c] <= RESET_BASE_STEP * 8'(c);
        shadow_log2[c] <= RESET_LOG2;
      end
    end else if (write_pending) begin
      shadow_base[write_class] <= hwdata[7:0];
      shadow_log2[write_class] <= hwdata[11:8];
    end
  end

endmodule
