#!/usr/bin/env tclsh
# Scan chain cut in the middle

# The trace must fail this netlist: the middle flop of chain 1 takes a
# constant on SCD, so the rest of the chain is on no chain.
source [file join [file dirname [info script]] ../../scripts/scan_netlist.tcl]
lassign $argv netlist_path chains_path out_path

set chain [lindex [chains_read $chains_path] 1]
set flop [lindex $chain [expr {[llength $chain] / 2}]]
set text [text_read $netlist_path]
netlist_set_pin text $flop SCD 1'b0
text_write $out_path $text
puts "negative: SCD of $flop tied low in $out_path"
