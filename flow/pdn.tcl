source [file join [file dirname [info script]] setup.tcl]

# supply connections, SRAMs included
add_global_connection -net $::power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $::power_net -pin_pattern {^VPB$}
add_global_connection -net $::power_net -pin_pattern {^vccd1$}
add_global_connection -net $::ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $::ground_net -pin_pattern {^VNB$}
add_global_connection -net $::ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $::power_net -ground $::ground_net

# Core grid. The met5 straps run to the die edge and are the block's supply pins,
# fed by the chip grid at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross each macro and drop onto its met4 ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::sram_master \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
