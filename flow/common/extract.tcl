source [file join [file dirname [info script]] .. $::env(LAYOUT_LEVEL) setup.tcl]

# Parasitics as sign-off extracts them: one model of the rules for every
# corner, from the routed DEF, with the cuts' resistance set.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach spef $::env(LAYOUT_SPEF) {
  write_spef $spef
}
