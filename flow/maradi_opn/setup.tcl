# SYNTHESIS
set synth_vts {R L}
set synth_period 1071.4
set synth_macros {fakeregfile_64x64}
set synth_black_boxes {opn_port}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# LIBRARIES
set cell_vts {R L SL}
set kit_macros {fakeregfile_64x64}
set block_views {opn_port}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# FLOORPLAN
set edge_gap 2.0                  ;# die edge to partition
set channel_width 6.0             ;# between the west and east partitions
set core_margin 1.08
set spine_utilization 0.60        ;# least spine width is sized for this
set growth 0.15
set sram_halo 1.08
set sram_edge_room 20.0           ;# rows between an outer SRAM's pins and the core edge
set sram_pair_room 30.0           ;# rows between the facing pin edges of two SRAM pairs
set partition_halo 0.54
set top_routing_layer M7
set top_supply_layer M7

# CHECKS
# The partitions' chains are stitched after placement. Until then their
# scan outputs are constant and their models have no arc to them.
set unconstrained_allowed {scan_out*}

# PLACEMENT
set place_density 0.62
set case_ports {scan_en test_mode}     ;# held at 0 in func, buffered all the same
