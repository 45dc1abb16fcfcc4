# UNIT GROUPS
# The floorplan's regions take the writeback buffer's cells by name
# (regions.tcl), but cells that later stages add join no group. The tie
# cells that detailed placement gives each constant pin of the register
# files stand over the column at the pins, and settling, which moves only
# cells of class CORE, leaves these TIEHIGH and TIELOW cells there. With the
# buffer's region from the rows' start, the nearest free row lies more than
# the legalizer's 500 sites away (DPL-0036 on 108 tie cells named
# u_wbuf/u_data_low/u_macro_* and u_wbuf/u_data_high/u_macro_* in top
# placement 20). Every later cell named after the writeback buffer joins the
# buffer's group before it is settled, as its first cells did. Repair's
# buffers on nets that leave the unit (is_repair_buffer) stay free, since
# they belong along the band.
proc join_unit_groups {} {
  set block [ord::get_db_block]
  set group [$block findGroup buffer]
  if {$group eq "NULL"} {
    error "join_unit_groups: the writeback buffer's group is missing"
  }
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    if {[regexp {^u_wbuf[./]} [$inst getName]] && ![is_repair_buffer $inst]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "unit groups: $joined writeback buffer cells joined its group"
}
