# Synthesis of bpu to ASAP7, LVT first
yosys -import

set out_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)

set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# Cell and macro views
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] {
  read_liberty -lib -overwrite $lib
}

# Elaboration
read_slang --top $top -G NUM_FEATURES=$::env(NUM_FEATURES) -D SYNTHESIS \
  --ignore-assertions --compat=vcs {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register names
# Wires driven by registers are marked before flattening, so that each flop is
# later named after its RTL register rather than after a port net it drives.
# Equivalence and the crossing check find registers by these names.
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

# Generic synthesis, flat
synth -flatten -top $top -run :fine -noabc -extra-map $::env(ADDER_MAP)
synth -top $top -run fine: -noabc -extra-map $::env(ADDER_MAP)
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*

# Flops
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args
opt
setundef -zero

# Logic
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD)"
close $constr
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args \
  -constr $constr_file -D $::env(SYNTH_PERIOD)

splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $out_dir/1_synth.check check
check -assert -mapped
tee -o $out_dir/1_synth.stat stat {*}$lib_args -liberty $::env(MACRO_LIB)
write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v
