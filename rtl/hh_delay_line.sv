// Gated chain of delay cells that offsets a shift group clock.
module hh_delay_line (
    input  wire clk_in,
    input  wire enable,
    output wire clk_out
);

    // Fourteen cells give 3.40 ns at the fast corner (1.32 V, -40 C) and 7.81 ns at the slow corner
    // (1.08 V, 125 C) for a rising edge, from the Liberty tables without wire load. Thirteen would leave
    // no room for the 5% early derate against the 3 ns minimum.
    localparam int STAGES = 14;

    wire [STAGES:0] tap;

    // Input gate keeps the line quiet outside shift. enable changes only while clk_in is low.
    sg13g2_and2_1 u_gate (
        .A(clk_in),
        .B(enable),
        .X(tap[0])
    );

    // DELAY CELLS
    for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
        sg13g2_dlygate4sd3_1 u_cell (
            .A(tap[stage]),
            .X(tap[stage + 1])
        );
    end

    assign clk_out = tap[STAGES];

endmodule
