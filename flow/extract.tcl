# Foothill-ATS extraction of a stage database restored from its archive
#
# A repair stage reads the database of the stage before it and the SPEF of
# each corner that its routing session wrote after write_db. A stage
# database restored from its archive (scripts/stage_archive.sh) comes
# without its SPEF, which this session writes again from the database:
# EXTRACT_DIR names the stage's folder, and the files are written where
# the routing session writes them.

source flow/config.tcl
source flow/parasitics.tcl

if {![info exists ::env(EXTRACT_DIR)]} {
    error "EXTRACT_DIR must name the stage folder that holds $design.odb"
}
set dir $::env(EXTRACT_DIR)

# Load both corners, since the SPEF of each is read back at its corner
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set pad_lib(fast) $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set sram_lib(fast) {}
foreach master $sram_masters {
    lappend sram_lib(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $pad_lib($corner)
    foreach lib $sram_lib($corner) {
        read_liberty -corner $corner $lib
    }
}

read_db $dir/$design.odb
extract_corners $dir/$design
puts "extract: wrote $dir/$design.spef and the SPEF of each corner"
