yosys -import

set block $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$block/setup.tcl

# libraries
read_liberty -lib [cell_lib slow]
foreach master [concat $macro_masters $partition_macro_masters] {
  read_liberty -lib [sram_lib $master slow]
}
if {$pad_ring} {
  read_liberty -lib [io_lib slow]
}

# rtl
set list [open $::env(RTL_LIST)]
set files [regexp -all -inline {\S+} [read $list]]
close $list
set blackboxes {}
foreach partition $partitions {
  lappend blackboxes --blackboxed-module $partition
}
read_slang --top $top --ignore-assertions {*}$blackboxes {*}$files
hierarchy -check -top $top

# kit cells that the rtl wrappers instantiate stay as written
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*
set dont_use {}
foreach cell $synth_dont_use_cells {
  lappend dont_use -dont_use $cell
}

synth -top $top -flatten -run :fine
synth -top $top -flatten -run fine:check
chformal -remove
yosys rename -wire
opt -purge

dfflibmap -liberty [cell_lib slow] {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set delay_ps [expr {round($clock_period_ns * 1000)}]
abc -D $delay_ps -constr $out/abc.constr -liberty [cell_lib slow] {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty [cell_lib slow]
check -assert -mapped
tee -q -o $out/kit_cells.txt select -list a:keep
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
