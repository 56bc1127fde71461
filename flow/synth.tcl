# Synthesis of ogd, flat, mapped at the slow corner
yosys -import

set out_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}

# Kit cells and the SRAM as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Design
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Generic synthesis, flattened
synth -top $::env(DESIGN) -flatten -noabc
chformal -remove
delete {t:$print}
opt -purge

# Registers named after their outputs, so that equivalence matches them by name
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Flops
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay at the sign-off period
set constraints [file join $out_dir abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# Reports
tee -o [file join $report_dir synth_check.txt] check
tee -o [file join $report_dir synth_stat.txt] stat {*}$liberty -liberty $::env(MACRO_LIBS)

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
