yosys -import

set package rtl/korat_pkg.sv
set sources [list $package]
foreach path [lsort [glob rtl/*.sv rtl/*/*.sv]] {
  if {$path ne $package} { lappend sources $path }
}

set out build/synth
set defines [list -D SYNTHESIS]

# EXPLORATION DEFINES
# KORAT_DEFINES adds package defines (such as TAP_FLOP_GAINS) and writes to build/synth-explore.
if {[info exists ::env(KORAT_DEFINES)] && $::env(KORAT_DEFINES) ne ""} {
  set out build/synth-explore
  foreach define $::env(KORAT_DEFINES) { lappend defines -D $define }
}

# READ
# The primitive black boxes go through read_slang too, because read_slang rejects
# parameters on modules that another frontend declared.
# The slice primitives that the RTL instantiates are declared in flow/instantiated_cells.v.
set primitives [list [file normalize [file dirname [exec which yosys]]/../share/yosys/lattice/cells_bb_ecp5.v] flow/instantiated_cells.v]
read_slang {*}$defines --top korat_top {*}$sources {*}$primitives

# KEEP COPIES
# Registers declared with keep are copies that split a fanout. The attribute stays on the wire,
# so it is put on the flip-flops that drive those wires, or opt_merge folds the copies into one.
hierarchy -top korat_top
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} c:* %i

# SYNTHESIZE
# memory_dff takes the address register of every distributed RAM into its read port, and the
# RAM mapping builds a fresh one that opt_merge would share between every RAM with the same
# address. Each RAM keeps its own, as the RTL has it.
synth_ecp5 -nowidelut -top korat_top -run :map_ffram
setattr -set keep 1 t:TRELLIS_DPR16X4 {%ci1:+[RAD]} {%ci1:+[Q]} t:\$dff t:\$adff %u %i
synth_ecp5 -nowidelut -top korat_top -run map_ffram: -json $out/korat_top.json

# REPORT
tee -o $out/stat.txt stat
