# Extraction at the RC corners

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set the resistance of each cut
# The technology LEF gives none, and the platform's wire settings give via3
# and via4 about a tenth of the kit's value, so the kit's figures per cut are
# set here, as sign-off extracts with.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract each corner
# Each corner is a rules file of the kit: max for the slow corner, min for
# the fast one and nom for the typical.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner spef} $::env(EXTRACT_CORNERS) {
  set start [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$corner.calibre
  write_spef $spef
  puts "extract: $corner RC to $spef in [expr {[clock seconds] - $start}] s"
}
