source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_spares.tcl]

# A metal-only change names the spares that it uses, and those that its router could not reach.
set change_spares {}
set blocked_spares {}
if {[info exists ::env(CHANGE_SETTINGS)]} {
  source $::env(CHANGE_SETTINGS)
}
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : $checkpoint(place)}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : $checkpoint(floorplan)}]

foreach lef $lef_files {
  read_lef $lef
}

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set used [expr {$used + [area_um2 [$inst getMaster] $dbu]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
check [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "floorplan utilization %.2f%% (target %.0f%% +- 1)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# PLACED DATABASE
read_db $placed_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($core_aspect / $target_aspect - 1) <= 0.01}] [format "core aspect %.3f (target %.2f)" $core_aspect $target_aspect]
check [expr {abs($die_aspect / $target_aspect - 1) <= 0.01}] [format "die aspect %.3f (target %.2f)" $die_aspect $target_aspect]
check [expr {[$core dx] == [[$floorplan_block getCoreArea] dx] && [$core dy] == [[$floorplan_block getCoreArea] dy]}] \
  "core unchanged since the floorplan"

# The outline of the frozen RTL (Azov-DECON specification, Floorplan), held here apart from
# the floorplan script so that a change there is seen. The locked goal is a die of at most
# 4,070,000 um2.
set fixed_core {22.56 15.12 2364.48 1689.66}
set fixed_die {0 0 2387.04 1704.78}
proc box_um {box dbu} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {double($value) / $dbu}]}]
}
check [expr {[box_um $core $dbu] eq [lmap v $fixed_core {format %.2f $v}]}] "core [box_um $core $dbu] um (fixed $fixed_core)"
check [expr {[box_um $die $dbu] eq [lmap v $fixed_die {format %.2f $v}]}] "die [box_um $die $dbu] um (fixed $fixed_die)"
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
check [expr {$die_area <= 4070000}] [format "die area %.0f um2 (goal at most 4,070,000)" $die_area]

# MACROS
set expected_orient {
  u_ict/u_ict_ram0/u_macro R0
  u_ict/u_ict_ram1/u_macro R0
  u_specmul/u_fsb_ram/u_macro MX
  u_specmul/u_rsp_ram/u_macro MX
  u_oct/u_oct_ram0/u_macro MX
  u_oct/u_oct_ram1/u_macro MX
  u_engine/u_dl_ram/u_macro R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == [dict size $expected_orient]}] "[llength $macros] macros (expected [dict size $expected_orient])"

set halo [expr {round($macro_halo_um * $dbu)}]
set channel [expr {round($macro_channel_um * $dbu)}]
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[dict exists $expected_orient $name]} {
    check [expr {$orient eq [dict get $expected_orient $name]}] "$name orientation $orient (expected [dict get $expected_orient $name])"
  } else {
    check 0 "$name is not a planned macro"
  }
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  set inst_halo [$inst getHalo]
  check [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo && [$inst_halo yMin] >= $halo &&
               [$inst_halo xMax] >= $halo && [$inst_halo yMax] >= $halo}] "$name halo of $macro_halo_um um"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax],
                       [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap < $channel} {
      check 0 "$name is [expr {$gap / double($dbu)}] um from [$other getName] (channel $macro_channel_um um)"
    }
  }
}

# Keep-out: no standard cell overlaps a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
check [expr {$intruders == 0}] "$intruders standard cells in macro keep-outs"

