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
# since the top is 2:1 and two partitions stack in its height. 168 rows give
# a spine of about 53 um, which holds the top's cells at 55% with the SRAMs
# and the growth allowance. At 172 rows or more the spine is too small.
set core_rows 168                 ;# 45.36 um of core height
set core_margin 1.08
set utilization 0.58              ;# after placement
set placement_growth 0.005        ;# taps and repair, net of the buffers the placer removes
set growth 0.15                   ;# tree and hold buffers after placement
set cluster_pins_start 3.0
set land_bank_centres {0.15 0.40} ;# fractions of the width from the outer side
set top_routing_layer M5
set top_supply_layer M5

# CHECKS
set unconstrained_allowed {}

# PLACEMENT
# At 58% the placer counts about 64% once pin density is added, so the
# target density must sit above that.
set place_density 0.70
set case_ports {scan_en}               ;# held at 0 in func, buffered all the same
