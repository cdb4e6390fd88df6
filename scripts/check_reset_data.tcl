#!/usr/bin/env tclsh
# Reset data use check

# A reset pin and every reset synchronizer output assert at once, at any
# time in a clock cycle. A flop that samples one of them as data must take
# it alone, through buffers and inverters only, so that a single flop
# decides in which cycle the reset is seen. A D input that gets the reset
# combined with other signals races the flops around it, which a zero-delay
# simulation cannot show.
#
# The netlist is read in functional mode, with test_mode held at 0. A cell
# that then passes the reset alone, such as a synchronizer's bypass mux or
# a gate that abc merged it into, counts as a buffer or an inverter. A
# clock gate's GATE input counts as a D input of every flop on its clock.
# Scan flops carry their scan mux inside, so only D is data there. Paths
# end at flops, latches, clock gates, pads and SRAM macros.
#
# A data use is no race on a flop that the same reset pin clears or sets
# at once, because the flop then holds its reset value whatever it samples.
# Such uses are counted and not failed.

source [file join [file dirname [info script]] scan_netlist.tcl]
source [file join [file dirname [info script]] .. flow config.tcl]

if {[llength $argv] != 1} {
    puts stderr "usage: check_reset_data.tcl NETLIST"
    exit 2
}
set netlist_path [lindex $argv 0]
set reset_ports {rst_core_n rst_link_n rst_spi_n}
set held_request_pattern {^u_core\..*spi_req_(addr|wdata|write)}

proc fail_to_run {message} {
    puts "reset data: FAIL $message"
    puts "reset data: FAIL, the check could not run"
    exit 1
}

# Read the cell functions from the kit's Liberty
#   lib_inputs(CELL)       input pins, in the order of the truth tables
#   lib_table(CELL,PIN)    output PIN as a list of 0 and 1 over the inputs
#   lib_data(CELL)         pins sampled on the clock
#   lib_reset(CELL)        asynchronous clear and preset pins, each with
#                          the level that asserts it
#   lib_sequential(CELL)   1 for flops, latches and clock gates
proc liberty_read {path} {
    global lib_inputs lib_table lib_data lib_reset lib_sequential
    if {![file readable $path]} {
        fail_to_run "Liberty $path cannot be read"
    }
    set handle [open $path]
    set cell_name ""
    set pin_name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell_name]} {
            set lib_inputs($cell_name) {}
            set lib_data($cell_name) {}
            set lib_reset($cell_name) {}
            set lib_sequential($cell_name) 0
            set functions($cell_name) {}
            set pin_name ""
        } elseif {$cell_name eq ""} {
            continue
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
        } elseif {[regexp {^\s*direction\s*:\s*"?input"?} $line]} {
            if {$pin_name ni $lib_inputs($cell_name)} {
                lappend lib_inputs($cell_name) $pin_name
            }
        } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            dict set functions($cell_name) $pin_name $function
        } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
            set lib_sequential($cell_name) 1
        } elseif {[regexp {^\s*(next_state|data_in)\s*:\s*"([^"]*)"} $line -> - expression]} {
            # A scan flop's test_cell comes last and holds its D alone
            set lib_data($cell_name) [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $expression]]
        } elseif {[regexp {^\s*(clear|preset)\s*:\s*"(!?)\s*([A-Za-z_]\w*)"} $line -> - inverted pin]} {
            dict set lib_reset($cell_name) $pin [expr {$inverted eq "!" ? 0 : 1}]
        } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
            fail_to_run "unread reset function in $cell_name: [string trim $line]"
        } elseif {[regexp {^\s*clock_gate_enable_pin\s*:\s*true} $line]} {
            set lib_data($cell_name) [list $pin_name]
            set lib_sequential($cell_name) 1
        }
    }
    close $handle

    # Tabulate every combinational output over its inputs
    foreach cell_name [array names functions] {
        if {$lib_sequential($cell_name)} {
            continue
        }
        set inputs $lib_inputs($cell_name)
        set count [llength $inputs]
        dict for {pin_name function} $functions($cell_name) {
            set expression [string map {* && + ||} $function]
            set expression [regsub -all {([A-Za-z_]\w*)} $expression {$value(\1)}]
            set table {}
            for {set index 0} {$index < (1 << $count)} {incr index} {
                set position 0
                foreach input $inputs {
                    set value($input) [expr {($index >> ($count - 1 - $position)) & 1}]
                    incr position
                }
                lappend table [expr {[expr $expression] ? 1 : 0}]
            }
            set lib_table($cell_name,$pin_name) $table
        }
    }
}

