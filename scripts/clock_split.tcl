# CLOCK POWER BY CLASS
# A cell is charged its internal and leakage power and the switching of its own clock pin, the
# load it puts on the net above. Wires and sink pins are charged apart. A net switches at its
# driver's rate, as OpenSTA counts it, and the port net at the port's.
set split_scene [sta::cmd_scene]
set split_volts 1.2

proc net_density {net clock} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set activity [get_property [expr {[llength $driver] ? $driver : [get_ports $clock]}] activity]
  dict incr ::split_origins($clock) [lindex $activity 2]
  return [lindex $activity 0]
}

proc switching {farads density} {
  return [expr {0.5 * $farads * $::split_volts * $::split_volts * $density}]
}

# {kind net} for a load pin: a buffer, inverter or clock gate with the net it drives, a dummy
# load that drives nothing, or a sink.
proc load_kind {pin} {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set port [$pin port_name]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $port eq "A"} {
    set kind buffer
  } elseif {[string match sg13g2_slgcp* $master] && $port eq "CLK"} {
    set kind gate
  } else {
    return sink
  }
  set net [[get_pins -of_objects $inst -filter "direction==output"] net]
  if {$kind eq "buffer" && ($net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]])} {
    set kind dummy
  }
  return [list $kind $net]
}

# A buffer is a leaf when its loads are sinks and the tree builder's dummy loads only.
proc is_leaf {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[lindex [load_kind $pin] 0] ni {sink dummy}} { return 0 }
  }
  return 1
}

proc split_clock {clock cells_file} {
  global split_scene
  set port_net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  set cells {}
  set wire_watts 0.0
  set sink_watts 0.0
  set sinks {flop 0 sram 0 other 0}
  set port_watts 0.0
  set port_sink_watts 0.0
  set net_count 0

  # Each queue entry is a net and the number of clock gates above it.
  set queue [list [list $port_net 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net gates_above
    incr net_count
    set density [net_density $net $clock]
    set wire [switching [$net wire_capacitance $split_scene max] $density]
    set wire_watts [expr {$wire_watts + $wire}]
    if {$net eq $port_net} { set port_watts [expr {$port_watts + $wire}] }

    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set pin_watts [switching [[$pin liberty_port] capacitance $split_scene max] $density]
      if {$net eq $port_net} { set port_watts [expr {$port_watts + $pin_watts}] }
      lassign [load_kind $pin] kind below
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {$kind eq "sink"} {
        set sink_watts [expr {$sink_watts + $pin_watts}]
        if {$net eq $port_net} { set port_sink_watts [expr {$port_sink_watts + $pin_watts}] }
        if {[string match RM_IHPSG13_* $master]} {
          dict incr sinks sram
        } elseif {[info exists ::register_clock_pins([get_full_name $pin])]} {
          dict incr sinks flop
        } else {
          dict incr sinks other
          puts $cells_file "$clock other_sink $master [get_full_name $pin]"
        }
        continue
      }

      if {[regexp {^clock_pad_?\d*$} $name]} {
        set class pad
      } elseif {[regexp {^clk_(trunk_\w+|tap_(nw|ne|sw|se))$} $name]} {
        set class trunk
      } elseif {$kind eq "dummy"} {
        set class dummy
      } elseif {$kind eq "gate"} {
        set class [expr {$gates_above ? "register_gate" : "root_gate"}]
      } elseif {[is_leaf $below]} {
        set class leaf
      } else {
        set class [expr {$gates_above ? "gate_tree" : "tap_tree"}]
      }
      lassign [sta::instance_power $inst $split_scene] internal - leakage
      set key [list $class $master]
      if {![dict exists $cells $key]} { dict set cells $key {0 0.0 0.0 0.0} }
      lassign [dict get $cells $key] count internal_sum leakage_sum pin_sum
      dict set cells $key [list [incr count] [expr {$internal_sum + $internal}] \
        [expr {$leakage_sum + $leakage}] [expr {$pin_sum + $pin_watts}]]
      puts $cells_file "$clock $class $master $name"

      if {$below ne "NULL"} {
        lappend queue [list $below [expr {$gates_above + ($kind eq "gate")}]]
      }
    }
  }

  dict for {key values} $cells {
    puts "SPLIT CELL $clock $key $values"
  }
  puts "SPLIT WIRE $clock $net_count $wire_watts"
  puts "SPLIT SINKS $clock [dict get $sinks flop] [dict get $sinks sram] [dict get $sinks other] $sink_watts"
  puts "SPLIT PORT $clock $port_watts $port_sink_watts"
  dict for {origin count} $::split_origins($clock) {
    puts "SPLIT ORIGIN $clock $origin $count"
  }
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set register_clock_pins([get_full_name $pin]) 1
}
set cells_file [open $out_dir/clock_cells.txt w]
foreach clock {clk hclk} {
  set split_origins($clock) {}
  split_clock $clock $cells_file
}
close $cells_file
puts "SPLIT DONE"
