#!/usr/bin/env tclsh
# Scan flop with a stopped clock

# The trace passes this netlist, since every chain is stitched, and the
# shift simulation must fail it: the middle flop of chain 2 has its clock
# tied low, so chain 2 no longer shifts.
source [file join [file dirname [info script]] ../../scripts/scan_netlist.tcl]
lassign $argv netlist_path chains_path out_path

set chain [lindex [chains_read $chains_path] 2]
set flop [lindex $chain [expr {[llength $chain] / 2}]]
set text [text_read $netlist_path]
netlist_set_pin text $flop CLK 1'b0
text_write $out_path $text
puts "negative: CLK of $flop tied low in $out_path"
