# Gate netlist reading for the scan and reset checks

# Only flat netlists from Yosys or OpenROAD are read. A bus on a pin (the
# SRAM ports) is kept as text and never traced.

set netlist_output_pins {Q Q_N X Y GCLK L_HI L_LO p2c}

# Strip the escape of an identifier
proc netlist_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Read the netlist into the global arrays
#   cell(INST)      cell name
#   pins(INST)      dict of pin to net
#   driver(NET)     {INST PIN}, or {assign SOURCE}
#   loads(NET)      list of {INST PIN}
proc netlist_read {path} {
    global cell pins driver loads netlist_output_pins netlist_skipped
    if {![file readable $path]} {
        error "netlist $path cannot be read"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle

    # Drop comments and attributes
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all {//[^\n]*} $text {} text

    array unset cell
    array unset pins
    array unset driver
    array unset loads
    set netlist_skipped {}
    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        set keyword [lindex [regexp -inline {^\S+} $statement] 0]
        switch -- $keyword {
            module {
                incr modules
                continue
            }
            input - output - inout - wire - endmodule - supply0 - supply1 - tri {
                continue
            }
            assign {
                if {![regexp {^assign\s+(\S+(?:\s+)?)\s*=\s*(\S+(?:\s+)?)$} $statement -> target source]} {
                    lappend netlist_skipped $statement
                    continue
                }
                set driver([netlist_name $target]) [list assign [netlist_name $source]]
                lappend loads([netlist_name $source]) [list assign [netlist_name $target]]
                continue
            }
        }
        if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell_name instance body]} {
            if {[string match "endmodule*" $statement]} {
                continue
            }
            lappend netlist_skipped $statement
            continue
        }
        set instance [netlist_name $instance]
        set cell($instance) $cell_name
        set connections [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
            if {[string index $net 0] ne "\{"} {
                set net [netlist_name $net]
            }
            dict set connections $pin $net
            if {$net eq "" || [string index $net 0] eq "\{"} {
                continue
            }
            if {$pin in $netlist_output_pins || ($pin eq "pad" && [string match "sg13g2_IOPad*Out*" $cell_name])} {
                set driver($net) [list $instance $pin]
            } else {
                lappend loads($net) [list $instance $pin]
            }
        }
        set pins($instance) $connections
    }
    if {$modules != 1} {
        error "netlist $path holds $modules modules, where one flat module is expected"
    }
    return [array size cell]
}

# Cell classes
proc cell_is_scan_flop {name} {
    return [regexp {^sg13g2_sdf} $name]
}

proc cell_is_plain_flop {name} {
    return [regexp {^sg13g2_df} $name]
}

proc cell_is_latch {name} {
    return [regexp {^sg13g2_dl[hl]} $name]
}

proc cell_is_buffer {name} {
    return [regexp {^sg13g2_(buf_|dlygate|buf16|buf8)} $name]
}

proc cell_is_inverter {name} {
    return [regexp {^sg13g2_inv_} $name]
}

proc cell_is_sequential {name} {
    return [regexp {^(sg13g2_(sdf|df|dl[hl]|lgcp|slgcp|IOPad)|RM_IHPSG13)} $name]
}

proc pin_net {instance pin} {
    global pins
    if {![dict exists $pins($instance) $pin]} {
        return ""
    }
    return [dict get $pins($instance) $pin]
}

# The instance of a pad cell whose pad pin is on a port
proc pad_of_port {port} {
    global loads driver
    if {[info exists driver($port)]} {
        return [lindex $driver($port) 0]
    }
    if {[info exists loads($port)]} {
        foreach load $loads($port) {
            if {[lindex $load 1] eq "pad"} {
                return [lindex $load 0]
            }
        }
    }
    return ""
}

# Follow a net back through buffers, inverters and assigns. Returns
# {NET INVERSIONS STEPS}, where NET is the first net whose driver is none of
# those, or a constant.
proc trace_back_through_buffers {net} {
    global driver cell
    set inversions 0
    set steps 0
    while {[info exists driver($net)] && $steps < 200} {
        lassign $driver($net) instance pin
        if {$instance eq "assign"} {
            set net $pin
        } elseif {[cell_is_buffer $cell($instance)]} {
            set net [pin_net $instance A]
        } elseif {[cell_is_inverter $cell($instance)]} {
            set net [pin_net $instance A]
            incr inversions
        } else {
            break
        }
        incr steps
    }
    return [list $net $inversions $steps]
}

# Replace the net on one pin of one instance in the netlist text
proc netlist_set_pin {text_name instance pin net} {
    upvar 1 $text_name text
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $instance]} {
        set token $instance
    } else {
        set token "\\$instance "
    }
    set pattern "\\s[regsub -all {[][\\.^$*+?(){}|]} $token {\\\0}]\\s*\\("
    if {![regexp -indices $pattern $text where]} {
        error "instance $instance not found in the netlist text"
    }
    set start [lindex $where 1]
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    if {![regexp -indices "\\.$pin\\s*\\(\[^()\]*\\)" $statement pin_where]} {
        error "pin $pin of $instance not found in the netlist text"
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $net] || [regexp {^\d+'[bh][01]+$} $net]} {
        set net_token $net
    } else {
        set net_token "\\$net "
    }
    set first [expr {$start + [lindex $pin_where 0]}]
    set last [expr {$start + [lindex $pin_where 1]}]
    set text [string replace $text $first $last ".$pin\($net_token\)"]
}

# Read the chains that scan_trace.tcl wrote, as a list of flop lists
proc chains_read {path} {
    set chains {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain\s+\d+} $line]} {
            lappend chains {}
        } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
            lset chains end [concat [lindex $chains end] [list $flop]]
        }
    }
    close $handle
    return $chains
}

# Read and write a netlist as text
proc text_read {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc text_write {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}
