set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {![info exists corner]} {
    set corner SS
}

# LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $kit_macros {
    read_lef $platform_dir/lef/$macro.lef
}
foreach view $block_views {
    read_lef build/$view/views/$view.lef
}

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
foreach vt $cell_vts {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
# The SRAM has one typical view, which stands in at every corner.
foreach macro $kit_macros {
    read_liberty $lib_dir/$macro.lib
}
foreach view $block_views {
    read_liberty build/$view/views/${view}_[string tolower $corner].lib
}
