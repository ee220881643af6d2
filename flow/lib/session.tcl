# PARASITICS
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl

# CELL USE
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
