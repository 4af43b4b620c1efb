# One level of the design, mapped to ASAP7 LVT cells at SS
yosys -import

set top $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set period $::env(SYNTH_PERIOD)
set here [file dirname [file normalize [info script]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# libraries
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]
read_liberty -overwrite -setattr liberty_cell -lib {*}$logic_libs $gate_lib {*}$macro_libs

# Hardened blocks are black boxes, known by the timing views of their placed database.
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty -lib $lib
}

# DFFHQx4 has no scan twin. Flops map to DFFHQNx1, which the floorplan swaps for SDFHx1.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}

# sources
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS --blackboxed-module clock_gate]
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# hierarchy
# The front end gives every instance a module of its own. The top keeps them all, and a flat level keeps
# only its reset synchronizers, whose flops stay plain.
if {$::env(SYNTH_HIERARCHY) eq "keep"} {
  setattr -mod -set keep_hierarchy 1 *
} else {
  setattr -mod -set keep_hierarchy 1 reset_sync$*
}

# generic synthesis
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

# cell mapping
techmap -map $here/clock_gate_map.v
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $period
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -q -o $out_dir/synth_check.txt check -mapped
tee -q -o $out_dir/synth_yosys_stat.txt stat {*}$liberty_args -liberty $gate_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

