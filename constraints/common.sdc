# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_inputs]
set_load 10.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have typical views only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# RESETS
# rst_n and reg_rst_n assert asynchronously and reach only reset synchronizers, which take their release. They
# have no input delay. Each is bounded to one clk period, with no hold check.
set_max_delay 1111.1 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER CROSSING
# A request toggle crosses to clk and an acknowledge toggle back to reg_clk, each through a two-stage
# synchronizer. Every path of the crossing is bounded to one clk period, the shorter one, with no hold check.

# request toggle into clk
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_reg_cdc.u_request_sync.u_stage1/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_reg_cdc.u_request_sync.u_stage1/D]

# Direction, address and data are held while the request toggle is in flight and are taken on clk only after
# it is synchronized, so they settle long before they are read.
set request_fields [get_cells {u_reg_cdc.request_write* u_reg_cdc.request_addr* u_reg_cdc.request_wdata*}]
set_max_delay 1111.1 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# acknowledge toggle into reg_clk
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_reg_cdc.u_ack_sync.u_stage1/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_reg_cdc.u_ack_sync.u_stage1/D]

# Read data is held while the acknowledge toggle is in flight and is taken on reg_clk only after it is
# synchronized, into the registers that drive reg_rdata.
set read_data_registers [get_fanin -to [get_ports reg_rdata*] -startpoints_only -only_cells]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to $read_data_registers
set_false_path -hold -from [get_clocks clk] -to $read_data_registers

# POWER SEQUENCING
# The sequencer's requests and the acknowledges of aon_ctrl are levels, each taken by a two-stage synchronizer,
# and clk_up reaches the register port the same way. Each path is bounded to one clk period, with no hold check.

# isolation, engine reset and stop requests into clk
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_aon_ctrl.u_isolate_sync.u_stage1/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_aon_ctrl.u_isolate_sync.u_stage1/D]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_aon_ctrl.u_reset_request_sync.u_stage1/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_aon_ctrl.u_reset_request_sync.u_stage1/D]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_aon_ctrl.u_stop_sync.u_stage1/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_aon_ctrl.u_stop_sync.u_stage1/D]

# clamp, engine reset and drain acknowledges into reg_clk
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_pwr_seq.u_clamp_sync.u_stage1/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_pwr_seq.u_clamp_sync.u_stage1/D]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_pwr_seq.u_reset_ack_sync.u_stage1/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_pwr_seq.u_reset_ack_sync.u_stage1/D]
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_pwr_seq.u_drained_ack_sync.u_stage1/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_pwr_seq.u_drained_ack_sync.u_stage1/D]

# clk domain up, into reg_clk
set_max_delay 1111.1 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_reg_port.u_clk_up_sync.u_stage1/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_reg_port.u_clk_up_sync.u_stage1/D]
