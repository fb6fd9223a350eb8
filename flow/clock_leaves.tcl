# CLOCK LEAF DRIVERS
# The tree stage sizes each leaf driver for the load it sees on placement estimates. A leaf
# whose routed wire comes out longer than that estimate can load its driver beyond what it
# takes within the clock pin slew limit of 150 ps at the typical corner, so the ECO passes
# size such a driver up on the extracted load.
#
# clock_leaf_resizes returns {driver-instance new-master load-fF} for each net that drives a
# clock pin from a buffer loaded beyond clock_leaf_share of the load at which that buffer's
# output edge reaches 150 ps at the typical corner (buffer_loads_ff), with the smallest buffer
# whose 100 ps load takes the net's. The load is read on the typical corner's parasitics. Nets
# named in skip are left.

proc net_load_ff {name scene} {
  sta::redirect_string_begin
  report_net -scene $scene -digits 5 $name
  set text [sta::redirect_string_end]
  set number {[0-9]+(?:\.[0-9]*)?(?:[eE][+-]?[0-9]+)?}
  if {![regexp "Total capacitance:\\s+($number)(?:-($number))?" $text -> low high]} {
    error "no total capacitance read for $name"
  }
  if {$high eq ""} { set high $low }
  # Liberty's capacitance unit is the picofarad.
  return [expr {1000.0 * $high}]
}

proc clock_leaf_resizes {block share {skip {}}} {
  global buffer_loads_ff
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set seen {}
  foreach name $skip { dict set seen $name 1 }
  set resizes {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index < 0} continue
    set load [net_load_ff [$net getName] typ]
    if {$load <= $share * [lindex [dict get $buffer_loads_ff $master] 2]} continue
    set new ""
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      if {[lindex [dict get $buffer_loads_ff $size] 1] >= $load} {
        set new $size
        break
      }
    }
    if {$new eq ""} { set new [lindex $sizes end] }
    if {$new eq $master} continue
    lappend resizes [list [$driver getInst] $new $load]
  }
  return $resizes
}
