# Foothill-ATS sizing repair on the fifth fix stage's routes
#
# The func session of the fix stages (flow/eco.tcl) once more on the fifth
# fix stage's routes, with its setup repair limited to sizing and pin
# swaps. A buffer that a fix stage adds has wires that the repair only
# estimates until the stage's own detailed route draws them: in run 066
# the second to fourth fix stages left new sg13g2_buf_1 buffers driving
# 0.24 to 0.56 pF on the summarizer's squaring paths and the BIST address
# (1.3 to 3.1 ns each), and setup on their extractions read -0.312,
# -0.991 and -1.134 ns where each stage's repair had read it positive.
# The fifth stage ended at -0.012 ns (u_param.squares_low[23]). Here the
# drivers that the extraction shows slow are strengthened in place
# (flow/drivers.tcl, as in every fix stage), and repair_timing may resize
# and swap pins but not buffer, clone or remove buffers, so that it makes
# no new net for setup. Slew, capacitance and hold are repaired as in the
# fix stages.
#
# The stage runs the fifth fix stage's sessions (ECO_STAGE=fix5, which
# leaves the clock tree as it is) in a build folder of its own, in which
# fix4 names the fifth fix stage's output and fix5 is the stage's own.

rename repair_timing fix_stage_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -skip_buffering -skip_gate_cloning -skip_buffer_removal
        puts "resize: setup repaired by sizing and pin swaps only"
    }
    fix_stage_repair_timing {*}$args
}

source flow/eco.tcl
