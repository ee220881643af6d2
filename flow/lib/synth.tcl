yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/$design/setup.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Mapping is done at SS, the corner that sets the clock.
set libs {}
foreach vt $synth_vts {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_vts 0]VT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $synth_macros {
    lappend macro_libs $lib_dir/$macro.lib
}

set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design --compat vcs --ignore-assertions]
foreach module $synth_black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# ABC runs once, below, with the delay script. The kit's adder map is left
# out, because its FAx1 and HAxp5 chains are slow at SS.
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS
# DFFHQx4 is barred so that every flop lands on DFFHQNx1, which the scan
# step swaps for SDFHx1 with the same QN.
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_vts 0]"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use \
    -constr $constraints -D $synth_period
splitnets
opt_clean -purge

# TIES AND BUFFERS
set tie_vt [lindex $synth_vts 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
insbuf -buf BUFx2_ASAP7_75t_$tie_vt A Y

# REPORTS
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# The elaborator hands a black box the localparams of its module as
# parameters, which the placer's reader does not accept. They are dropped.
set handle [open $out_dir/$design.v]
set netlist [read $handle]
close $handle
regsub -all {\s#\(\n(?:\s+\.\w+\([^)]*\),?\n)+\s+\)\s} $netlist { } netlist
set handle [open $out_dir/$design.v w]
puts -nonewline $handle $netlist
close $handle
