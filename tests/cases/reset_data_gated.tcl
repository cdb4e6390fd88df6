#!/usr/bin/env tclsh
# Reset gated into data

# The reset data check must fail this netlist twice. The register behind
# the hnd_done pad takes its D through an AND gate with the rst_spi_n pad
# net, a data use of that reset's assertion, since rst_spi_n never clears
# the register. The held SPI request register spi_req_write is cleared
# straight from the same pad net.
source [file join [file dirname [info script]] ../../scripts/scan_netlist.tcl]
lassign $argv netlist_path out_path

netlist_read $netlist_path

# Find the register behind hnd_done
lassign [trace_back_through_buffers [pin_net [pad_of_port hnd_done] c2p]] net
lassign $driver($net) register pin
if {$pin ne "Q"} {
    puts "negative: hnd_done is driven by $pin of $register, not by a register"
    exit 1
}
set data_net [pin_net $register D]

# Find the held request register and the reset pad net
set request_register ""
foreach instance [lsort [array names cell]] {
    if {[regexp {^u_core\..*spi_req_write} $instance] && [cell_is_plain_flop $cell($instance)]} {
        set request_register $instance
    }
}
if {$request_register eq ""} {
    puts "negative: no spi_req_write register in $netlist_path"
    exit 1
}
set spi_reset_net [pin_net [pad_of_port rst_spi_n] p2c]

# Gate the D input and move the clear
set text [text_read $netlist_path]
netlist_set_pin text $register D negative_reset_data
netlist_set_pin text $request_register RESET_B $spi_reset_net
set gate "  wire negative_reset_data;\n  sg13g2_and2_1 negative_reset_gate (.A(\\$data_net ), .B(\\$spi_reset_net ), .X(negative_reset_data));\n"
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]]$gate[string range $text $end end]"
text_write $out_path $text
puts "negative: D of $register gated with $spi_reset_net, $request_register cleared by $spi_reset_net, in $out_path"
