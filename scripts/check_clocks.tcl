# Foothill-ATS clock tree check

source flow/config.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set targets_file [setting CLOCK_TARGETS scripts/clock_targets.tcl]
set odb_file [setting CLOCK_ODB $build_dir/final/$design.odb]
set parasitics [setting CLOCK_PARASITICS spef]
set spef_dir [setting CLOCK_SPEF_DIR build/signoff/$design/parasitics]
set out [setting CLOCK_OUT build/clocks/final]
set modes [setting CLOCK_MODES {func shift bist}]
set corners [setting CLOCK_CORNERS {slow typical fast}]
set threads [setting CLOCK_THREADS 4]
set columns {mode corner clock tree sinks insertion_min_ns insertion_mean_ns insertion_max_ns skew_ns
    tree_pins worst_slew_ns slew_limit_ns worst_slew_pin worst_sink_slew_ns result}

# Corner views: sign-off corner name, then the Liberty suffixes of the
# standard cells, the pads and the SRAMs
array set corner_view {
    slow    {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc format_ns {value} {
    return [format %.3f $value]
}

# Driver: one openroad session for each mode and corner, since with several
# corners loaded a generated clock's latency mixes them
if {![info exists ::env(CLOCK_SESSION)]} {
    puts "clocks: $odb_file, parasitics from $parasitics, targets from $targets_file"
    file mkdir $out
    file delete $out/extracted.spef
    set worst 0
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            if {![info exists corner_view($corner)]} {
                puts "clocks: ERROR unknown corner $corner"
                exit 2
            }
            set name ${mode}_$corner
            file delete $out/$name.tsv
            puts "clocks: session $mode at the $corner corner"
            set ::env(CLOCK_SESSION) "$mode $corner"
            set status 0
            if {[catch {exec openroad -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr}]} {
                set status 2
                if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
                    set status [lindex $::errorCode 2]
                }
            }
            unset ::env(CLOCK_SESSION)
            if {$status == 0 && ![file exists $out/$name.tsv]} {
                puts "clocks: ERROR session $name wrote no figures"
                set status 2
            }
            if {$status ni {0 1}} {
                puts "clocks: ERROR session $name could not run (status $status)"
                set status 2
            }
            set worst [expr {max($worst, $status)}]
            lappend sessions $name $status
        }
    }

    # Join the sessions' figures into one table
    set table [open $out/clocks.tsv w]
    puts $table "# Written by scripts/check_clocks.tcl from $odb_file, parasitics from $parasitics"
    puts $table [join $columns "\t"]
    foreach {name status} $sessions {
        if {![file exists $out/$name.tsv]} {
            puts $table "# $name: no figures, the session could not run"
            continue
        }
        set part [open $out/$name.tsv]
        puts -nonewline $table [read $part]
        close $part
    }
    close $table

    # Every clock with a skew target must have been judged somewhere
    source $targets_file
    set judged {}
    set table [open $out/clocks.tsv]
    foreach line [split [read $table] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] == [llength $columns] && [string is integer [lindex $fields 4]] && [lindex $fields 4] > 0} {
            lappend judged [lindex $fields 3]
        }
    }
    close $table
    foreach clock [array names skew_target] {
        if {$clock ni $judged} {
            puts "clocks: FAIL  the $clock tree has a skew target but no session measured it"
            set worst [expr {max($worst, 1)}]
        }
    }

    # Summarize
    puts "clocks: figures in $out/clocks.tsv"
    foreach {name status} $sessions {
        puts [format "clocks: %-14s %s" $name [lindex {pass FAIL ERROR} $status]]
    }
    if {$worst == 0} {
        puts "clocks: PASS"
    } elseif {$worst == 1} {
        puts "clocks: FAIL, a figure is above its target"
    } else {
        puts "clocks: ERROR, a session could not run, so the check fails"
    }
    exit $worst
}

# Session
lassign $::env(CLOCK_SESSION) mode corner
set session ${mode}_$corner
set misses 0

proc miss {message} {
    global misses
    puts "clocks: FAIL  $message"
    incr misses
}

