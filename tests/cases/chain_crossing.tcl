set input [open $::env(SCAN_CHAINS)]
set header [gets $input]
set rows [split [string trimright [read $input] "\n"] "\n"]
close $input

# The first flop of chain 17 (always-on, reg_clk) is moved to the end of chain 16 (always-on, clk),
# so chain 16 crosses a clock.
set moved ""
set kept {}
set last_order -1
foreach row $rows {
  lassign [split $row "\t"] chain order name
  if {$chain == 17 && $order == 0} {
    set moved $name
    continue
  }
  if {$chain == 16} {
    set last_order [expr {max($last_order, $order)}]
  }
  lappend kept $row
}
if {$moved eq "" || $last_order < 0} {
  error "chain_crossing: $::env(SCAN_CHAINS) has no chains 16 and 17"
}
lappend kept [join [list 16 [expr {$last_order + 1}] $moved] "\t"]

set output [open $::env(FAULT_CHAINS) w]
puts $output $header
puts $output [join $kept "\n"]
close $output
