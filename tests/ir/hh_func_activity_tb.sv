`timescale 1ns/1ps

module hh_func_activity_tb;

    hh_tb bench ();

    // ACTIVITY DUMP
    // With +vcd the dump opens when the bench starts the sweep, so that the
    // register and table writes before it run untraced, and the run stops
    // once the sweep has ended, before the bench reads the trace back.
    // Windows are cut only while sweeping is high.
    string vcd_path;
    logic  sweeping = 1'b0;

    initial begin
        if ($value$plusargs("vcd=%s", vcd_path)) begin
            wait (bench.sweep_running);
            $dumpfile(vcd_path);
            $dumpvars;
            sweeping = 1'b1;
            wait (!bench.sweep_running);
            sweeping = 1'b0;
            #100.0;
            $display("SWEEP END at %0.3f ns", $realtime);
            $finish;
        end
    end

endmodule
