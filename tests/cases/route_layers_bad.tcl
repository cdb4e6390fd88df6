# Narrow clock wire and high signal wire for the routing layer check

# The check must fail this database on both counts: the clk_core pad net
# gets a minimum-width Metal2 segment, and an ordinary signal net a
# TopMetal2 segment.
source flow/config.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set out_file [expr {[info exists ::env(BAD_ODB)] ? $::env(BAD_ODB) : "build/metal/route_layers_bad.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc add_segment {net layer_name x y length} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set encoder [odb::new_dbWireEncoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# Find the clk_core pad net beside its pad
set pad_net ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
        set pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$pad_net eq ""} {
    error "clk_core reaches no pad"
}

# Add a minimum-width Metal2 segment at one of its loads
foreach iterm [$pad_net getITerms] {
    if {![[$iterm getInst] isPad]} {
        lassign [$iterm getAvgXY] found x y
        add_segment $pad_net Metal2 $x $y 2000
        set narrow_net [$pad_net getName]
        puts "negative: [$pad_net getName] has a minimum-width Metal2 segment at [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        break
    }
}

# Add a TopMetal2 segment to the first routed signal net
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
        add_segment $net TopMetal2 $x $y 10000
        set high_net [$net getName]
        puts "negative: [$net getName] has a TopMetal2 segment"
        break
    }
}

# Write the database and the names of the two nets beside it
file mkdir [file dirname $out_file]
write_db $out_file
set names [open [file rootname $out_file].nets w]
puts $names "narrow $narrow_net"
puts $names "high $high_net"
close $names
puts "negative: wrote $out_file"
