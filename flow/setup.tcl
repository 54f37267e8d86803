set ::sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# macro field
set ::routing_cell 6.9
set ::sram_top_offset 1.2
set ::sram_row_pitch [expr {74 * $::routing_cell}]
set ::sram_column_gap 124.2
set ::sram_halo 10.0
set ::channel_mouth 30.0

# rows
set ::tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# supplies
set ::power_net VDD
set ::ground_net VSS

# scan
set ::scan_chains 16
set ::scan_flop_pattern {^sky130_fd_sc_hd__sdf}
set ::lockup_master sky130_fd_sc_hd__dlxtn_1
set ::lockup_pattern {^sky130_fd_sc_hd__dlxtn_[0-9]+$}
set ::sync_first_stage_pattern {*meta_q*}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams $inst
    }
  }
  return $srams
}

# Port number of an SRAM from its hierarchical name (g_port[P]....u_macro).
proc sram_port {inst} {
  if {![regexp {g_port\\?\[([0-9]+)\\?\]} [$inst getName] -> port]} {
    utl::error FLW 901 "no port number in [$inst getName]"
  }
  return $port
}

# Clock domain of a net: the clock mux or port at the root of its tree,
# through clock gates and buffers.
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root unknown
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set root [$bterm getName]
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

# floorplan bands
set ::stack_band_width 300.0
set ::gearbox_band_width 250.0
# The scheduler, framer, deframer and read select are not held to a band. Held in a band east of
# the macro field, the write gearboxes' entry enables ran from the gearbox band to the deframer's
# write gating there and back, 25 repeaters over 3 mm, and missed setup by 0.953 ns at func ss
# (the deframer's word_written terms mix the gearbox's full flag and stack reset with the
# channel's transport registers). A height above 0 restores the band.
set ::east_band_height 0.0
