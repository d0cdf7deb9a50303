# CLAMPS
# The clamp enables come from the clamp-enable flop and its copies, one copy for each group of clamps.
# They are found as the registers behind the clamp enables, less the rst_n synchronizer that also
# closes the clamps, whatever names synthesis gives them.
set clamp_flops {}
foreach cell [get_cells -filter "is_hierarchical == 0" \
    [get_fanin -to [get_pins u_clamp_*.*u_and/B] -startpoints_only -only_cells]] {
  if {![string match DFFASRHQN* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend clamp_flops $cell
  }
}
if {[llength $clamp_flops] != 15} {
  error "eng_off.sdc: [llength $clamp_flops] registers drive the clamp enables, not the 15 of the RTL"
}

# The engine rail is off, so the clamp-enable flops hold every clamp closed (clamp_open = 0). Their only
# output is inverted, so QN is 1, and with scan_mode at 0 every clamp output is 0.
set_case_analysis 1 [get_pins -of_objects $clamp_flops -filter "direction == output"]

source [file join [file dirname [info script]] func.sdc]
