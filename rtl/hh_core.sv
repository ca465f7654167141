// Core of Hammerhead-IFR: ADC capture, measurement, correction, memories and host port.
module hh_core #(
    parameter int LANES = 2
) (
    input  wire       clk_group0,
    input  wire       clk_group1,
    input  wire       clk_group2,
    input  wire       adc_clock,
    input  wire       spi_clock,
    input  wire       rst_n,           // pad, asynchronous
    input  wire       core_rst_n,
    input  wire       adc_rst_n,
    output wire       adc_soft_reset,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [6:0] adc_d0,
    input  wire [6:0] adc_d1,
    input  wire [6:0] adc_d2,
    input  wire [6:0] adc_d3,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       sweep_step,
    output wire       sweep_dir,
    input  wire       sweep_lock,
    output wire       irq
);

    // Units follow the data flow over the shift groups: capture, FIFO read side and measurement on
    // group 0, correction and error terms on group 1, trace and host port on group 2. The ADC and SPI
    // clocks take groups 0 and 2 in test mode, so each crossing stays inside one group.

    // ADC CAPTURE
    wire [13:0] sample0;
    wire [13:0] sample1;
    wire [13:0] sample2;
    wire [13:0] sample3;

    hh_adc_capture u_capture0 (
        .adc_clk(adc_clock),
        .adc_data(adc_d0),
        .sample(sample0)
    );

    hh_adc_capture u_capture1 (
        .adc_clk(adc_clock),
        .adc_data(adc_d1),
        .sample(sample1)
    );

    hh_adc_capture u_capture2 (
        .adc_clk(adc_clock),
        .adc_data(adc_d2),
        .sample(sample2)
    );

    hh_adc_capture u_capture3 (
        .adc_clk(adc_clock),
        .adc_data(adc_d3),
        .sample(sample3)
    );

    // SAMPLE FIFOS
    // A set that finds any FIFO full is dropped by all four, and one FIFO counts the loss.
    wire [3:0]  fifo_full;
    wire        set_full;
    wire [55:0] set_data;
    wire [3:0]  set_valid;
    wire        set_pop;
    wire        sets_ready;
    wire [3:0]  write_running;
    wire        fifo_overflow;
    wire        read_hold;

    assign set_full = |fifo_full;
    assign sets_ready = &set_valid;

    hh_async_fifo #(
        .WIDTH(14)
    ) u_fifo0 (
        .scan_en(scan_en),
        .write_clk(adc_clock),
        .write_rst_n(adc_rst_n),
        .write_request(1'b1),
        .write_data(sample0),
        .set_full(set_full),
        .full(fifo_full[0]),
        .read_clk(clk_group0),
        .read_rst_n(core_rst_n),
        .read_hold(read_hold),
        .read_pop(set_pop),
        .read_data(set_data[13:0]),
        .read_valid(set_valid[0]),
        .write_running(write_running[0]),
        .overflow(fifo_overflow)
    );

    hh_async_fifo #(
        .WIDTH(14)
    ) u_fifo1 (
        .scan_en(scan_en),
        .write_clk(adc_clock),
        .write_rst_n(adc_rst_n),
        .write_request(1'b1),
        .write_data(sample1),
        .set_full(set_full),
        .full(fifo_full[1]),
        .read_clk(clk_group0),
        .read_rst_n(core_rst_n),
        .read_hold(read_hold),
        .read_pop(set_pop),
        .read_data(set_data[27:14]),
        .read_valid(set_valid[1]),
        .write_running(write_running[1]),
        .overflow()
    );

    hh_async_fifo #(
        .WIDTH(14)
    ) u_fifo2 (
        .scan_en(scan_en),
        .write_clk(adc_clock),
        .write_rst_n(adc_rst_n),
        .write_request(1'b1),
        .write_data(sample2),
        .set_full(set_full),
        .full(fifo_full[2]),
        .read_clk(clk_group0),
        .read_rst_n(core_rst_n),
        .read_hold(read_hold),
        .read_pop(set_pop),
        .read_data(set_data[41:28]),
        .read_valid(set_valid[2]),
        .write_running(write_running[2]),
        .overflow()
    );

    hh_async_fifo #(
        .WIDTH(14)
    ) u_fifo3 (
        .scan_en(scan_en),
        .write_clk(adc_clock),
        .write_rst_n(adc_rst_n),
        .write_request(1'b1),
        .write_data(sample3),
        .set_full(set_full),
        .full(fifo_full[3]),
        .read_clk(clk_group0),
        .read_rst_n(core_rst_n),
        .read_hold(read_hold),
        .read_pop(set_pop),
        .read_data(set_data[55:42]),
        .read_valid(set_valid[3]),
        .write_running(write_running[3]),
        .overflow()
    );

    // SWEEP LOCK
    wire lock;

    hh_sync u_lock_sync (
        .clk(clk_group0),
        .rst_n(core_rst_n),
        .data_in(sweep_lock),
        .data_out(lock)
    );

    // MEASUREMENT
    wire         engine_reset;
    wire         start;
    wire         stop;
    wire [2:0]   if_index;
    wire [7:0]   settle_limit;
    wire [15:0]  lock_timeout;
    wire [8:0]   first_point;
    wire [8:0]   last_point;
    wire         adc_reset_active;
    wire         table_read;
    wire [8:0]   table_addr;
    wire [31:0]  table_data;
    wire         term_fetch;
    wire [8:0]   term_point;
    wire         term_dir;
    wire         result_valid;
    wire [8:0]   result_point;
    wire         result_dir;
    wire [2:0]   result_code;
    wire [255:0] result_words;
    wire         dwell_last;
    wire         sequencer_busy;
    wire         busy;
    wire         flag_result;
    wire [8:0]   current_point;
    wire         current_dir;
    wire         ev_settle_limit;
    wire         ev_lock_lost_settle;
    wire         ev_lock_lost_dwell;
    wire         ev_lock_timeout;
    wire         ev_adc_reset_point;
    wire         ev_sweep_done;
    wire [7:0]   settle_latency;
    wire         settle_latency_valid;

    hh_measure #(
        .LANES(LANES)
    ) u_measure (
        .clk(clk_group0),
        .rst_n(core_rst_n),
        .engine_reset(engine_reset),
        .start(start),
        .stop(stop),
        .if_index(if_index),
        .settle_limit(settle_limit),
        .lock_timeout(lock_timeout),
        .first_point(first_point),
        .last_point(last_point),
        .sets_ready(sets_ready),
        .set_data(set_data),
        .set_pop(set_pop),
        .adc_reset_active(adc_reset_active),
        .nco_clear(read_hold),
        .lock(lock),
        .sweep_step(sweep_step),
        .sweep_dir(sweep_dir),
        .table_read(table_read),
        .table_addr(table_addr),
        .table_data(table_data),
        .term_fetch(term_fetch),
        .term_point(term_point),
        .term_dir(term_dir),
        .result_valid(result_valid),
        .result_point(result_point),
        .result_dir(result_dir),
        .result_code(result_code),
        .result_words(result_words),
        .dwell_last(dwell_last),
        .busy(sequencer_busy),
        .current_point(current_point),
        .current_dir(current_dir),
        .ev_settle_limit(ev_settle_limit),
        .ev_lock_lost_settle(ev_lock_lost_settle),
        .ev_lock_lost_dwell(ev_lock_lost_dwell),
        .ev_lock_timeout(ev_lock_timeout),
        .ev_adc_reset_point(ev_adc_reset_point),
        .ev_sweep_done(ev_sweep_done),
        .settle_latency(settle_latency),
        .settle_latency_valid(settle_latency_valid)
    );

    // CORRECTION
    wire         terms_read;
    wire [9:0]   terms_addr;
    wire [383:0] terms_data;
    wire         trace_write;
    wire [8:0]   trace_point;
    wire         trace_dir;
    wire [63:0]  trace_first;
    wire [63:0]  trace_second;
    wire         ev_correction_flag;

    hh_correct u_correct (
        .clk(clk_group1),
        .rst_n(core_rst_n),
        .engine_reset(engine_reset),
        .term_fetch(term_fetch),
        .term_point(term_point),
        .term_dir(term_dir),
        .terms_read(terms_read),
        .terms_addr(terms_addr),
        .terms_data(terms_data),
        .result_valid(result_valid),
        .result_point(result_point),
        .result_dir(result_dir),
        .result_code(result_code),
        .result_words(result_words),
        .trace_write(trace_write),
        .trace_point(trace_point),
        .trace_dir(trace_dir),
        .trace_first(trace_first),
        .trace_second(trace_second),
        .ev_correction_flag(ev_correction_flag)
    );

    // MEMORIES
    wire        host_table_write;
    wire        host_table_read;
    wire [8:0]  host_table_addr;
    wire [31:0] host_table_wdata;
    wire [31:0] host_table_rdata;
    wire        host_table_rvalid;
    wire        host_term_write;
    wire        host_term_read;
    wire [9:0]  host_term_addr;
    wire [2:0]  host_term_index;
    wire [63:0] host_term_wdata;
    wire [63:0] host_term_rdata;
    wire        host_term_rvalid;
    wire        host_trace_read;
    wire [10:0] host_trace_addr;
    wire [63:0] host_trace_rdata;
    wire        host_trace_rvalid;

    hh_error_terms u_error_terms (
        .clk(clk_group1),
        .test_mode(test_mode),
        .engine_read(terms_read),
        .engine_addr(terms_addr),
        .engine_terms(terms_data),
        .host_write(host_term_write),
        .host_read(host_term_read),
        .host_addr(host_term_addr),
        .host_term(host_term_index),
        .host_wdata(host_term_wdata),
        .host_rdata(host_term_rdata),
        .host_rvalid(host_term_rvalid)
    );

    hh_trace u_trace (
        .clk(clk_group2),
        .test_mode(test_mode),
        .write_en(trace_write),
        .write_point(trace_point),
        .write_dir(trace_dir),
        .write_first(trace_first),
        .write_second(trace_second),
        .read_en(host_trace_read),
        .read_addr(host_trace_addr),
        .read_data(host_trace_rdata),
        .read_valid(host_trace_rvalid)
    );

    hh_point_table u_point_table (
        .clk(clk_group0),
        .test_mode(test_mode),
        .engine_read(table_read),
        .engine_addr(table_addr),
        .engine_data(table_data),
        .host_write(host_table_write),
        .host_read(host_table_read),
        .host_addr(host_table_addr),
        .host_wdata(host_table_wdata),
        .host_rdata(host_table_rdata),
        .host_rvalid(host_table_rvalid)
    );

    // HOST PORT
    wire        port_ready;
    wire        request_toggle;
    wire        request_read;
    wire [6:0]  request_address;
    wire [31:0] request_data;
    wire        answer_toggle;
    wire [31:0] answer_data;

    hh_spi u_spi (
        .spi_clock(spi_clock),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .port_ready(port_ready),
        .request_toggle(request_toggle),
        .request_read(request_read),
        .request_address(request_address),
        .request_data(request_data),
        .answer_toggle(answer_toggle),
        .answer_data(answer_data)
    );

    // A flagged direction goes straight to the trace, without a dwell_last.
    assign flag_result = result_valid & (result_code != 3'd0);

    hh_regs u_regs (
        .clk(clk_group2),
        .rst_n(core_rst_n),
        .spi_cs_n(spi_cs_n),
        .port_ready(port_ready),
        .request_toggle(request_toggle),
        .request_read(request_read),
        .request_address(request_address),
        .request_data(request_data),
        .answer_toggle(answer_toggle),
        .answer_data(answer_data),
        .engine_reset(engine_reset),
        .start(start),
        .stop(stop),
        .if_index(if_index),
        .settle_limit(settle_limit),
        .lock_timeout(lock_timeout),
        .first_point(first_point),
        .last_point(last_point),
        .sequencer_busy(sequencer_busy),
        .current_point(current_point),
        .current_dir(current_dir),
        .ev_settle_limit(ev_settle_limit),
        .ev_lock_lost_settle(ev_lock_lost_settle),
        .ev_lock_lost_dwell(ev_lock_lost_dwell),
        .ev_lock_timeout(ev_lock_timeout),
        .ev_adc_reset_point(ev_adc_reset_point),
        .ev_correction_flag(ev_correction_flag),
        .ev_sweep_done(ev_sweep_done),
        .fifo_overflow(fifo_overflow),
        .settle_latency(settle_latency),
        .settle_latency_valid(settle_latency_valid),
        .dwell_last(dwell_last),
        .flag_result(flag_result),
        .trace_write(trace_write),
        .busy(busy),
        .irq(irq),
        .adc_soft_reset(adc_soft_reset),
        .read_hold(read_hold),
        .adc_reset_active(adc_reset_active),
        .write_running(write_running),
        .table_write(host_table_write),
        .table_read(host_table_read),
        .table_addr(host_table_addr),
        .table_wdata(host_table_wdata),
        .table_rdata(host_table_rdata),
        .table_rvalid(host_table_rvalid),
        .term_write(host_term_write),
        .term_read(host_term_read),
        .term_addr(host_term_addr),
        .term_index(host_term_index),
        .term_wdata(host_term_wdata),
        .term_rdata(host_term_rdata),
        .term_rvalid(host_term_rvalid),
        .trace_read(host_trace_read),
        .trace_addr(host_trace_addr),
        .trace_rdata(host_trace_rdata),
        .trace_rvalid(host_trace_rvalid)
    );

endmodule
