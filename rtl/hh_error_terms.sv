// Six error-term memories, bank j holding term j at address {direction, point}.
module hh_error_terms (
    input  wire          clk,
    input  wire          test_mode,
    input  wire          engine_read,
    input  wire  [9:0]   engine_addr,
    output logic [383:0] engine_terms,
    input  wire          host_write,
    input  wire          host_read,
    input  wire  [9:0]   host_addr,
    input  wire  [2:0]   host_term,
    input  wire  [63:0]  host_wdata,
    output logic [63:0]  host_rdata,
    output logic         host_rvalid
);

    // REQUEST
    wire       host_access;
    wire [9:0] address;
    wire [5:0] bank_enable;
    wire [5:0] bank_write;

    // The engine wins a shared cycle. The host is let through only while no sweep runs.
    assign host_access = ~engine_read & (host_write | host_read);
    assign address = engine_read ? engine_addr : host_addr;

    for (genvar term = 0; term < 6; term++) begin : gen_select
        assign bank_enable[term] = engine_read | (host_access & (host_term == term));
        assign bank_write[term] = host_access & host_write & (host_term == term);
    end

    // BANKS
    wire [383:0] bank_data;

    hh_sram_1024x64 u_bank0 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[0]),
        .write_enable(bank_write[0]),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data[63:0])
    );

    hh_sram_1024x64 u_bank1 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[1]),
        .write_enable(bank_write[1]),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data[127:64])
    );

    hh_sram_1024x64 u_bank2 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[2]),
        .write_enable(bank_write[2]),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data[191:128])
    );

    hh_sram_1024x64 u_bank3 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[3]),
        .write_enable(bank_write[3]),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data[255:192])
    );

    hh_sram_1024x64 u_bank4 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[4]),
        .write_enable(bank_write[4]),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data[319:256])
    );

    hh_sram_1024x64 u_bank5 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[5]),
        .write_enable(bank_write[5]),
        .address(address),
        .write_data(host_wdata),
        .read_data(bank_data[383:320])
    );

    // Captured with no logic ahead, because the slow-corner access leaves little of the period. The row takes
    // the macro outputs only in the cycle after a read, since they hold through idle and write cycles.
    logic capture;

    always_ff @(posedge clk) begin
        capture <= engine_read | host_read;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            engine_terms <= bank_data;
        end
    end

    // HOST READ RETURN
    logic       host_read_stage;
    logic [2:0] host_term_stage;
    logic [2:0] host_term_return;

    always_ff @(posedge clk) begin
        host_read_stage <= host_read & ~engine_read;
        host_term_stage <= host_term;
        host_rvalid <= host_read_stage;
        host_term_return <= host_term_stage;
    end

    always_comb begin
        case (host_term_return)
            3'd0: host_rdata = engine_terms[63:0];
            3'd1: host_rdata = engine_terms[127:64];
            3'd2: host_rdata = engine_terms[191:128];
            3'd3: host_rdata = engine_terms[255:192];
            3'd4: host_rdata = engine_terms[319:256];
            default: host_rdata = engine_terms[383:320];
        endcase
    end

endmodule
