// Host registers in the core clock, served to the SPI port by a toggle handshake.
module hh_regs (
    input  wire         clk,
    input  wire         rst_n,

    // SPI PORT
    input  wire         spi_cs_n,             // pad, asynchronous
    output logic        port_ready,
    input  wire         request_toggle,       // spi_clock domain
    input  wire         request_read,         // held with request_toggle
    input  wire  [6:0]  request_address,
    input  wire  [31:0] request_data,
    output logic        answer_toggle,
    output logic [31:0] answer_data,

    // SWEEP CONTROL
    output logic        engine_reset,
    output logic        start,
    output logic        stop,
    output logic [2:0]  if_index,
    output logic [7:0]  settle_limit,
    output logic [15:0] lock_timeout,
    output logic [8:0]  first_point,
    output logic [8:0]  last_point,
    input  wire         sequencer_busy,
    input  wire  [8:0]  current_point,
    input  wire         current_dir,

    // EVENTS AND FIGURES
    input  wire         ev_settle_limit,
    input  wire         ev_lock_lost_settle,
    input  wire         ev_lock_lost_dwell,
    input  wire         ev_lock_timeout,
    input  wire         ev_adc_reset_point,
    input  wire         ev_correction_flag,
    input  wire         ev_sweep_done,
    input  wire         fifo_overflow,
    input  wire  [7:0]  settle_latency,
    input  wire         settle_latency_valid,
    input  wire         dwell_last,
    input  wire         flag_result,
    input  wire         trace_write,
    output wire         busy,
    output logic        irq,

    // ADC RESET HANDSHAKE
    output logic        adc_soft_reset,
    output logic        read_hold,
    output logic        adc_reset_active,
    input  wire  [3:0]  write_running,

    // MEMORY HOST PORTS
    output logic        table_write,
    output logic        table_read,
    output wire  [8:0]  table_addr,
    output wire  [31:0] table_wdata,
    input  wire  [31:0] table_rdata,
    input  wire         table_rvalid,
    output logic        term_write,
    output logic        term_read,
    output wire  [9:0]  term_addr,
    output wire  [2:0]  term_index,
    output wire  [63:0] term_wdata,
    input  wire  [63:0] term_rdata,
    input  wire         term_rvalid,
    output logic        trace_read,
    output wire  [10:0] trace_addr,
    input  wire  [63:0] trace_rdata,
    input  wire         trace_rvalid
);

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
    localparam logic [6:0] ADDRESS_SWEEP = 7'h02;
    localparam logic [6:0] ADDRESS_COMMAND = 7'h03;
    localparam logic [6:0] ADDRESS_STATUS = 7'h04;
    localparam logic [6:0] ADDRESS_EVENTS = 7'h05;
    localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h06;
    localparam logic [6:0] ADDRESS_LOST = 7'h07;
    localparam logic [6:0] ADDRESS_LATENCY = 7'h08;
    localparam logic [6:0] ADDRESS_TABLE_ADDR = 7'h10;
    localparam logic [6:0] ADDRESS_TABLE_DATA = 7'h11;
    localparam logic [6:0] ADDRESS_TERM_ADDR = 7'h12;
    localparam logic [6:0] ADDRESS_TERM_DATA_HI = 7'h13;
    localparam logic [6:0] ADDRESS_TERM_DATA_LO = 7'h14;
    localparam logic [6:0] ADDRESS_TRACE_ADDR = 7'h15;
    localparam logic [6:0] ADDRESS_TRACE_DATA_LO = 7'h16;
    localparam logic [6:0] ADDRESS_TRACE_DATA_HI = 7'h17;

    // PORT READY
    // Frames are accepted from about 170 ns after reset, and only once spi_cs_n has been seen high,
    // so a frame already running when reset ends is ignored as a whole.
    wire       cs_synced;
    logic [3:0] ready_count;

    hh_sync u_cs_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(spi_cs_n),
        .data_out(cs_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 4'd0;
            port_ready <= 1'b0;
        end else begin
            if (ready_count != 4'd15) begin
                ready_count <= ready_count + 4'd1;
            end
            if (ready_count == 4'd15 && cs_synced) begin
                port_ready <= 1'b1;
            end
        end
    end

    // REQUEST DETECTION
    wire  request_synced;
    logic request_seen;

    hh_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(request_toggle),
        .data_out(request_synced)
    );

    typedef enum logic [1:0] {
        IDLE,
        WAIT_TABLE,
        WAIT_TERM,
        WAIT_TRACE
    } access_state_t;

    access_state_t state;
    wire           take;
    wire           host_write;
    wire           host_read;

    // The held request is stable once its toggle has passed the synchronizer.
    assign take = (request_synced != request_seen) & (state == IDLE);
    assign host_write = take & ~request_read;
    assign host_read = take & request_read;

    // REGISTERS
    logic [10:0] events;                  // bit 10 is EVENTS bit 16
    logic [10:0] irq_enable;
    logic [15:0] lost;
    logic [7:0]  settle_worst;
    logic [7:0]  write_worst;
    logic [8:0]  table_address;
    logic [12:0] term_address;
    logic [31:0] term_high;
    logic [10:0] trace_address;
    logic [31:0] trace_high;

    // ACCESS DECODE
    wire write_config;
    wire write_sweep;
    wire write_command;
    wire write_events;
    wire write_irq_enable;
    wire write_lost;
    wire write_latency;
    wire write_table_addr;
    wire write_table_data;
    wire write_term_addr;
    wire write_term_high;
    wire write_term_data;
    wire write_trace_addr;
    wire read_table_data;
    wire read_term_data;
    wire read_trace_data;
    wire term_exists;
    wire dwell_valid;
    wire refused_access;
    wire refused_dwell;
    wire refused_config;

    assign write_config = host_write & (request_address == ADDRESS_CONFIG);
    assign write_sweep = host_write & (request_address == ADDRESS_SWEEP);
    assign write_command = host_write & (request_address == ADDRESS_COMMAND);
    assign write_events = host_write & (request_address == ADDRESS_EVENTS);
    assign write_irq_enable = host_write & (request_address == ADDRESS_IRQ_ENABLE);
    assign write_lost = host_write & (request_address == ADDRESS_LOST);
    assign write_latency = host_write & (request_address == ADDRESS_LATENCY);
    assign write_table_addr = host_write & (request_address == ADDRESS_TABLE_ADDR);
    assign write_table_data = host_write & (request_address == ADDRESS_TABLE_DATA);
    assign write_term_addr = host_write & (request_address == ADDRESS_TERM_ADDR);
    assign write_term_high = host_write & (request_address == ADDRESS_TERM_DATA_HI);
    assign write_term_data = host_write & (request_address == ADDRESS_TERM_DATA_LO);
    assign write_trace_addr = host_write & (request_address == ADDRESS_TRACE_ADDR);
    assign read_table_data = host_read & (request_address == ADDRESS_TABLE_DATA);
    assign read_term_data = host_read & (request_address == ADDRESS_TERM_DATA_LO);
    assign read_trace_data = host_read & (request_address == ADDRESS_TRACE_DATA_LO);

    // Term indices 6 and 7 select no memory. Such an access stores nothing and reads zero.
    assign term_exists = (term_address[12:10] <= 3'd5);
    assign dwell_valid = (request_data[15:0] >= 16'd32) & (request_data[3:0] == 4'd0);

    assign refused_access = busy & (write_config | write_sweep | write_table_data | write_term_data | read_table_data | read_term_data);
    assign refused_dwell = ~busy & write_table_data & ~dwell_valid;
    assign refused_config = ~busy & write_config & (request_data[2:0] == 3'd0);

    // READ MUX
    logic [31:0] register_value;

    always_comb begin
        case (request_address)
            ADDRESS_ID: register_value = 32'h4848_0001;
            ADDRESS_CONFIG: register_value = {lock_timeout, settle_limit, 5'd0, if_index};
            ADDRESS_SWEEP: register_value = {7'd0, last_point, 7'd0, first_point};
            ADDRESS_STATUS: register_value = {6'd0, current_dir, current_point, 14'd0, adc_reset_active, busy};
            ADDRESS_EVENTS: register_value = {15'd0, events[10], 6'd0, events[9:0]};
            ADDRESS_IRQ_ENABLE: register_value = {15'd0, irq_enable[10], 6'd0, irq_enable[9:0]};
            ADDRESS_LOST: register_value = {16'd0, lost};
            ADDRESS_LATENCY: register_value = {16'd0, write_worst, settle_worst};
            ADDRESS_TABLE_ADDR: register_value = {23'd0, table_address};
            ADDRESS_TERM_ADDR: register_value = {19'd0, term_address};
            ADDRESS_TERM_DATA_HI: register_value = term_high;
            ADDRESS_TRACE_ADDR: register_value = {21'd0, trace_address};
            ADDRESS_TRACE_DATA_HI: register_value = trace_high;
            default: register_value = 32'd0;
        endcase
    end

    // ACCESS SEQUENCE
    // Memory reads wait for their data. Every other access is answered in the cycle it is taken.
    wire table_fetch;
    wire term_fetch;

    assign table_fetch = read_table_data & ~busy;
    assign term_fetch = read_term_data & ~busy & term_exists;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            request_seen <= 1'b0;
            answer_toggle <= 1'b0;
            answer_data <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        request_seen <= request_synced;
                        if (table_fetch) begin
                            state <= WAIT_TABLE;
                        end else if (term_fetch) begin
                            state <= WAIT_TERM;
                        end else if (read_trace_data) begin
                            state <= WAIT_TRACE;
                        end else begin
                            answer_toggle <= ~answer_toggle;
                            if (request_read) begin
                                answer_data <= register_value;
                            end
                        end
                    end
                end
                WAIT_TABLE: begin
                    if (table_rvalid) begin
                        state <= IDLE;
                        answer_toggle <= ~answer_toggle;
                        answer_data <= table_rdata;
                    end
                end
                WAIT_TERM: begin
                    if (term_rvalid) begin
                        state <= IDLE;
                        answer_toggle <= ~answer_toggle;
                        answer_data <= term_rdata[31:0];
                    end
                end
                default: begin
                    if (trace_rvalid) begin
                        state <= IDLE;
                        answer_toggle <= ~answer_toggle;
                        answer_data <= trace_rdata[31:0];
                    end
                end
            endcase
        end
    end

    // MEMORY REQUESTS
    // Write data is registered here, so the macro pins see only core-clock flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_read <= 1'b0;
            term_write <= 1'b0;
            term_read <= 1'b0;
            trace_read <= 1'b0;
        end else begin
            table_write <= write_table_data & ~busy & dwell_valid;
            table_read <= table_fetch;
            term_write <= write_term_data & ~busy & term_exists;
            term_read <= term_fetch;
            trace_read <= read_trace_data;
        end
    end

    logic [31:0] write_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 32'd0;
        end else if (write_table_data | write_term_data) begin
            write_word <= request_data;
        end
    end

    assign table_addr = table_address;
    assign term_addr = term_address[9:0];
    assign term_index = term_address[12:10];
    assign table_wdata = write_word;
    assign term_wdata = {term_high, write_word};
    assign trace_addr = trace_address;

    // ADDRESSES AND STAGING
    // Table and trace addresses step once their access has reached the memory.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_address <= 9'd0;
            term_address <= 13'd0;
            term_high <= 32'd0;
            trace_address <= 11'd0;
            trace_high <= 32'd0;
        end else begin
            if (write_table_addr) begin
                table_address <= request_data[8:0];
            end else if (table_write | (state == WAIT_TABLE && table_rvalid)) begin
                table_address <= table_address + 9'd1;
            end

            if (write_term_addr) begin
                term_address <= request_data[12:0];
            end

            if (write_term_high) begin
                term_high <= request_data;
            end else if (state == WAIT_TERM && term_rvalid) begin
                term_high <= term_rdata[63:32];
            end

            if (write_trace_addr) begin
                trace_address <= request_data[10:0];
            end else if (state == WAIT_TRACE && trace_rvalid) begin
                trace_address <= trace_address + 11'd1;
            end

            if (state == WAIT_TRACE && trace_rvalid) begin
                trace_high <= trace_rdata[63:32];
            end
        end
    end

    // CONFIGURATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if_index <= 3'd1;
            settle_limit <= 8'd16;
            lock_timeout <= 16'hFFFF;
            first_point <= 9'd0;
            last_point <= 9'd511;
            irq_enable <= 11'd0;
        end else begin
            if (write_config & ~busy & ~refused_config) begin
                if_index <= request_data[2:0];
                settle_limit <= request_data[15:8];
                lock_timeout <= request_data[31:16];
            end

            if (write_sweep & ~busy) begin
                first_point <= request_data[8:0];
                last_point <= request_data[24:16];
            end

            if (write_irq_enable) begin
                irq_enable <= {request_data[16], request_data[9:0]};
            end
        end
    end

    // COMMANDS
    // Start is held back while a finished sweep still has directions to write.
    logic       sweep_finishing;
    // One command bit acts per cycle, in the order ADC reset, engine reset, stop, start.
    logic [2:0] command_pending;          // engine reset, stop, start
    wire  [2:0] command_issue;

    assign command_issue[2] = command_pending[2];
    assign command_issue[1] = command_pending[1] & ~command_pending[2];
    assign command_issue[0] = command_pending[0] & ~command_pending[2] & ~command_pending[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_pending <= 3'd0;
            engine_reset <= 1'b0;
            stop <= 1'b0;
            start <= 1'b0;
        end else begin
            if (write_command) begin
                command_pending <= request_data[2:0];
            end else begin
                command_pending <= command_pending & ~command_issue;
            end
            engine_reset <= command_issue[2];
            stop <= command_issue[1];
            start <= command_issue[0] & ~sweep_finishing;
        end
    end

    // ADC RESET HANDSHAKE
    // The read side stays held until every write side has shown its flag low and then high again.
    // After rst_n it starts held, waiting for the ADC domain to come out of reset.
    wire adc_reset_command;

    assign adc_reset_command = write_command & request_data[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_soft_reset <= 1'b0;
            read_hold <= 1'b1;
            adc_reset_active <= 1'b0;
        end else begin
            if (adc_reset_command & ~adc_soft_reset) begin
                adc_soft_reset <= 1'b1;
                read_hold <= 1'b1;
                adc_reset_active <= 1'b1;
            end else if (adc_soft_reset) begin
                if (write_running == 4'b0000) begin
                    adc_soft_reset <= 1'b0;
                end
            end else if (read_hold) begin
                if (write_running == 4'b1111) begin
                    read_hold <= 1'b0;
                    adc_reset_active <= 1'b0;
                end
            end
        end
    end

    // SWEEP COMPLETION
    // The sequencer finishes at the last dwell, about 100 cycles before that direction's words are in the
    // trace. Busy and the done event are held until every direction handed to the correction is written.
    logic [1:0] writes_open;
    wire        sweep_complete;

    assign sweep_complete = sweep_finishing & (writes_open == 2'd0);
    assign busy = sequencer_busy | sweep_finishing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_finishing <= 1'b0;
            writes_open <= 2'd0;
        end else if (engine_reset) begin
            sweep_finishing <= 1'b0;
            writes_open <= 2'd0;
        end else begin
            if (ev_sweep_done) begin
                sweep_finishing <= 1'b1;
            end else if (stop | sweep_complete) begin
                sweep_finishing <= 1'b0;
            end
            writes_open <= writes_open + {1'b0, dwell_last} + {1'b0, flag_result} - {1'b0, trace_write};
        end
    end

    // EVENTS AND INTERRUPT
    // An event in the cycle of its clearing write stays set.
    wire [10:0] event_raised;
    wire [10:0] event_cleared;

    assign event_raised = {sweep_complete, ev_correction_flag, ev_adc_reset_point, fifo_overflow, refused_config,
                           refused_dwell, refused_access, ev_lock_timeout, ev_lock_lost_dwell, ev_lock_lost_settle,
                           ev_settle_limit};
    assign event_cleared = write_events ? {request_data[16], request_data[9:0]} : 11'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 11'd0;
            irq <= 1'b0;
        end else begin
            events <= (events & ~event_cleared) | event_raised;
            irq <= |(events & irq_enable);
        end
    end

    // LOST SETS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost <= 16'd0;
        end else if (write_lost) begin
            lost <= {15'd0, fifo_overflow};
        end else if (fifo_overflow && lost != 16'hFFFF) begin
            lost <= lost + 16'd1;
        end
    end

    // LATENCY
    // Write latency runs from the cycle of the dwell's last set to the trace write that follows it.
    logic       write_timing;
    logic [7:0] write_count;
    wire        write_sample_valid;

    assign write_sample_valid = write_timing & trace_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_timing <= 1'b0;
            write_count <= 8'd0;
        end else begin
            if (engine_reset) begin
                write_timing <= 1'b0;
            end else if (dwell_last) begin
                write_timing <= 1'b1;
                write_count <= 8'd1;
            end else if (write_timing) begin
                if (trace_write) begin
                    write_timing <= 1'b0;
                end else if (write_count != 8'hFF) begin
                    write_count <= write_count + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_worst <= 8'd0;
            write_worst <= 8'd0;
        end else if (write_latency) begin
            settle_worst <= settle_latency_valid ? settle_latency : 8'd0;
            write_worst <= write_sample_valid ? write_count : 8'd0;
        end else begin
            if (settle_latency_valid && settle_latency > settle_worst) begin
                settle_worst <= settle_latency;
            end
            if (write_sample_valid && write_count > write_worst) begin
                write_worst <= write_count;
            end
        end
    end

endmodule
