source [file join [file dirname [info script]] .. flow common.tcl]

set input $::env(RESET_REACH_INPUT)
if {![file exists $input]} {
  error "reset_reach: $input does not exist"
}
read_db $input
set block [ord::get_db_block]

# EARLY RESETS
# Each reset synchronizer asserts its output at once, through the preset of its second stage, so whatever that
# output reaches through logic alone can change between clock edges. It may reach only the registers listed for it,
# all of which its own reset clears, and the pin clamps of rst_n. The base macro and the register fields that feed
# it are never listed.
set allowed(u_aon_ctrl.u_clk_reset_sync.u_stage2) {
  u_aon_ctrl.u_clk_reset_align.u_stage1 credit_count* u_credit.* u_engine.* port
}
set allowed(u_aon_ctrl.u_reg_reset_sync.u_stage2) {
  u_aon_ctrl.u_reg_reset_align.u_stage1
}
set allowed(u_reg_cdc.u_clk_reset_sync.u_stage2) {
  u_reg_cdc.clk_down*
}

# Every register on reg_clk, some of them named without their unit by synthesis
set allowed(u_reg_port.u_reg_reset_sync.u_stage2) {
  u_reg_port.* u_pwr_seq.* u_reg_cdc.request_toggle* u_reg_cdc.request_write* u_reg_cdc.request_addr*
  u_reg_cdc.request_wdata* u_reg_cdc.ack_seen* u_reg_cdc.pending* u_reg_cdc.abort* u_reg_cdc.clk_down*
  power_state* settle_cycles* pwr_req* power_on* power_force* isolate_request* stop_request* response_error*
}

proc sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# WALK
# Forward through combinational cells only. A pin of a register or macro ends a path, and so does a port.
set failures 0
foreach source [lsort [array names allowed]] {
  set instance [$block findInst $source]
  if {$instance eq "NULL"} {
    error "reset_reach: no instance $source"
  }
  set output [$instance findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "reset_reach: $source/QN drives no net"
  }
  set queue [list [$output getNet]]
  array unset seen
  set reached {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      lappend reached "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[sequential $master]} {
        lappend reached "[expr {[$master isBlock] ? {macro} : {register}}] [$load getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach next [$load getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }

  # RULES
  set reached [lsort -unique $reached]
  puts "reset_reach: $source/QN reaches [llength $reached] pins"
  foreach end $reached {
    lassign $end kind name
    set bad [expr {$kind ne "port"}]
    foreach pattern $allowed($source) {
      if {($kind eq "port" && $pattern eq "port")
          || ($kind eq "register" && [string match $pattern [file dirname $name]])} {
        set bad 0
      }
    }
    if {$bad} {
      puts "reset_reach: FAIL $source/QN reaches $kind $name between clock edges"
      incr failures
    } elseif {[info exists ::env(RESET_REACH_VERBOSE)]} {
      puts "  $kind $name"
    }
  }
}

if {$failures > 0} {
  puts "reset_reach: FAIL, $failures pins follow an early reset that does not clear them"
  exit 1
}
puts "reset_reach: PASS, each early reset reaches only registers that it clears"
