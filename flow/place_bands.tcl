source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] domains.tcl]

# registers fixed in their bands for global placement are released for legalization and repair
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [register_group $inst] ne ""} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 941 "$released registers released"

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] reset_tree.tcl]
