source [file join [file dirname [info script]] .. flow settings_layout.tcl]
source [file join [file dirname [info script]] .. flow settings_spares.tcl]

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set odb_file [setting CLOCK_ODB $checkpoint(cts)]
set spef_file [setting CLOCK_SPEF ""]
set latency_limit [setting LATENCY_LIMIT_NS $clock_latency_limit_ns]
set skew_limit [setting SKEW_LIMIT_NS $clock_skew_limit_ns]
foreach value [list $latency_limit $skew_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    puts "ERROR: limit '$value' is not a positive number of ns"
    exit 1
  }
}

# SLOW CORNER ONLY
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $odb_file
source $platform_dir/setRC.tcl
source $flow_root/flow/layer_rc.tcl
set_wire_rc -clock -layers $clock_layers
set parasitics [setting CLOCK_PARASITICS placement]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "sign-off extraction"
} elseif {$parasitics eq "global_route"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_layers -]
  foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  puts "ERROR: CLOCK_PARASITICS '$parasitics' is neither placement nor global_route"
  exit 1
}
set ::clock_tree_built 1
source $flow_root/flow/constraints.tcl

# SINKS
# Every edge-triggered register and every macro clock pin counts. Clock gates do not.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
    if {[regexp {_CLK$} [get_name $pin]]} { dict set sinks [get_full_name $pin] $pin }
  }
}

# The late arrival of the clock's rising edge at a pin, less the edge's own time.
proc rise_latency {pin} {
  set latency {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $latency $clock] || $time > [dict get $latency $clock]} {
      dict set latency $clock $time
    }
  }
  $paths finish
  return $latency
}

sta::worst_slack_cmd max
set by_clock {}
dict for {name pin} $sinks {
  dict for {clock seconds} [rise_latency $pin] {
    dict lappend by_clock $clock [list [expr {$seconds * 1e9}] $name]
  }
}

# REPORT
set failures 0
puts "Clock latency at slow_1p08V_125C, late rising edge, register and macro clock pins, $parasitics parasitics"
puts [format "%-6s %7s %10s %10s %10s  %s" clock sinks min_ns max_ns skew_ns "earliest, latest"]
foreach clock [lsort [dict keys $by_clock]] {
  set sorted [lsort -real -index 0 [dict get $by_clock $clock]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set skew [expr {$high - $low}]
  puts [format "%-6s %7d %10.3f %10.3f %10.3f  %s, %s" $clock [llength $sorted] $low $high $skew $low_pin $high_pin]
  set metric($clock) [list $high $skew]
}

# SPARE FLIP-FLOPS
# The spares hang on the same trees, so they always lie within their clock's range. The range
# of the other sinks shows whether a spare sets the earliest or the latest latency.
puts ""
puts "Spare flip-flops against all sinks of their clock"
puts [format "%-6s %7s %10s %10s %7s %10s %10s  %s" clock spares min_ns max_ns sinks min_ns max_ns "against the other sinks"]
set spare_counts {}
foreach clock {clk hclk} {
  set spares {}
  set others {}
  if {[dict exists $by_clock $clock]} {
    foreach item [dict get $by_clock $clock] {
      if {[string match ${spare_prefix}_c* [lindex $item 1]]} {
        lappend spares [lindex $item 0]
      } else {
        lappend others [lindex $item 0]
      }
    }
  }
  dict set spare_counts $clock [llength $spares]
  if {![llength $spares] || ![llength $others]} {
    puts [format "%-6s %7d %10s %10s %7d" $clock [llength $spares] - - [expr {[llength $spares] + [llength $others]}]]
    continue
  }
  set spare_low [tcl::mathfunc::min {*}$spares]
  set spare_high [tcl::mathfunc::max {*}$spares]
  set other_low [tcl::mathfunc::min {*}$others]
  set other_high [tcl::mathfunc::max {*}$others]
  set verdict {}
  if {$spare_low < $other_low} { lappend verdict [format "earliest by %.3f ns" [expr {$other_low - $spare_low}]] }
  if {$spare_high > $other_high} { lappend verdict [format "latest by %.3f ns" [expr {$spare_high - $other_high}]] }
  set verdict [expr {[llength $verdict] ? "spares set the [join $verdict {, }]" : "inside their range"}]
  puts [format "%-6s %7d %10.3f %10.3f %7d %10.3f %10.3f  %s" $clock [llength $spares] $spare_low $spare_high \
    [expr {[llength $spares] + [llength $others]}] [expr {min($spare_low, $other_low)}] \
    [expr {max($spare_high, $other_high)}] $verdict]
}

# STAGE TABLES
# Each stage from the clock port to the latest and the earliest sink: the driving cell, the
# late arrival at its output and the distance from it to the next stage's pin.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc stage_table {pin_name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set rows {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    lassign [iterm_centre $iterm] x y
    if {$driver eq ""} {
      lappend rows [list port [[lindex [$net getBTerms] 0] getName] "" $x $y 0]
      break
    }
    lassign [iterm_centre $driver] dx dy
    set inst [$driver getInst]
    set out_name "[$inst getName]/[[$driver getMTerm] getName]"
    set arrival [dict values [rise_latency [get_pins $out_name]]]
    lappend rows [list [[$inst getMaster] getName] [$inst getName] [expr {[llength $arrival] ? [lindex $arrival 0] * 1e9 : ""}] \
      $dx $dy [expr {abs($x - $dx) + abs($y - $dy)}]]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
    }
    if {$input eq ""} break
    set iterm $input
  }
  puts [format "  %-16s %10s %9s %9s %8s  %s" cell arrival_ns x_um y_um wire_um instance]
  foreach row [lreverse $rows] {
    lassign $row cell name arrival x y wire
    puts [format "  %-16s %10s %9.1f %9.1f %8.0f  %s" $cell [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}] $x $y $wire $name]
  }
}
if {[dict exists $by_clock clk]} {
  set sorted [lsort -real -index 0 [dict get $by_clock clk]]
  foreach {label item} [list latest [lindex $sorted end] earliest [lindex $sorted 0]] {
    lassign $item latency name
    puts ""
    puts [format "clk stages to the %s sink, %s at %.3f ns" $label $name $latency]
    stage_table $name
  }
}

