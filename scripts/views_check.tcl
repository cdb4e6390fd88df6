# Foothill-ATS hand-off view check

source flow/config.tcl
set views $::env(VIEWS_DIR)
set check_out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
file mkdir $check_out
set failures 0

proc pass {text} {
    puts "views: PASS  $text"
}

proc miss {text} {
    incr ::failures
    puts "views: FAIL  $text"
}

proc finish {} {
    if {$::failures > 0} {
        puts "views: $::step: FAIL, $::failures items"
        exit 1
    }
    puts "views: $::step: PASS"
    exit 0
}

# Model arcs that both timing sessions measure: clock-to-out as
# {clock edge output} and setup as {input clock}
set output_arcs {
    {clk_link rise pat_data[0]}
    {clk_link fall pat_data[0]}
    {clk_link rise pat_data[15]}
    {clk_link fall pat_valid}
    {clk_link rise pat_clk}
    {clk_link rise fill_req}
    {clk_link rise hnd_done}
    {spi_sclk rise spi_miso}
}
set setup_arcs {
    {hnd_start clk_core}
    {fill_data[0] clk_link}
    {fail_valid clk_link}
    {spi_mosi spi_sclk}
}

# Apply the same bare constraints on both sides. The model carries no OCV
# derate and no uncertainty, so neither side gets them.
proc constrain_ports {} {
    create_clock -name clk_core -period 8.474 [get_ports clk_core]
    create_clock -name clk_link -period 20.0 [get_ports clk_link]
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
    set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
    set_load 10.0 [all_outputs]
    foreach arc $::output_arcs {
        lassign $arc clock edge port
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
    foreach arc $::setup_arcs {
        lassign $arc port clock
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
}

# Measure each arc for rising and falling data, in ns
proc measure_arcs {} {
    set figures {}
    foreach arc $::output_arcs {
        lassign $arc clock edge port
        set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        foreach transition {rise fall} {
            set paths [find_timing_paths -${edge}_from [get_clocks $clock] -${transition}_to [get_ports $port] \
                -path_delay max -group_path_count 1]
            set key "$clock $edge -> $port $transition"
            if {[llength $paths] == 0} {
                dict set figures $key none
                continue
            }
            set last [lindex [get_property [lindex $paths 0] points] end]
            dict set figures $key [expr {[get_property $last arrival] - $edge_time}]
        }
    }
    foreach arc $::setup_arcs {
        lassign $arc port clock
        set period [get_property [get_clocks $clock] period]
        foreach transition {rise fall} {
            set paths [find_timing_paths -${transition}_from [get_ports $port] -path_delay max -group_path_count 1]
            set key "$port $transition setup $clock"
            if {[llength $paths] == 0} {
                dict set figures $key none
                continue
            }
            dict set figures $key [expr {$period - [get_property [lindex $paths 0] slack]}]
        }
    }
    return $figures
}

# Kit views of one corner
proc corner_liberty {corner} {
    set names {
        slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
        typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
        fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
    }
    lassign [dict get $names $corner] cell_suffix pad_suffix sram_suffix
    set files [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib \
        $::kit/sg13g2_io/lib/sg13g2_io_${corner}_${pad_suffix}.lib]
    foreach master $::sram_masters {
        lappend files $::kit/sg13g2_sram/lib/${master}_${corner}_${sram_suffix}.lib
    }
    return $files
}

# Read a Verilog module's port names, in order, from its header
proc module_ports {netlist module} {
    set handle [open $netlist]
    set text [read $handle 200000]
    close $handle
    if {![regexp "module $module \\((\[^;\]*)\\);" $text -> list]} {
        error "no module $module in $netlist"
    }
    return [lmap name [split $list ","] {string trim $name}]
}

# Read a Verilog module's port bits from its declarations
proc module_port_bits {netlist} {
    set handle [open $netlist]
    set text [read $handle 200000]
    close $handle
    set bits {}
    foreach {-> msb lsb name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $text] {
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return $bits
}

# Normalized digest of a netlist: blank space collapsed, comments dropped
proc netlist_digest {netlist} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    regsub -all -line {//.*$} $text {} text
    regsub -all {\s+} $text " " text
    set normal $::check_out/[file tail $netlist].normal
    set handle [open $normal w]
    puts -nonewline $handle [string trim $text]
    close $handle
    return [lindex [exec sha256sum $normal] 0]
}

if {$step eq "abstract"} {
    # Read the chip's abstract on the kit's technology LEF, and the netlist
    set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/$design.lef"}]
    puts "views: reading $lef and $views/$design.v"
    foreach file [concat $tech_lef $cell_lef $pad_lef $sram_lefs] {
        read_lef $file
    }
    read_lef $lef
    read_verilog $views/$design.v
    link_design $design
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    puts "views: linked $design from the netlist view, $instances instances"
    if {$instances == 0} {
        miss "the linked netlist has no instances"
    }

    # Find the abstract's macro
    set macro NULL
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $design]
        if {$found ne "NULL"} {
            set macro $found
        }
    }
    if {$macro eq "NULL"} {
        miss "the LEF has no macro $design"
        finish
    }
    puts "views: LEF macro $design, [expr {[$macro getWidth] / 1000.0}] x [expr {[$macro getHeight] / 1000.0}] um, [llength [$macro getMTerms]] pins"

    # Hold every port to a LEF pin of the same name and direction with a shape
    set unmatched {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pin [$macro findMTerm $name]
        if {$pin eq "NULL"} {
            lappend unmatched "$name (no LEF pin)"
        } elseif {[$pin getIoType] ne [$bterm getIoType]} {
            lappend unmatched "$name ([$bterm getIoType] in the netlist, [$pin getIoType] in the LEF)"
        } elseif {[llength [$pin getMPins]] == 0} {
            lappend unmatched "$name (LEF pin has no shape)"
        }
    }
    set ports [llength [$block getBTerms]]
    if {[llength $unmatched] == 0} {
        pass "$ports of $ports netlist ports are LEF pins of $design with the same direction"
    } else {
        miss "[llength $unmatched] of $ports netlist ports have no matching LEF pin: [lrange $unmatched 0 9]"
    }

    # Hold every LEF pin to a port of the netlist with supply pins
    set supply_ports [module_port_bits $views/${design}_pg.v]
    set extra {}
    foreach pin [$macro getMTerms] {
        if {[$pin getName] ni $supply_ports} {
            lappend extra [$pin getName]
        }
    }
    if {[llength $extra] == 0 && [llength $supply_ports] == [llength [$macro getMTerms]]} {
        pass "[llength $supply_ports] of [llength $supply_ports] ports of ${design}_pg.v are LEF pins, supplies included"
    } else {
        miss "LEF pins and ports of ${design}_pg.v differ: [llength [$macro getMTerms]] pins, [llength $supply_ports] ports, not ports: [lrange $extra 0 9]"
    }
    finish
}

if {$step eq "flat"} {
    # Time the final database with the view SPEF of this corner
    set corner $::env(VIEWS_CORNER)
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
    read_db $::env(VIEWS_ODB)
    read_spef $views/${design}_$corner.spef
    foreach port {test_mode scan_en bist_mode} {
        set_case_analysis 0 [get_ports $port]
    }
    constrain_ports
    set_propagated_clock [all_clocks]
    set figures [measure_arcs]
    set handle [open $check_out/arcs_${corner}_flat.txt w]
    dict for {key value} $figures {
        puts $handle [list $key $value]
        puts "views: flat $corner  $key  $value"
    }
    close $handle
    finish
}

if {$step eq "block"} {
    # Time the chip as one Liberty cell in a wrapper of its own
    set corner $::env(VIEWS_CORNER)
    # A model later than the layout, or a larger setup, is pessimistic and
    # may be so by 0.1 ns, because the model counts the delay of the tester's
    # driver on a clock pin twice (0.054 ns at the slow corner). An
    # optimistic difference fails beyond 0.02 ns, the largest that the
    # scalar setup values showed.
    set pessimism_ns 0.10
    set optimism_ns 0.02
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_liberty [lindex [corner_liberty $corner] 1]
    read_liberty $views/${design}_$corner.lib
    set wrapper $check_out/wrapper.v
    set ports [module_ports $views/$design.v $design]
    set handle [open $views/$design.v]
    set header [read $handle 200000]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
    set handle [open $wrapper w]
    puts $handle "module views_top ([join $ports {, }]);"
    foreach line $declarations {
        puts $handle $line
    }
    puts $handle " $design u_chip ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design views_top
    constrain_ports

    # Propagate the clocks, so that the model's clock tree arcs give the
    # insertion delay that its other arcs leave out
    set_propagated_clock [all_clocks]
    set figures [measure_arcs]

    # Compare with the flat figures of the same corner
    set handle [open $check_out/arcs_${corner}_flat.txt]
    set flat [read $handle]
    close $handle
    set worst 0.0
    foreach line [split [string trim $flat] "\n"] {
        lassign $line key flat_value
        set model_value [dict get $figures $key]
        if {$flat_value eq "none" && $model_value eq "none"} {
            puts "views: -     $corner  $key  no path in either"
            continue
        }
        # A model arc with no path in the layout is reported, not failed,
        # because it can only add pessimism
        if {$flat_value eq "none"} {
            puts "views: NOTE  $corner  $key  no path in the layout, model $model_value"
            continue
        }
        if {$model_value eq "none"} {
            miss "$corner  $key  flat $flat_value, no arc in the model"
            continue
        }
        set difference [expr {$model_value - $flat_value}]
        set worst [expr {max($worst, abs($difference))}]
        set text [format "%s  %s  flat %.3f, model %.3f, difference %+.3f ns" $corner $key $flat_value $model_value $difference]
        if {$difference <= $pessimism_ns && -$difference <= $optimism_ns} {
            pass $text
        } else {
            miss "$text, outside -$optimism_ns to +$pessimism_ns"
        }
    }
    puts [format "views: %s worst difference %.3f ns" $corner $worst]
    finish
}

if {$step eq "netlist"} {
    # Find the files that the sign-off configuration names
    set signoff_dir $::env(VIEWS_SIGNOFF)
    set handle [open signoff/$design.toml]
    set config [read $handle]
    close $handle
    regexp -line {^stage = "([^"]*)"} $config -> stage
    regexp -line {^odb = "([^"]*)"} $config -> odb_key
    regexp -line {^gds = "([^"]*)"} $config -> gds_key
    set odb_key [string map [list {$stage} $stage] $odb_key]
    set handle [open $signoff_dir/report.json]
    set report [read $handle]
    close $handle

    # Hold the database and the GDS to the ones that sign-off read
    foreach {key file} [list $odb_key $::env(VIEWS_ODB) $gds_key $views/$design.gds] {
        set digest [lindex [exec sha256sum $file] 0]
        if {![regexp "\"[string map {. \\.} $key]\": \"(\[0-9a-f\]+)\"" $report -> signed]} {
            miss "the sign-off report lists no input $key"
        } elseif {$digest eq $signed} {
            pass "$file has the SHA-256 of sign-off's $key ([string range $digest 0 11])"
        } else {
            miss "$file differs from sign-off's $key ([string range $digest 0 11] against [string range $signed 0 11])"
        }
    }

    # Find the netlist that the equivalence check read
    set handle [open $signoff_dir/netlist/final.log.cmd]
    set command [read $handle]
    close $handle
    if {![regexp {read_verilog "([^"]+)"} $command -> equiv_netlist]} {
        miss "no read_verilog in $signoff_dir/netlist/final.log.cmd"
        finish
    }
    puts "views: equivalence read $equiv_netlist"

    # Compare the netlist views with sign-off's netlists after normalizing
    set layout_dir [file dirname $equiv_netlist]
    foreach {view signed} [list $views/$design.v $equiv_netlist $views/${design}_pg.v $layout_dir/final.pg.v] {
        set view_digest [netlist_digest $view]
        set signed_digest [netlist_digest $signed]
        if {$view_digest eq $signed_digest} {
            pass "[file tail $view] equals $signed after normalizing ([string range $view_digest 0 11])"
        } else {
            miss "[file tail $view] differs from $signed after normalizing"
        }
    }

    # Count the database's instances that carry a signal pin
    read_db $::env(VIEWS_ODB)
    set logical 0
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set signal_pins 0
        foreach pin [[$inst getMaster] getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins > 0} {
            incr logical
        } else {
            incr physical
        }
    }
    set handle [open $views/$design.v]
    set instances [regexp -all -line {^\s+[A-Za-z_]\w*\s+\S+\s*\(\.} [read $handle]]
    close $handle
    if {$instances == $logical} {
        pass "$design.v holds $instances instances, the database's $logical with signal pins ($physical filler and other physical cells left out)"
    } else {
        miss "$design.v holds $instances instances against the database's $logical with signal pins"
    }

    # Report the sign-off verdicts that the netlist rests on
    foreach check {lvs equiv} {
        if {![regexp [format {"%s": \{\s*"status": "([a-z/]+)"} $check] $report -> status]} {
            miss "sign-off report has no $check status"
        } elseif {$status eq "pass"} {
            pass "sign-off $check passed on this database and GDS"
        } else {
            miss "sign-off $check is $status on this database and GDS"
        }
    }
    finish
}

error "unknown VIEWS_STEP $step"
