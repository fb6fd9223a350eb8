# CLOCKS
# Both clocks shift at 40 ns.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# TEST CONTROLS
# Shift mode holds test_mode high, which opens the units' root clock gates and holds every
# reset inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, which opens the register clock gates, so only the chains are
# timed between registers.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# BOARD LOADS
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# CORE PORTS (clk)
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser* m_axis_tlast
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 8.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 8.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# BUS PORTS (hclk)
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[7]}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq scan_out[7]}]
set_input_delay {*}$bus_clock -max 8.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 8.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs
