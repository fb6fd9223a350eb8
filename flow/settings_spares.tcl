# SPARE CELLS
# One cluster for each cell of the grid over the core that holds registers, and more where an
# SRAM parts registers from them. The clusters nearest the AHB registers add flip-flops on hclk.
# Kinds: name, cell and count.
set spare_prefix spare
set spare_kinds {
  inv   sg13g2_inv_2      4
  nand2 sg13g2_nand2_1    4
  nor2  sg13g2_nor2_1     4
  aoi21 sg13g2_a21oi_1    2
  oai21 sg13g2_o21ai_1    2
  aoi22 sg13g2_a22oi_1    2
  mux2  sg13g2_mux2_1     2
  xor2  sg13g2_xor2_1     2
  xnor2 sg13g2_xnor2_1    2
  buf   sg13g2_buf_4      2
  sdff  sg13g2_sdfrbpq_1  2
}
set spare_hclk_kind {hsdff sg13g2_sdfrbpq_1 4}
# At least this many, and more where an hclk register reaches none within the target.
set spare_hclk_clusters 2
set spare_grid {8 5}
set spare_min_registers 20
set spare_tie_fanout 8
set spare_max_distance_um 400
set spare_target_distance_um 360
# Cluster centres keep this far from the pins along the die edge.
set spare_pin_clearance_um 60
