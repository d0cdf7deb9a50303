# CLOCKS
create_clock -name clk -period 1111.1 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 33.0 [get_clocks clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# TEST MODE
# Scan is off in functional use: the clock gates follow their enables and the clamps their flop.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# RESPONSES
set_input_delay {*}$clk_outside -max 500.0 [get_ports {rsp_valid rsp_hdr* rsp_data*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {rsp_valid rsp_hdr* rsp_data*}]
set_output_delay {*}$clk_outside -max 500.0 [get_ports rsp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports rsp_ready]

# HOST WRITES
set_input_delay {*}$clk_outside -max 445.0 [get_ports dma_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports dma_ready]
set_output_delay {*}$clk_outside -max 445.0 [get_ports {dma_valid dma_addr* dma_data* dma_be*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {dma_valid dma_addr* dma_data* dma_be*}]

# REQUESTS
set_input_delay {*}$clk_outside -max 500.0 [get_ports req_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports req_ready]
set_output_delay {*}$clk_outside -max 500.0 [get_ports {req_valid req_desc*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {req_valid req_desc*}]

# CREDITS
set_input_delay {*}$clk_outside -max 390.0 [get_ports crd_count*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports crd_count*]

# COMPLETIONS
set_input_delay {*}$clk_outside -max 450.0 [get_ports cpl_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports cpl_ready]
set_output_delay {*}$clk_outside -max 450.0 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {cpl_valid cpl_data*}]

# REGISTER PORT AND POWER CONTROL
# pwr_ok is asynchronous and has a synchronizer on reg_clk. It keeps the budget of the power-control port,
# which bounds its wire to the synchronizer.
set_input_delay {*}$reg_outside -max 2000.0 [get_ports {reg_req reg_wr reg_addr* reg_wdata* pwr_ok}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_wr reg_addr* reg_wdata* pwr_ok}]
set_output_delay {*}$reg_outside -max 2000.0 [get_ports {reg_ack reg_err reg_rdata* pwr_req}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_err reg_rdata* pwr_req}]

# TEST PORTS
# Chain 17 holds the reg_clk flops, so its ports are timed on reg_clk. The other chains are on clk.
set clk_scan_inputs {scan_en scan_mode}
set clk_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 500.0 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 500.0 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_outputs]
set_input_delay {*}$reg_outside -max 500.0 [get_ports {scan_in[17]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$reg_outside -max 500.0 [get_ports {scan_out[17]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[17]}]
