`timescale 1ns/10ps

// The kit Liberty gives this clock gate as a state table, which the Liberty
// reader cannot turn into a model.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// The delay cell keeps its fast-corner delay, so that the shift groups run
// 3.5 ns and 7 ns behind group 0 as on silicon at that corner. Every other
// cell has none.
module sg13g2_dlygate4sd3_1 (
    input  wire A,
    output wire X
);

    assign #0.25 X = A;

endmodule

// The bond pad stub only reads its pin, so that Verilator does not take it
// for a second driver of the chip's inputs.
module bondpad_70x70 (
    input wire pad
);

endmodule
