source [file join [file dirname [info script]] settings.tcl]

# WIRE VALUES
# layer_rc.tcl holds per-layer values fitted to the sign-off's extraction (scripts/fit_layer_rc.py);
# estimates before routing take their mean over these layers.
set signal_estimate_layers {Metal2 Metal3 Metal4 Metal5}

# CLOCK TREE
set clock_trunk_cell sg13g2_buf_16
# A gate below a unit's root gate drives at most this many registers, or it is copied by place.
set clock_gate_max_sinks 256
# Liberty's fanout limit of 8 binds the tree as well.
set cts_cluster_size 8
set clock_layers {Metal4 Metal5}
# Pads bring every sink within this window below the latest. At 0.3 ns a pipeline of the
# rotators launched at the top of the window and captured 0.32 ns earlier (rel11_release).
set clock_window_ns 0.2
# A pad drives one pin, which a buf_1 does within 0.15 to 0.18 ns at the slow corner.
set clock_pad_cell sg13g2_buf_1
set clock_pad_delay_ns 0.15
# Each pad counts at this delay against the ceiling: with 0.15 ns, branches landed above the
# latest sink and lifted it by 0.03 to 0.05 ns a round (r12c_cts).
set clock_pad_delay_max_ns 0.2
# After balancing, a register leaf whose inputs' worst setup slack at global route lies below
# this target, while its outputs' worst lies at least two pads (at their largest delay) above
# it, gets a pad (the tree stage's Setup pads).
set clock_setup_pad_target_ns 0.3
# A setup pad may take a leaf this far above the balancing's ceiling: the window and this
# headroom stay within half of the 0.6 ns skew limit.
set clock_setup_pad_headroom_ns 0.1
set clock_latency_limit_ns 2.7
set clock_skew_limit_ns 0.6
# A leaf net's sinks lie within this half-perimeter. Eight registers of one gate copy take 60 to
# 200 um, and a buf_8 still meets the leaf bound at 300 um.
set clock_leaf_span_um 300
# Largest load in fF at which each size keeps its output edge within 60, 100 and 150 ps at the
# typical corner, for an input edge of 100 ps (the plan's Clock tree section). Leaves are held
# to 100 ps, the levels above them to 60 ps, which keeps a stage as fast as a large buffer's
# at the slow corner, and other nets to 150 ps.
set buffer_loads_ff {
  sg13g2_buf_1 {12 22 35} sg13g2_buf_2 {23 44 69} sg13g2_buf_4 {42 85 136} sg13g2_buf_8 {90 176 277}
  sg13g2_buf_16 {178 349 549}
}
set inverter_loads_ff {
  sg13g2_inv_1 {9 20 34} sg13g2_inv_2 {20 41 68} sg13g2_inv_4 {40 82 136} sg13g2_inv_8 {80 165 272}
  sg13g2_inv_16 {153 324 538}
}

# A register across an SRAM from its logic moves beside that logic when its output paths have
# this much more slack than its input path, enough for the wire round the SRAM.
set straddle_slack_ns 1.0

# REPAIR
set setup_margin_ns 0.1
set hold_margin_ns 0.05

# ROUTING
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Repair at global route aims this far above zero: at 0.05 ns the routed block of the 1.2
# trial read -0.207 ns on the sign-off's extraction, more than the ECO's sizing could recover
# (+0.054 ns after it, r12_final).
set grt_setup_margin_ns 0.3
# A stage of a path under that margin longer than this, driven by a weak cell, gets this buffer
# beside its driver (global route's Long stages).
set long_stage_ns 0.8
set long_stage_buffer sg13g2_buf_8

# ECO
# The first pass times the final with the sign-off's extraction, the second with the first
# pass's own. A hold miss left after repair_timing gets this delay cell at its pin.
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_pin_buffer sg13g2_buf_4
set signoff_parasitics $build_dir/signoff/routed/parasitics
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# FINISH
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}

# CHECKPOINTS
foreach stage {scan_stitch cts grt drt routed final eco_first eco} {
  set checkpoint($stage) $build_dir/$stage/$design.odb
}
