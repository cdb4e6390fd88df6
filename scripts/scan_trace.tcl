#!/usr/bin/env tclsh
# Scan chain trace

source [file join [file dirname [info script]] scan_netlist.tcl]

set chain_count 4
set max_report 10

if {[llength $argv] != 2} {
    puts stderr "usage: scan_trace.tcl NETLIST OUT_DIR"
    exit 2
}
lassign $argv netlist_path out_dir
file mkdir $out_dir
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "scan trace: FAULT $text"
}

# Read the netlist
puts "scan trace: reading $netlist_path"
set started [clock milliseconds]
if {[catch {netlist_read $netlist_path} instance_count]} {
    puts "scan trace: FAIL $instance_count"
    exit 1
}
puts [format "scan trace: %d instances read in %.1f s" $instance_count \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $netlist_skipped] > 0} {
    foreach statement [lrange $netlist_skipped 0 4] {
        puts "scan trace: unread statement: [string range $statement 0 120]"
    }
    puts "scan trace: FAIL [llength $netlist_skipped] statements could not be read"
    exit 1
}

# Sort the sequential cells
set scan_flops {}
set plain_flops {}
set latches {}
foreach instance [lsort [array names cell]] {
    if {[cell_is_scan_flop $cell($instance)]} {
        lappend scan_flops $instance
    } elseif {[cell_is_plain_flop $cell($instance)]} {
        lappend plain_flops $instance
    } elseif {[cell_is_latch $cell($instance)]} {
        lappend latches $instance
    }
}
puts "scan trace: [llength $scan_flops] scan flops, [llength $plain_flops] flops without scan, [llength $latches] latches"
if {[llength $scan_flops] == 0} {
    puts "scan trace: FAIL the netlist holds no scan flop"
    exit 1
}
if {[llength $plain_flops] > 0} {
    fault "[llength $plain_flops] flops are not scan flops, for example [lrange $plain_flops 0 2]"
}

# Find the scan pads
set scan_in_net {}
set scan_out_pad {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [pad_of_port "fill_data\[$chain\]"]
    if {$pad eq "" || [pin_net $pad p2c] eq ""} {
        puts "scan trace: FAIL no input pad on fill_data\[$chain\]"
        exit 1
    }
    lappend scan_in_net [pin_net $pad p2c]
    set pad [pad_of_port "pat_data\[$chain\]"]
    if {$pad eq ""} {
        puts "scan trace: FAIL no output pad on pat_data\[$chain\]"
        exit 1
    }
    lappend scan_out_pad $pad
}
set scan_en_pad [pad_of_port scan_en]
set scan_en_net [pin_net $scan_en_pad p2c]

# Find the source of every scan flop's scan input and scan enable
array set predecessor {}
array set successor {}
array set inversions {}
array set lockups {}
array set chain_start {}
set enable_faults 0
foreach flop $scan_flops {
    lassign [trace_back_through_buffers [pin_net $flop SCE]] source
    if {$source ne $scan_en_net && $source ne "scan_en"} {
        incr enable_faults
        if {$enable_faults <= $max_report} {
            fault "SCE of $flop comes from $source, not from scan_en"
        }
    }

    set net [pin_net $flop SCD]
    set inverted 0
    set latch_count 0
    while 1 {
        lassign [trace_back_through_buffers $net] net flips
        incr inverted $flips
        if {[info exists driver($net)]} {
            lassign $driver($net) instance pin
            if {[cell_is_latch $cell($instance)]} {
                incr latch_count
                set net [pin_net $instance D]
                continue
            }
        }
        break
    }
    set inversions($flop) [expr {$inverted % 2}]
    set lockups($flop) $latch_count
    set chain [lsearch -exact $scan_in_net $net]
    if {$chain < 0} {
        set chain [lsearch -exact [list "fill_data\[0\]" "fill_data\[1\]" "fill_data\[2\]" "fill_data\[3\]"] $net]
    }
    if {$chain >= 0} {
        lappend chain_start($chain) $flop
        set predecessor($flop) "scan_in$chain"
        continue
    }
    if {![info exists driver($net)]} {
        fault "SCD of $flop comes from $net, which nothing drives"
        continue
    }
    lassign $driver($net) instance pin
    if {![cell_is_scan_flop $cell($instance)] || $pin ne "Q"} {
        fault "SCD of $flop comes from $pin of $instance ($cell($instance)), not from a scan flop or a scan input"
        continue
    }
    set predecessor($flop) $instance
    lappend successor($instance) $flop
}
if {$enable_faults > $max_report} {
    fault "[expr {$enable_faults - $max_report}] more scan flops have SCE away from scan_en"
}

