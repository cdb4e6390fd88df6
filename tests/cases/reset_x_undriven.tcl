#!/usr/bin/env tclsh
# Undriven input on the hnd_done register

# The reset simulation must fail this netlist: the register behind the
# hnd_done pad takes its D from a net that nothing drives, so hnd_done turns
# unknown at the first link clock after reset.
source [file join [file dirname [info script]] ../../scripts/scan_netlist.tcl]
lassign $argv netlist_path out_path

netlist_read $netlist_path
set pad [pad_of_port hnd_done]
lassign [trace_back_through_buffers [pin_net $pad c2p]] net
lassign $driver($net) register pin
if {$pin ne "Q"} {
    puts "negative: hnd_done is driven by $pin of $register, not by a register"
    exit 1
}
set text [text_read $netlist_path]
netlist_set_pin text $register D reset_x_undriven
text_write $out_path $text
puts "negative: D of $register left undriven in $out_path"
