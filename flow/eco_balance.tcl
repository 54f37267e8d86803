# clock balancing on the extracted layout
# Each leaf driver (a leaf buffer or a clock gate that drives registers or SRAM clock pins) whose
# sinks arrive more than the budget ahead of their tree's latest sink gets one delay cell at its
# clock input. Only early branches are delayed, and never past the tree's latest sink, so the
# insertion delay does not grow. A delayed branch also launches later into the clock gates,
# which sit above the leaves, so the budgets stay close to the skew limits: on the first banded
# layout, budgets of 0.4 ns on the stacks delayed 33 branches of trees already within 0.42 ns
# and left gating and hold misses that the repairs, blind to the new nets, did not see.
set balance_budget [dict create core_clk 0.55 stka_clk 0.45 stkb_clk 0.45]
# At most this share of a tree's leaf drivers, and at least 50, a few early ones. On the banded
# layout 80 delay cells in the core tree were followed by a detailed-router abort in guide
# generation (an assertion in GuideProcessor::genGuides) in the same round. Gates that drive their
# registers directly make the core tree's leaf drivers about 3,100 against about 600 before.
set balance_share 0.05
set balance_minimum 50

# Delays at ss with a 0.15 ns input slew and one clkbuf_16 input as load, from OpenSTA on the
# cells alone. The order is the order in which cells are tried.
set balance_delay [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.25 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.41 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.54 \
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.89]
set balance_cells [dict keys $balance_delay]

# the weakest delay cell that gives the delay needed, or else the strongest that fits the room,
# or "" if none fits
proc delay_cell {need room} {
  set choice ""
  foreach cell $::balance_cells {
    if {[dict get $::balance_delay $cell] <= $room} {
      set choice $cell
    }
    if {[dict get $::balance_delay $cell] >= $need} {
      break
    }
  }
  return $choice
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Sign-off holds each register on a port path within 0.5 ns of its tree's mean arrival, the figure
# that the port budgets count from. On release 1.0 the deframer's input registers by the ch_rx pins
# sat at the start of the core tree, 0.5006 ns before the mean. The leaf drivers of port registers
# that arrive more than this before the mean are delayed as well, to no later than this after it.
set port_budget 0.40

# registers that a data port reaches through logic, or that reach an output port, as database
# instances
# Inputs that reach more registers than a data bus can (resets, scan_en, test_mode) are left out.
proc port_registers {} {
  set cells {}
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
        || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set found {}
    set seen {}
    set front [list [$bterm getNet]]
    while {[llength $front] && [dict size $found] <= 200} {
      set next {}
      foreach net $front {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $registers $inst]} {
            dict set found $inst 1
          } elseif {[string match sky130_fd_sc_hd__* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set front $next
    }
    if {[dict size $found] <= 200} {
      set cells [dict merge $cells $found]
    }
  }
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $start} cell] && [llength $cell]} {
      dict set cells [sta::sta_to_db_inst $cell] 1
    }
  }
  return $cells
}
set port_cells [port_registers]

set block [ord::get_db_block]
set inserted 0
dict for {clock budget} $balance_budget {
  set drivers {}
  set port_drivers {}
  set latest 0.0
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    if {![dict exists $drivers $inst]} {
      dict set drivers $inst [list $arrival $arrival]
    }
    lassign [dict get $drivers $inst] earliest last
    dict set drivers $inst [list [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}]]
    set latest [expr {max($latest, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $port_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
      if {![dict exists $port_drivers $inst]} {
        dict set port_drivers $inst [list $arrival $arrival]
      }
      lassign [dict get $port_drivers $inst] earliest last
      dict set port_drivers $inst [list [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}]]
    }
  }
  if {$count == 0} {
    utl::warn FLW 962 "$clock: no register clock pin with an arrival"
    continue
  }
  set mean [expr {$sum / $count}]

  set candidates {}
  dict for {name span} $drivers {
    lassign $span earliest last
    set need [expr {$latest - $budget - $earliest}]
    if {$need > 0.0} {
      lappend candidates [list $name $need [expr {$latest - $last}]]
    }
  }

  # A spread that many branches share is the tree's shape, not a few early branches, and is
  # left for the tree itself.
  set delayed 0
  set balance_limit [expr {max($balance_minimum, int($balance_share * [dict size $drivers]))}]
  if {[llength $candidates] > $balance_limit} {
    utl::warn FLW 961 [format "%s: %d of %d leaf drivers early, over %d, left unbalanced" \
      $clock [llength $candidates] [dict size $drivers] $balance_limit]
    set candidates {}
  }
  set early_ports 0
  set chosen {}
  foreach candidate $candidates {
    dict set chosen [lindex $candidate 0] 1
  }
  dict for {name span} $port_drivers {
    lassign $span earliest last
    set need [expr {$mean - $port_budget - $earliest}]
    if {$need > 0.0 && ![dict exists $chosen $name]} {
      lassign [dict get $drivers $name] - branch_last
      set room [expr {min($latest - $branch_last, $mean + $port_budget - $last)}]
      lappend candidates [list $name $need $room]
      incr early_ports
    }
  }
  foreach candidate $candidates {
    lassign $candidate name need room
    set choice [delay_cell $need $room]
    if {$choice eq ""} {
      continue
    }
    set inst [$block findInst $name]
    set input [clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$input getAvgXY] found x y
    incr inserted
    insert_buffer -buffer_cell $choice -net [get_nets [[$input getNet] getName]] \
      -load_pins [get_pins $name/[[$input getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$inserted -net_name clknet_balance_$inserted
    incr delayed
  }
  utl::info FLW 960 [format "%s: mean %.3f ns, latest sink %.3f ns, %d leaf drivers, %d of port registers early, %d delayed" \
    $clock $mean $latest [dict size $drivers] $early_ports $delayed]
}
