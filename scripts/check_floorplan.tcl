source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(FLOORPLAN_DB)
set chain_file $::env(SCAN_CHAINS)
set upf_file [file join [file dirname [info script]] .. upf a2a_pull.upf]
foreach file [list $database $chain_file $upf_file] {
  if {![file exists $file]} {
    error "check_floorplan: $file does not exist"
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failures {}

proc result {name ok figure} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    lappend ::failures $name
    puts [format "FAIL  %-22s %s" $name $figure]
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# True if the rectangle lies inside the union of the boxes. The rectangle is cut into bands at
# every box edge, and each band must be covered from end to end.
proc covered {rect boxes} {
  lassign $rect llx lly urx ury
  set cuts [list $lly $ury]
  foreach box $boxes {
    foreach y [list [lindex $box 1] [lindex $box 3]] {
      if {$y > $lly && $y < $ury} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -real -unique $cuts]
  foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
    set middle [expr {($bottom + $top) / 2}]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $middle && [lindex $box 3] >= $middle} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set reach $llx
    foreach span [lsort -real -index 0 $spans] {
      if {[lindex $span 0] > $reach + 0.001} {
        break
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $urx - 0.001} {
      return 0
    }
  }
  return 1
}

proc overlap {a b} {
  return [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0]) > 0.001 &&
                min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]) > 0.001}]
}

# POWER INTENT
# OpenROAD reads the domains and the isolation strategy of the UPF but has no commands for the supply
# network. Those commands are recorded here and checked against the supplies of the flow.
set supply_commands {}
foreach command {create_supply_port create_supply_net connect_supply_net set_domain_supply_net
                 add_port_state create_pst add_pst_state} {
  proc $command {args} "lappend ::supply_commands \[concat $command \$args\]"
}
if {[llength [$block getPowerDomains]] == 0} {
  read_upf -file $upf_file
}

set domain_elements {}
foreach domain [$block getPowerDomains] {
  dict set domain_elements [$domain getName] [$domain getElements]
}
result upf_domains [expr {$domain_elements eq [dict create PD_AON . PD_ENG u_engine]}] \
  "domains and elements: $domain_elements"

set primaries {}
foreach command $supply_commands {
  if {[lindex $command 0] eq "set_domain_supply_net"} {
    dict set primaries [lindex $command 1] \
      [list [lindex $command [expr {[lsearch $command -primary_power_net] + 1}]] \
            [lindex $command [expr {[lsearch $command -primary_ground_net] + 1}]]]
  }
}
set wanted_primaries [dict create PD_AON [list $aon_supply $ground] PD_ENG [list $engine_supply $ground]]
result upf_supplies [expr {$primaries eq $wanted_primaries}] "primary supplies: $primaries"

set isolations {}
foreach isolation [$block getIsolations] {
  lappend isolations [list [[$isolation getPowerDomain] getName] [$isolation getAppliesTo] \
    [$isolation getClampValue] [$isolation getIsolationSense] [$isolation getLocation]]
}
result upf_isolation [expr {$isolations eq {{PD_ENG outputs 0 low parent}}}] "isolation: $isolations"

# A cell is in PD_ENG if its name lies under an element of PD_ENG, and in PD_AON otherwise.
set engine_elements [expr {[dict exists $domain_elements PD_ENG] ? [dict get $domain_elements PD_ENG] : {}}]

proc upf_domain {name} {
  foreach element $::engine_elements {
    if {[string match $element.* $name]} {
      return PD_ENG
    }
  }
  return PD_AON
}

# Every cell of a unit must sit in the group of its UPF domain, which holds it in that domain's
# region. Cells without a unit in their name (taps, buffers of the flow) are not judged here.
set misplaced {}
set checked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![string match u_*.* $name]} {
    continue
  }
  set group [$inst getGroup]
  set group_name [expr {$group eq "NULL" || $group eq "" ? "none" : [$group getName]}]
  if {$group_name ne [upf_domain $name]} {
    lappend misplaced "$name ($group_name)"
  }
  incr checked
}
result domain_groups [expr {$checked > 0 && [llength $misplaced] == 0}] \
  "$checked unit cells, [llength $misplaced] outside the group of their domain [lrange $misplaced 0 2]"

# OUTLINE
# The die is snapped to the site grid (0.054 x 0.27 um), which moves the ratio by less than 0.002.
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set ratio [expr {$die_height / $die_width}]
result outline [expr {abs($ratio - 1.2) <= 0.002}] \
  [format "die %.3f x %.3f um, height over width %.4f (1.2 within 0.002)" $die_width $die_height $ratio]

