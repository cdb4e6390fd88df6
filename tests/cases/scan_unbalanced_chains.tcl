#!/usr/bin/env tclsh
# Scan chains two flops apart

# The trace must fail this netlist: one flop moves from the shortest chain
# into the longest, so they differ by two flops or more. Every chain still
# shifts.
source [file join [file dirname [info script]] ../../scripts/scan_netlist.tcl]
lassign $argv netlist_path chains_path out_path

# Pick the shortest and the longest chain
set chains [chains_read $chains_path]
set order [lsort -integer -indices [lmap chain $chains {llength $chain}]]
set short [lindex $chains [lindex $order 0]]
set long [lindex $chains [lindex $order end]]
set middle [expr {[llength $short] / 2}]
set moved [lindex $short $middle]
set after_moved [lindex $short $middle+1]
set landing [lindex $long $middle]

# Rotate the scan inputs of the three flops
set text [text_read $netlist_path]
netlist_read $netlist_path
set moved_in [pin_net $moved SCD]
set after_in [pin_net $after_moved SCD]
set landing_in [pin_net $landing SCD]
netlist_set_pin text $after_moved SCD $moved_in
netlist_set_pin text $moved SCD $landing_in
netlist_set_pin text $landing SCD $after_in
text_write $out_path $text
puts "negative: $moved moved from chain [lindex $order 0] to chain [lindex $order end] in $out_path"
