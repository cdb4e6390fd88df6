# Foothill-ATS pad order

source flow/config.tcl
set odb_file [expr {[info exists ::env(PAD_ORDER_ODB)] ? $::env(PAD_ORDER_ODB) : "$build_dir/final/$design.odb"}]
set out_file [expr {[info exists ::env(PAD_ORDER_OUT)] ? $::env(PAD_ORDER_OUT) : "doc/pad_order.rst"}]
set layout [expr {[info exists ::env(PAD_ORDER_LAYOUT)] ? $::env(PAD_ORDER_LAYOUT) : $odb_file}]
set expected_pads 87
set expected_supply_pads {VDD 5 VSS 5 IOVDD 4 IOVSS 4}
set faults {}

proc fault {message} {
    global faults
    puts "pad order: FAULT $message"
    lappend faults $message
}

# Read the bond pin and the supplies of each pin of every pad cell
puts "pad order: reading $pad_lib(slow)"
set liberty [open $pad_lib(slow)]
set groups {}
set cell ""
set pin ""
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*(cell|pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
        lappend groups $kind
        if {$kind eq "cell"} {
            set cell $name
        } else {
            set pin $name
        }
    } elseif {[regexp {\{\s*$} $line]} {
        lappend groups other
    } elseif {[regexp {^\s*\}} $line]} {
        if {[lindex $groups end] in {pin pg_pin}} {
            set pin ""
        }
        set groups [lrange $groups 0 end-1]
    } elseif {$pin ne "" && [lindex $groups end] in {pin pg_pin}} {
        if {[regexp {^\s*is_pad\s*:\s*true\s*;} $line]} {
            set bond_pin($cell) $pin
        } elseif {[regexp {^\s*related_(power|ground)_pin\s*:\s*"?(\w+)"?\s*;} $line -> kind supply]} {
            set related($cell,$pin,$kind) $supply
        }
    }
}
close $liberty

# Read the layout
puts "pad order: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x [expr {[$die dx] / $dbu}]
set die_y [expr {[$die dy] / $dbu}]

# Nets of the supply pins that the Liberty relates to a pin
proc related_supplies {inst cell pin} {
    global related
    set supplies {}
    foreach kind {power ground} {
        if {![info exists related($cell,$pin,$kind)]} {
            continue
        }
        set supply_pin [$inst findITerm $related($cell,$pin,$kind)]
        if {$supply_pin ne "NULL" && [$supply_pin getNet] ne "NULL"} {
            lappend supplies [[$supply_pin getNet] getName]
        }
    }
    return $supplies
}

# Supply net of each domain
set domain_of {VDD core VSS core IOVDD IO IOVSS IO}

# Name, side, centre and domain of every pad
set rows {}
set pads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    incr pads
    set cell [$master getName]
    set instance [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    set edges [list west $x east [expr {$die_x - $x}] south $y north [expr {$die_y - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]

    # Name the pad after the port on its bond pin's net
    if {![info exists bond_pin($cell)]} {
        fault "$instance ($cell) has no bond pin in the pad Liberty"
        continue
    }
    set bond [$inst findITerm $bond_pin($cell)]
    if {$bond eq "NULL" || [$bond getNet] eq "NULL"} {
        fault "$instance has nothing on its bond pin $bond_pin($cell)"
        continue
    }
    set net [$bond getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        fault "$instance has no name, since the net [$net getName] on its bond pin has [llength $ports] ports"
        continue
    }
    set name [[lindex $ports 0] getName]

    # Take a supply pad's own net, or the supplies of a signal pad's core-side pin
    if {[$master getType] eq "PAD_POWER"} {
        set supplies [list $name]
        set core_pin supply
    } else {
        set core_pin ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne $bond_pin($cell)} {
                set core_pin [$mterm getName]
            }
        }
        set supplies [related_supplies $inst $cell $core_pin]
        if {[llength $supplies] != 2} {
            fault "$instance ($name) core-side pin '$core_pin' has no connected power and ground pin in the Liberty"
            continue
        }

        # The bond side must be on the IO supplies
        set bond_supplies [related_supplies $inst $cell $bond_pin($cell)]
        if {[lsort $bond_supplies] ne {IOVDD IOVSS}} {
            fault "$instance ($name) bond pin is on '[join $bond_supplies /]', not IOVDD/IOVSS"
            continue
        }
    }
    set domains [lsort -unique [lmap supply $supplies {expr {[dict exists $domain_of $supply] ? [dict get $domain_of $supply] : "none"}}]]
    if {[llength $domains] != 1 || $domains eq "none"} {
        fault "$instance ($name) is on supplies [join $supplies /], which are no single domain"
        continue
    }
    set domain "$domains [dict get {core VDD/VSS IO IOVDD/IOVSS} $domains]"

    # Order counter-clockwise from the north end of the west side
    set key [dict get [list west [list 0 [expr {-$y}]] south [list 1 $x] east [list 2 $y] north [list 3 [expr {-$x}]]] $side]
    lappend rows [list {*}$key $side $name $instance $x $y $cell $domain $core_pin]
}
puts "pad order: [llength $rows] pads named"