# TREE CELLS
# Buffers, inverters and clock gates between each clock port and its sinks.
proc tree_cells {net} {
  set counts {buffers 0 gates 0 dummy_loads 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && $mterm eq "A"} {
      set kind buffers
    } elseif {[string match sg13g2_slgcp* $master] && $mterm eq "CLK"} {
      set kind gates
    } else {
      continue
    }
    set outputs [lmap out [$inst getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? $out : [continue]}}]
    if {![llength $outputs]} {
      dict incr counts dummy_loads
      continue
    }
    dict incr counts $kind
    foreach out $outputs {
      dict for {key value} [tree_cells [$out getNet]] { dict incr counts $key $value }
    }
  }
  return $counts
}
puts ""
foreach clock {clk hclk} {
  set counts [tree_cells [[[ord::get_db_block] findBTerm $clock] getNet]]
  puts [format "%s tree: %d buffers and inverters, %d clock gates, %d dummy loads" $clock \
    [dict get $counts buffers] [dict get $counts gates] [dict get $counts dummy_loads]]
}

# BRANCH NETS
# No register or macro clock pin may share its net with a buffer, inverter or clock gate of
# the tree's next level.
set on_branch {}
dict for {name pin} $sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {([regexp {^sg13g2_(buf|inv)_} $master] && $mterm eq "A") || ([string match sg13g2_slgcp* $master] && $mterm eq "CLK")} {
      # The tree builder's dummy loads drive nothing and are no branch.
      set output [lindex [lmap out [[$iterm getInst] getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} continue
      lappend on_branch $name
      break
    }
  }
}
puts ""
puts "Clock pins on branch nets: [llength $on_branch]"
foreach name [lrange $on_branch 0 9] { puts "  $name" }

puts ""
puts "Macro clock pins"
foreach clock [lsort [dict keys $by_clock]] {
  foreach item [lsort -index 1 [dict get $by_clock $clock]] {
    lassign $item latency name
    if {[regexp {u_macro/\w+_CLK$} $name]} { puts [format "  %-6s %8.3f  %s" $clock $latency $name] }
  }
}
puts ""

if {![info exists metric(clk)]} {
  puts "FAIL  no propagated clk latency found in $odb_file"
  exit 1
}
lassign $metric(clk) insertion skew
if {$insertion > $latency_limit} {
  puts [format "FAIL  clk insertion delay %.3f ns over %.3f ns" $insertion $latency_limit]
  incr failures
} else {
  puts [format "pass  clk insertion delay %.3f ns within %.3f ns" $insertion $latency_limit]
}
if {$skew > $skew_limit} {
  puts [format "FAIL  clk skew %.3f ns over %.3f ns" $skew $skew_limit]
  incr failures
} else {
  puts [format "pass  clk skew %.3f ns within %.3f ns" $skew $skew_limit]
}
dict for {clock count} $spare_counts {
  if {$count} {
    puts "pass  $count spare flip-flops timed on $clock"
  } else {
    puts "FAIL  no spare flip-flop timed on $clock"
    incr failures
  }
}
if {[llength $on_branch]} {
  puts "FAIL  [llength $on_branch] clock pins on branch nets"
  incr failures
} else {
  puts "pass  no clock pin on a branch net"
}
if {$failures} {
  puts "CLOCK TREE CHECK FAILED: $failures"
  exit 1
}
puts "CLOCK TREE CHECK PASSED"
