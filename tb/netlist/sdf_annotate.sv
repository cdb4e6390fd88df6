// SDF annotation for Icarus netlist runs

`timescale 1ns / 1ps

// Compile this module as a second root beside the testbench, with
// SDF_SCOPE set to the testbench's ats_chip instance.
module ats_sdf_annotate;

    string sdf_file = "";

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $display("sdf: annotating %s", sdf_file);
            $sdf_annotate(sdf_file, `SDF_SCOPE);
        end else begin
            $display("sdf: no +sdf= given, so the run has zero delays");
        end
    end

endmodule