proc is_combinational {instance} {
    global cell lib_sequential
    return [expr {[info exists lib_sequential($cell($instance))] && !$lib_sequential($cell($instance))}]
}

# Outputs of a combinational instance, as PIN NET pairs
proc cell_outputs {instance} {
    global cell pins lib_table
    set outputs {}
    dict for {pin net} $pins($instance) {
        if {[info exists lib_table($cell($instance),$pin)] && $net ne ""} {
            lappend outputs $pin $net
        }
    }
    return $outputs
}

# The value of an output under the constants in array NAME, or "" when it
# varies
proc constant_output {instance output name} {
    global cell lib_inputs lib_table
    upvar #0 $name values
    set index_list {0}
    foreach pin $lib_inputs($cell($instance)) {
        set net [pin_net $instance $pin]
        set next {}
        foreach index $index_list {
            set index [expr {$index << 1}]
            if {[info exists values($net)]} {
                lappend next [expr {$index | $values($net)}]
            } else {
                lappend next $index [expr {$index | 1}]
            }
        }
        set index_list $next
    }
    set results {}
    foreach index $index_list {
        lappend results [lindex $lib_table($cell($instance),$output) $index]
    }
    set results [lsort -unique $results]
    return [expr {[llength $results] == 1 ? $results : ""}]
}

# Spread the constants of SEEDS (NET VALUE pairs) into the array NAME
proc spread_constants {name seeds} {
    global loads
    upvar #0 $name values
    array set values $seeds
    set work [dict keys $seeds]
    while {[llength $work] > 0} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {![info exists loads($net)]} {
            continue
        }
        foreach load $loads($net) {
            lassign $load instance pin
            if {$instance eq "assign"} {
                set results [list $pin $values($net)]
            } elseif {[is_combinational $instance]} {
                set results {}
                foreach {out_pin out_net} [cell_outputs $instance] {
                    lappend results $out_net [constant_output $instance $out_pin $name]
                }
            } else {
                continue
            }
            foreach {out_net value} $results {
                if {$value ne "" && ![info exists values($out_net)]} {
                    set values($out_net) $value
                    lappend work $out_net
                }
            }
        }
    }
}

# How an output depends on one input in functional mode: pass, invert,
# block (not at all) or combine
proc dependence {instance input output} {
    global cell lib_inputs lib_table functional
    set inputs $lib_inputs($cell($instance))
    set table $lib_table($cell($instance),$output)
    set count [llength $inputs]
    set fixed 0
    set fixed_mask 0
    set position 0
    foreach pin $inputs {
        set bit [expr {1 << ($count - 1 - $position)}]
        set net [pin_net $instance $pin]
        if {$pin eq $input} {
            set input_bit $bit
        } elseif {[info exists functional($net)]} {
            set fixed_mask [expr {$fixed_mask | $bit}]
            set fixed [expr {$fixed | ($functional($net) ? $bit : 0)}]
        }
        incr position
    }
    set kinds {}
    for {set index 0} {$index < (1 << $count)} {incr index} {
        if {($index & $fixed_mask) != $fixed || ($index & $input_bit)} {
            continue
        }
        set low [lindex $table $index]
        set high [lindex $table [expr {$index | $input_bit}]]
        lappend kinds [expr {$low == $high ? "block" : ($high ? "pass" : "invert")}]
    }
    set kinds [lsort -unique $kinds]
    return [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "combine"}]
}

