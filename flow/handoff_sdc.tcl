source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_libraries typical
read_db $build_dir/final.odb
set_parasitics
read_spef $::env(SDC_SPEF)

# The port budgets take their reference pins from the tree's arrivals, so the SPEF comes first.
set ::clock_tree_built 1
read_sdc constraints/$::env(SDC_MODE).sdc
write_sdc -digits 4 $::env(SDC_OUT)
