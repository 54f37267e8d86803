set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

set failures 0
proc check {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

set unjudged 0
proc not_judged {rule reason} {
  global unjudged
  puts "NOT JUDGED $rule: $reason"
  incr unjudged
}

# LEGALIZED is 0 on the globally placed database. Its standard cells overlap and lie between the
# rows, and the reset tree's buffers stand at the centre of their loads, over an SRAM for some.
set legalized [expr {![info exists ::env(LEGALIZED)] || $::env(LEGALIZED)}]

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# flow settings
set config [open [file join $flow_dir config.mk]]
set settings [read $config]
close $config
check [regexp -line {^export MAX_ROUTING_LAYER = met4$} $settings] routing_layers \
  "MAX_ROUTING_LAYER is met4 in flow/config.mk"

# outline
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_width [dbu_to_um [$core dx]]
set core_height [dbu_to_um [$core dy]]
set ratio [expr {$core_width / $core_height}]
check [near $ratio 1.3 0.02] outline \
  [format "core %.1f by %.1f um, ratio %.3f" $core_width $core_height $ratio]

# utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {__(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
# The core is sized for 45% at the first placement. The tree, repair and fill cells of a routed
# database come on top, so only the upper bound of a routed layout is checked.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set floor [expr {$routed ? 0.0 : 44.0}]
set ceiling [expr {$routed ? 65.0 : 50.0}]
check [expr {$utilization >= $floor && $utilization <= $ceiling}] utilization \
  [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
check [expr {$unplaced == 0}] placed "$unplaced instances not placed"

# SRAM field
set srams [sram_instances]
check [expr {[llength $srams] == 8}] sram_count "[llength $srams] SRAMs"
set tops {}
foreach inst $srams {
  set port [sram_port $inst]
  set box [$inst getBBox]
  set x [dbu_to_um [$box xMin]]
  set top [dbu_to_um [$box yMax]]
  set sram_x($port) $x
  set sram_top($port) $top
  set sram_bottom($port) [dbu_to_um [$box yMin]]
  set sram_right($port) [dbu_to_um [$box xMax]]
  check [expr {[$inst getOrient] eq "R0"}] orientation "[$inst getName] is [$inst getOrient]"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_fixed \
    "[$inst getName] is [$inst getPlacementStatus]"
  set offset [expr {fmod($top - [dbu_to_um [[$block getDieArea] yMin]], $::routing_cell)}]
  check [near $offset $::sram_top_offset 0.05] top_offset \
    [format "port %d top edge %.2f um above the 6.9 um grid" $port $offset]
}
if {[llength $srams] == 8} {
  for {set row 0} {$row < 4} {incr row} {
    set west [expr {2 * $row}]
    set east [expr {2 * $row + 1}]
    check [expr {$sram_x($west) < $sram_x($east)}] columns "port $west west of port $east"
    check [near $sram_top($west) $sram_top($east) 0.001] rows "ports $west and $east share row $row"
    set gap [expr {$sram_x($east) - $sram_right($west)}]
    check [expr {$gap >= 120.0}] column_gap [format "row %d gap %.1f um" $row $gap]
    if {$row > 0} {
      set pitch [expr {$sram_top([expr {$west - 2}]) - $sram_top($west)}]
      check [near $pitch $::sram_row_pitch 0.001] row_pitch [format "row %d pitch %.2f um" $row $pitch]
      set channel [expr {$sram_bottom([expr {$west - 2}]) - $sram_top($west)}]
      check [expr {$channel >= 90.0}] channel [format "row %d channel %.2f um" $row $channel]
    }
  }
  set west_band [expr {$sram_x(0) - $core_x0}]
  set east_band [expr {$core_x0 + $core_width - $sram_right(1)}]
  check [expr {$west_band >= 550 && $east_band >= 550}] bands \
    [format "west band %.0f um, east band %.0f um" $west_band $east_band]
}

# keep-outs: no standard cell within the halo, soft blockages at the channel mouths
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
check [expr {$hard >= 8 && $soft >= 8}] blockages "$hard hard and $soft soft placement blockages"
set halo [um $::sram_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keepout [$sram getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5 && $legalized} {
        puts "  [$inst getName] inside the keep-out of [$sram getName]"
      }
    }
  }
}
if {$legalized} {
  check [expr {$intruders == 0}] keepout "$intruders cells inside an SRAM keep-out"
} else {
  not_judged keepout "$intruders cells inside an SRAM keep-out before legalization, which clears the halo"
}