# UTILIZATION
# Standard cells (scan flops, buffers, clock tree and taps, no fill or decap) and macros over the core.
set cell_area 0.0
set macro_area 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# A routed database must read 53% of the frozen core, taken as 52.5 to 53.5% (what rounds to 53).
# A placed database has no clock tree and no timing or hold repair yet. On ASAP7 blocks of this size
# the cell area grew by 8 to 24% from the scan netlist to the routed layout, so the placed figure must
# lie where that growth reaches 53%, with the same half point either side.
if {$routed} {
  set low 52.5
  set high 53.5
  set basis "routed"
} else {
  set free_area [expr {0.53 * $core_area - $macro_area}]
  set low [expr {100.0 * ($free_area / 1.24 + $macro_area) / $core_area - 0.5}]
  set high [expr {100.0 * ($free_area / 1.08 + $macro_area) / $core_area + 0.5}]
  set basis "placed, 53% after 8 to 24% growth"
}
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f um2), window %.1f to %.1f%% (%s)" \
    $utilization $core_area $cell_area $macro_area $low $high $basis]

# MACROS
# Macros take R0, R180, MX or MY only. Each lies in the region of its domain, and the strip in
# front of its pin edge, which the floorplan keeps for the hold buffers of the macro inputs
# (about five each), must lie in that region too and hold no other macro.
set pin_halo 5.0
set regions {}
foreach region [$block getRegions] {
  dict set regions [$region getName] [lmap box [$region getBoundaries] {box_um $box}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == [expr {9 + $::env(TAGS) / 128}]}] \
  "[llength $macros] macros for TAGS = $::env(TAGS)"

set bad_orient {}
set bad_status {}
set outside {}
set crowded {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_status "$name [$inst getPlacementStatus]"
  }
  set domain [upf_domain $name]
  if {![dict exists $regions $domain] || ![covered $box [dict get $regions $domain]]} {
    lappend outside "$name outside $domain"
    continue
  }

  # The pin edge is the outline edge nearest the first signal pin.
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [box_um [$iterm getBBox]]
      break
    }
  }
  lassign $box llx lly urx ury
  set distances [list \
    west [expr {[lindex $pin 0] - $llx}] east [expr {$urx - [lindex $pin 2]}] \
    south [expr {[lindex $pin 1] - $lly}] north [expr {$ury - [lindex $pin 3]}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $side {
    west  { set strip [list [expr {$llx - $pin_halo}] $lly $llx $ury] }
    east  { set strip [list $urx $lly [expr {$urx + $pin_halo}] $ury] }
    south { set strip [list $llx [expr {$lly - $pin_halo}] $urx $lly] }
    north { set strip [list $llx $ury $urx [expr {$ury + $pin_halo}]] }
  }
  if {![covered $strip [dict get $regions $domain]]} {
    lappend crowded "$name: pin strip ($side) leaves $domain"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $strip [box_um [$other getBBox]]]} {
      lappend crowded "$name: [$other getName] in its pin strip ($side)"
    }
    if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} {
      lappend crowded "$name overlaps [$other getName]"
    }
  }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  "[llength $bad_orient] of [llength $macros] in another orientation than R0, R180, MX, MY $bad_orient"
result macro_fixed [expr {[llength $bad_status] == 0}] "[llength $bad_status] not fixed $bad_status"
result macro_regions [expr {[llength $outside] == 0}] "[llength $outside] outside their region $outside"
result macro_halos [expr {[llength $crowded] == 0}] \
  "[llength $crowded] pin strips of $pin_halo um not free [lrange $crowded 0 3]"

# PINS
# Responses enter on the west edge, host writes leave on the east edge, and every other port is on
# the south edge. Pins lie on signal layers only. The supply pins are the M9 straps of the grid and are
# left out.
lassign $signal_layers bottom_layer top_layer
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set sides [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected [expr {[string match rsp_* $name] ? "west" : [string match dma_* $name] ? "east" : "south"}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      lassign [box_um $pin_box] llx lly urx ury
      set found [expr {$llx <= [lindex $die 0] + 0.001 ? "west" :
                       $urx >= [lindex $die 2] - 0.001 ? "east" :
                       $lly <= [lindex $die 1] + 0.001 ? "south" :
                       $ury >= [lindex $die 3] - 0.001 ? "north" : "inside"}]
      if {$found ne $expected} {
        lappend wrong_side "$name $found"
      }
      if {$found in {west east south north}} {
        dict incr sides $found
      }
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend wrong_layer "$name [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] \
  "pins west [dict get $sides west], east [dict get $sides east], south [dict get $sides south], north [dict get $sides north]; [llength $wrong_side] misplaced [lrange $wrong_side 0 3]"

# ROUTING LAYERS
result routing_layers [expr {$signal_layers eq {M1 M7} && [llength $wrong_layer] == 0}] \
  "flow signal layers $bottom_layer to $top_layer (M1 to M7); [llength $wrong_layer] pins outside them [lrange $wrong_layer 0 3]"

# SCAN CHAINS
# Chains 0 to 15 shift the engine on clk, chain 16 the always-on flops on clk and chain 17 the
# always-on flops on reg_clk. A chain is followed in the database from scan_in[k] through the SI and
# QN pins of its flops to scan_out[k]. No synchronizer stage may be on a chain, and every scan flop
# must be on one.

# The clock root of a flop is found by walking back from its CLK pin through clock gates (CLK) and
# buffers (A). Roots are kept by net, since every flop of a leaf net shares one.
set roots {}
proc clock_root {iterm} {
  set start [$iterm getNet]
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set net $start
  set root "none"
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      set root [$cell getName]
      break
    }
    set net [$input getNet]
  }
  dict set ::roots $start $root
  return $root
}

