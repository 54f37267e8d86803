read_db $::env(ODB)

# The technology LEF gives the cuts no resistance. These are the values that sign-off extracts
# with, so that the repairs see the same via resistance.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXT_RULES)
write_spef $::env(OUT_SPEF)
