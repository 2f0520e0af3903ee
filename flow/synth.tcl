yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)

# kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A state register without a reset of its own keeps its encoding, since recoded it has no start state that
# pairs it with the RTL's.
if {[info exists ::env(SYNTH_KEEP_ENCODING)]} {
  setattr -set fsm_encoding {"none"} {*}$::env(SYNTH_KEEP_ENCODING)
}

# generic synthesis, every module kept
synth -run :fine -top $design -booth
synth -run fine: -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# logic at the slow corner
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $file "set_load $::env(SYNTH_ABC_LOAD)"
close $file
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $::env(SYNTH_ABC_PERIOD)

# clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

tee -o $out/check.txt check
check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $out/stat.txt stat -top $design {*}$liberty
write_verilog -noexpr -nohex -nodec $out/$design.v
