# SYNTHESIS
set synth_vts {R L}
set synth_period 1071.4
set synth_macros {}
set synth_black_boxes {}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# LIBRARIES
# SLVT is loaded but barred until timing asks for it, since its share of
# cells is capped at 35%.
set cell_vts {R L SL}
set kit_macros {}
set block_views {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# FLOORPLAN
# The row count sets the partition's aspect, and with it the top's spine,
# since the top is 2:1 and two partitions stack in its height. 180 rows give
# a spine of about 56 um, which holds the top's cells at 50% with the SRAMs.
set core_rows 180                 ;# 48.6 um of core height
set core_margin 1.08
set utilization 0.58              ;# after placement
set growth 0.15                   ;# tree, repair and hold buffers
set cluster_pins_start 3.0
set land_bank_centres {0.15 0.40} ;# fractions of the width from the outer side
set top_routing_layer M5
set top_supply_layer M5

# CHECKS
set unconstrained_allowed {}

# PLACEMENT
set place_density 0.62
