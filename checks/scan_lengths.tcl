read_db $::env(ODB)
set block [ord::get_db_block]

# lengths in the chain file
set declared {}
set listed {}
set listed_lockups {}
set file [open $::env(CHAINS) r]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      lappend declared [lindex $fields 4]
      lappend listed 0
      lappend listed_lockups 0
    }
    flop {
      lset listed end [expr {[lindex $listed end] + 1}]
    }
    lockup {
      lset listed_lockups end [expr {[lindex $listed_lockups end] + 1}]
    }
  }
}
close $file

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    incr ports
  }
}
set failed 0
if {$ports == 0 || [llength $declared] != $ports} {
  puts "[llength $declared] chains in $::env(CHAINS) for $ports scan_out ports"
  set failed 1
}

# whether a net is test_mode, or is driven from it through buffers and inverters
proc from_test_mode {net} {
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""
        || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Walk each chain back from its scan_out port to its scan_in port, counting
# the flops. Buffers and inverters from repair may sit on the way.
set lengths {}
for {set chain 0} {$chain < [llength $declared]} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    puts "chain $chain: no port scan_out\[$chain\]"
    set failed 1
    lappend lengths 0
    continue
  }
  set net [$scan_out getNet]
  set flops 0
  set lockups 0
  set inverted 0
  set reached 0
  set steps 0
  set problem ""
  while {$net ne "NULL"} {
    set at_input 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        set at_input 1
      }
    }
    if {$at_input} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set problem "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {__sdf} $master]} {
      incr flops
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      set input SCD
    } elseif {[regexp {__dlxtn_} $master]} {
      incr lockups
      set input D
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set input A
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      # Timing repair may swap the gate's inputs, and buffer either; the chain is on the input
      # that test_mode does not drive.
      set input A
      if {[from_test_mode [[$inst findITerm A] getNet]]} {
        set input B
      }
    } elseif {[regexp {__(inv|clkinv)} $master]} {
      set inverted [expr {!$inverted}]
      set input A
    } else {
      set problem "passes through [$inst getName] ($master)"
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {[incr steps] > 100000} {
      set problem "does not end"
      break
    }
  }
  if {!$reached && $problem eq ""} {
    set problem "is open after $flops flops"
  }

  set expected [lindex $declared $chain]
  set status ok
  if {$problem ne "" || $flops != $expected || [lindex $listed $chain] != $expected
      || $lockups != [lindex $listed_lockups $chain] || $inverted} {
    set status FAIL
    set failed 1
  }
  puts [format "chain %2d: %5d flops and %d lockup latches in the netlist, the chain file gives %5d (%5d listed) and %d  %s%s" \
    $chain $flops $lockups $expected [lindex $listed $chain] [lindex $listed_lockups $chain] \
    [expr {$inverted ? "inverted " : ""}] $status]
  if {$problem ne ""} {
    puts "  chain $chain $problem"
  }
  lappend lengths $expected
}

set file [open $::env(LENGTHS) w]
puts $file [join $lengths "\n"]
close $file

if {$failed} {
  puts "SCAN LENGTHS FAIL"
  exit 1
}
puts "SCAN LENGTHS PASS"
