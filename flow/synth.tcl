yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir $build_dir/synth
file mkdir $out_dir

# SOURCES
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
  set include_dirs {}
} elseif {[file exists $flow_root/design.json]} {
  set rtl_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $flow_root/design.json]
  set include_dirs [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))} $flow_root/design.json]
} else {
  set rtl_files [lsort [glob -directory $flow_root/rtl *.v *.sv]]
  set include_dirs {}
}
set rtl_paths {}
foreach path $rtl_files {
  lappend rtl_paths [file join $flow_root $path]
}

# The macros and kit cells stay black boxes, taken from their Liberty.
foreach lib $slow_libs {
  read_liberty -lib $lib
}

set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach dir $include_dirs {
  lappend slang_args -I [file join $flow_root $dir]
}
read_slang {*}$slang_args {*}$rtl_paths
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Flatten with / between levels, so that instance names read as paths (u_ict/u_ict_ram0/u_macro).
scratchpad -set flatten.separator /

# Every flop keeps a keep to the end of synthesis, so that opt_merge leaves identical registers
# apart and the equivalence checks find one flop for each RTL register. The keeps written in the
# RTL stay. -nofsm keeps the AHB state register in its RTL code, and -nordff keeps the twiddle
# ROMs behind their address registers, where memory_dff would make flops that no RTL register
# matches.
setattr -set keep 1 -set merge_guard 1 t:\$*dff* a:keep %d
synth -top $design -flatten -booth -noabc -nofsm -nordff -extra-map +/choices/kogge-stone.v -run :fine

# Registers that are never loaded, such as the bypass of u_specmul's multiplier, read as undefined.
# Left so, the fine pass drops the output select that reads them, and the product registers no
# longer match the RTL's next state. Zero is one of the values an undefined bit may take.
setundef -zero
synth -top $design -flatten -booth -noabc -nofsm -nordff -extra-map +/choices/kogge-stone.v -run fine:
opt_clean -purge

# CLOCK GATING
# Each enable that holds at least clock_gate_min_flops registers gets its own gate. Its test
# enable stays tied low here and joins the scan enable tree when the chains are stitched, so
# that shift clocks every flop while test_mode alone keeps the functional enables.
# The platform lists sg13g2_slgcp_1 as dont-use, which only keeps ABC and the resizer off it.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

set added_gates 0
yosys cd $design
foreach name [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  if {![string match */u_root_gate/u_cell $name]} { incr added_gates }
}
yosys cd ..
puts "Clock gates added by synthesis: $added_gates"

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set std_lib [lindex $slow_libs 0]
dfflibmap -liberty $std_lib {*}$dont_use_args
opt -purge

set abc_script $out_dir/abc_delay.script
set script_file [open $abc_script w]
puts $script_file {strash
dch
&get -n
&st
&syn2
&if -g -K 6
&synch2
&nf
&st
&syn2
&if -g -K 6
&synch2
&nf
&put
topo
stime -c
upsize -c {D}
dnsize -c {D}
stime -p}
close $script_file

set constraint_file [open $out_dir/abc.constr w]
puts $constraint_file "set_driving_cell sg13g2_buf_4"
puts $constraint_file "set_load 10.0"
close $constraint_file

abc -script $abc_script -liberty $std_lib {*}$dont_use_args -constr $out_dir/abc.constr \
  -D [expr {int($core_period_ns * 1000)}]

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

setattr -unset keep -unset merge_guard a:merge_guard

# REPORTS
tee -o $out_dir/check.txt check -mapped
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$liberty_args

proc count_cells {pattern} {
  set listed [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set all_cells [count_cells "t:*"]
set macros [count_cells "t:RM_IHPSG13_*"]
set buffers [count_cells "t:sg13g2_buf_*"]
set flops [count_cells "t:sg13g2_*df*"]
set report [open $out_dir/cells.txt w]
foreach {label value} [list \
    "cells" [expr {$all_cells - $macros}] \
    "cells without buffers" [expr {$all_cells - $macros - $buffers}] \
    "buffers" $buffers \
    "flops" $flops \
    "clock gates added" $added_gates \
    "macros" $macros] {
  puts [format "%-24s %8d" $label $value]
  puts $report [format "%-24s %8d" $label $value]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
