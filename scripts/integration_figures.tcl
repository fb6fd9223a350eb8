source [file join [file dirname [info script]] .. flow settings_layout.tcl]
source [file join [file dirname [info script]] .. flow settings_spares.tcl]

set session $::env(FIGURE_SESSION)

proc figure {args} {
  puts "FIG [join $args]"
}

# SPARE CELLS
# The spare session reads the database alone, so it loads no corner and no extraction.
if {$session eq "spares"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_db $::env(FIGURE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }

  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set input [expr {[string match *slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      if {[$driver findITerm $input] eq "NULL"} break
      set net [[$driver findITerm $input] getNet]
    }
    return none
  }

  # CLUSTERS
  # A cluster without flip-flops prints its clocks as "-", and a flip-flop whose clock reaches
  # no pin through buffers and gates adds "none".
  set boxes [dict create]
  set counts [dict create]
  set flop_clocks [dict create]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}_* $name]} continue
    if {![regexp "^(${spare_prefix}_c\\d+)_(\[a-z0-9\]+)_\\d+\$" $name -> cluster kind]} {
      figure spare_stray $name
      continue
    }
    set master [$inst getMaster]
    dict incr counts "$cluster $kind [$master getName]"
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x9 y9
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x9, [$box xMax])}] [expr {max($y9, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
      dict lappend flop_clocks $cluster [clock_port $inst]
    }
  }
  set centres {}
  set hclk_centres {}
  foreach cluster [lsort [dict keys $boxes]] {
    lassign [dict get $boxes $cluster] x0 y0 x9 y9
    set ports [expr {[dict exists $flop_clocks $cluster] ? [join [lsort -unique [dict get $flop_clocks $cluster]] ,] : "-"}]
    figure spare_cluster $cluster [um [expr {($x0 + $x9) / 2.0}]] [um [expr {($y0 + $y9) / 2.0}]] \
      [um [expr {$x9 - $x0}]] [um [expr {$y9 - $y0}]] $ports
    set centre [list $cluster [expr {($x0 + $x9) / 2.0}] [expr {($y0 + $y9) / 2.0}]]
    lappend centres $centre
    if {[dict size [dict filter $counts key "$cluster hsdff *"]]} {
      lappend hclk_centres $centre
    }
  }
  dict for {key count} $counts {
    figure spare_kind {*}$key $count
  }
  figure spare_total $cells [format %.3f $area]

  # REACH
  # A route passes no SRAM, so a register reaches a cluster only along an L-shaped run clear of
  # every macro box, horizontal then vertical or the reverse.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc segment_clear {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
      lassign $box x0 y0 x9 y9
      if {max($x1, $x2) > $x0 && min($x1, $x2) < $x9 && max($y1, $y2) > $y0 && min($y1, $y2) < $y9} { return 0 }
    }
    return 1
  }
  proc nearest_cluster {x y centres} {
    set nearest {}
    foreach centre $centres {
      lassign $centre cluster cx cy
      set length [expr {abs($x - $cx) + abs($y - $cy)}]
      if {[llength $nearest] && $length >= [lindex $nearest 0]} continue
      if {([segment_clear $x $y $cx $y] && [segment_clear $cx $y $cx $cy])
          || ([segment_clear $x $y $x $cy] && [segment_clear $x $cy $cx $cy])} {
        set nearest [list $length $cluster]
      }
    }
    return $nearest
  }

  # A register that reaches no cluster counts as the farthest and is printed with "none".
  set registers {all 0 hclk 0}
  set farthest {all {0 none none} hclk {0 none none}}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set groups [list all $centres]
    if {[clock_port $inst] eq "hclk"} { lappend groups hclk $hclk_centres }
    foreach {group targets} $groups {
      dict incr registers $group
      lassign [dict get $farthest $group] worst
      if {$worst eq "none"} continue
      set nearest [nearest_cluster $x $y $targets]
      if {![llength $nearest]} {
        dict set farthest $group [list none [$inst getName] none]
      } elseif {[lindex $nearest 0] > $worst} {
        dict set farthest $group [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
      }
    }
  }
  foreach group {all hclk} {
    lassign [dict get $farthest $group] length register cluster
    if {$length ne "none"} { set length [um $length] }
    figure spare_reach $group [dict get $registers $group] $length $register $cluster
  }
  figure done
  exit 0
}

