proc fail {message} {
    puts "liberty supplies: FAIL $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: tclsh liberty_supplies.tcl LIBERTY POWER GROUND"
}
lassign $argv path power ground

set file [open $path r]
set text [read $file]
close $file

# write_timing_model lists the supply ports as signal inputs, so they are
# rewritten as pg_pin groups under a voltage map of the nominal voltage.
if {[regsub -all -line {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;$} $text \
        "&\n\\1voltage_map ($power, \\2);\n\\1voltage_map ($ground, 0.0);" text] != 1} {
    fail "$path has no single nom_voltage"
}

foreach name [list $power $ground] type {primary_power primary_ground} {
    set pattern "(\n\\s*)pin\\(\"$name\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0.\]+;\n\\s*\\}"
    set group "\\1pg_pin(\"$name\") {\\1  voltage_name : $name;\\1  pg_type : $type;\\1}"
    if {[regsub -all $pattern $text $group text] != 1} {
        fail "$path has no single timing-free input pin $name"
    }
}

set file [open $path.new w]
puts -nonewline $file $text
close $file
file rename -force $path.new $path
puts "liberty supplies: $power and $ground of [file tail $path] are pg_pin groups"
