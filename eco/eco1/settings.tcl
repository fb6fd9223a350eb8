source [file join [file dirname [info script]] .. .. flow settings_spares.tcl]

# CHANGE
# Header bits that carry the widening
set changed_bits {12 13}
set max_fanout 8

# ROUTING
# Metal5 and the grid's layers stay as they are in the base.
set eco_bottom_layer Metal1
set eco_top_layer Metal4
set held_layers {Metal5 TopMetal1 TopMetal2}

# SPARES
set blocked_spares {}
# The spares that the change uses, as the connect stage picks them
set change_spares {spare_c15_mux2_0 spare_c15_aoi21_0 spare_c15_inv_0}
