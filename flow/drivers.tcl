# Foothill-ATS drivers strengthened for their extracted wires
#
# A net whose sinks lie on both sides of an SRAM is routed round the
# macro's end, and its extracted wire then breaks the slew or capacitance
# limit although its Steiner estimate does not (runs/036: a sg13g2_buf_1
# drove 0.44 pF to eight scan-enable pins, a sg13g2_xor2_1 0.29 pF up the
# side of u_desc_ram). repair_design buffers such a net along its estimate,
# which the next route detours in the same way. Here the driver of every
# net with a load pin over its slew limit, or a driver over its capacitance
# limit, on the extracted wires, gets the strength that the wire needs: a
# buffer or inverter is resized to its eight-fold size, and any other
# driver gets a sg13g2_buf_8 beside its output pin, which then drives the
# net. A slow load of a driver that is eight-fold already gets a
# sg13g2_buf_4 beside it. The load pins slower than 0.8 ns on setup paths
# within 0.3 ns of failing are taken in the same way. Clock nets, the nets between ports and pads, and nets driven by a pad
# are left to their own stages.

# The pins named in the violator lists of report_check_types, with the
# design's slew limit lowered to a share of the kit's (2.5074 ns at the slow
# corner) while the list is read, so that a net near its limit is taken
# too. The stage's own detailed route can lengthen a net that it routes
# again: in run 050 the fourth stage's route took a net from 0.171 to
# 0.197 pF and its load pins from 2.27 ns, under the limit, to 2.59 ns, over
# it, after the stage had read them. The SDC sets no design slew limit, so
# the kit's limits are given back with a limit above any of them.
set ::drivers_slew_share 0.8
proc violating_pins {} {
    set_max_transition [expr {2.5074 * $::drivers_slew_share}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set_max_transition 1000.0 [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# The load pins on setup paths within 0.3 ns of failing whose edge is
# slower than 0.8 ns at the slow corner: a weak gate on a detoured wire
# there took 0.97 ns where a buffer beside it takes about 0.3 ns (runs/043)
proc slow_path_pins {} {
    set pins {}
    foreach end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 0.3] {
        foreach pin [[$end path] pins] {
            if {[sta::Pin_is_load $pin]} {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > 0.8} {
                    lappend pins [get_full_name $pin]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

proc strengthen_drivers {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set resized 0
    set buffered 0
    set loads 0
    set left {}
    set done {}
    set violating [violating_pins]
    set slow [slow_path_pins]
    puts "drivers: [llength $violating] pins over their capacitance limit or [expr {round(100 * $::drivers_slew_share)}]% of their slew limit, [llength $slow] slow pins on near-critical setup paths"
    foreach name [concat $violating $slow] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        if {[$net getSigType] eq "CLOCK" || [$net getBTermCount] > 0 || [$net isDoNotTouch]} {
            lappend left [$net getName]
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || [[$driver getInst] isPad] || [[$driver getInst] isDoNotTouch]} {
            lappend left [$net getName]
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master - kind size]} {
            if {$size < 8} {
                replace_cell [sta::find_instance [$inst getName]] sg13g2_${kind}_8
                incr resized
            } elseif {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
                # A strong driver whose far load still sees a slow edge: the
                # wire's own resistance sets it (two SRAM data pins at 0.63
                # and 0.72 ns against 0.595 ns after two stages, runs/043),
                # so the load gets a buffer beside it
                set box [$iterm getBBox]
                insert_buffer -net [get_full_name [sta::find_net [$net getName]]] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
                    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
                    -buffer_name ${prefix}_load_$loads -net_name ${prefix}_load_net_$loads
                puts "drivers: far load $name buffered by ${prefix}_load_$loads"
                incr loads
                dict unset done [$net getName]
            } else {
                dict unset done [$net getName]
            }
            continue
        }
        set box [$driver getBBox]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yCenter] / double($dbu)}]
        insert_buffer -net [get_full_name [sta::find_net [$net getName]]] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
        incr buffered
    }
    puts "drivers: $resized drivers resized to eight-fold, $buffered driven through a sg13g2_buf_8, $loads far loads buffered, [llength $left] nets left to repair_design: [join [lrange $left 0 19]]"
}
