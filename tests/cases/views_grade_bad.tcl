# Timing model under the other speed grade's library name

lassign $argv lib_file name bad_dir
if {$bad_dir eq ""} {
    puts stderr "usage: views_grade_bad.tcl LIBERTY LIBRARY_NAME FOLDER"
    exit 2
}
file mkdir $bad_dir

# Rename the library, as a model copied from the other grade's file would carry it
set input [open $lib_file]
set text [read $input]
close $input
if {![regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $text header old_name]} {
    puts stderr "no library name in $lib_file"
    exit 2
}
if {$old_name eq $name} {
    puts stderr "$lib_file already holds library $name"
    exit 2
}
set text [string map [list $header "library ($name)"] $text]
set output [open $bad_dir/[file tail $lib_file] w]
puts -nonewline $output $text
close $output
puts "library $old_name renamed to $name in $bad_dir/[file tail $lib_file]"