# Walk each chain from its scan input
array set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    if {![info exists chain_start($chain)]} {
        fault "no scan flop takes fill_data\[$chain\]"
        lappend lengths 0
        set chain_flops($chain) {}
        continue
    }
    if {[llength $chain_start($chain)] > 1} {
        fault "fill_data\[$chain\] feeds [llength $chain_start($chain)] scan flops: [lrange $chain_start($chain) 0 3]"
    }
    set flop [lindex $chain_start($chain) 0]
    set invert 0
    set latch_count 0
    while 1 {
        if {[info exists on_chain($flop)]} {
            fault "chain $chain runs into $flop a second time"
            break
        }
        set on_chain($flop) $chain
        lappend members $flop
        set invert [expr {$invert ^ $inversions($flop)}]
        incr latch_count $lockups($flop)
        if {![info exists successor($flop)]} {
            break
        }
        if {[llength $successor($flop)] > 1} {
            fault "$flop feeds the scan input of [llength $successor($flop)] flops: $successor($flop)"
        }
        set flop [lindex $successor($flop) 0]
    }
    set chain_flops($chain) $members
    set chain_invert($chain) $invert
    set chain_latches($chain) $latch_count
    lappend lengths [llength $members]
    puts "scan trace: chain $chain has [llength $members] flops and $latch_count lockup latches, from [lindex $members 0] to [lindex $members end]"
}

# Check that the last flop of each chain reaches its own scan output
proc reaches {net target_pad depth_limit} {
    global loads cell
    set frontier [list $net]
    set seen [dict create $net 1]
    for {set depth 0} {$depth < $depth_limit && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach current $frontier {
            if {![info exists loads($current)]} {
                continue
            }
            foreach load $loads($current) {
                lassign $load instance pin
                if {$instance eq "assign"} {
                    set outputs [list $pin]
                } elseif {$instance eq $target_pad} {
                    return 1
                } elseif {[cell_is_sequential $cell($instance)]} {
                    continue
                } else {
                    set outputs {}
                    foreach out_pin {X Y} {
                        set out_net [pin_net $instance $out_pin]
                        if {$out_net ne ""} {
                            lappend outputs $out_net
                        }
                    }
                }
                foreach out_net $outputs {
                    if {![dict exists $seen $out_net]} {
                        dict set seen $out_net 1
                        lappend next $out_net
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[llength $chain_flops($chain)] == 0} {
        continue
    }
    set last [lindex $chain_flops($chain) end]
    set pad [lindex $scan_out_pad $chain]
    if {![reaches [pin_net $last Q] $pad 16]} {
        fault "chain $chain ends on $last, whose Q does not reach pat_data\[$chain\] through logic"
    }
}

# Every scan flop on one chain
set orphans {}
foreach flop $scan_flops {
    if {![info exists on_chain($flop)]} {
        lappend orphans $flop
    }
}
if {[llength $orphans] > 0} {
    fault "[llength $orphans] scan flops are on no chain, for example [lrange $orphans 0 4]"
}

# Chains balanced within one flop
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan trace: chain lengths $lengths"
if {$longest - $shortest > 1} {
    fault "chain lengths $lengths differ by [expr {$longest - $shortest}] flops, more than one"
}

# Write the chains and the testbench arguments
set report [open $out_dir/chains.txt w]
puts $report "# Scan chains traced from $netlist_path by scripts/scan_trace.tcl"
puts $report "# chain length lockup_latches inverted, then the flops from scan in to scan out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[llength $chain_flops($chain)] == 0} {
        puts $report "chain $chain 0 0 0"
        continue
    }
    puts $report "chain $chain [llength $chain_flops($chain)] $chain_latches($chain) $chain_invert($chain)"
    foreach flop $chain_flops($chain) {
        puts $report "  $flop"
    }
}
close $report
set arguments [open $out_dir/chains.args w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set invert [expr {[info exists chain_invert($chain)] ? $chain_invert($chain) : 0}]
    puts -nonewline $arguments "+length$chain=[lindex $lengths $chain] +invert$chain=$invert "
}
puts $arguments ""
close $arguments
puts "scan trace: wrote $out_dir/chains.txt"

if {[llength $faults] > 0} {
    puts "scan trace: FAIL, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}] in $netlist_path"
    exit 1
}
puts "scan trace: PASS [llength $scan_flops] scan flops on $chain_count chains of $shortest to $longest"