array set spef_file $::env(FIGURE_SPEFS)
set clocks {clk hclk}
array set corner_libs [list slow $slow_libs typ $typ_libs fast $fast_libs]
if {$session eq "signoff"} {
  set corners {slow fast}
} elseif {$session eq "model"} {
  set corners {slow typ fast}
} else {
  error "FIGURE_SESSION must be spares, signoff or model, not '$session'"
}

# LOAD
define_corners {*}$corners
foreach lef $lef_files {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FIGURE_ODB)
foreach corner $corners {
  read_spef -corner $corner $spef_file($corner)
}
set ::clock_tree_built 1

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

if {$session eq "signoff"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }
  proc box {rect} {
    return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
  }
  proc net_driver {net} {
    if {$net eq "NULL"} { return open }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    return undriven
  }

  # ROUTED NETS
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { incr wired }
  }
  figure wired_nets $wired

  # OUTLINE
  figure die [box [$block getDieArea]]
  figure core [box [$block getCoreArea]]

  # SRAM PLACEMENT AND TIE-OFFS
  array set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set boundary_nets 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    lassign [$inst getLocation] x y
    figure sram [$inst getName] $master [um $x] [um $y] $def_orient([$inst getOrient])
    set ties {}
    foreach iterm [$inst getITerms] {
      if {![regexp {^([AB])_(BIST|DLY)} [[$iterm getMTerm] getName] -> side kind]} continue
      set group [expr {$kind eq "BIST" ? "${side}_BIST_*" : "${side}_DLY"}]
      dict incr ties "$group [net_driver [$iterm getNet]]"
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { incr boundary_nets }
    }
    dict for {key count} $ties {
      figure tie [$inst getName] {*}$key $count
    }
  }
  figure tie_boundary $boundary_nets

  # PORT CONNECTIONS
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    figure pin [$bterm getName] [$bterm getIoType] $loads [net_driver $net]
  }

  cd $flow_root
  read_sdc constraints/func.sdc
} else {
  # The drivers at the ports are held back until the means have been taken, as for the
  # Liberty views, which leave the clock port's driver to the chip.
  rename set_driving_cell block_driving_cell
  set held_drivers {}
  proc set_driving_cell {args} {
    lappend ::held_drivers $args
  }
  cd $flow_root
  source flow/constraints.tcl
  rename set_driving_cell {}
  rename block_driving_cell set_driving_cell
}

# MEAN CLOCK ARRIVAL
# mean_clock_arrival gives 0.0 for a clock it could not measure, and that is left unprinted.
foreach clock $clocks {
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    if {$mean > 0} { figure mean $session $clock $corner [format %.6f $mean] }
  }
}

if {$session eq "model"} {
  # CLOCK PIN SLEW
  foreach call $held_drivers {
    set_driving_cell {*}$call
  }
  foreach clock $clocks {
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $clock]] vertices] 0]
    foreach corner $corners {
      set scenes [sta::find_scenes $corner]
      set rise [$vertex slew_scenes_string rise $scenes max 0 7]
      set fall [$vertex slew_scenes_string fall $scenes max 0 7]
      figure slew $clock $corner $rise $fall
    }
  }
  figure done
  exit 0
}

# INSERTION DELAY
# Every edge-triggered register and every macro clock pin is a sink, and clock gates are not.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
    if {[regexp {_CLK$} [get_name $pin]]} { dict set sinks [get_full_name $pin] $pin }
  }
}

proc late_rise_latency {pin} {
  set latency {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $latency "$clock $corner"] || $time > [dict get $latency "$clock $corner"]} {
      dict set latency "$clock $corner" $time
    }
  }
  $paths finish
  return $latency
}

sta::worst_slack_cmd max
set arrivals {}
dict for {name pin} $sinks {
  dict for {key time} [late_rise_latency $pin] {
    dict lappend arrivals $key $time
  }
}
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $arrivals "$clock $corner"]} continue
    set times [lsort -real [dict get $arrivals "$clock $corner"]]
    figure latency $clock $corner [llength $times] [ns [lindex $times 0]] [ns [lindex $times end]]
  }
}

# PORT SLACK
# Setup at slow and hold at fast, the worst path of each path group through the port.
proc worst_slack {direction port side corner} {
  set flag [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set ends [find_timing_paths $flag $port -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [ns $worst]}]
}

foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  figure slack [get_name $port] [worst_slack $direction $port max slow] [worst_slack $direction $port min fast]
}
figure done
