source [file join [file dirname [info script]] .. flow settings_layout.tcl]

# ONE CORNER
# A session reads one corner, as the sign-off does: with two loaded, a generated clock's latency
# and the fast corner's delays mix.
set corner $::env(CORNER)
set odb_file $::env(PATHS_ODB)
set spef_file $::env(PATHS_SPEF)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
source $flow_root/flow/constraints.tcl

# WORST PATHS
# Setup and hold at the corner read, each the worst path of the session.
foreach check {max min} {
  puts "PATHS $corner [expr {$check eq "max" ? "setup" : "hold"}], $odb_file, $spef_file"
  report_checks -path_delay $check -group_path_count 1 -fields {slew cap fanout} -digits 3
}

# CORE RESET
# Recovery at the slow corner and removal at the fast one, at the flip-flops of core_rst_n.
set reset_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == RESET_B"]
set core_reset_pins {}
foreach pin $reset_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne "NULL" && [$net getName] eq "core_rst_n"} { lappend core_reset_pins $pin }
}
if {![llength $core_reset_pins]} {
  puts "ERROR: no flip-flop reset pin traces back to core_rst_n"
  exit 1
}
# Recovery (max) and removal (min) at the corner read.
foreach check {max min} {
  puts "RESET $corner [expr {$check eq "max" ? "recovery" : "removal"}], [llength $core_reset_pins] flip-flops on core_rst_n"
  report_checks -path_delay $check -to $core_reset_pins -group_path_count 1 -fields {slew cap fanout} -digits 3
}
