// Trace memories, bank 0 holding slots 0 and 2 and bank 1 slots 1 and 3 at address {point, slot[1]}.
module hh_trace (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         write_en,
    input  wire  [8:0]  write_point,
    input  wire         write_dir,
    input  wire  [63:0] write_first,
    input  wire  [63:0] write_second,
    input  wire         read_en,
    input  wire  [10:0] read_addr,
    output logic [63:0] read_data,
    output logic        read_valid
);

    // READ REQUEST
    // A read that meets a write waits one cycle. Writes are a dwell apart, so it never waits longer.
    logic        read_waiting;
    logic [10:0] waiting_addr;
    wire         read_request;
    wire  [10:0] request_addr;
    wire         read_issue;

    assign read_request = read_en | read_waiting;
    assign request_addr = read_waiting ? waiting_addr : read_addr;
    assign read_issue = read_request & ~write_en;

    always_ff @(posedge clk) begin
        read_waiting <= read_request & write_en;
    end

    always_ff @(posedge clk) begin
        if (read_en) begin
            waiting_addr <= read_addr;
        end
    end

    // BANKS
    wire [9:0]  address;
    wire [1:0]  bank_enable;
    wire [63:0] first_data;
    wire [63:0] second_data;

    assign address = write_en ? {write_point, write_dir} : {request_addr[10:2], request_addr[1]};
    assign bank_enable[0] = write_en | (read_issue & ~request_addr[0]);
    assign bank_enable[1] = write_en | (read_issue & request_addr[0]);

    hh_sram_1024x64 u_bank0 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[0]),
        .write_enable(write_en),
        .address(address),
        .write_data(write_first),
        .read_data(first_data)
    );

    hh_sram_1024x64 u_bank1 (
        .clk(clk),
        .test_mode(test_mode),
        .enable(bank_enable[1]),
        .write_enable(write_en),
        .address(address),
        .write_data(write_second),
        .read_data(second_data)
    );

    // READ RETURN
    logic [63:0] first_capture;
    logic [63:0] second_capture;
    logic        read_stage;
    logic        bank_stage;
    logic        bank_return;

    // The macro outputs hold through idle and write cycles, so the capture
    // row takes them only in the cycle after a read.
    always_ff @(posedge clk) begin
        if (read_stage) begin
            first_capture <= first_data;
            second_capture <= second_data;
        end
    end

    always_ff @(posedge clk) begin
        read_stage <= read_issue;
        bank_stage <= request_addr[0];
        read_valid <= read_stage;
        bank_return <= bank_stage;
    end

    assign read_data = bank_return ? second_capture : first_capture;

endmodule