# Follow a source through combinational cells to the sequential pins it
# reaches. A path is marked combined once it passes a cell that combines
# it, and keeps the first such cell.
proc trace_source {source} {
    global loads driver cell lib_sequential lib_data lib_reset
    set found {}
    set queue [list [list $source 0 ""]]
    array set seen {}
    while {[llength $queue] > 0} {
        set next {}
        foreach item $queue {
            lassign $item net combined first
            if {[info exists seen($net,$combined)] || ![info exists loads($net)]} {
                continue
            }
            set seen($net,$combined) 1
            foreach load $loads($net) {
                lassign $load instance pin
                if {$instance eq "assign"} {
                    lappend next [list $pin $combined $first]
                    continue
                }
                set name $cell($instance)
                if {![info exists lib_sequential($name)]} {
                    continue
                }
                if {$lib_sequential($name)} {
                    if {$pin in $lib_data($name)} {
                        set last [expr {[info exists driver($net)] ? [lindex $driver($net) 0] : $net}]
                        lappend found data $instance $pin $combined $first $last
                    } elseif {[dict exists $lib_reset($name) $pin]} {
                        lappend found reset $instance $pin $combined $first ""
                    }
                    continue
                }
                foreach {out_pin out_net} [cell_outputs $instance] {
                    switch -- [dependence $instance $pin $out_pin] {
                        pass - invert {
                            lappend next [list $out_net $combined $first]
                        }
                        combine {
                            lappend next [list $out_net 1 [expr {$combined ? $first : $instance}]]
                        }
                    }
                }
            }
        }
        set queue $next
    }
    return $found
}

# Whether the assertion of PORT clears or sets a flop, or every flop that a
# clock gate drives
proc cleared_by {instance port} {
    global cell lib_reset lib_data loads
    upvar #0 asserted_$port values
    if {[pin_net $instance GCLK] ne ""} {
        set nets [list [pin_net $instance GCLK]]
        set flops 0
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach load [expr {[info exists loads([lindex $nets $index])] ? $loads([lindex $nets $index]) : {}}] {
                lassign $load load_instance load_pin
                if {$load_instance eq "assign"} {
                    lappend nets $load_pin
                } elseif {[cell_is_buffer $cell($load_instance)] || [cell_is_inverter $cell($load_instance)]} {
                    lappend nets [lindex [cell_outputs $load_instance] 1]
                } elseif {[info exists lib_reset($cell($load_instance))] && [dict size $lib_reset($cell($load_instance))] > 0} {
                    if {![cleared_by $load_instance $port]} {
                        return 0
                    }
                    incr flops
                } else {
                    return 0
                }
            }
        }
        return [expr {$flops > 0}]
    }
    dict for {pin level} $lib_reset($cell($instance)) {
        set net [pin_net $instance $pin]
        if {[info exists values($net)] && $values($net) == $level} {
            return 1
        }
    }
    return 0
}

# Read the Liberty and the netlist
liberty_read $cell_lib(slow)
puts "reset data: reading $netlist_path"
if {[catch {netlist_read $netlist_path} instance_count]} {
    fail_to_run $instance_count
}
if {[llength $netlist_skipped] > 0} {
    foreach statement [lrange $netlist_skipped 0 4] {
        puts "reset data: unread statement: [string range $statement 0 120]"
    }
    fail_to_run "[llength $netlist_skipped] statements could not be read"
}
puts "reset data: $instance_count instances read"

# Check that every cell has a view
set unknown {}
foreach instance [array names cell] {
    set name $cell($instance)
    if {![info exists lib_sequential($name)] && ![regexp {^(sg13g2_IOPad|RM_IHPSG13_)} $name]} {
        lappend unknown $name
    }
}
if {[llength $unknown] > 0} {
    fail_to_run "no Liberty view for [lsort -unique $unknown]"
}

# Find the reset and test mode pads
foreach port [concat $reset_ports test_mode] {
    set pad [pad_of_port $port]
    if {$pad eq "" || [pin_net $pad p2c] eq ""} {
        fail_to_run "no input pad on $port"
    }
    set pad_net($port) [pin_net $pad p2c]
}

