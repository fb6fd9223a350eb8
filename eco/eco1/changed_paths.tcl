source [file join [file dirname [info script]] .. .. flow settings_layout.tcl]

# ONE CORNER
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

# CHANGED PATHS
# The header registers' data pins, and every net that the change rewires where the database has it.
proc worst {check args} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "none" }
  set path [lindex $paths 0]
  format "%.3f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

puts "CHANGED PATHS $corner, $odb_file, $spef_file"
foreach register {{m_axis_tdata\[12\]_reg} {m_axis_tdata\[13\]_reg} {u_roi/spare_data_q\[12\]_reg} {u_roi/spare_data_q\[13\]_reg}} {
  set pin [get_pins -quiet $register/D]
  if {![llength $pin]} { puts "ERROR: no pin $register/D"; exit 1 }
  puts [format "to %-32s setup %-44s hold %s" [get_full_name $pin] [worst max -to $pin] [worst min -to $pin]]
}
foreach name [regexp -all -inline {\S+} $::env(PATHS_NETS)] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts [format "through %-27s not in this database" $name]
    continue
  }
  puts [format "through %-27s setup %-44s hold %s" $name [worst max -through $net] [worst min -through $net]]
}
