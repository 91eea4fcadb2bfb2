foreach word $argv {
    regexp {^stages=(.*)$} $word -> stages_dir
}

# The project's script runs unchanged, with its synthesize call wrapped to keep
# the inner stages, so that it builds the same netlist as the flow.
rename synthesize synthesize_once
proc synthesize {args} { synthesize_once {*}$args -stages $::stages_dir }
source [file join [file dirname [info script]] synth.tcl]
