// Four-phase handshake that carries table transfers from the fabric clock to the cache clock.
module slc_table_sync (
  input  logic        scan_en,

  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_valid,        // held until fabric_done
  input  logic [1:0]  fabric_kind,
  input  logic [4:0]  fabric_addr,
  input  logic [95:0] fabric_data,
  output logic        fabric_accept,       // the payload is staged in this cycle
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,
  output logic        fabric_cache_in_reset,
  output logic        fabric_copy_needed,

  // CACHE SIDE
  input  logic        cache_clk,
  input  logic        cache_rst_n,
  input  logic        cache_table_loaded,
  output logic        cache_valid,         // one cycle, with the captured payload
  output logic [1:0]  cache_kind,
  output logic [4:0]  cache_addr,
  output logic [95:0] cache_data,
  input  logic        cache_error,
  input  logic [31:0] cache_rdata
);

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_LAUNCH,
    FABRIC_REQUEST,
    FABRIC_RELEASE
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          request;
  logic          acknowledge;
  logic          acknowledge_seen;
  logic          cache_reset_seen;
  logic          loaded_seen;
  logic [1:0]    staging_kind;
  logic [4:0]    staging_addr;
  logic [95:0]   staging_data;
  logic          response_error;
  logic [31:0]   response_rdata;

  // FABRIC SIDE: VIEWS OF THE CACHE DOMAIN
  slc_sync #(
    .WIDTH (3)
  ) u_fabric_sync (
    .clk (fabric_clk),
    .d   ({acknowledge, cache_rst_n, cache_table_loaded}),
    .q   ({acknowledge_seen, cache_reset_seen, loaded_seen})
  );

  assign fabric_cache_in_reset = !cache_reset_seen;
  assign fabric_copy_needed = !loaded_seen;

  // FABRIC SIDE: HANDSHAKE
  // A new payload is staged only once the cache side has dropped its acknowledge, so the staged data never moves under a capture.
  assign fabric_accept = fabric_rst_n && (fabric_state == FABRIC_IDLE) && fabric_valid && !fabric_cache_in_reset && !acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_IDLE;
      request <= 1'b0;
      fabric_done <= 1'b0;
      fabric_error <= 1'b0;
    end else begin
      fabric_done <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          if (fabric_valid && fabric_cache_in_reset) begin
            fabric_done <= 1'b1;
            fabric_error <= 1'b1;
            fabric_state <= FABRIC_RELEASE;
          end else if (fabric_accept) begin
            fabric_state <= FABRIC_LAUNCH;
          end
        end
        FABRIC_LAUNCH: begin
          if (fabric_cache_in_reset) begin
            fabric_done <= 1'b1;
            fabric_error <= 1'b1;
            fabric_state <= FABRIC_RELEASE;
          end else begin
            request <= 1'b1;
            fabric_state <= FABRIC_REQUEST;
          end
        end
        FABRIC_REQUEST: begin
          if (fabric_cache_in_reset) begin
            request <= 1'b0;
            fabric_done <= 1'b1;
            fabric_error <= 1'b1;
            fabric_state <= FABRIC_RELEASE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            fabric_done <= 1'b1;
            fabric_error <= response_error;
            fabric_state <= FABRIC_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if ((fabric_state == FABRIC_REQUEST) && acknowledge_seen) begin
      fabric_rdata <= response_rdata;
    end
  end

  // The staging entry has no reset, so that a fabric reset never changes data that the cache side may be capturing.
  logic staging_clk;

  slc_clock_gate u_staging_gate (
    .clk       (fabric_clk),
    .enable    (fabric_accept),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_kind <= fabric_kind;
    staging_addr <= fabric_addr;
    staging_data <= fabric_data;
  end

  // CACHE SIDE: VIEWS OF THE FABRIC DOMAIN
  logic request_seen;
  logic fabric_reset_seen;
  logic request_previous;
  logic capture;

  slc_sync #(
    .WIDTH (2)
  ) u_cache_sync (
    .clk (cache_clk),
    .d   ({request, fabric_rst_n}),
    .q   ({request_seen, fabric_reset_seen})
  );

  // CACHE SIDE: CAPTURE
  // The previous request level resets to one, so a request still high after a cache reset is never taken again.
  assign capture = request_seen && !request_previous && fabric_reset_seen;

  always_ff @(posedge cache_clk) begin
    if (!cache_rst_n) begin
      request_previous <= 1'b1;
      cache_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_seen;
      cache_valid <= capture;
      acknowledge <= (acknowledge || cache_valid) && request_seen;
    end
  end

  logic capture_clk;

  slc_clock_gate u_capture_gate (
    .clk       (cache_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cache_kind <= staging_kind;
    cache_addr <= staging_addr;
    cache_data <= staging_data;
  end

  logic response_clk;

  slc_clock_gate u_response_gate (
    .clk       (cache_clk),
    .enable    (cache_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= cache_error;
    response_rdata <= cache_rdata;
  end

endmodule
