# Synthesis to ASAP7 at the slow corner, flat
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)

# Cell and macro views
foreach lib [concat $::env(SYNTH_LIBS) $::env(DFF_LIB) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $top --keep-hierarchy]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
if {$::env(STAGE_ENTRIES) ne ""} {
  lappend slang_args -G STAGE_ENTRIES=$::env(STAGE_ENTRIES)
}

# The macros stay as their Liberty cells even where a behavioural model is in the file list.
foreach macro $::env(MACROS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions are for simulation only
chformal -remove
delete t:\$print

# Register arrays become flops before synth, where memory_share would merge their words into wide
# rows and give the flops names that no longer follow the RTL's entries
yosys proc
opt_clean
memory -nowiden

# Generic synthesis, unit by unit
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v

# Registers take the names of the signals that they hold in their own unit before flattening
# prefixes them with the instance path. Named after flattening, a register would take any alias
# of its output, often an input port of the unit that reads it.
yosys rename -wire -suffix _reg t:\$_*DFF*
flatten
opt -purge

# Flops
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay at the core clock
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(DFF_LIB)] {
  lappend liberty -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty {*}$dont_use -constr $constraints

# Netlist clean-up
# splitnets makes its new wires in the order of their old wires' addresses, which changes from run to
# run. Sorting the design by name before anything is numbered makes the netlist repeat.
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
sort
yosys rename -enumerate
check -assert -mapped

# Reports and netlist
tee -o $out/synth_check.txt check
foreach lib $::env(MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
