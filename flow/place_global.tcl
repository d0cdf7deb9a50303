source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_libraries slow
read_db $build_dir/3_pdn.odb
read_constraints
check_setup -verbose
set_parasitics
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# GLOBAL ROUTING MODEL
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
# The logic takes about 40% of the free core. At a density of 0.6 the stage buffer packed into
# one cluster in the middle of the north channel, the worst spot of the first layout's global
# route, so the target is 0.5.
# Placement stops at an overflow of 0.05, not the default 0.1. In run r5, 16,000 cells still
# lay over the macros when it stopped at 0.1, the legalizer moved them by 5.8 um on average
# (100 um at most) and packed them against the macro edges, wire length grew by 17%, and
# setup fell from -3.5 ps to -878 ps before repair.
# The placer works one power domain's region at a time, and within a region it sees only the
# fixed cells of that region's group. The macros belong to no group, so in runs r5 and r6 it
# left 15,700 cells over them, which the legalizer then packed against the macro edges (wire
# length +11 to +17%) and global routing overflowed there. Each macro joins the group of its
# domain for the placement alone.
set block [ord::get_db_block]
set joined {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    set domain [expr {[string match $engine_pattern [$inst getName]] ? "PD_ENG" : "PD_AON"}]
    [$block findGroup $domain] addInst $inst
    lappend joined $inst
  }
}
global_placement \
  -overflow 0.05 \
  -timing_driven \
  -routability_driven \
  -density 0.50 \
  -pad_left 1 \
  -pad_right 1

foreach inst $joined {
  [$inst getGroup] removeInst $inst
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/4_gplace.odb
