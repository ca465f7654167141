// Sixteen-entry asynchronous FIFO with Gray pointers and a two-sided reset handshake.
module hh_async_fifo #(
    parameter int WIDTH = 14
) (
    input  wire              scan_en,

    // WRITE SIDE
    input  wire              write_clk,
    input  wire              write_rst_n,
    input  wire              write_request,
    input  wire  [WIDTH-1:0] write_data,
    input  wire              set_full,       // any FIFO of the sample set is full
    output wire              full,

    // READ SIDE
    input  wire              read_clk,
    input  wire              read_rst_n,
    input  wire              read_hold,      // synchronous reset of the read side
    input  wire              read_pop,
    output wire  [WIDTH-1:0] read_data,
    output wire              read_valid,
    output wire              write_running,
    output wire              overflow        // read_clk pulse per lost sample
);

    localparam int DEPTH = 16;

    // WRITE POINTER
    logic [4:0] write_binary;
    logic [4:0] write_gray;
    logic       write_ready;
    logic       overflow_toggle;
    wire  [4:0] read_gray_synced;
    wire  [4:0] write_binary_next;
    wire        write;
    wire        lost;

    // Every FIFO of a set drops the same sample, so the four receivers stay aligned.
    assign write = write_request & write_ready & ~set_full;
    assign lost = write_request & write_ready & set_full;
    assign write_binary_next = write_binary + 5'd1;
    assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});

    // Writes start on the cycle after write_ready rises, so the read side sees the flag with the pointer at zero.
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            write_ready <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            write_ready <= 1'b1;
            if (write) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end
            if (lost) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // STORAGE
    // Each entry has its own clock gate in place of a hold mux on every bit.
    wire [WIDTH-1:0] entries [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic [WIDTH-1:0] word;
        wire              entry_write;
        wire              entry_clk;

        assign entry_write = write & (write_binary[3:0] == entry);

        hh_clock_gate u_gate (
            .clk(write_clk),
            .enable(entry_write),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        assign entries[entry] = word;
    end

    // CROSSINGS
    logic [4:0] read_gray;
    wire  [4:0] write_gray_synced;
    wire        overflow_toggle_synced;

    hh_sync #(
        .WIDTH(5)
    ) u_read_pointer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .data_in(read_gray),
        .data_out(read_gray_synced)
    );

    hh_sync #(
        .WIDTH(5)
    ) u_write_pointer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .data_in(write_gray),
        .data_out(write_gray_synced)
    );

    hh_sync u_ready_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .data_in(write_ready),
        .data_out(write_running)
    );

    hh_sync u_overflow_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .data_in(overflow_toggle),
        .data_out(overflow_toggle_synced)
    );

    // READ POINTER
    logic [4:0] read_binary;
    logic       overflow_seen;
    wire  [4:0] read_binary_next;

    assign read_binary_next = read_binary + 5'd1;
    assign read_valid = (read_gray != write_gray_synced) & ~read_hold;

    // The write-side reset clears overflow_toggle, so the edge it makes is absorbed while the read side is held.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
            overflow_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow_toggle_synced;
            if (read_hold) begin
                read_binary <= 5'd0;
                read_gray <= 5'd0;
            end else if (read_pop & read_valid) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
            end
        end
    end

    assign overflow = (overflow_toggle_synced ^ overflow_seen) & ~read_hold;

    // Words are read without a register. They are stable whenever read_valid shows them.
    assign read_data = entries[read_binary[3:0]];

endmodule
