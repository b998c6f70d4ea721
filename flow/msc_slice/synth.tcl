yosys -import
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/kit.tcl
file mkdir $build

# kit cells and macros as black boxes
set libraries [kit_liberty SS $synth_vts]
foreach file [concat $libraries [kit_macro_liberty]] {
    read_liberty -lib $file
}

# RTL, with the kit's cells and SRAMs left to Liberty
set slang_args [list --top $design --ignore-assertions -D SYNTHESIS]
foreach name [concat [list ICGx1_ASAP7_75t_L] $macro_masters] {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}[rtl_files]
hierarchy -check -top $design

# The clock gates are the RTL's own wrappers and must reach the netlist unchanged.
setattr -set keep 1 t:ICGx1_ASAP7_75t_L

# generic synthesis, flat
synth -top $design -flatten -noabc
opt -purge
renames -wire

# flops, mapped to DFFHQN so that each has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline [kit_liberty SS L] *_SEQ_*] {*}$dont_use_args
opt

# logic, LVT only
# Generic synthesis runs without ABC and without the stock adder map, and ABC then
# runs its area script, which maps for delay: on large ASAP7 blocks this met the
# clock where the defaults did not. The load is four BUFx2 inputs.
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach file $libraries {
    lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $build/1_synth.check.txt check -assert -mapped
set stat_args {}
foreach file [concat $libraries [kit_macro_liberty]] {
    lappend stat_args -liberty $file
}
tee -o $build/1_synth.stat.txt stat {*}$stat_args
tee -q -o $build/1_synth.stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
