# Foothill-ATS hand-off views

source flow/config.tcl
source flow/checks.tcl
source flow/parasitics.tcl
set out $build_dir/views
file mkdir $out

# One corner a session, since with several corners loaded a timing model
# takes the slow corner's delays for the fast one too
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner_names {
    slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
    fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_suffix pad_suffix sram_suffix
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_${corner}_${pad_suffix}.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_${corner}_${sram_suffix}.lib
}

# Read the final design and the constraints of this mode
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# Write the constraints as read, one file a mode
if {$corner eq "slow"} {
    write_sdc $out/${design}_$mode.sdc
    puts "views: wrote $out/${design}_$mode.sdc"
}
if {$mode ne "func"} {
    exit
}

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef $out/$design.lef
    exec cp --dereference $build_dir/final/$design.gds $out/$design.gds

    # Leave out the cells with no signal pin (fillers), as sign-off's netlist does
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach pin [$master getMTerms] {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v
    puts "views: wrote $out/$design.lef, .gds, .v and _pg.v"

    # Extract the final wires and write a SPEF for each corner, nominal at typ
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $out/${design}_typ.spef
    dict for {name scale} $corner_capacitance {
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $out/${design}_$name.spef
    }
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    puts "views: wrote the SPEF of the slow, typ and fast corners"
}
read_spef $out/${design}_$corner.spef

# Time pat_clk as a plain output of clk_link for the model. As a generated
# clock on its own port it gets an arc from itself, and the integrator loses
# the clk_link to pat_clk delay.
delete_generated_clock [get_clocks pat_clk]
set_output_delay 0.0 -clock clk_link [get_ports pat_clk]

# Write the timing model of this corner
write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib
puts "views: wrote $out/${design}_${corner}.lib"
