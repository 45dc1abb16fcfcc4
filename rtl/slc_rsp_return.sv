// Routes the slices' returned responses to the port queues and the buffer.
module slc_rsp_return
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,       // for the checks alone

  // FROM THE RETURN CROSSING REGISTERS
  input  logic [NUM_SLICES-1:0]            slice_valid,
  input  slice_response_t [NUM_SLICES-1:0] slice_response,

  // TO THE PORTS
  output logic [NUM_PORTS-1:0]             port_valid,
  output port_response_t [NUM_PORTS-1:0]   port_response,

  // TO THE BUFFER
  output logic                             buffer_valid,
  output logic [1:0]                       buffer_status
);

  logic [NUM_SLICES-1:0] port_select [NUM_PORTS];
  logic [NUM_SLICES-1:0] buffer_select;
  logic [ID_BITS-1:0]    returned_id [NUM_SLICES];
  logic [1:0]            returned_status [NUM_SLICES];
  logic [DATA_BITS-1:0]  returned_data [NUM_SLICES];

  // DESTINATION DECODE
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign port_select[p][s] = slice_valid[s] && (slice_response[s].dst == 3'(p));
    end

    assign buffer_select[s] = slice_valid[s] && (slice_response[s].dst == SRC_BUFFER);
    assign returned_id[s] = slice_response[s].id;
    assign returned_status[s] = slice_response[s].status;
    assign returned_data[s] = slice_response[s].data;
  end

  // PORT SELECT
  // Equal latency through every slice gives a port at most one response a cycle.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_select
    logic [ID_BITS-1:0]   chosen_id;
    logic [1:0]           chosen_status;
    logic [DATA_BITS-1:0] chosen_data;

    always_comb begin
      chosen_id = '0;
      chosen_status = '0;
      chosen_data = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        chosen_id = chosen_id | (returned_id[s] & {ID_BITS{port_select[p][s]}});
        chosen_status = chosen_status | (returned_status[s] & {2{port_select[p][s]}});
        chosen_data = chosen_data | (returned_data[s] & {DATA_BITS{port_select[p][s]}});
      end
    end

    assign port_valid[p] = |port_select[p];
    assign port_response[p] = {chosen_id, chosen_status, chosen_data};

    one_response_per_port : assert property (@(posedge clk) disable iff (!rst_n || test_mode) (port_select[p] & (port_select[p] - 1'b1)) == '0);
  end

  // BUFFER SELECT
  // The buffer matches its responses by their timing, so only the status is passed on.
  // It is registered here, a cycle after the port responses, because the buffer's slot
  // update behind it takes most of a cycle and the return registers may sit up to a
  // channel away.
  logic [1:0] selected_status;

  always_comb begin
    selected_status = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (buffer_select[s]) begin
        selected_status = returned_status[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= |buffer_select;
    end
  end

  always_ff @(posedge clk) begin
    buffer_status <= selected_status;
  end

  one_buffer_response : assert property (@(posedge clk) disable iff (!rst_n || test_mode) (buffer_select & (buffer_select - 1'b1)) == '0);

endmodule
