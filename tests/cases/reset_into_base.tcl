read_db $::env(RESET_REACH_INPUT)
set block [ord::get_db_block]

# The clamp of engine_base_read takes the rst_n synchronizer output in place of its group enable, as the clamps of
# the ports do, so rst_n reaches the enable pin of the base macro between clock edges.
set clamp [$block findInst {u_clamp_base.g_bit\[8\].u_and}]
set sync [$block findInst u_aon_ctrl.u_clk_reset_sync.u_stage2]
if {$clamp eq "NULL" || $sync eq "NULL"} {
  error "reset_into_base: the base clamp or the rst_n synchronizer is not in $::env(RESET_REACH_INPUT)"
}
set enable [$clamp findITerm B]
$enable disconnect
$enable connect [[$sync findITerm QN] getNet]

write_db $::env(FAULT_DB)
