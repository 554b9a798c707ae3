# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The flow reads this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST CONTROLS
# Capture holds test_mode high and scan_en low, so the flops and clock gates work as in func
# while test_mode passes the raw resets around the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# CORE_CLK
set outside [at_mean_arrival core_clk]

# Carrier inputs and basis outputs
set_input_delay {*}$outside -max 4000 [get_ports car*]
set_input_delay {*}$outside -min 0 [get_ports car*]

set_output_delay {*}$outside -max 4000 [get_ports bas*]
set_output_delay {*}$outside -min 0 [get_ports bas*]

# Test controls and the core scan chains
# Chains 0 to 14 hold the core_clk flops and chain 15 the apb_clk flops.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [list scan_en test_mode {*}[lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_chain_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_output_delay {*}$outside -max 4000 $core_chain_outputs
set_output_delay {*}$outside -min 0 $core_chain_outputs

# APB_CLK
set outside [at_mean_arrival apb_clk]

# APB requests and responses
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# APB scan chain
set apb_test_inputs [get_ports {scan_in[15]}]
set_input_delay {*}$outside -max 4000 $apb_test_inputs
set_input_delay {*}$outside -min 0 $apb_test_inputs

set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# The tester pulses the resets in capture cycles. Through the bypass they reach the reset
# registers and the synchronizer clear pins as inputs timed to their own clock.
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] -max 4000 [get_ports apb_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports apb_rst_n]

# CLOCK CROSSINGS
# The tester drives the two clocks on channels of their own with no set phase, so the crossings keep their functional bound.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks core_clk] -to [get_clocks apb_clk]

# A capture cycle pulses one clock, so a core to APB path has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The APB to core crossings keep their functional bound in capture.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks apb_clk] -to [get_clocks core_clk]

# A capture cycle pulses one clock, so an APB to core path has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
