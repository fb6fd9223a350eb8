source [file join [file dirname [info script]] settings.tcl]

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well.
set cts_cluster_size 8
set cts_cluster_diameter_um 60
set cts_buffer_distance_um 500
set clock_layers {Metal4 Metal5}
set clock_window_ns 0.4
set clock_pad_cell sg13g2_buf_4
set clock_pad_delay_ns 0.17
set clock_latency_limit_ns 2.7
set clock_skew_limit_ns 0.6

# REPAIR
set setup_margin_ns 0.1
set hold_margin_ns 0.05

# ROUTING
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_setup_margin_ns 0.05
set drt_threads 8

# ECO
set signoff_parasitics $build_dir/signoff/full/parasitics

# FINISH
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}

# CHECKPOINTS
foreach stage {scan_stitch cts grt drt final eco} {
  set checkpoint($stage) $build_dir/$stage/$design.odb
}
