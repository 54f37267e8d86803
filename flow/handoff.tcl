set design chafer_nbr
set out $::env(OUT)
set views $::env(VIEWS)

# parasitics, one corner a session
if {$views eq "parasitics"} {
  read_db $::env(ODB)

  # The technology LEF gives the cut layers no resistance, so each cut gets
  # the kit's value before extraction.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $out/${design}_$::env(CORNER).spef
  exit
}

if {$views eq "abstract"} {
  read_db $::env(ODB)

  # abstract
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.raw

  # The parent routes signals on met1 to met4 and joins the grid on met5, so
  # the layers up to met4 are blocked over the whole outline and met5 carries
  # only the supply straps, which are the pins VDD and VSS.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstructions "  OBS\n"
  foreach layer {li1 met1 met2 met3 met4} {
    append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
  }
  append obstructions "  END\n"
  set file [open $out/$design.lef.raw]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
    utl::error FLW 962 "the abstract has no obstruction section"
  }
  set file [open $out/$design.lef w]
  puts -nonewline $file $text
  close $file
  file delete $out/$design.lef.raw

  # netlists
  # Fill, tap, decap and antenna cells are left out of the logical netlist and
  # kept in the power-aware one, which LVS reads.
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
  exit
}

# timing views, one mode and corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The SDC places its port budgets at the mean clock arrival, so it is read
# after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$views eq "constraints"} {
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  exit
}

# timing model
set model $out/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

# The model lists the supply ports as signal inputs and gives the cell area of
# the logic without its closing semicolon. The supplies are rewritten as supply
# pins at the corner's voltage, and the area becomes that of the outline.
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
