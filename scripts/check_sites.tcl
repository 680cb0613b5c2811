set limit 2.0

proc fail {message} {
    puts "register sites: FAIL $message"
    exit 1
}

foreach variable {CHECK_DB CHECK_SITES} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        fail "$variable names no file"
    }
}

# scripted sites
set sites {}
set file [open $::env(CHECK_SITES) r]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> name x y]} {
        close $file
        fail "line $line_number of $::env(CHECK_SITES) is not 'instance x y': $line"
    }
    if {[dict exists $sites $name]} {
        close $file
        fail "$name has two sites"
    }
    dict set sites $name [list $x $y]
}
close $file
if {[dict size $sites] == 0} {
    fail "$::env(CHECK_SITES) holds no sites"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# distance of each register from its site
set missing {}
set far {}
set moved 0
set released 0
set worst 0.0
set worst_name ""
set total 0.0
dict for {name site} $sites {
    lassign $site site_x site_y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / $dbu - $site_x, $y / $dbu - $site_y)}]
    set total [expr {$total + $distance}]
    if {$distance > 0.0005} {
        incr moved
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
    if {$distance > $limit} {
        lappend far [format "%s %.3f um from (%.3f, %.3f)" $name $distance $site_x $site_y]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        incr released
    }
}

set count [dict size $sites]
puts [format "registers       %d scripted sites in %s" $count [file tail $::env(CHECK_SITES)]]
puts [format "moved           %d" $moved]
puts [format "largest         %.3f um%s" $worst [expr {$worst_name eq "" ? "" : " ($worst_name)"}]]
puts [format "mean            %.4f um" [expr {$total / max(1, $count - [llength $missing])}]]
puts [format "no longer firm  %d" $released]
foreach entry [lrange $far 0 19] {
    puts "beyond $limit um  $entry"
}
foreach name [lrange $missing 0 19] {
    puts "missing         $name"
}
puts [format "figure sites_max_um %.3f" $worst]
puts [format "figure sites_beyond %d" [expr {[llength $far] + [llength $missing]}]]

if {[llength $far] > 0 || [llength $missing] > 0} {
    fail [format "%d of %d registers beyond %.1f um of their sites, %d missing" \
        [llength $far] $count $limit [llength $missing]]
}
puts [format "register sites: pass, %d registers, largest distance %.3f um, limit %.1f um" $count $worst $limit]