# The net that a signal starts from, walking back through plain buffers and delay cells, which the
# scan-enable tree and hold repair put in after stitching.
proc source_net {net} {
  if {$net eq "NULL" || $net eq ""} {
    return $net
  }
  set start [$net getName]
  if {[info exists ::sources($start)]} {
    return $::sources($start)
  }
  set ::sources($start) [trace_source $net]
  return $::sources($start)
}

proc trace_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return "NULL"
  }
  return [source_net [$iterm getNet]]
}

# OpenROAD keeps the brackets of an escaped Verilog name escaped, so scan_in[3] may be stored as
# scan_in\[3\].
proc port_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$::block findBTerm $candidate]
    if {$bterm ne "NULL" && $bterm ne ""} {
      return [source_net [$bterm getNet]]
    }
  }
  return "NULL"
}

set handle [open $chain_file]
set header [gets $handle]
set members {}
set unparsed {}
while {[gets $handle line] >= 0} {
  if {![regexp {^([0-9]+)\t([0-9]+)\t(\S+)$} $line -> chain order name]} {
    lappend unparsed $line
    continue
  }
  dict lappend members $chain [list $order $name]
}
close $handle
result chain_file [expr {$header eq "chain\torder\tinstance" && [llength $unparsed] == 0}] \
  "[dict size $members] chains in [file tail $chain_file], [llength $unparsed] lines not read [lrange $unparsed 0 1]"

set wanted_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set wanted_chains $chain [list PD_ENG clk]
}
dict set wanted_chains 16 [list PD_AON clk]
dict set wanted_chains 17 [list PD_AON reg_clk]
result chain_count [expr {[lsort -integer [dict keys $members]] eq [lsort -integer [dict keys $wanted_chains]]}] \
  "chains [lsort -integer [dict keys $members]]"

set chain_faults {}
set on_chain {}
set scan_enable [port_net scan_en]
set lengths {}
dict for {chain rows} $members {
  set rows [lsort -integer -index 0 $rows]
  if {![dict exists $wanted_chains $chain]} {
    continue
  }
  lassign [dict get $wanted_chains $chain] wanted_domain wanted_clock
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach row $rows {
    lassign $row order name
    set inst [$block findInst $name]
    if {$order != $position} {
      lappend chain_faults "chain $chain: position $position holds order $order"
    }
    incr position
    if {$inst eq "NULL" || $inst eq ""} {
      lappend chain_faults "chain $chain: $name is not in the database"
      set net "NULL"
      continue
    }
    dict set on_chain $name $chain
    set master [[$inst getMaster] getName]
    if {[regexp {\.u_stage[12]$} $name] || ![string match SDF* $master]} {
      lappend chain_faults "chain $chain: $name ($master) is a synchronizer stage or no scan flop"
    }
    if {[upf_domain $name] ne $wanted_domain} {
      lappend chain_faults "chain $chain: $name is in [upf_domain $name], not $wanted_domain"
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ne $wanted_clock} {
      lappend chain_faults "chain $chain: $name is clocked from $clock, not $wanted_clock"
    }
    if {$net eq "NULL" || [pin_net $inst SI] ne $net} {
      lappend chain_faults "chain $chain: SI of $name is not driven by the stage before it"
    }
    if {[pin_net $inst SE] ne $scan_enable} {
      lappend chain_faults "chain $chain: SE of $name is not on scan_en"
    }
    set net [pin_net $inst QN]
  }
  # The port is driven by scan_out_gate_N, an AND2 of the last QN and scan_mode in PD_AON.
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL" || $gate eq ""} {
    lappend chain_faults "chain $chain: no scan_out_gate_$chain"
  } elseif {$net eq "NULL" || [pin_net $gate A] ne $net || [pin_net $gate B] ne [port_net scan_mode]
            || [pin_net $gate Y] ne [port_net "scan_out\[$chain\]"] || [[$gate getGroup] getName] ne "PD_AON"} {
    lappend chain_faults "chain $chain: the last flop and scan_mode do not drive scan_out\[$chain\] through an always-on gate"
  }
  lappend lengths "$chain:[llength $rows]"
}

set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
result chain_structure [expr {[llength $chain_faults] == 0}] \
  "[dict size $on_chain] flops, lengths $lengths; [llength $chain_faults] faults [lrange $chain_faults 0 3]"
result chain_coverage [expr {[llength $off_chain] == 0}] \
  "[llength $off_chain] scan flops on no chain [lrange $off_chain 0 2]"

# RESULT
puts "check_floorplan: $passed passed, [llength $failures] failed ([file tail $database])"
if {[llength $failures] > 0} {
  exit 1
}
