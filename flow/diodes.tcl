# Foothill-ATS antenna diodes at the SRAM inputs, on the routed database
#
# Each SRAM input pin gets a sg13g2_antennanp of its own on its net, in the
# first row outside the macro's halo beside the pin. The gates behind an
# SRAM input and the macro's own wire to them lie inside the macro: its LEF
# gives each input an ANTENNAGATEAREA and an ANTENNAMAXAREACAR (the macro's
# own cumulative ratio, up to 70 against the kit's 200 on A_ADDR[5]), and
# check_antennas judges the wire outside the macro only. The kit's rule
# counts a diode or a driver only from the metal that joins it, so that a
# net that climbs above Metal2 before it reaches its driver leaves the
# macro's gate unprotected on every layer below; the pins are on Metal2,
# and a diode beside the pin joins the net there. check-antenna
# (scripts/check_antenna.py) judges the GDS with the macros' own metal and
# gates.
#
# The script runs the resize stage's sessions (flow/resize.tcl) in two
# stages, each in a build folder of its own in which fix4 names the stage
# before it and fix5 is the stage's own:
#   diodes  on the gates stage's routes: the diodes are placed after the
#           func session's repairs, just before its legalization, and
#           routed with the other touched nets
#   settle  on the diodes stage's routes: the same sessions repair what the
#           diodes stage's route left, on its extraction, and place no
#           diode unless a pin has none
# In every session the repairs run with the diodes taken off their nets,
# so that no repair counts them as loads (Liberty's fanout limit of 8 would
# count each) or puts a buffer between a diode and its pin. Each diode goes
# back on its pin's net after every repair, behind any buffer that the
# repair put before the pin. Around each session's legalization every cell
# that the session has not changed is locked, so that only the diodes and
# the new or resized cells move.
#
# A sink delay buffer (clock_delay_*, 0.15 ns by its size) at the far end
# of a long clock wire loads that wire's end: on the gates stage's
# extraction the one before u_link_rx.fill_valid_q's clock pin sees a
# 0.97 ns edge at the slow corner and takes 0.94 ns, which puts that port
# register at the edge of sign-off's port-skew limit (0.6 ns from the mean
# of clk_link's port registers), so that a new route of the clock nets can
# take it over. Before the func session's repairs, every such buffer whose
# input edge is slower than 0.8 ns is sized down to sg13g2_buf_1, whose
# smaller input takes about 0.1 ns off its sinks' clock.

set diode_master_name sg13g2_antennanp
set far_delay_slew 0.8

# The diode of an SRAM input pin is named after the SRAM's wrapper and the pin
proc diode_name {iterm} {
    set inst [[$iterm getInst] getName]
    if {![regexp {^u_core\.([^.]+)\.gen_[^.]+\.u_macro$} $inst - wrapper]} {
        set wrapper [string map {. _} $inst]
    }
    return "sram_diode_${wrapper}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
}

proc sram_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                error "diodes: [$inst getName]/[$mterm getName] has no net"
            }
            lappend pins $iterm
        }
    }
    return $pins
}

# The diodes that stand, each with its SRAM pin
proc diode_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach iterm [sram_input_pins] {
        set diode [$block findInst [diode_name $iterm]]
        if {$diode ne "NULL"} {
            dict set pins $diode $iterm
        }
    }
    return $pins
}

# A diode beside each SRAM input pin that has none, in the first row
# outside the halo on the macro's pin edge; the legalization puts it on the
# nearest free sites
proc place_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $::diode_master_name]
    if {$master eq "NULL"} {
        error "diodes: no master $::diode_master_name"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {round($::macro_halo * $dbu)}]
    set placed 0
    set standing 0
    foreach iterm [sram_input_pins] {
        set name [diode_name $iterm]
        if {[$block findInst $name] ne "NULL"} {
            incr standing
            continue
        }
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        if {[$pin yCenter] - [$macro yMin] < [$macro yMax] - [$pin yCenter]} {
            set y [expr {[$macro yMin] - $halo - $height}]
        } else {
            set y [expr {[$macro yMax] + $halo}]
        }
        set diode [odb::dbInst_create $block $master $name]
        if {$diode eq "NULL"} {
            error "diodes: $name could not be made"
        }
        $diode setLocation [expr {[$pin xCenter] - $width / 2}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        incr placed
    }
    puts "diodes: $placed diodes placed beside SRAM inputs, $standing already there"
}

