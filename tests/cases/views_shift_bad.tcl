# Damaged shift model for the view check

lassign $argv lib_file bad_dir
if {$bad_dir eq ""} {
    puts stderr "usage: views_shift_bad.tcl LIBERTY FOLDER"
    exit 2
}
file mkdir $bad_dir

# Give the scan inputs a port driver of 25 ps, as a model written with set_driving_cell would carry it: the
# setup tables grow by 25 ps and the hold tables shrink by as much
set input [open $lib_file]
set output [open $bad_dir/[file tail $lib_file] w]
set pin ""
set type ""
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    }
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    if {[string match scan_in* $pin] && $type in {setup_rising hold_rising} &&
        [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head row tail]} {
        set step [expr {$type eq "setup_rising" ? 25.0 : -25.0}]
        set row [join [lmap value [split $row ,] {format %.2f [expr {$value + $step}]}] ,]
        set line "$head\"$row\"$tail"
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed == 0} {
    puts stderr "no setup or hold table of a scan input in $lib_file"
    exit 2
}
puts "scan input driver of 25 ps put into $changed rows of setup and hold tables in $bad_dir/[file tail $lib_file]"
