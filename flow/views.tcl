# Foothill-ATS hand-off views

source flow/config.tcl
source flow/checks.tcl
set out $build_dir/views
file mkdir $out

# One corner a session, since with several corners loaded a timing model
# takes the slow corner's delays for the fast one too
set corner $::env(VIEW_CORNER)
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

# Read the final design with its extracted wires
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build_dir/eco/$design.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib
puts "views: wrote $out/${design}_${corner}.lib"

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef $out/$design.lef
    write_sdc $out/$design.sdc
    file copy -force $build_dir/final/$design.v $out/$design.v
    file copy -force $build_dir/final/$design.gds $out/$design.gds
    file copy -force $build_dir/eco/$design.spef $out/$design.spef
    puts "views: wrote $out/$design.lef, .sdc, .v, .gds and .spef"
}