# Hold test_mode at 0, with the tie cells and literal constants
set functional_seeds [list $pad_net(test_mode) 0 1'b0 0 1'b1 1]
foreach instance [array names cell] {
    if {[is_combinational $instance] && [llength $lib_inputs($cell($instance))] == 0} {
        foreach {pin net} [cell_outputs $instance] {
            lappend functional_seeds $net [lindex $lib_table($cell($instance),$pin) 0]
        }
    }
}
spread_constants functional $functional_seeds
puts "reset data: [array size functional] nets constant with test_mode at 0"

# Find the reset synchronizers by their stage registers. The last stage of
# each one, stage2 or each region's own stage, drives its output.
set sources {}
foreach port $reset_ports {
    set port_sources($port) [list $pad_net($port)]
}
foreach instance [lsort [array names cell]] {
    set q_net [pin_net $instance Q]
    if {![regexp {^(.*)\.stage2$} $q_net -> prefix] || !$lib_sequential($cell($instance))
            || [dict size $lib_reset($cell($instance))] != 1} {
        continue
    }
    lassign [trace_back_through_buffers [pin_net $instance [lindex [dict keys $lib_reset($cell($instance))] 0]]] reset_net
    set port ""
    foreach candidate $reset_ports {
        if {$pad_net($candidate) eq $reset_net} {
            set port $candidate
        }
    }
    if {$port eq ""} {
        continue
    }
    set last_stages [lsort -dictionary [array names driver "$prefix.gen_regions.region_stage\\\[*\\\]"]]
    if {[llength $last_stages] == 0} {
        set last_stages [list $q_net]
    }
    foreach net $last_stages {
        lappend sources $net $port
        lappend port_sources($port) $net
    }
    puts "reset data: synchronizer $prefix on $port, [llength $last_stages] [expr {[llength $last_stages] == 1 ? "output" : "outputs"}]"
}
if {[llength $sources] == 0} {
    fail_to_run "no reset synchronizer found in $netlist_path"
}
foreach port $reset_ports {
    lappend sources $pad_net($port) $port
}

# Spread each reset pin's assertion, with its synchronizer outputs
foreach port $reset_ports {
    set seeds $functional_seeds
    foreach net $port_sources($port) {
        lappend seeds $net 0
    }
    spread_constants asserted_$port $seeds
}

# Find the held SPI request
set held_request {}
foreach instance [array names cell] {
    if {[regexp $held_request_pattern $instance] && [info exists lib_sequential($cell($instance))]
            && $lib_sequential($cell($instance))} {
        lappend held_request $instance
    }
}
if {[llength $held_request] == 0} {
    fail_to_run "no held SPI request register (u_core spi_req_addr, spi_req_wdata, spi_req_write) found"
}
puts "reset data: [llength $held_request] held SPI request registers"

# Check each source
set faults 0
foreach {source port} $sources {
    set endpoints [dict create]
    foreach {kind instance pin combined first last} [trace_source $source] {
        set key [list $kind $instance $pin]
        if {![dict exists $endpoints $key] || $combined > [lindex [dict get $endpoints $key] 0]} {
            dict set endpoints $key [list $combined $first $last]
        }
    }
    set data_uses 0
    set own_clears 0
    set copies 0
    set reset_uses 0
    dict for {key path} $endpoints {
        lassign $key kind instance pin
        lassign $path combined first last
        if {$kind eq "data" && $combined && [cleared_by $instance $port]} {
            incr own_clears
        } elseif {$kind eq "data" && $combined} {
            incr data_uses
            incr faults
            puts "reset data: FAULT $source reaches $pin of $instance through logic, from $first to $last"
        } elseif {$kind eq "data"} {
            incr copies
        } else {
            incr reset_uses
            if {$port eq "rst_spi_n" && $instance in $held_request} {
                incr faults
                puts "reset data: FAULT $source clears the held SPI request register $instance at $pin"
            }
        }
    }
    puts "reset data: $source ($port) reaches $reset_uses reset pins, $copies D inputs straight, $data_uses through logic\
        and $own_clears through logic on flops that $port itself clears"
}

if {$faults > 0} {
    puts "reset data: FAIL, $faults [expr {$faults == 1 ? "fault" : "faults"}] in $netlist_path"
    exit 1
}
puts "reset data: PASS [expr {[llength $sources] / 2}] reset sources in $netlist_path"