# Take the diodes off their nets for a repair, and put each back on its
# pin's net after it
proc detach_diodes {} {
    set pins [diode_pins]
    dict for {diode iterm} $pins {
        [$diode findITerm A] disconnect
    }
    return $pins
}

proc attach_diodes {pins} {
    set moved 0
    dict for {diode iterm} $pins {
        set a [$diode findITerm A]
        set net [$iterm getNet]
        if {[$a getNet] ne $net} {
            if {[$a getNet] ne "NULL"} {
                $a disconnect
            }
            $a connect $net
            incr moved
        }
    }
    return $moved
}

proc with_diodes_off {command args} {
    set pins [detach_diodes]
    set status [catch {uplevel 1 [list $command {*}$args]} result options]
    attach_diodes $pins
    return -options $options $result
}

# Size down each sink delay buffer whose input edge is slower than the
# limit at the slow corner
proc lighten_far_delays {} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_delay_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/A"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $::far_delay_slew} {
            puts [format "diodes: %s (%s) sees a %.3f ns edge, sized down to sg13g2_buf_1" \
                [$inst getName] [[$inst getMaster] getName] $slew]
            replace_cell [$inst getName] sg13g2_buf_1
            incr resized
        }
    }
    puts "diodes: $resized sink delay buffers over a $::far_delay_slew ns input edge sized down"
}

# The repairs run with the diodes off their nets. The far delay buffers are
# sized down once, in the func session, before its first repair.
set ::delays_lightened 0
rename repair_design diodes_stage_repair_design
proc repair_design {args} {
    if {$::mode eq "func" && !$::delays_lightened} {
        lighten_far_delays
        set ::delays_lightened 1
    }
    with_diodes_off diodes_stage_repair_design {*}$args
}

rename repair_timing diodes_stage_repair_timing
proc repair_timing {args} {
    with_diodes_off diodes_stage_repair_timing {*}$args
}

# Each diode's distance from its SRAM pin, and a stop if one is off its
# pin's net
proc report_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set worst 0.0
    set worst_name ""
    set far 0
    set pins [diode_pins]
    if {[dict size $pins] != [llength [sram_input_pins]]} {
        error "diodes: [dict size $pins] diodes for [llength [sram_input_pins]] SRAM inputs"
    }
    dict for {diode iterm} $pins {
        if {[[$diode findITerm A] getNet] ne [$iterm getNet]} {
            error "diodes: [$diode getName] is off the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set a [[$diode findITerm A] getBBox]
        set p [$iterm getBBox]
        set distance [expr {(abs([$a xCenter] - [$p xCenter]) + abs([$a yCenter] - [$p yCenter])) / double($dbu)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$diode getName]
        }
        if {$distance > 20.0} {
            incr far
        }
    }
    puts [format "diodes: %d diodes on their SRAM pins' nets, farthest %.1f um from its pin (%s), %d farther than 20 um" \
        [dict size $pins] $worst $worst_name $far]
}

# Place the missing diodes in the func session, then legalize with every
# cell locked that is as the session found it (place, master and nets,
# flow/eco.tcl's instance_state), then place them again
rename detailed_placement diodes_stage_detailed_placement
proc detailed_placement {args} {
    if {$::mode eq "func"} {
        place_diodes
    }
    set moved [attach_diodes [diode_pins]]
    if {$moved > 0} {
        error "diodes: $moved diodes were off their pins' nets before the legalization"
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
            && [dict get $::before $name] eq [instance_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "diodes: [llength $locked] unchanged cells locked for the legalization"
    diodes_stage_detailed_placement {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    report_diodes
}

source flow/resize.tcl
