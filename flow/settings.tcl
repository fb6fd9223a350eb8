# DESIGN
set design azov_decon
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$flow_root/build"}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# The platform's own dont-use list, read from its config.mk, plus the I/O pads.
set dont_use_cells {sg13g2_IOPad*}
set config_file [open $platform_dir/config.mk]
set in_list 0
foreach line [split [read $config_file] "\n"] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $line -> rest]} {
    set in_list 1
    set line $rest
  } elseif {!$in_list} {
    continue
  }
  set continued [regexp {\\\s*$} $line]
  foreach cell [regsub {\\\s*$} $line ""] { lappend dont_use_cells $cell }
  if {!$continued} { set in_list 0 }
}
close $config_file

set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# SYNTHESIS
set core_period_ns 8.333
set clock_gate_min_flops 2

# FLOORPLAN
set target_utilization 0.53
set target_aspect 1.4
set macro_halo_um 20.0
set macro_channel_um 40.0
# The two spectrum SRAMs in the middle row stand apart, so that the clock trunk and the nets
# between the north and south bands cross the row in its middle rather than round its ends.
set middle_channel_um 160.0

# PLACEMENT
set place_density 0.65

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set route_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# CHECKPOINTS
set synth_netlist $build_dir/synth/$design.synth.v
foreach stage {floorplan scan pdn place spares} {
  set checkpoint($stage) $build_dir/$stage/$design.odb
}