# PINS
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ram_width [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]
set south_x0 [expr {[$core xMin] + $ram_width}]
set south_x1 [expr {[$core xMax] - $ram_width}]
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set pin_rules {
  {s_axis_*}    west  north_band
  {m_axis_*}    east  south_band
  {h* irq}      south south_middle
  {test_mode scan_en scan_in* scan_out*} south south_middle
  {clk rst_n}   south centre
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns side band} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $side $band]; break }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    check 0 "port $name has no pin rule"
    continue
  }
  incr checked
  lassign $rule side band
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ok [expr {[pin_side $bterm] eq $side && [$bterm getFirstPinPlacementStatus] ne "NONE"}]
  switch $band {
    north_band   { set ok [expr {$ok && $y > $core_mid_y}] }
    south_band   { set ok [expr {$ok && $y < $core_mid_y}] }
    south_middle { set ok [expr {$ok && $x > $south_x0 && $x < $south_x1}] }
    centre       { set ok [expr {$ok && abs($x - $core_mid_x) <= 10 * $dbu}] }
  }
  if {!$ok} {
    incr misplaced
    puts "      port $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is not on the $side edge ($band)"
  }
}
foreach name {hclk hresetn} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  check [expr {abs(([$box xMin] + [$box xMax]) / 2 - $core_mid_x) <= 10 * $dbu}] "$name at the middle of the south edge"
}
check [expr {$misplaced == 0}] "$misplaced of $checked signal pins off their side"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_routing [$tech findLayer $max_routing_layer]
set max_layer [$block getMaxRoutingLayer]
set layer_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
check [expr {$max_layer > 0 && $max_layer <= [$top_routing getRoutingLevel]}] "signal routing up to $layer_name (limit $max_routing_layer)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $route_layers [[$box getTechLayer] getName]] < 0} { incr high_pins }
    }
  }
}
check [expr {$high_pins == 0}] "$high_pins signal pin shapes above $max_routing_layer"
set track_layers {}
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[lsearch $route_layers [$layer getName]] < 0} continue
  lappend track_layers [$layer getName]
  set pitch_x [expr {[$track_grid getNumGridPatternsX] ? [lindex [$track_grid getGridPatternX 0] 2] : 0}]
  set pitch_y [expr {[$track_grid getNumGridPatternsY] ? [lindex [$track_grid getGridPatternY 0] 2] : 0}]
  check [expr {$pitch_x == round(0.48 * $dbu) && $pitch_y == round(0.42 * $dbu)}] \
    "[$layer getName] tracks at [expr {$pitch_x / double($dbu)}] x [expr {$pitch_y / double($dbu)}] um"
}
check [expr {[llength $track_layers] == [llength $route_layers]}] "tracks on $track_layers"

# SCAN FLOPS
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
  }
}
check [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flip-flops are scan flops"

# SPARE CELLS
# The plan's figures (Azov-DECON specification, Spare cells), held here apart from the settings:
# one whole cluster in each of the 40 grid cells and at most four more, at least two of them
# with flip-flops on hclk, and every register within a 400 um run round no SRAM of a cluster's
# centre, every hclk register of one with hclk flip-flops.
set planned_clusters {40 44}
set planned_kinds {
  inv sg13g2_inv_2 4 nand2 sg13g2_nand2_1 4 nor2 sg13g2_nor2_1 4 aoi21 sg13g2_a21oi_1 2
  oai21 sg13g2_o21ai_1 2 aoi22 sg13g2_a22oi_1 2 mux2 sg13g2_mux2_1 2 xor2 sg13g2_xor2_1 2
  xnor2 sg13g2_xnor2_1 2 buf sg13g2_buf_4 2 sdff sg13g2_sdfrbpq_1 2 tielo sg13g2_tielo 8
  tiehi sg13g2_tiehi 1
}
set planned_hclk_clusters 2
set planned_hclk_flops 4
set planned_distance_um 400

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match *slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} { return "" }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set planned_cells [dict create hsdff sg13g2_sdfrbpq_1]
foreach {kind cell count} $planned_kinds {
  dict set planned_cells $kind $cell
}
set spare_count [dict create]
set cluster_boxes [dict create]
set wrong_master 0
set loose_inputs 0
set driven_outputs 0
set touchable 0
set wrong_clock 0
set heavy_ties 0
set unstitched 0
set used_count [dict create]
set blocked_count [dict create]
set used_found {}
set unlisted_used 0
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(c\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> cluster kind index]} continue
  dict incr spare_count "$cluster $kind"
  set listed [expr {[$inst getName] in $change_spares}]
  if {$listed} {
    lappend used_found [$inst getName]
    dict incr used_count "$cluster $kind"
  }
  if {[$inst getName] in $blocked_spares} { dict incr blocked_count "$cluster $kind" }
  set box [$inst getBBox]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x9 y9
    dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x9, [$box xMax])}] [expr {max($y9, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set master [[$inst getMaster] getName]
  set flop [expr {$kind in {sdff hsdff}}]
  set expected [expr {[dict exists $planned_cells $kind] ? [dict get $planned_cells $kind] : ""}]
  if {$master ne $expected} {
    incr wrong_master
    puts "      [$inst getName] is $master"
  }
  if {!$flop && !$listed && ![$inst isDoNotTouch]} { incr touchable }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      if {[[$iterm getMTerm] getName] in {SCD SCE}} { incr unstitched } else { incr loose_inputs }
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      if {$kind in {tielo tiehi} && $loads > $spare_tie_fanout} { incr heavy_ties }
      if {!$flop && $kind ni {tielo tiehi} && !$listed} { incr driven_outputs }
    }
  }
  if {$flop} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne [expr {$kind eq "hsdff" ? "hclk" : "clk"}]} {
      incr wrong_clock
      puts "      [$inst getName] is clocked from '$source'"
    }
  }
}

