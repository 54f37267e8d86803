source [file join [file dirname [info script]] setup.tcl]

# Rows inside the keep-out, and stubs too short for a tap, are removed so that
# no cell can land out of reach of a tap.
cut_rows -halo_width_x $::sram_halo -halo_width_y $::sram_halo -row_min_width 14

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
