# Synthesis of a mutant for its proof: tools/synth.tcl with its inner stages
# kept and the hints written, as tools/eqcheck/synth_hints.tcl does

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_HINTS)/stages
}

# The cell count at the end of synth.tcl needs an area on every cell, and a
# black box without a timing view has none. The netlist is written by then.
if {[catch {source tools/synth.tcl} message]} {
  if {![string match {*empty string as operand*} $message] || ![file exists $::env(BUILD_DIR)/1_synth.v]} {
    error $message
  }
  puts "mutant_equiv: cell count left out, $message"
}

write_hints $::env(EQUIV_HINTS)
