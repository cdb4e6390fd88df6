# Foothill-ATS clock leaves split on the routed database
#
# A leaf net of a clock tree whose sinks lie on both sides of an SRAM is
# routed round the macro's end, five to six times its half perimeter, and
# its far clock pins then see a slow edge (runs/036: up to 461 ps at the
# typical corner on the leaves below the cache tags' entry gates, which
# straddle u_desc_ram). Here each such leaf is cut in two: its sinks are
# parted into two groups by position, the group farther from the driver
# gets a copy of the driver placed amid it and fed from the driver's own
# input net, and the driver moves amid the group that it keeps. Both groups
# stay at the same tree level, so the long crossing now carries one buffer
# input instead of the far clock pins.

# The centre of a set of instance terminals, in database units
proc terminals_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sx [expr {$sx + [$box xCenter]}]
        set sy [expr {$sy + [$box yCenter]}]
    }
    set n [llength $iterms]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Part the sinks in two by position: start from the two sinks farthest
# apart and move each sink to the nearer centre until nothing moves
proc part_two {iterms} {
    set points {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    set n [llength $points]
    set best -1
    set seeds {0 1}
    for {set i 0} {$i < $n} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            lassign [lindex $points $i] xi yi
            lassign [lindex $points $j] xj yj
            set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
            if {$d > $best} {
                set best $d
                set seeds [list $i $j]
            }
        }
    }
    set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
    set side {}
    for {set round 0} {$round < 20} {incr round} {
        set new_side {}
        foreach point $points {
            lassign $point x y
            set d {}
            foreach centre $centres {
                lassign $centre cx cy
                lappend d [expr {abs($x - $cx) + abs($y - $cy)}]
            }
            lappend new_side [expr {[lindex $d 1] < [lindex $d 0] ? 1 : 0}]
        }
        if {$new_side eq $side} {
            break
        }
        set side $new_side
        set centres {}
        foreach group {0 1} {
            set sx 0.0
            set sy 0.0
            set count 0
            foreach point $points s $side {
                if {$s == $group} {
                    lassign $point x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr count
                }
            }
            if {$count == 0} {
                return {}
            }
            lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }
    set groups {{} {}}
    foreach iterm $iterms s $side {
        lset groups $s [concat [lindex $groups $s] [list $iterm]]
    }
    return $groups
}

