source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_spares.tcl]

set out_dir $::env(POWER_OUT)

# LOAD
# Power is read at the typical corner, with the SDC's loads and drivers.
foreach lef $lef_files {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(ODB)
read_sdc $flow_root/constraints/func.sdc
source $platform_dir/setRC.tcl

# CLOCK TREE
# A built tree leaves each clock port driving only the root buffers.
set tree_built 1
foreach clock {clk hclk} {
  set loads [llength [get_pins -quiet -of_objects [get_nets $clock] -filter "direction==input"]]
  puts "ROOT $clock $loads"
  if {$loads > 8} { set tree_built 0 }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
lassign $::env(PARASITICS) kind file
switch $kind {
  spef { read_spef $file }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/azov_decon.spef
    read_spef $out_dir/azov_decon.spef
  }
  placement { estimate_parasitics -placement }
  global_route {
    source $flow_root/flow/settings_layout.tcl
    source $flow_root/flow/layer_rc.tcl
    set_wire_rc -signal -layers $signal_estimate_layers
    set_wire_rc -clock -layers $clock_layers
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
    foreach {layer adjustment} $grt_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # The grt checkpoint keeps its routes as guides, which load far faster than a new route.
    # A database with a net that has no guide is routed again with the grt stage's settings.
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getTermCount] > 1 && ![llength [$net getGuides]]} { incr unguided }
    }
    if {!$unguided && [grt::have_routes]} {
      puts "GUIDES database"
    } else {
      puts "GUIDES routed, $unguided nets without guides"
      global_route -congestion_iterations 50
    }
    estimate_parasitics -global_routing
  }
  default { error "unknown parasitics $kind" }
}

if {$tree_built} {
  report_clock_latency > $out_dir/clock_latency.txt
  report_clock_skew -setup > $out_dir/clock_skew.txt
}

# CLOCK GATES
# A flop counts as gated when its clock pin reaches a clock gate through buffers and inverters.
proc behind_gate {pin} {
  while 1 {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} { return 0 }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_s?lgcp_} $master]} { return 1 }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} { return 0 }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

set flops 0
set gated 0
set spare_flops 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {![string match sg13g2_* [get_property $cell ref_name]]} continue
  incr flops
  incr gated [behind_gate $clock_pin]
  if {[string match ${spare_prefix}_c* [get_full_name $cell]]} { incr spare_flops }
}
puts "GATING $flops $gated $spare_flops"

# SPARE CELLS
# The load of a spare flip-flop's clock pin switches with the clock net, which OpenSTA charges
# to the net's driver, so it stays out of the class and is printed apart.
set spare_cells [get_cells -quiet ${spare_prefix}_c*]
set spare_clock_pins {}
foreach cell $spare_cells {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  if {[llength $clock_pin]} { lappend spare_clock_pins $clock_pin }
}

proc spare_power {run} {
  set scene [sta::cmd_scene]
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach cell $::spare_cells {
    lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  set volts 1.2
  set clock_load 0.0
  foreach pin $::spare_clock_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} { set driver [get_ports -quiet -of_objects $net] }
    if {[llength $driver] != 1} { error "no single driver on the clock net of [get_full_name $pin]" }
    set density [lindex [get_property $driver activity] 0]
    set farads [[$pin liberty_port] capacitance $scene max]
    set clock_load [expr {$clock_load + 0.5 * $farads * $volts * $volts * $density}]
  }
  puts "SPARE $run [llength $::spare_cells] [llength $::spare_clock_pins] $internal $switching $leakage $clock_load"
}

# ACTIVITY AND POWER
foreach {run vcd} $::env(POWER_VCDS) {
  read_vcd -scope azov_decon_tb/dut $vcd
  report_activity_annotation > $out_dir/$run.annotation.txt
  report_power -digits 6 -format json > $out_dir/$run.power.json
  if {[catch {spare_power $run} message]} {
    puts "SPARE ERROR $run [lindex [split $message \n] 0]"
  }
  if {$run eq "full_load" && [catch {source $flow_root/scripts/clock_split.tcl} message]} {
    puts "SPLIT ERROR [lindex [split $message \n] 0]"
  }
  puts "POWER $run done"
}
