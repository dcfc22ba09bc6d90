#!/usr/bin/env tclsh
# Chain list with two flops out of order, for the chain list reader

lassign $argv chain_file swapped_file

# Swap the flops at positions 10 and 11 of chain 3
set file [open $chain_file]
set lines [split [read -nonewline $file] \n]
close $file
set first [lsearch -regexp $lines {^3 10 }]
set second [lsearch -regexp $lines {^3 11 }]
if {$first < 0 || $second < 0} {
    puts stderr "chain 3 has no positions 10 and 11 in $chain_file"
    exit 1
}
set first_fields [split [lindex $lines $first] " "]
set second_fields [split [lindex $lines $second] " "]
lset lines $first [join [lreplace $first_fields 2 2 [lindex $second_fields 2]] " "]
lset lines $second [join [lreplace $second_fields 2 2 [lindex $first_fields 2]] " "]
set file [open $swapped_file w]
puts $file [join $lines \n]
close $file
puts "flops at positions 10 and 11 of chain 3 swapped in $swapped_file"