set clusters [lsort [dict keys $cluster_boxes]]
check [expr {[llength $clusters] >= [lindex $planned_clusters 0] && [llength $clusters] <= [lindex $planned_clusters 1]}] \
  "[llength $clusters] spare clusters (plan [join $planned_clusters { to }])"
set short_clusters 0
set hclk_clusters 0
foreach cluster $clusters {
  set whole 1
  foreach {kind cell count} $planned_kinds {
    set found [expr {[dict exists $spare_count "$cluster $kind"] ? [dict get $spare_count "$cluster $kind"] : 0}]
    if {$found != $count} { set whole 0; puts "      $cluster has $found $kind (plan $count)" }
  }
  if {[dict exists $spare_count "$cluster hsdff"]} {
    incr hclk_clusters
    if {[dict get $spare_count "$cluster hsdff"] != $planned_hclk_flops} {
      set whole 0
      puts "      $cluster has [dict get $spare_count "$cluster hsdff"] hsdff (plan $planned_hclk_flops)"
    }
  }
  if {!$whole} { incr short_clusters }
}
check [expr {$short_clusters == 0}] "$short_clusters spare clusters short of a kind"
check [expr {$hclk_clusters >= $planned_hclk_clusters}] "$hclk_clusters spare clusters with hclk flip-flops (plan at least $planned_hclk_clusters)"
set kind_totals {}
foreach {kind cell count} [concat $planned_kinds [list hsdff sg13g2_sdfrbpq_1 $planned_hclk_flops]] {
  set total 0
  foreach cluster $clusters {
    if {[dict exists $spare_count "$cluster $kind"]} { incr total [dict get $spare_count "$cluster $kind"] }
  }
  lappend kind_totals "$kind $total"
}
puts "      spares by kind: [join $kind_totals {, }]"
check [expr {$wrong_master == 0}] "$wrong_master spares of the wrong cell"
check [expr {$touchable == 0}] "$touchable spare gates or ties without dont_touch"
check [expr {$loose_inputs == 0}] "$loose_inputs spare inputs unconnected"
check [expr {$driven_outputs == 0}] "$driven_outputs spare gate outputs in use outside the change's list"

# SPARES OF A CHANGE
# Each listed spare drives a net and has lost dont_touch, and no other spare gate drives one.
if {[llength $change_spares]} {
  set missing [lmap name $change_spares {expr {$name in $used_found ? [continue] : $name}}]
  set idle {}
  foreach name $used_found {
    set inst [$block findInst $name]
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driving 1 }
    }
    if {!$driving || [$inst isDoNotTouch]} { lappend idle $name }
  }
  check [expr {![llength $missing] && ![llength $idle]}] \
    "[expr {[llength $used_found] - [llength $idle]}] of [llength $change_spares] listed spares in use ([join $change_spares {, }])[expr {[llength $missing] ? ", missing: $missing" : ""}][expr {[llength $idle] ? ", unused: $idle" : ""}]"
  set used_totals {}
  set blocked_totals {}
  set left_totals {}
  foreach {kind cell count} [concat $planned_kinds [list hsdff sg13g2_sdfrbpq_1 $planned_hclk_flops]] {
    set used 0
    set blocked 0
    set total 0
    foreach cluster $clusters {
      if {[dict exists $used_count "$cluster $kind"]} { incr used [dict get $used_count "$cluster $kind"] }
      if {[dict exists $blocked_count "$cluster $kind"]} { incr blocked [dict get $blocked_count "$cluster $kind"] }
      if {[dict exists $spare_count "$cluster $kind"]} { incr total [dict get $spare_count "$cluster $kind"] }
    }
    if {$used} { lappend used_totals "$kind $used" }
    if {$blocked} { lappend blocked_totals "$kind $blocked" }
    lappend left_totals "$kind [expr {$total - $used - $blocked}]"
  }
  puts "      spares used by kind: [join $used_totals {, }]"
  puts "      spares out of reach of the router: [expr {[llength $blocked_totals] ? [join $blocked_totals {, }] : "none"}] ([join $blocked_spares {, }])"
  puts "      spares left by kind: [join $left_totals {, }]"
}
# Scan pins wait for the chains, so a database before stitching may leave them open.
set stitched 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match ${spare_prefix}_c* [$inst getName]]
      && [[$inst findITerm SCE] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  check [expr {$unstitched == 0}] "$unstitched spare flip-flop scan pins off the chains"
} else {
  puts "      scan chains not stitched yet: $unstitched spare flip-flop scan pins open"
}
check [expr {$heavy_ties == 0}] "$heavy_ties spare ties over $spare_tie_fanout loads"
check [expr {$wrong_clock == 0}] "$wrong_clock spare flip-flops off their clock"