# Taps: every cell within 15 um of a tap along both of its wells. A tap in the
# cell's own row serves both wells; otherwise each neighbouring row must have one.
set tap_master $::tap_master
array unset taps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    lappend taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach row [array names taps] {
  set taps($row) [lsort -integer $taps($row)]
}
proc tap_distance {row x} {
  global taps
  if {![info exists taps($row)]} {
    return 1e12
  }
  set list $taps($row)
  set index [lsearch -sorted -integer -bisect $list $x]
  set nearest 1e12
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $list]} {
      set nearest [expr {min($nearest, abs([lindex $list $candidate] - $x))}]
    }
  }
  return $nearest
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [um 15]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $tap_master} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [$box yMin]
  if {[tap_distance $row $x] <= $reach} {
    continue
  }
  if {[tap_distance [expr {$row - $row_height}] $x] <= $reach &&
      [tap_distance [expr {$row + $row_height}] $x] <= $reach} {
    continue
  }
  incr far
  if {$far <= 5 && $legalized} {
    puts "  [$inst getName] has no tap within 15 um"
  }
}
if {$legalized} {
  check [expr {$far == 0}] taps "$far cells out of reach of a tap"
} else {
  not_judged taps "$far cells off the rows or out of reach of a tap before legalization"
}

# floorplan groups: every register within its band, legalization allowed for
source [file join $flow_dir domains.tcl]
floorplan_bands band
set band_tolerance 10.0
foreach inst [$block getInsts] {
  set group [register_group $inst]
  if {$group eq "core" && [east_register $inst]} {
    set group east
  }
  if {$group eq "" || ![info exists band($group)]} {
    continue
  }
  incr registers($group)
  lassign $band($group) x0 y0 x1 y1
  set box [$inst getBBox]
  if {[dbu_to_um [$box xMin]] < $x0 - $band_tolerance || [dbu_to_um [$box xMax]] > $x1 + $band_tolerance ||
      [dbu_to_um [$box yMin]] < $y0 - $band_tolerance || [dbu_to_um [$box yMax]] > $y1 + $band_tolerance} {
    incr outside($group)
    if {![info exists example($group)]} {
      set example($group) [$inst getName]
    }
  }
}
foreach group [lsort [array names registers]] {
  set count [expr {[info exists outside($group)] ? $outside($group) : 0}]
  set detail [format "%d of %d registers outside (%s) um" $count $registers($group) \
    [join [lmap value $band($group) {format %.1f $value}]]]
  if {$count} {
    append detail ", such as $example($group)"
  }
  check [expr {$count == 0}] band_$group $detail
}

# pins
set die [$block getDieArea]
array unset side
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          incr supply_pins
        }
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![info exists layer]} {
    check 0 pins "$name has no pin shape"
    continue
  }
  if {$x <= [$die xMin] + 1000} {
    set edge west
  } elseif {$x >= [$die xMax] - 1000} {
    set edge east
  } elseif {$y >= [$die yMax] - 1000} {
    set edge north
  } else {
    set edge south
  }
  set side($name) [list $edge $y $x $layer]
  unset layer
}
set rules {
  {die*_* west} {stka_clk west} {stkb_clk west}
  {ch_rx_* east} {ch_tx_* east} {core_clk east}
  {ring_* north} {*_rst_n north}
  {scan_* south} {test_mode south}
}
set misplaced 0
set bad_layer 0
foreach name [array names side] {
  lassign $side($name) edge y x layer
  set expected ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  if {$edge ne $expected} {
    incr misplaced
    puts "  $name on the $edge edge, expected $expected"
  }
  if {$layer ni {met2 met3}} {
    incr bad_layer
    puts "  $name on $layer"
  }
}
check [expr {$supply_pins >= 2}] supply_pins "$supply_pins supply pin shapes on met5"
check [expr {$misplaced == 0}] pin_sides "$misplaced ports on the wrong edge"
check [expr {$bad_layer == 0}] pin_layers "$bad_layer ports off met2 and met3"

# west order: die0 at the north end, stack clocks between die1/die2 and die5/die6
proc port_span {pattern} {
  global side
  set ys {}
  foreach name [array names side $pattern] {
    lappend ys [lindex $side($name) 1]
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set ordered 1
for {set port 0} {$port < 7} {incr port} {
  set next [expr {$port + 1}]
  if {[lindex [port_span "die${next}_*"] 1] >= [lindex [port_span "die${port}_*"] 0]} {
    set ordered 0
    puts "  die$next is not south of die$port"
  }
}
check $ordered die_order "die ports in port order from the north"
set stka [lindex $side(stka_clk) 1]
set stkb [lindex $side(stkb_clk) 1]
check [expr {$stka < [lindex [port_span "die1_*"] 0] && $stka > [lindex [port_span "die2_*"] 1]}] \
  stka_clk "stka_clk between die1 and die2"
check [expr {$stkb < [lindex [port_span "die5_*"] 0] && $stkb > [lindex [port_span "die6_*"] 1]}] \
  stkb_clk "stkb_clk between die5 and die6"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
check [expr {[lindex [port_span "ch_rx_*"] 0] > $middle && [lindex [port_span "ch_tx_*"] 1] < $middle}] \
  channel_halves "ch_rx_* north of the middle, ch_tx_* south of it"
check [expr {abs([lindex $side(core_clk) 1] - $middle) < [um 50]}] core_clk "core_clk at the middle of the east edge"

# supplies: 16 SRAM supply pins on the grid nets, and each grid net connected
set supplies 0
foreach inst $srams {
  foreach pin {vccd1 vssd1} net [list $::power_net $::ground_net] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
      incr supplies
    }
  }
}
check [expr {$supplies == 16}] sram_supplies "$supplies of 16 SRAM supply pins on $::power_net and $::ground_net"
# Cells that lie between the rails touch no rail, so before legalization the grid is checked
# with its fixed instances (SRAMs and taps) only.
set grid_scope [expr {$legalized ? {} : {-floorplanning}}]
foreach net [list $::power_net $::ground_net] {
  set log [file join $::env(RESULTS_DIR) check_power_grid_$net.txt]
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_scope -error_file $log} message]}]
  check $ok power_grid "check_power_grid on $net [expr {$ok ? {clean} : $message}][expr {$legalized ? {} : { (fixed instances)}}]"
}