if {[catch {
    source $targets_file
    lassign $corner_view($corner) signoff_corner cell_suffix pad_suffix sram_suffix

    # Read the corner's Liberty and the layout
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib
    foreach master $sram_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
    if {![file exists $odb_file]} {
        error "no database at $odb_file"
    }
    read_db $odb_file

    # Read the mode's constraints with the trees built
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    # Annotate parasitics after the SDC, because a load set later is
    # timed wrongly until the SPEF is read again
    switch $parasitics {
        spef {
            set spef_file $spef_dir/$signoff_corner.spef
            if {![file exists $spef_file]} {
                error "no parasitics at $spef_file"
            }
            set spef_channel [open $spef_file]
            set divider /
            while {[gets $spef_channel line] >= 0} {
                if {[regexp {^\*DIVIDER\s+(\S)} $line - divider] || [string match "\*D_NET*" $line]} {
                    break
                }
            }
            close $spef_channel

            # Read the SPEF with its own divider, which sign-off changes
            # where a flat name holds a slash
            sta::set_path_divider $divider
            read_spef $spef_file
            sta::set_path_divider /
        }
        extract {
            # Extract once for all sessions of a run, with the kit's
            # nominal rules at every corner
            set spef_file $out/extracted.spef
            if {![file exists $spef_file]} {
                extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
                write_spef $spef_file
            }
            read_spef $spef_file
        }
        placement {
            foreach {layer resistance capacitance} $layer_rc {
                set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
            }
            foreach {via resistance} $via_resistance {
                set_layer_rc -via $via -resistance $resistance
            }
            set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
            set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
            estimate_parasitics -placement
        }
        default {
            error "CLOCK_PARASITICS is spef, extract or placement, not $parasitics"
        }
    }
    puts "clocks: $session loaded, parasitics from $parasitics"

    # Name each tree by the clock port whose pad drives its root. The
    # pad's net and the nets that its loads drive (the trunk root and
    # the test clock muxes) carry that name, so in shift mode, where
    # clk_core drives all three trees, each sink still counts in its
    # own tree.
    array unset tree_of_net
    foreach port [array names skew_target] {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL"} {
            error "no port $port for the tree of that name"
        }
        set tree_of_net([[$bterm getNet] getName]) $port
        foreach iterm [[$bterm getNet] getITerms] {
            if {![[$iterm getInst] isPad]} {
                continue
            }
            set pad_net [[[$iterm getInst] findITerm p2c] getNet]
            set tree_of_net([$pad_net getName]) $port
            foreach load [$pad_net getITerms] {
                if {[[$load getInst] isPad]} {
                    continue
                }
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set tree_of_net([[$output getNet] getName]) $port
                    }
                }
            }
        }
    }

    # Find the tree of a clock net by walking back through the cells
    # that drive it, along their inputs that carry a clock
    proc tree_of {net} {
        global tree_of_net
        set name [get_full_name $net]
        if {[info exists tree_of_net($name)]} {
            return $tree_of_net($name)
        }
        set tree -
        foreach driver [get_pins -quiet -of_objects $net] {
            if {[get_property $driver direction] ne "output"} {
                continue
            }
            foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
                if {[get_property $input direction] ne "input" || [llength [get_property $input clocks]] == 0} {
                    continue
                }
                set upstream [get_nets -quiet -of_objects $input]
                if {$upstream ne "" && $upstream ne "NULL"} {
                    set tree [tree_of $upstream]
                    break
                }
            }
            break
        }
        set tree_of_net($name) $tree
        return $tree
    }

    # Find the sinks: flip-flop clock pins and the SRAMs' clock inputs. The
    # scan lockup latches pass data on the low phase of the clock, so they are
    # measured but kept out of the skew.
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set latches {}
    foreach pin [all_registers -level_sensitive -clock_pins] {
        dict set latches [get_full_name $pin] $pin
    }
    foreach master $sram_masters {
        foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
                    dict set sinks [get_full_name $pin] $pin
                }
            }
        }
    }
    puts "clocks: [dict size $sinks] flip-flop and SRAM clock pins, [dict size $latches] latch clock pins"

    # A clock generated on an output port reaches no register. Its sink
    # is the core-side input of the pad that drives the port.
    set pad_sinks {}
    foreach clock_object [all_clocks] {
        if {![get_property $clock_object is_generated]} {
            continue
        }
        foreach source [get_property $clock_object sources] {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                set pad [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]]
                foreach pin [get_pins -of_objects $pad] {
                    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
                        dict set pad_sinks [get_full_name $pin] [list $pin [get_name $clock_object]]
                    }
                }
            }
        }
    }

    # Read the late arrival of the rising edge of each clock at a pin.
    # Only the report separates the clocks at a pin, so its lines are
    # parsed, and a line that does not parse stops the check.
    proc rising_arrivals {pin} {
        sta::redirect_string_begin
        report_arrival -digits 4 $pin
        set report [sta::redirect_string_end]
        set found {}
        foreach line [split $report "\n"] {
            set line [string trim $line]
            if {$line eq ""} {
                continue
            }
            if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line - clock edge - rise_max - fall_max]} {
                error "unparsed arrival line at [get_full_name $pin]: $line"
            }
            set late [lsearch -all -inline -not -exact [list $rise_max $fall_max] ---]
            if {$edge eq "^" && [llength $late] > 0} {
                dict set found $clock [tcl::mathfunc::max {*}$late]
            }
        }
        return $found
    }

    array unset arrivals
    dict for {name pin} $sinks {
        set tree [tree_of [get_nets -of_objects $pin]]
        dict for {clock time} [rising_arrivals $pin] {
            lappend arrivals($clock,$tree) [list $time $name]
        }
    }
    array unset latch_arrivals
    dict for {name pin} $latches {
        set tree [tree_of [get_nets -of_objects $pin]]
        dict for {clock time} [rising_arrivals $pin] {
            lappend latch_arrivals($clock,$tree) $time
        }
    }
    dict for {name entry} $pad_sinks {
        lassign $entry pin generated
        set tree [tree_of [get_nets -of_objects $pin]]
        dict for {clock time} [rising_arrivals $pin] {
            lappend arrivals($generated,$tree) [list $time $name]
        }
    }

    # Find every connected cell pin that a clock reaches. The pads'
    # board-side pins are kept apart, since the board load sets their
    # slew and the port budgets judge them.
    array unset tree_pins
    set tree_nets {}
    foreach inst [get_cells *] {
        set kind other
        switch -glob [get_property $inst ref_name] {
            sg13g2_buf_* - sg13g2_inv_* { set kind buffer }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set kind gate }
            sg13g2_mux* { set kind mux }
            sg13g2_IOPad* { set kind pad }
            sg13g2_antennanp { set kind diode }
            sg13g2_dlygate* { set kind delay }
            RM_IHPSG13_* { set kind sram }
        }
        foreach pin [get_pins -of_objects $inst] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            dict set tree_nets [get_full_name $net] $net
            set name [get_full_name $pin]
            set pin_kind $kind
            if {[dict exists $sinks $name]} {
                set pin_kind sink
            } elseif {[dict exists $latches $name]} {
                set pin_kind latch
            } elseif {$kind eq "pad" && [get_property $pin lib_pin_name] eq "pad"} {
                set pin_kind board
            }
            set tree [tree_of $net]
            foreach clock $clocks {
                lappend tree_pins([get_name $clock],$tree) [list $name $pin_kind]
            }
        }
    }

    # Read the slew and its limit at every pin of the clock nets. The
    # limit is the one the timer applies: the Liberty max_transition,
    # or a tighter set_max_transition of the SDC.
    array unset slew
    array unset limit
    dict for {net_name net} $tree_nets {
        sta::redirect_string_begin
        report_check_types -max_slew -verbose -digits 4 -max_count 100000 -net $net
        set report [sta::redirect_string_end]
        set pin_name ""
        foreach line [split $report "\n"] {
            if {[regexp {^Pin (\S+) (\^|v)$} $line - pin_name]} {
                continue
            }
            if {$pin_name ne "" && [regexp {^max slew\s+(\S+)$} $line - value]} {
                set limit($pin_name) $value
            } elseif {$pin_name ne "" && [regexp {^slew\s+(\S+)$} $line - value]} {
                set slew($pin_name) $value
            }
        }
    }
    puts "clocks: slews read on [dict size $tree_nets] clock nets"

    # Judge each clock of the mode on each tree that it drives
    set rows {}
    set groups [lsort -unique [concat [array names arrivals] [array names tree_pins]]]
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        if {[llength [lsearch -all -glob $groups "$clock,*"]] == 0} {
            miss "$clock reaches no register or SRAM clock pin"
        }
    }
    foreach group $groups {
        lassign [split $group ,] clock tree
        set before $misses
        set times [expr {[info exists arrivals($group)] ? [lsort -real -index 0 $arrivals($group)] : {}}]
        set count [llength $times]
        set pins [expr {[info exists tree_pins($group)] ? $tree_pins($group) : {}}]
        if {$tree eq "-"} {
            miss "$clock reaches [llength $pins] pins and $count sinks on no tree of [join [array names skew_target] {, }]"
        }

        # Insertion delay and skew over the sinks
        if {$count > 0} {
            lassign [lindex $times 0] low low_pin
            lassign [lindex $times end] high high_pin
            set total 0.0
            foreach entry $times {
                set total [expr {$total + [lindex $entry 0]}]
            }
            set mean [expr {$total / $count}]
            set skew [expr {$high - $low}]
            set figures [list [format_ns $low] [format_ns $mean] [format_ns $high] [format_ns $skew]]
            puts "clocks: $clock on the $tree tree is earliest at $low_pin and latest at $high_pin"
            set by_kind [dict create registers {} "SRAM clock pins" {} "pad inputs" {}]
            foreach entry $times {
                lassign $entry time name
                if {![dict exists $sinks $name]} {
                    dict lappend by_kind "pad inputs" $time
                } elseif {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]]} {
                    dict lappend by_kind "SRAM clock pins" $time
                } else {
                    dict lappend by_kind registers $time
                }
            }
            if {[info exists latch_arrivals($group)]} {
                dict set by_kind "latches (not in the skew)" $latch_arrivals($group)
            }
            dict for {label group_times} $by_kind {
                if {[llength $group_times] > 0} {
                    puts [format "clocks: %s on the %s tree, %d %s from %.3f to %.3f ns" $clock $tree [llength $group_times] \
                        $label [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times]]
                }
            }
            if {[info exists skew_target($tree)] && $skew > $skew_target($tree)} {
                miss "$clock skew [format_ns $skew] ns on the $tree tree above its target of [format_ns $skew_target($tree)] ns"
            }
            if {$corner in $insertion_corners && $high > $insertion_target} {
                miss "$clock insertion delay [format_ns $high] ns on the $tree tree above its target of [format_ns $insertion_target] ns"
            }
        } else {
            set figures {- - - -}
        }

        # Worst slew over the tree, and every pin above its limit
        set worst_slew 0.0
        set worst_pin -
        set worst_limit -
        set worst_sink 0.0
        set worst_board 0.0
        set kinds {}
        foreach entry $pins {
            lassign $entry name kind
            dict incr kinds $kind
            if {$kind eq "board"} {
                if {[info exists slew($name)]} {
                    set worst_board [expr {max($worst_board, $slew($name))}]
                }
                continue
            }
            if {![info exists slew($name)]} {
                miss "$clock pin $name ($kind) has no slew limit and was not judged"
                continue
            }
            if {$slew($name) > $worst_slew} {
                set worst_slew $slew($name)
                set worst_pin $name
                set worst_limit $limit($name)
            }
            if {$kind eq "sink"} {
                set worst_sink [expr {max($worst_sink, $slew($name))}]
            }
            if {$slew($name) > $limit($name)} {
                miss "$clock slew [format_ns $slew($name)] ns at $name ($kind) above its limit of [format_ns $limit($name)] ns"
            }
        }
        if {[llength $pins] > 0} {
            puts "clocks: $clock on the $tree tree reaches [llength $pins] connected pins ($kinds), board-side pad pins up to [format_ns $worst_board] ns, not judged"
        }

        set verdict [expr {$misses > $before ? "fail" : "pass"}]
        puts [format "clocks: %-5s %-7s %-8s %-8s %5d sinks, insertion %s / %s / %s ns, skew %s ns, worst slew %s ns (limit %s) at %s, %s" \
            $mode $corner $clock $tree $count {*}$figures [format_ns $worst_slew] $worst_limit $worst_pin $verdict]
        lappend rows [list $mode $corner $clock $tree $count {*}$figures [llength $pins] [format_ns $worst_slew] \
            $worst_limit $worst_pin [format_ns $worst_sink] $verdict]
    }

    set table [open $out/$session.tsv w]
    foreach row $rows {
        puts $table [join $row "\t"]
    }
    close $table
} message]} {
    puts "clocks: ERROR $session: $message"
    puts $::errorInfo
    exit 2
}
exit [expr {$misses > 0}]
