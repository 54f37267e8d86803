lassign $argv kind input output

set file [open $input]
set text [read $file]
close $file
set original $text

switch $kind {
  lef {
    # ch_rx_valid on met4, die0_rb_n on the east edge, met2 left open
    regsub {(PIN ch_rx_valid\n(?:[^\n]*\n)*?\s*LAYER )met3} $text {\1met4} text
    regexp {SIZE ([0-9.]+) BY} $text -> width
    regsub {(PIN die0_rb_n\n(?:[^\n]*\n)*?\s*RECT\s+)0 ([0-9.]+) 1\.4 ([0-9.]+)} $text \
      "\\1[expr {$width - 1.4}] \\2 $width \\3" text
    regsub {\n    LAYER met2 ;\n     RECT [^\n]*\n} $text "\n" text
  }
  netlist {
    # the first logic cell removed
    regsub {\n sky130_fd_sc_hd__\w+ \S+ \([^;]*\);} $text "" text
  }
  liberty {
    # ch_tx_valid 0.5 ns later, and the setup arc of ch_rx_valid dropped
    regexp -indices {pin\("ch_tx_valid"\) \{.*?\n    \}\n} $text range
    set pin [string range $text {*}$range]
    foreach arc {cell_rise cell_fall} {
      regexp "$arc\\(\\w+\\) \{\[^\}\]*values\\(\"(\[^\"\]*)\"\\)" $pin -> values
      set later [join [lmap value [split $values ,] {format %.5f [expr {$value + 0.5}]}] ,]
      set pin [string map [list $values $later] $pin]
    }
    set text [string replace $text {*}$range $pin]
    regsub {(pin\("ch_rx_valid"\) \{(?:[^\n]*\n)*?)\s*timing\(\) \{\s*related_pin : "core_clk";\s*timing_type : setup_rising;[^\}]*\}[^\}]*\}[^\}]*\}\n} \
      $text {\1} text
  }
}

if {$text eq $original} {
  puts "the damage to the $kind changed nothing"
  exit 1
}
set file [open $output w]
puts -nonewline $file $text
close $file
