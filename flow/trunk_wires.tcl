# TRUNK WIRES
# The nets with a non-default rule (the clock trunk) are checked in the database itself: every
# shape of the net's wire, every via on both of its layers, and every pin's box on Metal1 are
# joined where they touch on one layer, and a net whose pins do not all fall in one joined set is
# open. The detailed router checks its own copy of a net, but an incremental pass can write a
# wide-rule net back with a segment missing (a path of one point), which its own check does not
# see and the next pass reads as open (DRT-0206).

proc trunk_wire_touch {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc trunk_wire_find {parent_name i} {
  upvar 1 $parent_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Returns one line for each net with the rule whose pins are not all joined by its wire.
proc trunk_wire_opens {block} {
  set opens {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set name [$net getName]
    # Items: {layer xmin ymin xmax ymax kind}; a via is two items tied together.
    set items {}
    set ties {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set itr [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $itr begin $wire
      while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
          set s [$shape cget -shape]
          set box [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
          if {[$s isVia]} {
            set via [$s getTechVia]
            if {$via eq "NULL"} { set via [[$s getVia] getTechVia] }
            set n [llength $items]
            lappend items [list [[$via getBottomLayer] getName] {*}$box wire]
            lappend items [list [[$via getTopLayer] getName] {*}$box wire]
            lappend ties [list $n [expr {$n + 1}]]
          } else {
            lappend items [list [[$shape cget -layer] getName] {*}$box wire]
          }
        }
      }
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      lappend pins [llength $items]
      lappend items [list Metal1 [$b xMin] [$b yMin] [$b xMax] [$b yMax] pin]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] {
          lappend pins [llength $items]
          lappend items [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] pin]
        }
      }
    }
    if {[llength $pins] < 2} continue
    array unset parent
    for {set i 0} {$i < [llength $items]} {incr i} { set parent($i) $i }
    set join {}
    foreach tie $ties { lappend join $tie }
    for {set i 0} {$i < [llength $items]} {incr i} {
      set a [lindex $items $i]
      for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
        set b [lindex $items $j]
        if {[lindex $a 0] ne [lindex $b 0]} continue
        if {[lindex $a 5] eq "pin" && [lindex $b 5] eq "pin"} continue
        if {[trunk_wire_touch [lrange $a 1 4] [lrange $b 1 4]]} { lappend join [list $i $j] }
      }
    }
    foreach pair $join {
      set ra [trunk_wire_find parent [lindex $pair 0]]
      set rb [trunk_wire_find parent [lindex $pair 1]]
      if {$ra != $rb} { set parent($ra) $rb }
    }
    set sets {}
    foreach p $pins { dict incr sets [trunk_wire_find parent $p] }
    if {[dict size $sets] > 1} {
      lappend opens "$name: [llength $pins] pins in [dict size $sets] parts"
    }
  }
  return $opens
}
