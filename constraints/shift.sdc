# CLOCKS
# Both clocks shift the chains at 100 MHz.
create_clock -name clk -period 10000.0 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 33.0 [get_clocks clk]
set_clock_uncertainty -setup 150.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# TEST MODE
# Shift: scan_en opens every clock gate and selects the scan inputs, and scan_mode holds the clamps open and
# the engine reset released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# PORT BUDGETS
# Every port has 3000 ps outside, on the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# CLK PORTS
set clk_inputs [get_ports {rsp_valid rsp_hdr* rsp_data* dma_ready req_ready crd_count* cpl_ready scan_en scan_mode}]
set clk_outputs [get_ports {rsp_ready dma_valid dma_addr* dma_data* dma_be* req_valid req_desc* cpl_valid cpl_data*}]
set_input_delay {*}$clk_outside -max 3000.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# REG_CLK PORTS
set reg_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata* pwr_ok}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata* pwr_req}]
set_input_delay {*}$reg_outside -max 3000.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# SCAN CHAINS
# Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 16 shift on clk (16 in the engine and one always-on)
# and chain 17 on reg_clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 3000.0 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 3000.0 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_outputs]
set_input_delay {*}$reg_outside -max 3000.0 [get_ports {scan_in[17]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$reg_outside -max 3000.0 [get_ports {scan_out[17]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[17]}]
