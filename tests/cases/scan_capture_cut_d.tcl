#!/usr/bin/env tclsh
# Scan flop with its D input cut

# The capture simulation must fail this netlist against the prediction made
# from the good one: the D input of one chained flop in the middle of chain 1
# is tied low, and the flop is one that the prediction expects to capture a
# 1 in at least one pattern.
source [file join [file dirname [info script]] ../../scripts/scan_netlist.tcl]
lassign $argv netlist_path capture_dir out_path

# Read the flop list and the prediction
set flops {}
set chain_of {}
foreach line [split [string trim [text_read $capture_dir/capture_flops.txt]] \n] {
    lassign $line chain position parity name
    lappend flops $name
    lappend chain_of $chain
}
set values {}
set kinds {}
foreach {value kind} [split [string trim [text_read $capture_dir/capture_expect.txt]] \n] {
    lappend values $value
    lappend kinds $kind
}

# Take the first flop past the middle of chain 1 that captures a 1
set first [lsearch -exact $chain_of 1]
set last [lsearch -exact -integer -all $chain_of 1]
set start [expr {($first + [lindex $last end]) / 2}]
set chosen -1
for {set index $start} {$index <= [lindex $last end]} {incr index} {
    set ones 0
    foreach value $values kind $kinds {
        if {[string index $kind $index] eq "c" && [string index $value $index] eq "1"} {
            incr ones
        }
    }
    if {$ones > 0} {
        set chosen $index
        break
    }
}
if {$chosen < 0} {
    puts "negative: no flop in the second half of chain 1 captures a 1"
    exit 1
}

set flop [lindex $flops $chosen]
set text [text_read $netlist_path]
netlist_set_pin text $flop D 1'b0
text_write $out_path $text
set handle [open [file dirname $out_path]/expected_mismatches.txt w]
puts $handle "$flop $ones"
close $handle
puts "negative: D of $flop tied low in $out_path, so $ones of [llength $values] patterns must mismatch on it"
