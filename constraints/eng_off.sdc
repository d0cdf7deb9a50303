# CLAMPS
# The clamp-enable flop is found as the one register behind the clamp enables, whatever name synthesis
# gives it.
set clamp_flop [get_cells -filter "is_hierarchical == 0" \
  [get_fanin -to [get_pins u_clamp_rsp.*u_and/B] -startpoints_only -only_cells]]
if {[llength $clamp_flop] != 1} {
  error "eng_off.sdc: [llength $clamp_flop] registers drive the clamp enables, not one"
}

# The engine rail is off, so the clamp-enable flop holds every clamp closed (clamp_open = 0). Its only
# output is inverted, so QN is 1, and with scan_mode at 0 every clamp output is 0.
set_case_analysis 1 [get_pins -of_objects $clamp_flop -filter "direction == output"]

source [file join [file dirname [info script]] func.sdc]