# scan: every flop a scan flop on a chain that the order file gives
# Chains and the enable are traced through buffers, and on a repaired database through the
# delay cells of hold repair too.
set ::buffer_pattern {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $::scan_flop_pattern $master]} {
    lappend flops [$inst getName]
  } elseif {[regexp {__df[a-z]+_[0-9]$} $master]} {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0}] full_scan "[llength $plain] flops without scan"
set order_file $::env(SCAN_ORDER_FILE)
if {![file exists $order_file]} {
  check 0 scan_order "no chain order file $order_file"
} else {
  set handle [open $order_file]
  set chains {}
  while {[gets $handle line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
      chain {
        lappend chains [list [lindex $fields 2] [lindex $fields 3] {}]
      }
      lockup -
      flop {
        set chain [lindex $chains end]
        lset chain 2 end+1 [lrange $fields 0 2]
        lset chains end $chain
      }
    }
  }
  close $handle
  check [expr {[llength $chains] == $::scan_chains}] scan_chains "[llength $chains] chains"

  # The element that a net shifts into, through buffers and the test_mode gate
  # of scan_out: a scan input, a lockup latch or an output port.
  proc shifts_into {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [regexp $::scan_flop_pattern $master]} {
        lappend found [$inst getName]
      } elseif {$pin eq "D" && [regexp $::lockup_pattern $master]} {
        lappend found [$inst getName]
      } elseif {($pin eq "A" && [regexp $::buffer_pattern $master]) ||
                ($pin in {A B} && [string match scan_out_gate_* [$inst getName]])} {
        # timing repair may swap the inputs of a scan-out gate
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[shifts_into $output]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    return $found
  }

  array unset on_chain
  set broken 0
  set missing_lockups 0
  set bad_end 0
  foreach chain $chains {
    lassign $chain scan_in scan_out elements
    set net [[$block findBTerm $scan_in] getNet]
    set previous_domain ""
    set after_lockup 0
    set last ""
    foreach element $elements {
      lassign $element kind name domain
      set next [shifts_into $net]
      if {$next ne [list $name]} {
        incr broken
        if {$broken <= 5} {
          puts "  $scan_in: expected $name, found $next"
        }
        break
      }
      set inst [$block findInst $name]
      set net [[$inst findITerm Q] getNet]
      if {$kind eq "lockup"} {
        set after_lockup 1
        continue
      }
      set on_chain($name) 1
      if {$previous_domain ne "" && $domain ne $previous_domain && !$after_lockup} {
        incr missing_lockups
      }
      set after_lockup 0
      set previous_domain $domain
      set last $name
    }
    if {$net ne "NULL" && [shifts_into $net] ne [list $scan_out]} {
      incr broken
      puts "  $scan_out is not driven by the end of its chain"
    }
    if {[string match $::sync_first_stage_pattern $last]} {
      incr bad_end
      puts "  $scan_out follows $last"
    }
  }
  set missing 0
  foreach name $flops {
    if {![info exists on_chain($name)]} {
      incr missing
    }
  }
  check [expr {$broken == 0}] scan_connected "$broken breaks between the order file and the netlist"
  check [expr {$missing == 0}] scan_coverage "[array size on_chain] of [llength $flops] scan flops on chains"
  check [expr {$missing_lockups == 0}] lockups "$missing_lockups domain changes without a lockup latch"
  check [expr {$bad_end == 0}] chain_ends "$bad_end chains end on a synchronizer first stage"
}

# scan enable reaches every scan flop and clock gate
proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $::buffer_pattern [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set unenabled 0
array unset enable_nets
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $::scan_flop_pattern $master] || [string match *sdlclkp* $master]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      incr unenabled
      continue
    }
    set key [$net getName]
    if {![info exists enable_nets($key)]} {
      set enable_nets($key) [driven_by_port $net scan_en]
    }
    if {!$enable_nets($key)} {
      incr unenabled
    }
  }
}
check [expr {$unenabled == 0}] scan_enable "$unenabled scan flops and clock gates not on scan_en"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules pass[expr {$unjudged ? ", $unjudged not judged before legalization" : ""}]"
