# The grid and the signal wires would hide the trees, so only clock wires, cells and pins are drawn.
read_db $::env(ODB)
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  $::env(PNG)
