source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]

set srams [sram_instances]
if {[llength $srams] != 8} {
  utl::error FLW 903 "expected 8 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [dbu_to_um [$master getWidth]]
set sram_height [dbu_to_um [$master getHeight]]

# columns: centred, on the site grid
set site_width [dbu_to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set field_width [expr {2 * $sram_width + $::sram_column_gap}]
set west_x [expr {$core_x0 + $site_width * round((($core_x1 - $core_x0) - $field_width) / 2 / $site_width)}]
set east_x [expr {$west_x + $sram_width + $::sram_column_gap}]

# Rows: the top edges sit 1.2 um above a line of the 6.9 um routing grid, which
# starts at the die origin and not at the core origin that the flow snaps to
# rows. The 1.06 um dout1 pins then lie wholly above the line. At 0.8 um the pin
# access of one row fell in routing cells that the SRAM covers, and overflowed.
set die_y0 [dbu_to_um [[$block getDieArea] yMin]]
set field_height [expr {3 * $::sram_row_pitch + $sram_height}]
set top [expr {$core_y0 + (($core_y1 - $core_y0) + $field_height) / 2}]
set top [expr {$die_y0 + $::routing_cell * floor(($top - $die_y0 - $::sram_top_offset) / $::routing_cell) + $::sram_top_offset}]

# row r holds ports 2r and 2r+1, the even port in the west column
foreach inst $srams {
  set port [sram_port $inst]
  set row [expr {$port / 2}]
  set x [expr {$port % 2 == 0 ? $west_x : $east_x}]
  set y [expr {$top - $row * $::sram_row_pitch - $sram_height}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 904 "[$inst getName] port $port at ([format %.2f $x], [format %.2f $y]) R0"
}

# hard keep-out around each SRAM
foreach inst $srams {
  set box [$inst getBBox]
  set halo [um $::sram_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Soft blockages over the channel mouths keep the placer from packing logic where
# the channel routes turn into the bands.
set field_x0 $west_x
set field_x1 [expr {$east_x + $sram_width}]
set field_y1 $top
set field_y0 [expr {$top - $field_height}]
set mouths {}
for {set row 0} {$row < 3} {incr row} {
  set channel_y1 [expr {$top - $row * $::sram_row_pitch - $sram_height}]
  set channel_y0 [expr {$top - ($row + 1) * $::sram_row_pitch}]
  lappend mouths [list $field_x0 $channel_y0 [expr {$field_x0 + $::channel_mouth}] $channel_y1]
  lappend mouths [list [expr {$field_x1 - $::channel_mouth}] $channel_y0 $field_x1 $channel_y1]
}
set gap_x0 [expr {$west_x + $sram_width}]
lappend mouths [list $gap_x0 [expr {$field_y1 - $::channel_mouth}] $east_x $field_y1]
lappend mouths [list $gap_x0 $field_y0 $east_x [expr {$field_y0 + $::channel_mouth}]]
foreach box $mouths {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}
