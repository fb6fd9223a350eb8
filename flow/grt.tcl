source [file join [file dirname [info script]] settings_layout.tcl]

# LOAD
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $checkpoint(cts)

source $platform_dir/setRC.tcl
source $flow_root/flow/layer_rc.tcl
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layers $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_root/flow/constraints.tcl
set_dont_use $dont_use_cells

# LAYERS
# Crowding Metal2 slows detailed routing most, so it gives up the most capacity. Clock nets
# stay on the two top layers, as the tree was built for them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
set out_dir [file dirname $checkpoint(grt)]
file mkdir $out_dir
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# REPAIR
# Wires that detour round the SRAMs leave small drivers with slow edges, and setup reads
# worse with routed parasitics, so both are repaired here. The resizer routes its own new
# nets, and the nets that legalization moves are routed again after it. Only half of the
# total negative slack is chased, since the repair runs single-threaded.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin_ns -repair_tns 50
repair_timing -hold -hold_margin $hold_margin_ns
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $out_dir/antennas.rpt

global_connect
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# WORST PATHS
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

write_db $checkpoint(grt)
