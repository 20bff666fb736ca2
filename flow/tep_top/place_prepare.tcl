# Registers held FIRM at the SRAMs' pins go back to the legalizer, which moves
# them only as far as their neighbours need
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place_prepare: $released registers at the SRAMs' pins released"

source $::env(TEP_ROOT)/flow/common/place_repair.tcl
