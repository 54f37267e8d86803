set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]

foreach lib $::env(SLOW_LIB) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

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

# LEGALIZED is 0 on the globally placed database, whose standard cells overlap and lie between
# the rows until detailed placement.
set legalized [expr {![info exists ::env(LEGALIZED)] || $::env(LEGALIZED)}]

# Constraints that match nothing are only warnings of read_sdc, so its output is read back.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
check [expr {$unmatched == 0}] sdc_matches "$unmatched SDC objects that match nothing in $::env(SDC)"

# Unconstrained endpoints and other setup faults. Registers with several clocks are
# expected, because scan_clk reaches every tree while test_mode is left free.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
check [expr {$setup eq ""}] check_setup [expr {$setup eq "" ? "clean" :
  "\n[join [lrange [split $setup \n] 0 40] \n]"}]

# legal placement, macros included
if {$legalized} {
  set ok [expr {![catch {check_placement -verbose} message]}]
  check $ok check_placement [expr {$ok ? "legal" : $message}]
} else {
  not_judged check_placement "standard cells are legalized by detailed placement, so only the macros are judged"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set srams [sram_instances]
foreach inst $srams {
  set box [$inst getBBox]
  set legal [expr {[$inst isFixed] && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
    [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      set legal 0
    }
  }
  check $legal macro_legal "[$inst getName] fixed, on grid, inside the core, overlapping nothing"
}

# supplies
# Cells that lie between the rails touch no rail, so before legalization the grid is checked
# with its fixed instances (SRAMs and taps) only, and every cell by its supply nets below.
set grid_scope [expr {$legalized ? {} : {-floorplanning}}]
foreach net [list $::power_net $::ground_net] {
  set errors [file join $::env(REPORTS_DIR) check_power_grid_$net.txt]
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_scope -error_file $errors} message]}]
  check $ok check_power_grid "$net [expr {$ok ? {connected} : $message}][expr {$legalized ? {} : { (fixed instances)}}]"
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
check [expr {$open_supplies == 0}] supply_pins "$open_supplies supply pins on no net"

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all checks pass[expr {$unjudged ? ", $unjudged not judged before legalization" : ""}]"
