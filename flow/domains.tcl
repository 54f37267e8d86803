# Floorplan groups of the standard cells. A register belongs to the domain at the root of its
# clock tree and, in the core domain, to the gearbox group of its port when it is part of a
# gearbox. A combinational cell belongs to a group only when every register that it feeds is
# in that group.

proc register_group {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(s?dlclkp|clkbuf|buf|mux2|clkinv|inv)_} [$master getName]]} {
    return ""
  }
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [clock_root [$iterm getNet]]
    if {![regexp {^u_(core|stka|stkb|ring)_clock_mux} $root -> domain]} {
      return ""
    }
    set port ""
    regexp {^g_port\\?\[([0-7])\\?\]} [$inst getName] -> port
    if {$domain eq "core"} {
      if {$port ne "" && [regexp {^g_port\\?\[[0-7]\\?\]\.(u_gbx_|gearbox_|read_byte|read_clear)} [$inst getName]]} {
        return gearbox$port
      }
      return core
    }
    if {$domain eq "ring"} {
      return ring
    }
    if {$port ne ""} {
      return $domain$port
    }
    return $domain
  }
  return ""
}

# group of every placeable cell, as an array name => group
proc cell_groups {result_name} {
  upvar 1 $result_name group
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    set name [register_group $inst]
    if {$name ne ""} {
      set group($inst) $name
      lappend queue $inst $name
    }
  }

  # walk the fan-in cones, one level per pass
  while {[llength $queue] > 0} {
    set next {}
    foreach {inst name} $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [lsearch {CLK GATE GATE_N} [[$iterm getMTerm] getName]] >= 0} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        if {![info exists driver($net)]} {
          set driver($net) ""
          foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
              set driver($net) [$net_iterm getInst]
              break
            }
          }
        }
        set source $driver($net)
        if {$source eq "" || [info exists group($source)] || [[$source getMaster] isBlock]} {
          continue
        }
        if {[info exists fanout($source)] && [lsearch $fanout($source) $name] >= 0} {
          continue
        }
        lappend fanout($source) $name
        lappend next $source $name
      }
    }
    set queue $next
  }
  foreach inst [array names fanout] {
    if {[llength $fanout($inst)] == 1} {
      set group($inst) [lindex $fanout($inst) 0]
    }
  }
}

# Bands of the floorplan groups as {x0 y0 x1 y1} in um, for the check and for the seeds.
# Each port's stack logic lies in its slice of the west band beside its die pins, and the core
# side of its gearboxes between that and the macro field. The ring lies north of the field,
# and the scheduler, framer, deframer and read select east of it.
proc floorplan_bands {result_name} {
  upvar 1 $result_name band
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [dbu_to_um [$core xMin]]
  set core_y0 [dbu_to_um [$core yMin]]
  set core_x1 [dbu_to_um [$core xMax]]
  set core_y1 [dbu_to_um [$core yMax]]
  set field_x0 $core_x1
  set field_x1 $core_x0
  set field_y1 $core_y0
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    set field_x0 [expr {min($field_x0, [dbu_to_um [$box xMin]])}]
    set field_x1 [expr {max($field_x1, [dbu_to_um [$box xMax]])}]
    set field_y1 [expr {max($field_y1, [dbu_to_um [$box yMax]])}]
  }
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set stack_x1 [expr {$core_x0 + $::stack_band_width}]
  set gearbox_x1 [expr {$field_x0 - $::sram_halo}]
  set gearbox_x0 [expr {$gearbox_x1 - $::gearbox_band_width}]
  set slice [expr {($core_y1 - $core_y0) / 8}]

  set band(stka) [list $core_x0 $middle $stack_x1 $core_y1]
  set band(stkb) [list $core_x0 $core_y0 $stack_x1 $middle]
  for {set port 0} {$port < 8} {incr port} {
    set top [expr {$core_y1 - $port * $slice}]
    set bottom [expr {$top - $slice}]
    set stack [expr {$port < 4 ? "stka" : "stkb"}]
    set band($stack$port) [list $core_x0 $bottom $stack_x1 $top]
    set band(gearbox$port) [list $gearbox_x0 $bottom $gearbox_x1 $top]
  }
  set band(ring) [list $field_x0 [expr {$field_y1 + $::sram_halo}] $field_x1 $core_y1]
  set band(core) [list $stack_x1 $core_y0 $core_x1 $core_y1]
  if {$::east_band_height > 0} {
    set band(east) [list [expr {$field_x1 + $::sram_halo}] [expr {$middle - $::east_band_height / 2}] \
      $core_x1 [expr {$middle + $::east_band_height / 2}]]
  }
}

# east-band logic among the core registers, a group of its own only while the east band is set
proc east_register {inst} {
  return [expr {$::east_band_height > 0 && [regexp {^u_(sched|framer|deframer|rdsel)\.} [$inst getName]]}]
}
