yosys -import

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# sources
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module [concat $::env(MACRO_NAMES) $::env(SYNTH_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis
synth -top $design -flatten -noabc
opt -purge
yosys rename -wire

# flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# mapping to all threshold flavours
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $out_dir/abc.constr -D $::env(CLOCK_PERIOD_PS)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(BUFFER_CELL_AND_PORTS)
opt_clean -purge

# reports
tee -o $out_dir/check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
