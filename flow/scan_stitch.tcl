source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::scan_chains

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
global flops
array unset flops
foreach inst [$block getInsts] {
  if {![regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops($domain) $inst
}
set total 0
foreach domain [array names flops] {
  incr total [llength $flops($domain)]
  utl::info FLW 926 "scan domain $domain: [llength $flops($domain)] flops"
}
if {$total == 0} {
  utl::error FLW 920 "no scan flops"
}

# Chains stay inside one domain: each domain gets chains in proportion to its
# flops (largest remainder). A domain too small for a chain of its own joins the
# previous chain through a lockup latch.
set domains [lsort -command {apply {{a b} {
  expr {[llength $::flops($b)] - [llength $::flops($a)]}}}} [array names flops]]
set assigned 0
set remainders {}
foreach domain $domains {
  set quota [expr {double($chain_count) * [llength $flops($domain)] / $total}]
  set share($domain) [expr {int($quota)}]
  incr assigned $share($domain)
  lappend remainders [list $domain [expr {$quota - int($quota)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$chain_count - $assigned - 1}]] {
  incr share([lindex $item 0])
}

# Each domain in a serpentine of 40 um bands, cut into chains of equal length.
set band [um 40]
set chains {}
foreach domain $domains {
  set keyed {}
  foreach inst $flops($domain) {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $domain]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend order [lrange $item 2 3]
  }
  if {$share($domain) == 0} {
    if {[llength $chains] == 0} {
      utl::error FLW 921 "scan domain $domain has no chain to join"
    }
    lset chains end [concat [lindex $chains end] $order]
    continue
  }
  set count [llength $order]
  for {set piece 0} {$piece < $share($domain)} {incr piece} {
    lappend chains [lrange $order [expr {$piece * $count / $share($domain)}] \
      [expr {($piece + 1) * $count / $share($domain) - 1}]]
  }
}

# A chain must not end on a synchronizer's first stage: move the last other flop to the end.
proc chain_end_allowed {inst} {
  return [expr {![string match $::sync_first_stage_pattern [$inst getName]]}]
}

set index 0
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {[chain_end_allowed [lindex $members $position 0]]} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 922 "scan chain $index holds only synchronizer first stages"
  }
  if {$position != $last} {
    set item [lindex $members $position]
    lset chains $index [concat [lreplace $members $position $position] [list $item]]
  }
  incr index
}

set lockup_master [$db findMaster $::lockup_master]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  utl::error FLW 927 "test_mode drives no net"
}
set file [open $::env(SCAN_ORDER_FILE) w]
set lockups 0
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 923 "no scan ports for chain $chain"
  }
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"

  # scan in
  set net [$scan_in getNet]
  set previous ""
  set previous_domain ""
  foreach item $members {
    lassign $item inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      # Lockup latch on the launching flop's clock, open while that clock is low.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      lassign [center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [output_net $latch Q]
      puts $file "lockup [$latch getName] $previous_domain $domain"
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    puts $file "flop [$inst getName] $domain"
    set net [output_net $inst Q]
    set previous $inst
    set previous_domain $domain
  }

  # Scan out: the port was tied low in the RTL. The tie cell goes, and the last
  # flop drives the port through the port buffer, or a new one.
  set port_net [$scan_out getNet]
  set buffer ""
  while {1} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *conb* $master]} {
      odb::dbInst_destroy $driver
      break
    }
    if {![regexp {__buf_[0-9]+$} $master]} {
      utl::error FLW 924 "scan_out\[$chain\] is driven by [$driver getName] ($master)"
    }
    set buffer $driver
    set port_net [[$buffer findITerm A] getNet]
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    lassign [center $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $port_net
  } else {
    [$buffer findITerm A] disconnect
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
  }
  # The chain may end on storage without reset, whose unknown value would reach
  # scan_out in functional mode, so the port is gated with test_mode.
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_2] "scan_out_gate_$chain"]
  lassign [center $previous] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  puts $file "end [$previous getName]"
  incr chain
}
close $file
set longest [tcl::mathfunc::max {*}[lmap members $chains {llength $members}]]
utl::info FLW 925 "$chain scan chains of up to $longest flops, $lockups lockup latches, order in $::env(SCAN_ORDER_FILE)"
