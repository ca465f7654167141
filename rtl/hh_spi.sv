// SPI slave in mode 0 that passes register requests to the core by a toggle handshake.
module hh_spi (
    input  wire         spi_clock,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output logic        spi_miso,
    input  wire         rst_n,           // pad, asynchronous
    input  wire         test_mode,
    input  wire         port_ready,      // clk domain, low while the core is not ready for frames

    // REQUEST TO THE CORE, HELD UNTIL THE NEXT ONE
    output logic        request_toggle,
    output logic        request_read,
    output logic [6:0]  request_address,
    output logic [31:0] request_data,

    // ANSWER FROM THE CORE
    input  wire         answer_toggle,
    input  wire  [31:0] answer_data
);

    // FRAME RESET
    // spi_sclk runs only inside a frame, so the frame logic is released by the fall of spi_cs_n and
    // not by a synchronizer on its own clock. port_ready can rise up to two clk cycles after a fall,
    // so a frame whose first rising edge finds the frame logic still in reset is held there until
    // spi_cs_n rises. Test mode puts both under the rst_n pin for scan.
    wire  frame_rst_n;
    wire  cs_rst_n;
    logic frame_refused;

    assign cs_rst_n = test_mode ? rst_n : ~spi_cs_n;
    assign frame_rst_n = test_mode ? rst_n : (port_ready & ~spi_cs_n & ~frame_refused);

    always_ff @(posedge spi_clock or negedge cs_rst_n) begin
        if (!cs_rst_n) begin
            frame_refused <= 1'b0;
        end else if (!frame_rst_n) begin
            frame_refused <= 1'b1;
        end
    end

    // ANSWER SYNCHRONIZER
    wire answer_synced;

    hh_sync u_answer_sync (
        .clk(spi_clock),
        .rst_n(rst_n),
        .data_in(answer_toggle),
        .data_out(answer_synced)
    );

    // FRAME LOGIC
    logic [5:0]  bit_count;              // rising edges so far, saturating
    logic [31:0] shift;
    logic [7:0]  command;
    wire  [5:0]  edge_number;
    wire  [31:0] shift_in;
    wire         answer_ready;

    assign edge_number = bit_count + 6'd1;
    assign shift_in = {shift[30:0], spi_mosi};
    assign answer_ready = (answer_synced == request_toggle);

    always_ff @(posedge spi_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            shift <= 32'd0;
            command <= 8'd0;
        end else begin
            if (bit_count != 6'd63) begin
                bit_count <= edge_number;
            end

            if (edge_number == 6'd8) begin
                command <= shift_in[7:0];
            end

            // Read data is loaded at the end of the dummy byte and leaves from bit 31. An answer that has not
            // arrived by then sends zeros, which the core's access time rules out.
            if (bit_count == 6'd15 && command[7]) begin
                shift <= answer_ready ? answer_data : 32'd0;
            end else begin
                shift <= shift_in;
            end
        end
    end

    // REQUESTS
    // A read is passed at the end of the command byte, a write with its 40th bit.
    wire read_now;
    wire write_now;

    assign read_now = (edge_number == 6'd8) & shift_in[7];
    assign write_now = (edge_number == 6'd40) & ~command[7];

    always_ff @(posedge spi_clock or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_read <= 1'b0;
            request_address <= 7'd0;
            request_data <= 32'd0;
        end else begin
            if (read_now) begin
                request_toggle <= ~request_toggle;
                request_read <= 1'b1;
                request_address <= shift_in[6:0];
            end else if (write_now) begin
                request_toggle <= ~request_toggle;
                request_read <= 1'b0;
                request_address <= command[6:0];
                request_data <= shift_in;
            end
        end
    end

    // MISO
    // Changes on the falling edge, and is low outside the 32 data bits of a read frame.
    wire data_phase;

    assign data_phase = command[7] & (bit_count >= 6'd16) & (bit_count <= 6'd47);

    always_ff @(negedge spi_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= data_phase & shift[31];
        end
    end

endmodule
