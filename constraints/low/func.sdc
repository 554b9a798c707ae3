# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Functional operation holds scan_en and test_mode low. The chains and the reset bypass are timed in shift.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# CORE_CLK
set outside [at_mean_arrival core_clk]

# Carrier inputs
set carrier_inputs [get_ports car*]
set_input_delay {*}$outside -max 400 $carrier_inputs
set_input_delay {*}$outside -min 0 $carrier_inputs

# Basis outputs
set basis_outputs [get_ports bas*]
set_output_delay {*}$outside -max 450 $basis_outputs
set_output_delay {*}$outside -min 0 $basis_outputs

# Test controls and the core scan chains
# Chains 0 to 14 hold the core_clk flops and chain 15 the apb_clk flops.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [list scan_en test_mode {*}[lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_chain_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_output_delay {*}$outside -max 400 $core_chain_outputs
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
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]

set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# The reset bound counts from the outside arrival, so apb_rst_n takes the same 400 ps as core_rst_n.
# Its 40% of apb_clk would exceed the bound.
set_input_delay -clock core_clk -max 400 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk -max 400 [get_ports apb_rst_n]
set_input_delay -clock apb_clk -min 0 [get_ports apb_rst_n]

set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set clear_pins [all_registers -async_pins]

# Both resets assert asynchronously at the synchronizers' clear pins, so that arrival is bounded instead of timed to a clock edge.
set_max_delay -ignore_clock_latency 2000 -from $reset_inputs -to $clear_pins

# The synchronizers release the resets on their own clock, so the clear pins have no hold requirement.
set_false_path -hold -from $reset_inputs -to $clear_pins

# CLOCK CROSSINGS
# Core to APB crossings pass two-stage synchronizers or are held stable while a synchronized flag qualifies them.
# The bound limits their skew.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The clocks are asynchronous, so a core to APB crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# APB to core crossings pass two-stage synchronizers or are held stable while a synchronized flag qualifies them.
# The core loads the held data two core cycles (2,000 ps) after it samples the request, so the bound
# leaves that time less setup and skew.
set_max_delay -ignore_clock_latency 1800 -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so an APB to core crossing has no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
