source $::env(PROJECT)/flow/stitch.tcl
source $::env(PROJECT)/flow/checks.tcl
