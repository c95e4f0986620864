yosys -import
source flow/platform.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(FLOW_DIR)/synth
file mkdir $out_dir

# READ
# Every SRAM is a macro behind a wrapper, so unpacked arrays stay flops even where their entries have clock gates
# of their own, which the memory mapper refuses.
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $top {*}$::env(VERILOG_PARAMS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# KEPT COPIES
# Registers named *_copy duplicate another register to split its fan-out, and would otherwise be merged back. The
# pass is called through yosys, since proc is also a Tcl command.
yosys proc
setattr -set keep 1 w:*_copy %ci1 t:\$dff %i

# GENERIC SYNTHESIS
# No abc pass here and no adder map: the final ABC run maps adders from gates for delay, which kept the
# placed paths of large ASAP7 blocks within the core period where FAx1/HAxp5 chains did not.
synth -top $top -flatten -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set lvt_seq [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]
dfflibmap -liberty $lvt_seq {*}$dont_use_args
opt
setundef -zero

# GATES
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(CORE_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORT AND WRITE
tee -o $out_dir/check.txt check
check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
