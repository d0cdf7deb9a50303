source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_names.tcl]
set_thread_count $::env(THREADS)

# ECO EXTRACTION
# The first session of the ECO stage extracts the routed layout and writes its SPEF, which
# the edit session (flow/eco.tcl) reads. No database is written here: the extractor orders
# each net's wires in place and drops the router's patches. On run r23, a database written
# after extraction held 1,502 patches of the routed layout's 192,160 in its DEF, and the
# router, given that database, counted 5.4 million violations in its first iteration and
# broke off with checkConnectivity errors on 7,753 nets, most of which no edit had touched
# (record "Runs r24 and the ECO").
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/$eco_input.odb
# The routed layout is extracted with the platform's rules, which give one set for both
# corners. The extractor needs its process corner named first.
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_name}_routed.spef
