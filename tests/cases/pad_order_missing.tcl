# Pad ring with a missing and an unnamed pad

# The pad order must fail this database: the fill_data[7] pad is removed,
# and the hnd_done pad's bond pin is moved to a net without a port.
source flow/config.tcl
set odb_file [expr {[info exists ::env(PAD_ORDER_ODB)] ? $::env(PAD_ORDER_ODB) : "$build_dir/final/$design.odb"}]
set out_file [expr {[info exists ::env(BAD_ODB)] ? $::env(BAD_ODB) : "build/handoff/pad_order_missing.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# Find the pad on a port's net
proc port_pad {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return $iterm
        }
    }
    error "port $port reaches no pad"
}

# Remove the fill_data[7] pad. The flow marks the port nets do-not-touch,
# which also blocks their pins from being disconnected.
set pad [[port_pad {fill_data[7]}] getInst]
foreach iterm [$pad getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
$pad setDoNotTouch 0
puts "negative: [$pad getName] removed"
odb::dbInst_destroy $pad

# Move the hnd_done bond pin to a net of its own
set bond [port_pad hnd_done]
[$bond getNet] setDoNotTouch 0
$bond disconnect
$bond connect [odb::dbNet_create $block hnd_done_unbonded]
puts "negative: [[$bond getInst] getName] bond pin moved to hnd_done_unbonded"

# Write the bad database
file mkdir [file dirname $out_file]
write_db $out_file
puts "negative: wrote $out_file"
