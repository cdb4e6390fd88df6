# Flow stops

# Stop on a constraint whose object is not found. OpenSTA only warns there,
# and the constraint would silently cover nothing.
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
        if {$id in {349 351 361 363 366}} {
            error "constraint matches nothing: $message"
        }
        ::sta::sta_warn_unchecked $id $message
    }
}

proc read_constraints {sdc} {
    puts "flow: reading $sdc"
    read_sdc $sdc

    # Clock sources are no endpoints
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }

    # An endpoint that only a set_max_delay bounds is constrained too
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    set open {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {![string match "  *" $line] || $name in $sources} {
            continue
        }
        set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
        with_output_to_variable paths {
            report_checks -to $object -format end
        }
        if {[string match "*No paths found*" $paths]} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        puts "flow: unconstrained endpoints: [lrange $open 0 9]"
        error "[llength $open] unconstrained endpoints"
    }
    puts "flow: every endpoint is constrained"
    protect_port_nets
}

# Keep repairs off the nets between the ports and their pads. Hold repair
# at the clock tree stage put buffers on them (a buf_16 on fill_data[10]),
# whose wires the global router then had to take through the pad ring.
proc protect_port_nets {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    set nets [get_nets $names]
    if {[llength $nets] != [llength $names]} {
        error "found [llength $nets] of the [llength $names] port nets"
    }
    set_dont_touch $nets
    puts "flow: [llength $nets] port nets kept from repair"
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "flow: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    puts "flow: every supply pin is connected"
}

# Find an instance by its netlist name; the database escapes the brackets
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "instance $name is not in the netlist"
    }
    return $inst
}

# Find the macro inside an SRAM wrapper by the wrapper's name
proc find_sram {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro in the SRAM wrapper $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Read the total overflow from the router's final congestion table
proc router_overflow {log} {
    set total ""
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line - value]} {
            set total $value
        }
    }
    return $total
}

# End an incremental global route. Where it leaves overflow, the detailed
# router refuses its congested guides (DRT-0352, run 034), so every net is
# routed globally again with the congestion passes, which saves guides that
# the detailed router takes and clears most of the overflow.
proc end_incremental_route {stage report} {
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
    set total [router_overflow [utl::teeStringEnd]]
    puts "$stage: incremental global route overflow [expr {$total eq "" ? "not printed" : $total}]"
    if {$total eq "0"} {
        return 0
    }
    utl::teeStringBegin
    global_route -congestion_iterations $::groute_iterations -allow_congestion -verbose \
        -congestion_report_file [file rootname $report]_again.rpt
    set total [router_overflow [utl::teeStringEnd]]
    if {$total eq ""} {
        error "the router printed no final congestion table"
    }
    puts "$stage: every net routed globally again, overflow $total"
    if {$total > 100} {
        error "the global route after repair overflows by $total"
    }

    unmark_congested_guides $stage
    return $total
}

# Save every guide that a congested route marked unmarked again. The
# detailed router refuses every marked guide (DRT-0352, runs 034 and 035),
# even one of a route made with -allow_congestion, and antenna repair's own
# rerouting marks them too. The router then clears the few crowded edges
# itself, and the repair stage must still end with no violation.
proc unmark_congested_guides {stage} {
    set unmarked 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set jumper [$guide isJumper]
                set term [$guide isConnectedToTerm]
                set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
                $copy setIsJumper $jumper
                $copy setIsConnectedToTerm $term
                odb::dbGuide_destroy $guide
                incr unmarked
            }
        }
    }
    puts "$stage: $unmarked congested guides saved unmarked"
    return $unmarked
}
