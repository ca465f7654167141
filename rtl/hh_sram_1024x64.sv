// Single-port 1024 x 64 SRAM macro with its BIST port tied off.
module hh_sram_1024x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [9:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // The macro stays idle in test modes, so its pin checks drop out of scan timing.
    wire memory_enable;
    wire memory_read;
    assign memory_enable = enable & ~test_mode;

    // The read enable is held low in idle cycles, where the macro's clock then draws no internal power.
    assign memory_read = memory_enable & ~write_enable;

    // An enabled cycle without write_enable is a read, and a write leaves read_data unchanged.
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(memory_read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
