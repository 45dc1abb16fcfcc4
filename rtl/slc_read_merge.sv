// Read data select of one mirrored pair of data ways.
(* keep_hierarchy *)  // one select in each pair's channel
module slc_read_merge
  import slc_pkg::*;
(
  input  logic [DATA_BITS-1:0] west_data,
  input  logic                 west_select,
  input  logic [DATA_BITS-1:0] east_data,
  input  logic                 east_select,
  output logic [DATA_BITS-1:0] merged
);

  logic [DATA_BITS-1:0] west_way;
  logic [DATA_BITS-1:0] east_way;

  assign west_way = west_data & {DATA_BITS{west_select}};
  assign east_way = east_data & {DATA_BITS{east_select}};
  assign merged   = west_way | east_way;

endmodule
