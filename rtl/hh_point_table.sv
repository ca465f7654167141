// Point table memory holding each point's dwell, threshold and direction mask.
module hh_point_table (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         engine_read,
    input  wire  [8:0]  engine_addr,
    output logic [31:0] engine_data,
    input  wire         host_write,
    input  wire         host_read,
    input  wire  [8:0]  host_addr,
    input  wire  [31:0] host_wdata,
    output logic [31:0] host_rdata,
    output logic        host_rvalid
);

    // REQUEST
    // The engine wins a shared cycle. The host is let through only while no sweep runs.
    wire       enable;
    wire       write;
    wire [8:0] address;

    assign enable = engine_read | host_write | host_read;
    assign write = ~engine_read & host_write;
    assign address = engine_read ? engine_addr : host_addr;

    wire [31:0] bank_data;

    hh_sram_512x32 u_bank (
        .clk(clk),
        .test_mode(test_mode),
        .enable(enable),
        .write_enable(write),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data)
    );

    // READ RETURN
    logic [31:0] capture;
    logic        host_read_stage;

    always_ff @(posedge clk) begin
        capture <= bank_data;
    end

    always_ff @(posedge clk) begin
        host_read_stage <= host_read & ~engine_read;
        host_rvalid <= host_read_stage;
    end

    assign engine_data = capture;
    assign host_rdata = capture;

endmodule
