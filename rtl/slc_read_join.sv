// Join of one pair's read data into the read chain from the east.
(* keep_hierarchy *)  // placed in the strip north of its pair
module slc_read_join
  import slc_pkg::*;
(
  input  logic [DATA_BITS-1:0] pair_data,
  input  logic [DATA_BITS-1:0] from_east,
  output logic [DATA_BITS-1:0] joined
);

  assign joined = pair_data | from_east;

endmodule
