# Two faults that the clock report must catch: a port 0 SRAM clock pin cut from the tree,
# and the first stack A tree buffer above a clock pin swapped for a 0.5 ns delay cell. The walk
# passes only buffers, since a clock gate has other pins than the delay cell.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

set macro ""
foreach inst [sram_instances] {
  if {[sram_port $inst] == 0} {
    set macro $inst
  }
}
if {$macro eq ""} {
  utl::error FLW 950 "no SRAM of port 0"
}
[$macro findITerm clk1] disconnect

set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set net [[[$block findInst u_stka_clock_mux.u_mux] findITerm X] getNet]
set leaf ""
while {$leaf eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {__(clk)?(buf|dlybuf4s[0-9]+)_} $master]} {
      continue
    }
    set next [[$inst findITerm X] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] getName] ne [$inst getName]} {
        set leaf $inst
      }
    }
    break
  }
  if {$next eq ""} {
    utl::error FLW 951 "no clock buffer below [$net getName]"
  }
  set net $next
}
$leaf swapMaster $delay_cell
utl::info FLW 952 "[$macro getName]/clk1 cut, [$leaf getName] now [$delay_cell getName]"

write_db $::env(DAMAGED)