# Check the counts and the signal ports
if {$pads != $expected_pads} {
    fault "$pads pads found, $expected_pads expected"
}
dict for {supply count} $expected_supply_pads {
    set found [llength [lsearch -all -exact -index 3 $rows $supply]]
    if {$found != $count} {
        fault "$found $supply pads found, $count expected"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set count [llength [lsearch -all -exact -index 3 $rows [$bterm getName]]]
    if {$count != 1} {
        fault "port [$bterm getName] is on $count pads"
    }
}
if {[llength $faults]} {
    puts "pad order: FAIL, [llength $faults] faults, $out_file not written"
    exit 1
}

# Lay out the table
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set header {Pad Side {Port or supply} Instance {x (um)} {y (um)} Cell Domain}
set lines {}
set position 0
foreach row $rows {
    lassign $row group along side name instance x y cell domain
    incr position
    set shown [expr {[$block findBTerm $name] ne "NULL" && [[$block findBTerm $name] getSigType] eq "SIGNAL" ? "``$name``" : $name}]
    lappend lines [list $position $side $shown "``$instance``" [format %.2f $x] [format %.2f $y] "``$cell``" $domain]
}
set widths {}
for {set index 0} {$index < [llength $header]} {incr index} {
    set width [string length [lindex $header $index]]
    foreach line $lines {
        set width [expr {max($width, [string length [lindex $line $index]])}]
    }
    lappend widths $width
}
proc table_line {widths cells} {
    set text {}
    foreach width $widths cell $cells {
        lappend text [format "%-*s" $width $cell]
    }
    return [string trimright [join $text " "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

# Count each side's pads
set summary {}
foreach side {north east south west} {
    set signal 0
    set core 0
    set io 0
    foreach row $rows {
        if {[lindex $row 2] ne $side} {
            continue
        }
        if {[lindex $row 9] ne "supply"} {
            incr signal
        } elseif {[string match core* [lindex $row 8]]} {
            incr core
        } else {
            incr io
        }
    }
    lappend summary [list $side [expr {$signal + $core + $io}] $signal $core $io]
}

# Write the document
proc thousands {value} {
    return [regsub {(\d)(\d{3})$} [format %.0f $value] {\1,\2}]
}
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "Foothill-ATS pad order"
puts $out "======================"
puts $out ""
puts $out "This file is generated by ``make pad-order`` and must be regenerated, never edited by hand."
puts $out ""
puts $out "The table was read from $layout. The die is [thousands $die_x] x [thousands $die_y] um,"
puts $out "and the coordinates give each pad's centre with the origin at the die's"
puts $out "south-west corner. Pads are numbered counter-clockwise as seen from above"
puts $out "the die, from pad 1 at the north end of the west side, so the west side"
puts $out "runs north to south, the south side west to east, the east side south to"
puts $out "north and the north side east to west."
puts $out ""
puts $out "A supply pad's domain is that of its own net. A signal pad's domain is"
puts $out "that of its core-side pin (``p2c`` or ``c2p``), taken from the supplies"
puts $out "that the kit's Liberty relates to the pin. The Liberty relates every"
puts $out "signal pad's bond pin to IOVDD/IOVSS."
puts $out ""
puts $out "===== ===== ====== =========== ========="
puts $out "Side  Pads  Signal Core supply IO supply"
puts $out "===== ===== ====== =========== ========="
foreach count $summary {
    puts $out [format "%-5s %-5d %-6d %-11d %d" {*}$count]
}
puts $out "===== ===== ====== =========== ========="
puts $out ""
puts $out $rule
puts $out [table_line $widths $header]
puts $out $rule
foreach line $lines {
    puts $out [table_line $widths $line]
}
puts $out $rule
close $out
puts "pad order: PASS, $position pads written to $out_file"
