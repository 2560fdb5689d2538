# ==============================================================================
# eco_database.tcl  -  database of a spliced metal-only change
# ==============================================================================
foreach lef $::env(CTB_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(CTB_ECO_DEF)
write_db $::env(CTB_ECO_DB)