# Register to the nearest whole cluster along an L-shaped run that passes no SRAM, and cluster
# centres clear of the trunk channel.
set macro_boxes [lmap macro $macros {
  set box [$macro getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc segment_clear {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x9 y9
    if {max($x1, $x2) > $x0 && min($x1, $x2) < $x9 && max($y1, $y2) > $y0 && min($y1, $y2) < $y9} { return 0 }
  }
  return 1
}
proc nearest_run {x y centres} {
  set nearest 1e12
  foreach centre $centres {
    lassign $centre cx cy
    if {([segment_clear $x $y $cx $y] && [segment_clear $cx $y $cx $cy])
        || ([segment_clear $x $y $x $cy] && [segment_clear $x $cy $cx $cy])} {
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
  }
  return $nearest
}
set centres {}
set hclk_centres {}
foreach cluster $clusters {
  lassign [dict get $cluster_boxes $cluster] x0 y0 x9 y9
  set centre [list [expr {($x0 + $x9) / 2}] [expr {($y0 + $y9) / 2}]]
  lappend centres $centre
  if {[dict exists $spare_count "$cluster hsdff"]} { lappend hclk_centres $centre }
}
set farthest 0
set farthest_name ""
set farthest_hclk 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match ${spare_prefix}_c* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [nearest_run $x $y $centres]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if {[clock_source [$inst findITerm CLK]] eq "hclk"} {
    set farthest_hclk [expr {max($farthest_hclk, [nearest_run $x $y $hclk_centres])}]
  }
}
check [expr {[llength $centres] && $farthest <= $planned_distance_um * $dbu}] \
  [format "farthest register %.1f um from a spare cluster (plan at most %d; %s)" [expr {$farthest / double($dbu)}] $planned_distance_um $farthest_name]
check [expr {[llength $hclk_centres] && $farthest_hclk <= $planned_distance_um * $dbu}] \
  [format "farthest hclk register %.1f um from a cluster with hclk flip-flops (plan at most %d)" [expr {$farthest_hclk / double($dbu)}] $planned_distance_um]
# Reach of each kind that a change has drawn on, over the clusters that still hold one that the
# router can reach.
foreach kind [lsort -unique [lmap key [dict keys $used_count] {lindex $key 1}]] {
  set left_centres {}
  foreach cluster $clusters centre $centres {
    set total [expr {[dict exists $spare_count "$cluster $kind"] ? [dict get $spare_count "$cluster $kind"] : 0}]
    set used [expr {[dict exists $used_count "$cluster $kind"] ? [dict get $used_count "$cluster $kind"] : 0}]
    incr used [expr {[dict exists $blocked_count "$cluster $kind"] ? [dict get $blocked_count "$cluster $kind"] : 0}]
    if {$total > $used} { lappend left_centres $centre }
  }
  set reach 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match ${spare_prefix}_c* [$inst getName]]} continue
    set box [$inst getBBox]
    set reach [expr {max($reach, [nearest_run [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $left_centres])}]
  }
  check [expr {[llength $left_centres] && $reach <= $planned_distance_um * $dbu}] \
    [format "farthest register %.1f um from a cluster with %s left, %d clusters (plan at most %d)" \
      [expr {$reach / double($dbu)}] $kind [llength $left_centres] $planned_distance_um]
}

foreach macro $macros {
  if {[string match *u_fsb_ram* [$macro getName]]} { set fsb_box [$macro getBBox] }
  if {[string match *u_rsp_ram* [$macro getName]]} { set rsp_box [$macro getBBox] }
}
set in_channel 0
foreach centre $centres {
  lassign $centre cx cy
  if {$cx > [$fsb_box xMax] && $cx < [$rsp_box xMin] && $cy < [$rsp_box yMax] + $halo} { incr in_channel }
}
check [expr {$in_channel == 0}] "$in_channel spare clusters in the trunk channel"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
