source $::env(SCRIPTS_DIR)/synth.tcl

# OpenSTA reads no signed ports, which the kept modules still declare, so the
# keyword is dropped from the written netlist.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set file [open $netlist r]
set text [read $file]
close $file
regsub -all -line {^(\s*(?:input|output|inout|wire|reg))\s+signed\M} $text {\1} text
set file [open $netlist w]
puts -nonewline $file $text
close $file
