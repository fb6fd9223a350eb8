source [file join [file dirname [info script]] .. flow settings_layout.tcl]

# INPUTS
# A database and the sign-off's timing reports of it: every pin over its slew or capacitance
# limit in any mode and corner is traced forward through buffers, and one that reaches the
# enable or test enable of a clock gate fails the check.
set odb_file $::env(ENABLE_ODB)
set report_dir $::env(ENABLE_REPORTS)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $odb_file

# VIOLATING PINS
set reports [glob -nocomplain $report_dir/*/*/max_slew.rpt $report_dir/*/*/max_capacitance.rpt]
if {[llength $reports] < 2} {
  puts "ENABLE NETS ERROR: no slew and capacitance reports under $report_dir"
  exit 1
}
set violators {}
foreach report $reports {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)\s*$} $line -> name]} {
        puts "ENABLE NETS ERROR: unread line in $report: $line"
        exit 1
      }
      dict set violators $name 1
    }
  }
  close $file
}

# TRACE
# From each violating pin's net through buffers to the clock gates' GATE and SCE pins.
proc gate_enables {net} {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_slgcp* $master] && ($pin eq "GATE" || $pin eq "SCE")} {
        lappend found [$inst getName]/$pin
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set missing 0
set on_enables 0
foreach name [dict keys $violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    if {[llength [get_ports -quiet $name]]} continue
    puts "pin not found: $name"
    incr missing
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set enables [gate_enables $net]
  if {[llength $enables]} {
    incr on_enables
    puts "fail  $name reaches [llength $enables] clock gate enables, [lindex $enables 0] first"
  }
}
puts "[dict size $violators] pins over a slew or capacitance limit, $on_enables of them on clock gate enable nets"
if {$missing} {
  puts "ENABLE NETS ERROR: $missing violating pins not found in the database"
  exit 1
}
if {$on_enables} {
  puts "ENABLE NETS FAIL"
  exit 1
}
puts "ENABLE NETS PASS"