# Place an instance with its centre at a point inside the core, on a row;
# detailed placement legalizes it afterwards
proc place_centred {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Split every leaf net that drives a register or SRAM clock pin slower
# than the limit (ns, largest slew over the loaded corners). Only leaves
# driven by a buffer are split; the others are named in the log. New cells
# and nets take the prefix. Returns the number of leaves split.
# Sinks whose centre lies farther than this from their leaf driver (um)
set far_leaf_reach 120.0

proc split_clock_leaves {limit prefix} {
    set block [ord::get_db_block]
    set slow_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [string match "*lgcp*" [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK A_CLK A_BIST_CLK}} {
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit} {
                set name [$net getName]
                if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
                    dict set slow_nets $name $slew
                }
            }
        }
    }
    set split 0
    dict for {name slew} $slow_nets {
        set net [$block findNet $name]
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} {
            puts "clock leaves: $name left as it is ([format %.3f $slew] ns, no buffer driver or one sink)"
            continue
        }
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        set dbu [$block getDefUnits]

        # A leaf driven straight by a clock gate gets a buffer amid its sinks
        if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match "sg13g2_buf_*" [[$driver_inst getMaster] getName]]} {
            lassign [terminals_centre $sinks] cx cy
            set made [insert_buffer -net [get_full_name [sta::find_net $name]] -buffer_cell sg13g2_buf_8 \
                -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split]
            set buffer [sta::sta_to_db_inst $made]
            set leaf [[lindex $sinks 0] getNet]
            if {[[$buffer findITerm X] getNet] ne $leaf || [[$buffer findITerm A] getNet] eq "NULL"} {
                error "clock leaves: insert_buffer did not put [$buffer getName] between $name and its sinks"
            }
            $leaf setSigType CLOCK
            [[$buffer findITerm A] getNet] setSigType CLOCK
            puts [format "clock leaves: %s (%.3f ns, driven by %s) buffered amid its %d sinks by %s on %s" $name $slew \
                [[$driver_inst getMaster] getName] [llength $sinks] [$buffer getName] [$leaf getName]]
            incr split
            continue
        }

        # The tree's dummy loads stay with the driver
        set dummies {}
        set real {}
        foreach iterm $sinks {
            if {[string match "clkload*" [[$iterm getInst] getName]]} {
                lappend dummies $iterm
            } else {
                lappend real $iterm
            }
        }
        set sinks $real
        if {[llength $sinks] < 2} {
            puts "clock leaves: $name left as it is ([format %.3f $slew] ns, one sink)"
            continue
        }
        set groups [part_two $sinks]
        if {$groups eq {}} {
            puts "clock leaves: $name left as it is ([format %.3f $slew] ns, sinks do not part)"
            continue
        }

        # A leaf driver far from all its sinks keeps a long wire whichever
        # group it keeps, and splitting then peels one sink a stage off the
        # leaf (runs/046: the fill FIFO's entry 11 leaf, 290 um from its
        # driver, kept 170 ps at typical after two splits). Such sinks get a
        # buffer amid them instead.
        set box [$driver getBBox]
        lassign [terminals_centre $sinks] cx cy
        set reach [expr {(abs($cx - [$box xCenter]) + abs($cy - [$box yCenter])) / double($dbu)}]
        if {$reach > $::far_leaf_reach} {
            set pins [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            set made [insert_buffer -net [get_full_name [sta::find_net $name]] -load_pins $pins -buffer_cell sg13g2_buf_8 \
                -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split]
            set buffer [sta::sta_to_db_inst $made]
            set leaf [[lindex $sinks 0] getNet]
            if {[[$buffer findITerm X] getNet] ne $leaf || [[$buffer findITerm A] getNet] ne $net} {
                error "clock leaves: insert_buffer did not put [$buffer getName] between $name and its sinks"
            }
            $leaf setSigType CLOCK
            puts [format "clock leaves: %s (%.3f ns, sinks %.0f um from the driver) buffered amid its %d sinks by %s" $name $slew \
                $reach [llength $sinks] [$buffer getName]]
            incr split
            continue
        }

        # The driver keeps the group nearer to it
        set distances {}
        foreach group $groups {
            lassign [terminals_centre $group] cx cy
            lappend distances [expr {abs($cx - [$box xCenter]) + abs($cy - [$box yCenter])}]
        }
        if {[lindex $distances 0] <= [lindex $distances 1]} {
            lassign $groups near far
        } else {
            lassign $groups far near
        }

        # Behind a weak driver (a balancing delay cell) the far group gets a
        # buffer of its own below the leaf driver, since a copy of the
        # driver would load that cell with the long crossing: in the first
        # trial a sg13g2_buf_2 then drove 0.30 pF at a 0.95 ns slew and an
        # SRAM clock arrived 0.5 ns late
        set feeder ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set feeder [[$iterm getInst] getMaster]
            }
        }
        if {$feeder eq "" || [$feeder getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
            lassign [terminals_centre $far] cx cy
            set pins [lmap iterm $far {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            set made [insert_buffer -net [get_full_name [sta::find_net $name]] -load_pins $pins -buffer_cell sg13g2_buf_8 \
                -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split]
            set buffer [sta::sta_to_db_inst $made]
            set leaf [[lindex $far 0] getNet]
            if {[[$buffer findITerm X] getNet] ne $leaf || [[$buffer findITerm A] getNet] ne $net} {
                error "clock leaves: insert_buffer did not put [$buffer getName] between $name and its far sinks"
            }
            $leaf setSigType CLOCK
            puts [format "clock leaves: %s (%.3f ns, fed by %s) split, %d sinks kept, %d below %s" $name $slew \
                [expr {$feeder eq "" ? "nothing" : [$feeder getName]}] [llength $near] [llength $far] [$buffer getName]]
            incr split
            continue
        }

        # A copy of the driver amid the far group, on the driver's input net
        set copy [odb::dbInst_create $block [$driver_inst getMaster] "${prefix}_$split"]
        set copy_net [odb::dbNet_create $block "${prefix}_net_$split"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm X] connect $copy_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_centred $copy {*}[terminals_centre $far]
        place_centred $driver_inst {*}[terminals_centre $near]
        puts [format "clock leaves: %s (%.3f ns) split, %d sinks kept, %d on %s_%d" $name $slew [llength $near] [llength $far] $prefix $split]
        incr split
    }
    puts "clock leaves: [dict size $slow_nets] leaf nets over [format %.3f $limit] ns, $split split"
    return $split
}
