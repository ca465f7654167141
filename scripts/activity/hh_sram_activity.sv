// Cycle counts of one SRAM wrapper over a bench run, printed at the end.
module hh_sram_activity (
    input wire clk,
    input wire test_mode,
    input wire enable,
    input wire write_enable
);

    longint unsigned cycles;
    longint unsigned enabled;
    longint unsigned writes;

    initial begin
        cycles = 0;
        enabled = 0;
        writes = 0;
    end

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable && !test_mode) begin
            enabled <= enabled + 1;
            if (write_enable)
                writes <= writes + 1;
        end
    end

    final begin
        $display("SRAM ACTIVITY %m cycles %0d enabled %0d reads %0d writes %0d", cycles, enabled, enabled - writes,
            writes);
    end

endmodule

bind hh_sram_1024x64 hh_sram_activity u_activity (
    .clk(clk),
    .test_mode(test_mode),
    .enable(enable),
    .write_enable(write_enable)
);

bind hh_sram_512x32 hh_sram_activity u_activity (
    .clk(clk),
    .test_mode(test_mode),
    .enable(enable),
    .write_enable(write_enable)
);

// Dump of the chip's signals when the run is given +saif=FILE.
module hh_workload_dump;

    string file;

    initial begin
        if ($value$plusargs("saif=%s", file)) begin
            $dumpfile(file);
            $dumpvars(0, hh_tb.dut);
        end
    end

endmodule

bind hammerhead hh_workload_dump u_workload_dump ();
