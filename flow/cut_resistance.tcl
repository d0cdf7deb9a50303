# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance, so the extractor takes every via as a short. Each cut layer
# gets the platform's via resistance first, as sign-off's extraction does. Without it, run r31's final layout read
# 38 pins over the 320 ps slew limit at sign-off (363.9 ps at worst) that the flow's extraction had put below it; with
# it, the flow's extraction of that layout reads the same 363.9 ps.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilo_ohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_file
