set design chafer_nbr
set out $::env(OUT)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "timing"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$views eq "abstract"} {
  # abstract
  # Every layer that carries a shape is blocked over the whole outline. The signals use met1 to
  # met4 and the grid met4 and met5, so the parent routes nothing across the block.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # netlists
  # Fill, tap, decap and antenna cells are left out of the logical netlist and kept in the
  # power-aware one, which LVS reads.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$design.v
  write_verilog -include_pwr_gnd $out/$design.pg.v

  # parasitics
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne ""} {
    file copy -force $spef $out/$design.spef
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/$design.spef
  } else {
    utl::warn FLW 960 "[file tail $::env(ODB)] has no routing, so $design.spef holds placement estimates"
    estimate_parasitics -placement -spef_file $out/$design.spef
  }
  exit
}

set mode $::env(MODE)
set corner $::env(CORNER)

# parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# constraints
# The SDC takes its port budgets from the mean clock arrival, so it is read after the parasitics.
# A database without the tree's clknet_* nets keeps ideal clocks, and the port delays then count
# from the clock edge.
set tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}

# timing model
set model $out/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

# The model lists the supply ports as signal inputs and gives the cell area of the logic without
# its closing semicolon. The supplies are rewritten as supply pins at the corner's voltage, and
# the area becomes that of the outline.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set supply [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      append voltage_maps "  voltage_map ($supply, $voltage);\n"
    }
    GROUND {
      set type primary_ground
      append voltage_maps "  voltage_map ($supply, 0.0);\n"
    }
    default {
      continue
    }
  }
  set pin_group "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }"
  if {![regsub "pin\\(\"$supply\"\\) \{\[^\}\]*\}" $text $pin_group text]} {
    utl::error FLW 961 "$supply is missing from the timing model"
  }
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
regsub {\n(\s*)area : [0-9.]+\s*\n} $text [format "\n\\1area : %.3f;\n" $area] text
set file [open $model w]
puts -nonewline $file $text
close $file
