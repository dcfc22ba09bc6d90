# Damaged hand-off views for the view check

lassign $argv lef_file lib_file bad_dir
if {$bad_dir eq ""} {
    puts stderr "usage: views_bad.tcl LEF LIBERTY FOLDER"
    exit 2
}
file mkdir $bad_dir

# Move link_valid to the east edge of the abstract, on its own layer
set input [open $lef_file]
set text [read $input]
close $input
if {![regexp {SIZE ([0-9.]+) BY} $text -> width]} {
    puts stderr "no SIZE in $lef_file"
    exit 2
}
set start [string first "  PIN link_valid\n" $text]
set end [string first "  END link_valid\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "no pin link_valid in $lef_file"
    exit 2
}
set pin [string range $text $start $end]
if {![regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $pin rect x1 y1 x2 y2]} {
    puts stderr "no rectangle for link_valid in $lef_file"
    exit 2
}
set depth [expr {$x2 - $x1}]
set moved [format "RECT  %.3f %s %.3f %s" [expr {$width - $depth}] $y1 $width $y2]
set pin [string map [list $rect $moved] $pin]
set output [open $bad_dir/[file tail $lef_file] w]
puts -nonewline $output [string replace $text $start $end $pin]
close $output
puts "link_valid moved from x $x1 to x [expr {$width - $depth}] in $bad_dir/[file tail $lef_file]"

# Add the clock port's driver, 25 ps, to every clock-to-output delay of the model
set input [open $lib_file]
set output [open $bad_dir/[file tail $lib_file] w]
set inside 0
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set inside 1
    } elseif {$inside && [string match "*\}*" $line]} {
        set inside 0
    } elseif {$inside && [regexp {values\(} $line]} {
        set line [regsub -all {[-0-9.]+} $line {[expr {\0 + 25.0}]}]
        set line [subst -nobackslashes -novariables $line]
        incr changed
    }
    puts $output $line
}
close $input
close $output
puts "25 ps added to $changed rows of clock-to-output tables in $bad_dir/[file tail $lib_file]"
