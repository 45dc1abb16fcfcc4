// Set index of a line under the active class table entry and, while its class migrates, the old one.
module slc_remap
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  remap_table_t         table_view,
  input  logic [2:0]           class_index,
  input  logic [SET_BITS-1:0]  line_bits,
  output logic [SET_BITS-1:0]  set,
  output logic [SET_BITS-1:0]  old_set
);

  logic [NUM_CLASSES*SET_BITS-1:0] set_bases;
  logic [NUM_CLASSES*SET_BITS-1:0] set_masks;
  logic [SET_BITS-1:0]             new_set;
  logic [SET_BITS-1:0]             previous_set;
  logic                            class_migrating;

  assign set_bases = table_view.set_base;
  assign set_masks = table_view.set_mask;
  assign new_set = set_bases[class_index*SET_BITS +: SET_BITS] | (line_bits & set_masks[class_index*SET_BITS +: SET_BITS]);
  assign previous_set = table_view.old_set_base | (line_bits & table_view.old_set_mask);
  assign class_migrating = table_view.migrating && (table_view.migrating_class == class_index);

  assign set = new_set;
  assign old_set = class_migrating ? previous_set : new_set;

endmodule
