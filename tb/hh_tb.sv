`timescale 1ns/1ps

module hh_tb;

    // REGISTER MAP
    localparam logic [6:0] REG_ID         = 7'h00;
    localparam logic [6:0] REG_CONFIG     = 7'h01;
    localparam logic [6:0] REG_SWEEP      = 7'h02;
    localparam logic [6:0] REG_COMMAND    = 7'h03;
    localparam logic [6:0] REG_STATUS     = 7'h04;
    localparam logic [6:0] REG_EVENTS     = 7'h05;
    localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
    localparam logic [6:0] REG_LOST       = 7'h07;
    localparam logic [6:0] REG_LATENCY    = 7'h08;
    localparam logic [6:0] REG_TABLE_ADDR = 7'h10;
    localparam logic [6:0] REG_TABLE_DATA = 7'h11;
    localparam logic [6:0] REG_TERM_ADDR  = 7'h12;
    localparam logic [6:0] REG_TERM_HI    = 7'h13;
    localparam logic [6:0] REG_TERM_LO    = 7'h14;
    localparam logic [6:0] REG_TRACE_ADDR = 7'h15;
    localparam logic [6:0] REG_TRACE_LO   = 7'h16;
    localparam logic [6:0] REG_TRACE_HI   = 7'h17;

    localparam logic [31:0] ID_VALUE     = 32'h4848_0001;
    localparam logic [31:0] CONFIG_RESET = 32'hFFFF_1001;
    localparam logic [31:0] CONFIG_MASK  = 32'hFFFF_FF07;
    localparam logic [31:0] SWEEP_RESET  = 32'h01FF_0000;
    localparam logic [31:0] SWEEP_MASK   = 32'h01FF_01FF;
    localparam logic [31:0] EVENT_MASK   = 32'h0001_03FF;

    localparam logic [3:0] COMMAND_START        = 4'b0001;
    localparam logic [3:0] COMMAND_STOP         = 4'b0010;
    localparam logic [3:0] COMMAND_ENGINE_RESET = 4'b0100;
    localparam logic [3:0] COMMAND_ADC_RESET    = 4'b1000;

    // EVENT BITS
    localparam int EV_SETTLE_LIMIT   = 0;
    localparam int EV_LOST_SETTLE    = 1;
    localparam int EV_LOST_DWELL     = 2;
    localparam int EV_LOCK_TIMEOUT   = 3;
    localparam int EV_REFUSED_ACCESS = 4;
    localparam int EV_REFUSED_DWELL  = 5;
    localparam int EV_REFUSED_CONFIG = 6;
    localparam int EV_FIFO_OVERFLOW  = 7;
    localparam int EV_ADC_RESET      = 8;
    localparam int EV_CORRECTION     = 9;
    localparam int EV_SWEEP_DONE     = 16;

    // EXCHANGE OUTCOMES
    localparam int OUTCOME_NORMAL  = 0;   // measured, timing checked
    localparam int OUTCOME_UNTIMED = 1;   // measured after a disturbance
    localparam int OUTCOME_SETTLE  = 2;   // flag code 3
    localparam int OUTCOME_DWELL   = 3;   // flag code 4
    localparam int OUTCOME_NONE    = 4;   // writes nothing
    localparam int OUTCOME_UNKNOWN = 5;   // trace contents not predicted

    // TRACE SLOT EXPECTATIONS
    localparam int SLOT_UNKNOWN = 0;
    localparam int SLOT_VALUE   = 1;
    localparam int SLOT_CHECK   = 2;

    localparam real SPI_HALF = 20.0;

    // PINS
    logic       clk;
    logic       rst_n;
    wire        adc_clk;
    wire  [6:0] adc_d0;
    wire  [6:0] adc_d1;
    wire  [6:0] adc_d2;
    wire  [6:0] adc_d3;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        sweep_step;
    wire        sweep_dir;
    wire        sweep_lock;
    wire        irq;
    logic       test_mode;
    logic       scan_en;
    wire  [5:0] scan_out;

    // RUN CONTROL
    string test_name;
    int    seed;
    int    errors = 0;
    int    error_limit = 1;
    real   clk_period = 9.708;
    bit    armed = 1'b0;

    // DESIGN
    hammerhead dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_clk    (adc_clk),
        .adc_d0     (adc_d0),
        .adc_d1     (adc_d1),
        .adc_d2     (adc_d2),
        .adc_d3     (adc_d3),
        .spi_sclk   (spi_sclk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .sweep_step (sweep_step),
        .sweep_dir  (sweep_dir),
        .sweep_lock (sweep_lock),
        .irq        (irq),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_out   (scan_out)
    );

    // ADC SOURCE
    logic         adc_enable = 1'b1;
    logic [31:0]  adc_period_ps = 32'd20000;
    logic         adc_steady;
    logic [895:0] adc_pattern = '0;
    logic [895:0] adc_ramp = '0;
    logic [31:0]  adc_ramp_origin = '0;
    logic [55:0]  adc_burst = '0;
    logic [31:0]  adc_burst_index = '1;
    logic [31:0]  adc_index;

    hh_adc_source u_adc (
        .enable       (adc_enable),
        .period_ps    (adc_period_ps),
        .steady       (adc_steady),
        .pattern      (adc_pattern),
        .ramp         (adc_ramp),
        .ramp_origin  (adc_ramp_origin),
        .burst        (adc_burst),
        .burst_index  (adc_burst_index),
        .adc_clk      (adc_clk),
        .adc_d0       (adc_d0),
        .adc_d1       (adc_d1),
        .adc_d2       (adc_d2),
        .adc_d3       (adc_d3),
        .sample_index (adc_index)
    );

    // SYNTHESIZER
    logic [31:0] synth_tune_ns = 32'd300;
    logic [31:0] synth_release_ns = 32'd100;
    logic        synth_slow = 1'b0;
    logic        synth_mute = 1'b0;
    logic        synth_hold = 1'b0;
    logic        synth_drop = 1'b0;
    logic [15:0] synth_steps;

    hh_synth_model u_synth (
        .sweep_step (sweep_step),
        .tune_ns    (synth_tune_ns),
        .release_ns (synth_release_ns),
        .slow       (synth_slow),
        .mute       (synth_mute),
        .hold       (synth_hold),
        .drop       (synth_drop),
        .sweep_lock (sweep_lock),
        .steps_seen (synth_steps)
    );

    // EXCHANGE STATE
    logic [9:0] exchange_list [0:1023];   // {direction, point}
    int         exchange_outcome [0:1023];
    bit         exchange_noise [0:1023];    // never steady, so never settles
    bit         exchange_locked [0:1023];
    bit         exchange_done [0:1023];
    realtime    exchange_rise [0:1023];
    realtime    exchange_lock [0:1023];
    realtime    exchange_fall [0:1023];
    int         exchange_total = 0;
    int         exchange_count = 0;
    int         exchange_current = -1;
    int         steps_at_start;
    int         exchange_lock_edge [0:1023];   // core_edge at the last lock rise of each exchange
    int         exchange_fall_edge [0:1023];   // core_edge at each step fall

    bit irq_quiet = 1'b0;   // irq must stay low

    // BENCH-SIDE FIGURES: STATE
    // The monitors that fill these are under BENCH-SIDE FIGURES below, with what they watch and why.
    localparam int ARRIVALS          = 1 << 17;   // arrival records kept, more than the longest dwell
    localparam int POP_AFTER_ARRIVAL = 3;         // clk edges from a set's arrival to the edge ending its pop cycle
    localparam int LOCK_SEEN         = 3;         // clk edges from a sweep_lock change to the edge it acts on
    localparam int IRQ_AFTER_WRITE   = 2;         // clk edges from a trace write to the irq rise of sweep_done
    localparam int FIFO_SETS         = 16;        // sets that the sample FIFOs hold (plan)
    localparam int RESET_MARGIN      = 64;        // arrivals after a reset before the pop model is trusted
    localparam int FAST_MARGIN       = 1024;      // arrivals after two came less than two cycles apart

    int      core_edge = 0;                 // clk rises so far
    realtime core_edge_time = -1.0;
    int      arrival_count = 0;             // adc_clk rises so far
    int      arrival_edge [ARRIVALS];       // core_edge at each, by arrival_count modulo ARRIVALS
    bit      arrival_tie [ARRIVALS];        // a clk rise at the same instant, so one cycle either way
    realtime arrival_time = -1.0;
    int      model_from = 0;                // first arrival that the pop model holds for
    int      model_queue [$];               // modelled pop edges of the sets still in the FIFOs
    int      model_last_pop = -1000;
    int      model_lost = 0;                // sets that found the modelled FIFOs full, since LOST was cleared
    int      model_peak = 0;                // most sets the modelled FIFOs held
    int      lock_rise_edge = 0;
    int      lock_fall_edge = 0;
    int      irq_rise_edge = -1;
    int      irq_rises = 0;
    bit      irq_times_write = 1'b0;        // only sweep_done can raise irq, so its rise times the last write

    int      bench_settle_worst = 0;        // since LATENCY was cleared
    int      bench_settle_dwells = 0;       // dwells whose settle latency the pins gave
    bit      bench_settle_whole = 1'b1;     // and no dwell began that they could not give
    int      bench_write_worst = 0;
    int      bench_write_timed = 0;         // dwell ends whose trace write the pins timed
    int      bench_write_ends = 0;          // dwell ends that LATENCY times
    int      bench_untimed = 0;             // normal exchanges whose dwell the pins could not follow
    int      bench_dwells_total = 0;        // dwells followed in the whole run
    int      bench_writes_total = 0;        // trace writes timed in the whole run

    // CORRECTION FLAG
    // EVENTS bit 9 is set exactly when a word with flag code 1 or 2 was written since the bit was cleared.
    // Slots written since then are kept until the bench has read them, and read back when it must decide.
    int flag_slots [$];        // trace slots written in this window and not yet read
    int flag_due [$];          // slots written with a word that the case set gives as code 1 or 2
    int flag_maybe [$];        // slots that a stopped direction may have written
    bit flag_written = 1'b0;   // a word of this window read back with code 1 or 2
    bit flag_possible = 1'b0;  // a maybe-written slot reads code 1 or 2
    int flag_reads = 0;        // trace words read back to decide
    realtime slot_written_time [0:2047];
    bit      zero_reference_forced [0:1023];   // by {direction, point}: ET written as zero, so G is zero

    // REGISTER PATTERNS
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0001};
    logic [12:0] term_patterns [3] = '{13'h17FF, 13'h1555, 13'h0AAA};

    // CHECKS
    task automatic fail(input string message);
        errors = errors + 1;
        $display("[%0.3f ns] mismatch: %s", $realtime, message);
        if (errors >= error_limit) begin
            $display("BENCH FAIL after %0d errors in test %s", errors, test_name);
            $finish;
        end
    endtask

    task automatic note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endtask

    function automatic logic [63:0] flag_word(input int code);
        return {28'(code), 28'd0, 8'h80};
    endfunction

    function automatic real adc_period();
        return real'(adc_period_ps) / 1000.0;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // CORE CLOCK
    initial begin
        real period;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period))
            period = 9.708;
        forever begin
            #(period / 2.0);
            clk = ~clk;
        end
    end

    // WATCHDOG
    initial begin
        real limit_us;
        if (!$value$plusargs("watchdog_us=%f", limit_us))
            limit_us = 12000.0;
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, limit_us);
        $finish;
    end

    // SPI HOST
    int      spi_hold_bit = -1;     // pause before this bit until spi_release
    bit      spi_holding = 1'b0;
    bit      spi_release = 1'b0;
    realtime spi_command_time = 0.0;
    realtime spi_last_rise = 0.0;
    int      command_count = 0;     // exchange count at the end of the command byte
    bit      command_step = 1'b0;

    // The frame runs in a process of its own and callers hand it their bits. Verilator copies a task
    // with delays into every caller, and the bench then takes minutes to compile.
    logic [47:0] host_out = '0;
    logic [47:0] host_in = '0;
    int          host_count = 0;
    bit          host_quick = 1'b0;
    int          host_request = 0;
    int          host_done = 0;
    real         host_lead = SPI_HALF;   // spi_cs_n fall to the first spi_sclk rise

    task automatic spi_frame(input logic [47:0] out_bits, input int count, output logic [47:0] in_bits,
                             input bit quick_end = 1'b0);
        host_out = out_bits;
        host_count = count;
        host_quick = quick_end;
        host_request = host_request + 1;
        wait (host_done == host_request);
        in_bits = host_in;
    endtask

    initial begin
        bit read_frame;
        forever begin
            wait (host_request != host_done);
            read_frame = host_out[47];
            host_in = '0;
            spi_cs_n = 1'b0;
            spi_mosi = host_out[47];
            #(host_lead);
            for (int i = 0; i < host_count; i++) begin
                if (i == spi_hold_bit) begin
                    spi_holding = 1'b1;
                    wait (spi_release);
                    spi_holding = 1'b0;
                    spi_release = 1'b0;
                    spi_hold_bit = -1;
                end
                spi_sclk = 1'b1;
                spi_last_rise = $realtime;
                if (i == 7) begin
                    spi_command_time = $realtime;
                    command_count = exchange_count;
                    command_step = sweep_step;
                end
                if (i < 48)
                    host_in[47 - i] = spi_miso;
                if ((!read_frame || i < 16 || i >= 48) && spi_miso !== 1'b0)
                    fail($sformatf("spi_miso high outside read data, bit %0d of a %s frame", i,
                                   read_frame ? "read" : "write"));
                #(SPI_HALF);
                spi_sclk = 1'b0;
                if (i == host_count - 1)
                    break;
                #9.0;
                spi_mosi = (i < 47) ? host_out[46 - i] : 1'b0;
                #(SPI_HALF - 9.0);
            end

            // a write's last bit can be followed at once by spi_cs_n
            #(host_quick ? 1.0 : 10.0);
            if (read_frame && host_count >= 48 && spi_miso !== 1'b0)
                fail("spi_miso high after the last data bit of a read");
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #40.0;
            host_done = host_request;
        end
    end

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data, input bit quick_end = 1'b0);
        logic [47:0] ignored;
        spi_frame({1'b0, address, data, 8'h00}, 40, ignored, quick_end);
        // what the bench-side figures follow of the write
        if (address == REG_COMMAND && data[3])
            model_disturb(RESET_MARGIN);
        if (address == REG_LATENCY)
            clear_latency_figures();
        if (address == REG_LOST)
            model_lost = 0;
        if (address == REG_EVENTS && data[EV_CORRECTION])
            clear_flag_window();
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        logic [47:0] bits;
        spi_frame({1'b1, address, 40'h0}, 48, bits);
        data = bits[31:0];
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    // Frame whose bit 'bit_index' waits for spi_release, for placing a request in a chosen clk cycle.
    task automatic reg_write_held(input logic [6:0] address, input logic [31:0] data, input int bit_index);
        logic [47:0] ignored;
        spi_hold_bit = bit_index;
        spi_frame({1'b0, address, data, 8'h00}, 40, ignored);
    endtask

    task automatic reg_read_held(input logic [6:0] address, output logic [31:0] data, input int bit_index);
        logic [47:0] bits;
        spi_hold_bit = bit_index;
        spi_frame({1'b1, address, 40'h0}, 48, bits);
        data = bits[31:0];
    endtask

    // Releases a held frame a number of clk cycles after exchange e ends, or at once when the frame
    // was held too late for that.
    task automatic release_after_fall(input int e, input int cycles, output bit late);
        wait (spi_holding);
        late = exchange_done[e];
        if (!late) begin
            @(negedge sweep_step);
            wait_cycles(cycles);
            #(clk_period / 4.0);
        end
        spi_release = 1'b1;
    endtask

    // SHADOW REGISTERS
    logic [31:0] shadow_config;
    logic [31:0] shadow_sweep;
    logic [31:0] shadow_irq_enable;
    logic [31:0] shadow_term_hi;
    logic [8:0]  shadow_table_addr;
    logic [12:0] shadow_term_addr;
    logic [10:0] shadow_trace_addr;
    logic [31:0] events_expected;
    logic [31:0] events_allowed;
    logic [31:0] events_tolerated;
    bit          sweep_running;
    bit          sweep_cut;
    logic [15:0] latency_floor;   // worst latencies read since the last clear

    logic [31:0] table_entry [0:511];
    bit          table_known [0:511];
    logic [63:0] term_word [0:8191];
    bit          term_known [0:8191];

    task automatic reset_shadows();
        shadow_config = CONFIG_RESET;
        shadow_sweep = SWEEP_RESET;
        shadow_irq_enable = '0;
        shadow_term_hi = '0;
        shadow_table_addr = '0;
        shadow_term_addr = '0;
        shadow_trace_addr = '0;
        events_expected = '0;
        events_allowed = '0;
        events_tolerated = '0;
        sweep_running = 1'b0;
        sweep_cut = 1'b0;
        latency_floor = '0;
        clear_latency_figures();
        model_lost = 0;
        clear_flag_window();
    endtask

    task automatic clear_latency_figures();
        bench_settle_worst = 0;
        bench_settle_dwells = 0;
        bench_settle_whole = 1'b1;
        bench_write_worst = 0;
        bench_write_timed = 0;
        bench_write_ends = 0;
    endtask

    task automatic clear_flag_window();
        flag_slots.delete();
        flag_due.delete();
        flag_maybe.delete();
        flag_written = 1'b0;
        flag_possible = 1'b0;
    endtask

    task automatic raise(input int event_bit);
        events_expected[event_bit] = 1'b1;
        events_allowed[event_bit] = 1'b1;
    endtask

    task automatic allow(input int event_bit);
        events_allowed[event_bit] = 1'b1;
    endtask

    // Reads EVENTS against the raised and allowed sets, and irq against IRQ_ENABLE.
    task automatic check_events(input string what, input bit quiet = 1'b1);
        logic [31:0] value;
        logic [31:0] permitted;
        expect_correction_flag();
        reg_read(REG_EVENTS, value);
        permitted = events_allowed | events_tolerated;
        if ((value & events_expected) != events_expected)
            fail($sformatf("%s: EVENTS 0x%08h lacks 0x%08h", what, value, events_expected & ~value));
        if ((value & ~permitted) != 0)
            fail($sformatf("%s: EVENTS 0x%08h has unexpected 0x%08h", what, value, value & ~permitted));
        if ((value & shadow_irq_enable) != 0 && irq !== 1'b1)
            fail($sformatf("%s: irq low with EVENTS 0x%08h and IRQ_ENABLE 0x%08h", what, value, shadow_irq_enable));
        if (quiet && (value & shadow_irq_enable) == 0 && irq !== 1'b0)
            fail($sformatf("%s: irq high with EVENTS 0x%08h and IRQ_ENABLE 0x%08h", what, value, shadow_irq_enable));
        events_allowed = events_allowed | (value & events_tolerated);
    endtask

    task automatic clear_events(input logic [31:0] mask);
        reg_write(REG_EVENTS, mask);
        events_expected = events_expected & ~mask;
        events_allowed = events_allowed & ~mask;
    endtask

    task automatic write_irq_enable(input logic [31:0] value);
        reg_write(REG_IRQ_ENABLE, value);
        shadow_irq_enable = value & EVENT_MASK;
    endtask

    task automatic write_config(input logic [31:0] value);
        reg_write(REG_CONFIG, value);
        if (sweep_running)
            raise(EV_REFUSED_ACCESS);
        else if (value[2:0] == 3'd0)
            raise(EV_REFUSED_CONFIG);
        else
            shadow_config = value & CONFIG_MASK;
    endtask

    task automatic write_sweep(input logic [31:0] value);
        reg_write(REG_SWEEP, value);
        if (sweep_running)
            raise(EV_REFUSED_ACCESS);
        else
            shadow_sweep = value & SWEEP_MASK;
    endtask

    task automatic set_range(input int first, input int last);
        write_sweep({7'd0, 9'(last), 7'd0, 9'(first)});
    endtask

    // POINT TABLE ACCESS
    task automatic table_seek(input int point);
        reg_write(REG_TABLE_ADDR, 32'(point));
        shadow_table_addr = 9'(point);
    endtask

    task automatic table_write(input logic [31:0] value);
        reg_write(REG_TABLE_DATA, value);
        if (sweep_running)
            raise(EV_REFUSED_ACCESS);
        else if (value[15:0] < 16'd32 || value[3:0] != 4'd0)
            raise(EV_REFUSED_DWELL);
        else begin
            table_entry[shadow_table_addr] = value;
            table_known[shadow_table_addr] = 1'b1;
            shadow_table_addr = shadow_table_addr + 1;
        end
    endtask

    task automatic table_read_check(input string what);
        logic [31:0] value;
        reg_read(REG_TABLE_DATA, value);
        if (sweep_running) begin
            raise(EV_REFUSED_ACCESS);
            if (value !== 32'd0)
                fail($sformatf("%s: refused TABLE_DATA read returned 0x%08h", what, value));
        end else begin
            if (table_known[shadow_table_addr] && value !== table_entry[shadow_table_addr])
                fail($sformatf("%s: point %0d reads 0x%08h, written 0x%08h", what, shadow_table_addr, value,
                               table_entry[shadow_table_addr]));
            shadow_table_addr = shadow_table_addr + 1;
        end
    endtask

    task automatic check_table_addr(input string what);
        expect_reg(REG_TABLE_ADDR, {23'd0, shadow_table_addr}, what);
    endtask

    // TERM ACCESS
    function automatic logic [12:0] term_address(input int term, input int direction, input int point);
        return {3'(term), 1'(direction), 9'(point)};
    endfunction

    task automatic term_seek(input logic [12:0] address);
        reg_write(REG_TERM_ADDR, {19'd0, address});
        shadow_term_addr = address;
    endtask

    task automatic term_write(input logic [12:0] address, input logic [63:0] word);
        if (shadow_term_addr != address)
            term_seek(address);
        if (shadow_term_hi != word[63:32]) begin
            reg_write(REG_TERM_HI, word[63:32]);
            shadow_term_hi = word[63:32];
        end
        reg_write(REG_TERM_LO, word[31:0]);
        if (sweep_running)
            raise(EV_REFUSED_ACCESS);
        else begin
            term_word[address] = word;
            term_known[address] = 1'b1;
            if (address[12:10] == 3'd5)
                zero_reference_forced[address[9:0]] = 1'b0;
        end
    endtask

    // A zero ET makes G zero, so the direction writes the zero-reference code whatever its other terms are.
    task automatic force_zero_reference(input int direction, input int point);
        term_write(term_address(5, direction, point), 64'd0);
        zero_reference_forced[{1'(direction), 9'(point)}] = 1'b1;
    endtask

    task automatic term_read_check(input logic [12:0] address, input string what);
        logic [31:0] low;
        logic [31:0] high;
        if (shadow_term_addr != address)
            term_seek(address);
        reg_read(REG_TERM_LO, low);
        if (sweep_running) begin
            raise(EV_REFUSED_ACCESS);
            if (low !== 32'd0)
                fail($sformatf("%s: refused TERM_DATA_LO read returned 0x%08h", what, low));
            return;
        end
        reg_read(REG_TERM_HI, high);
        if (term_known[address] && {high, low} !== term_word[address])
            fail($sformatf("%s: term word 0x%04h reads 0x%016h, written 0x%016h", what, address, {high, low},
                           term_word[address]));
        shadow_term_hi = high;
    endtask

    // CASE DATA
    logic [31:0] case_config [0:2];
    logic [31:0] case_table [0:511];
    logic [55:0] case_wave [0:16383];
    logic [55:0] ramp_wave [0:16383];   // per-period increments of case_wave
    logic [11:0] case_checks [0:255];
    logic [63:0] case_terms [0:1535];
    logic [63:0] case_expect [0:8191];
    int          check_count;
    int          check_of [0:1023];    // by {direction, point}

    task automatic load_set(input string name);
        string base;
        int    file;
        base = {"tests/cases/", name};
        file = $fopen({base, "_expect.hex"}, "r");
        if (file == 0)
            fail($sformatf("case set %s is missing from tests/cases", name));
        else
            $fclose(file);
        $readmemh({base, "_config.hex"}, case_config);
        $readmemh({base, "_table.hex"}, case_table);
        $readmemh({base, "_wave.hex"}, case_wave);
        $readmemh({base, "_checks.hex"}, case_checks);
        $readmemh({base, "_terms.hex"}, case_terms);
        $readmemh({base, "_expect.hex"}, case_expect);
        check_count = int'(case_config[2]);
        if (check_count < 1 || check_count > 256)
            fail($sformatf("case set %s gives %0d checks", name, check_count));
        for (int i = 0; i < 1024; i++)
            check_of[i] = -1;
        for (int i = 0; i < check_count; i++)
            check_of[case_checks[i][9:0]] = i;
        note($sformatf("case set %s: CONFIG 0x%08h, SWEEP 0x%08h, %0d checks", name, case_config[0], case_config[1],
                       check_count));
    endtask

    task automatic program_table(input int first, input int last);
        table_seek(first);
        for (int point = first; point <= last; point++)
            table_write(case_table[point]);
        check_table_addr("table address after loading");
    endtask

    // Writing all 6144 term words over SPI takes about 20 ms of simulated time, so only the
    // checked directions get their terms. The others correct with whatever the memories hold.
    task automatic program_terms();
        for (int i = 0; i < check_count; i++)
            for (int term = 0; term < 6; term++)
                term_write(term_address(term, case_checks[i][9], case_checks[i][8:0]), case_terms[6 * i + term]);
    endtask

    // NCO OFFSET EPOCHS
    // The offset of the NCO against the bench's sample count changes at every rst_n, ADC reset and
    // lost sample, so each such event opens an epoch with all sixteen offsets possible.
    int          epoch = 0;
    logic [15:0] offset_mask [0:255];

    task automatic new_epoch();
        epoch = epoch + 1;
        offset_mask[epoch] = 16'hFFFF;
    endtask

    // TRACE EXPECTATIONS
    int          slot_kind [0:2047];
    logic [63:0] slot_value [0:2047];
    int          slot_check [0:2047];
    int          slot_epoch [0:2047];

    int words_checked = 0;

    function automatic bit is_correction_flag(input logic [63:0] word);
        return word[7:0] == 8'h80 && (word[63:36] == 28'd1 || word[63:36] == 28'd2);
    endfunction

    // A measured direction's slot: its word is known to carry code 1 or 2, known not to, or read back later.
    // A checked slot's word is one of the case set's words for the offsets still possible, and those decide
    // when they all agree.
    task automatic add_flag_slot(input int index, input int check, input int part);
        int flagged;
        int clean;
        logic [15:0] mask;
        flagged = 0;
        clean = 0;
        if (check >= 0) begin
            mask = offset_mask[epoch];
            for (int offset = 0; offset < 16; offset++)
                if (mask[offset]) begin
                    if (is_correction_flag(case_expect[32 * check + 2 * offset + part]))
                        flagged++;
                    else
                        clean++;
                end
        end
        if (flagged > 0 && clean == 0)
            flag_due.push_back(index);
        else if (clean == 0 || flagged > 0)
            flag_slots.push_back(index);
    endtask

    // A word read back from a slot of this window, once its write is surely done.
    task automatic note_flag_word(input int index, input logic [63:0] word);
        int found [$];
        found = flag_slots.find_first_index(x) with (x == index);
        if (found.size() > 0) begin
            flag_slots.delete(found[0]);
            if (is_correction_flag(word))
                flag_written = 1'b1;
        end
        found = flag_maybe.find_first_index(x) with (x == index);
        if (found.size() > 0) begin
            flag_maybe.delete(found[0]);
            if (is_correction_flag(word))
                flag_possible = 1'b1;
        end
    endtask

    task automatic check_slot(input int index, input logic [63:0] word, input string what);
        int          check;
        int          part;
        logic [15:0] mask;
        logic [15:0] matched;
        if (slot_kind[index] != SLOT_UNKNOWN)
            words_checked++;
        case (slot_kind[index])
            SLOT_VALUE: begin
                if (word !== slot_value[index])
                    fail($sformatf("%s: trace point %0d slot %0d reads 0x%016h, expected 0x%016h", what, index / 4,
                                   index % 4, word, slot_value[index]));
            end
            SLOT_CHECK: begin
                check = slot_check[index];
                part = (index % 4) % 2;
                mask = offset_mask[slot_epoch[index]];
                matched = '0;
                for (int offset = 0; offset < 16; offset++)
                    if (mask[offset] && case_expect[32 * check + 2 * offset + part] === word)
                        matched[offset] = 1'b1;
                if (matched == 0) begin
                    fail($sformatf("%s: trace point %0d slot %0d reads 0x%016h, matching no expected word for offsets 0x%04h",
                                   what, index / 4, index % 4, word, mask));
                    for (int offset = 0; offset < 16; offset++)
                        if (mask[offset])
                            note($sformatf("  offset %0d expects 0x%016h", offset, case_expect[32 * check + 2 * offset + part]));
                end else begin
                    offset_mask[slot_epoch[index]] = matched;
                    note_flag_word(index, word);
                end
            end
            default: ;
        endcase
    endtask

    task automatic trace_seek(input int point, input int slot);
        reg_write(REG_TRACE_ADDR, {21'd0, 9'(point), 2'(slot)});
        shadow_trace_addr = {9'(point), 2'(slot)};
    endtask

    task automatic trace_fetch(output logic [63:0] word);
        logic [31:0] low;
        logic [31:0] high;
        reg_read(REG_TRACE_LO, low);
        shadow_trace_addr = shadow_trace_addr + 1;
        reg_read(REG_TRACE_HI, high);
        word = {high, low};
    endtask

    task automatic check_trace(input int point, input int first_slot, input int count, input string what);
        logic [63:0] word;
        if (shadow_trace_addr != {9'(point), 2'(first_slot)})
            trace_seek(point, first_slot);
        for (int slot = first_slot; slot < first_slot + count; slot++) begin
            trace_fetch(word);
            check_slot(4 * point + slot, word, what);
        end
    endtask

    task automatic remember_trace(input int point, input int slot);
        logic [63:0] word;
        if (shadow_trace_addr != {9'(point), 2'(slot)})
            trace_seek(point, slot);
        trace_fetch(word);
        slot_kind[4 * point + slot] = SLOT_VALUE;
        slot_value[4 * point + slot] = word;
    endtask

    // Reads back the words of this window that decide correction_flag, until one shows code 1 or 2. A low
    // half whose exponent byte is not 0x80 holds no flag code, so the high half is fetched only for 0x80.
    task automatic read_flag_word(input int index);
        logic [31:0] low;
        logic [31:0] high;
        if (shadow_trace_addr != 11'(index))
            trace_seek(index / 4, index % 4);
        reg_read(REG_TRACE_LO, low);
        shadow_trace_addr = shadow_trace_addr + 1;
        flag_reads++;
        high = 32'd0;
        if (low[7:0] == 8'h80)
            reg_read(REG_TRACE_HI, high);
        note_flag_word(index, {high, low});
    endtask

    task automatic resolve_flag_words(ref int slots [$]);
        while (!flag_written && slots.size() > 0) begin
            int index;
            index = slots[0];
            read_flag_word(index);
            if (slots.size() > 0 && slots[0] == index)
                void'(slots.pop_front());
        end
    endtask

    // One word while a sweep runs, from a direction that ended more than 2 us ago, so that a long read-back
    // overlaps the sweep. It stops at the first word with code 1 or 2.
    task automatic resolve_flag_word_early();
        if (!flag_written && flag_due.size() > 0 && $realtime - slot_written_time[flag_due[0]] > 2000.0)
            flag_written = 1'b1;
        if (!flag_written && flag_slots.size() > 0 && $realtime - slot_written_time[flag_slots[0]] > 2000.0)
            read_flag_word(flag_slots[0]);
    endtask

    // EVENTS bit 9 by the specification: expected when a word of this window carries code 1 or 2, let pass
    // only while a sweep may still be writing such a word, and refused otherwise. Once no sweep runs, every
    // write is done, so the words are read back where the case set does not give them.
    task automatic expect_correction_flag();
        if (!sweep_running) begin
            if (flag_due.size() > 0)
                flag_written = 1'b1;
            resolve_flag_words(flag_slots);
            if (!flag_written && !flag_possible)
                resolve_flag_words(flag_maybe);
        end
        events_expected[EV_CORRECTION] = flag_written;
        events_allowed[EV_CORRECTION] = flag_written || flag_possible
                                        || (sweep_running && (flag_due.size() > 0 || flag_slots.size() > 0 || flag_maybe.size() > 0));
    endtask

    task automatic check_all_slots(input string what);
        for (int point = 0; point < 512; point++)
            for (int slot = 0; slot < 4; slot++)
                if (slot_kind[4 * point + slot] != SLOT_UNKNOWN)
                    check_trace(point, slot, 1, what);
    endtask

    task automatic plan_sweep();
        int first;
        int last;
        first = int'(shadow_sweep[8:0]);
        last = int'(shadow_sweep[24:16]);
        exchange_total = 0;
        for (int point = first; point <= last; point++) begin
            if (!table_known[point])
                fail($sformatf("sweep over point %0d, whose table entry was never written", point));
            if (table_entry[point][30]) begin
                exchange_list[exchange_total] = {1'b0, 9'(point)};
                exchange_total++;
            end
            if (table_entry[point][31]) begin
                exchange_list[exchange_total] = {1'b1, 9'(point)};
                exchange_total++;
            end
        end
        for (int e = 0; e < 1024; e++) begin
            exchange_outcome[e] = OUTCOME_NORMAL;
            exchange_noise[e] = 1'b0;
            exchange_locked[e] = 1'b0;
            exchange_done[e] = 1'b0;
        end
        exchange_count = 0;
        exchange_current = -1;
        steps_at_start = int'(synth_steps);
        sweep_cut = 1'b0;
        irq_rises = 0;
        irq_rise_edge = -1;
    endtask

    task automatic launch_sweep();
        sweep_running = 1'b1;
        reg_write(REG_COMMAND, {28'd0, COMMAND_START});
    endtask

    task automatic start_sweep();
        plan_sweep();
        launch_sweep();
    endtask

    function automatic int exchange_dwell(input int e);
        return int'(table_entry[exchange_list[e][8:0]][15:0]);
    endfunction

    function automatic int find_exchange(input int min_dwell, input int after);
        for (int e = after; e < exchange_total; e++)
            if (exchange_dwell(e) >= min_dwell && check_of[exchange_list[e]] >= 0)
                return e;
        return -1;
    endfunction

    task automatic wait_lock(input int e);
        realtime started;
        started = $realtime;
        while (!exchange_locked[e]) begin
            @(posedge clk);
            if ($realtime - started > 500000.0) begin
                fail($sformatf("exchange %0d did not lock within 500 us", e));
                break;
            end
        end
    endtask

    task automatic wait_irq(input real limit_ns);
        realtime started;
        started = $realtime;
        while (irq !== 1'b1) begin
            @(posedge clk);
            if ($realtime - started > limit_ns) begin
                fail($sformatf("irq did not rise within %0.0f ns", limit_ns));
                break;
            end
        end
    endtask

    task automatic wait_done(input int e);
        realtime started;
        started = $realtime;
        while (!exchange_done[e]) begin
            @(posedge clk);
            if ($realtime - started > 1500000.0) begin
                fail($sformatf("exchange %0d did not end within 1500 us", e));
                break;
            end
        end
    endtask

    // STATUS during a sweep: the exchange in progress or the last one.
    task automatic probe_status(input string what);
        logic [31:0] value;
        int          rises;
        bit          steady_high;
        logic [9:0]  seen;
        reg_read(REG_STATUS, value);
        rises = command_count;
        steady_high = 1'b0;
        if (rises > 0)
            steady_high = command_step && sweep_step && exchange_count == rises && !exchange_done[rises - 1];
        seen = {value[25], value[24:16]};
        if (value[31:26] != 0 || value[15:2] != 0)
            fail($sformatf("%s: STATUS 0x%08h has bits outside its fields", what, value));
        if (rises > 0 && rises < exchange_total && !sweep_cut && value[0] !== 1'b1)
            fail($sformatf("%s: STATUS 0x%08h not busy during the sweep", what, value));
        if (steady_high) begin
            if (seen !== exchange_list[rises - 1])
                fail($sformatf("%s: STATUS shows point %0d direction %0d during the exchange of point %0d direction %0d",
                               what, seen[8:0], seen[9], exchange_list[rises - 1][8:0], exchange_list[rises - 1][9]));
        end else if (rises > 0) begin
            if (seen !== exchange_list[rises - 1] && !(rises < exchange_total && seen === exchange_list[rises]))
                fail($sformatf("%s: STATUS shows point %0d direction %0d between exchanges %0d and %0d", what,
                               seen[8:0], seen[9], rises - 1, rises));
        end
    endtask

    // Busy stays set until the last direction is in the trace, so its slots are read at once.
    task automatic check_last_direction(input string what);
        int point;
        int slot;
        if (exchange_total == 0)
            return;
        point = int'(exchange_list[exchange_total - 1][8:0]);
        slot = 2 * int'(exchange_list[exchange_total - 1][9]);
        if (slot_kind[4 * point + slot] != SLOT_UNKNOWN)
            check_trace(point, slot, 2, {what, ", last direction as busy clears"});
    endtask

    // Polls STATUS until busy clears.
    task automatic wait_sweep_end(input real limit_us, input string what);
        logic [31:0] value;
        realtime     started;
        note($sformatf("%s: waiting for the end of %0d exchanges", what, exchange_total));
        started = $realtime;
        value = 32'd1;
        while (value[0]) begin
            if ($realtime - started > limit_us * 1000.0) begin
                fail($sformatf("%s: sweep still busy after %0.0f us", what, limit_us));
                break;
            end
            #2000.0;
            probe_status(what);
            value = 32'd0;
            reg_read(REG_STATUS, value);
        end
        sweep_running = 1'b0;
        time_last_write(what);
        if (!sweep_cut)
            check_last_direction(what);
        if (!sweep_cut) begin
            if (exchange_count != exchange_total)
                fail($sformatf("%s: %0d step rises, expected %0d", what, exchange_count, exchange_total));
            if (int'(synth_steps) - steps_at_start != exchange_total)
                fail($sformatf("%s: synthesizer saw %0d steps, expected %0d", what, int'(synth_steps) - steps_at_start,
                               exchange_total));
            raise(EV_SWEEP_DONE);
        end
        if (exchange_count > 0)
            expect_reg(REG_STATUS, {6'd0, exchange_list[exchange_count - 1], 16'd0}, {what, ", STATUS after the sweep"});
    endtask

    // HANDSHAKE MONITOR
    realtime lock_rise_time = 0.0;
    realtime lock_fall_time = -1000.0;
    realtime dir_change_time = -1000.0;
    realtime step_rise_time = 0.0;
    realtime step_fall_time = 0.0;
    realtime reset_fall_time = -1000.0;
    logic [31:0] steady_from = '0;

    bit steady_early = 1'b0;   // steady from the step rise, so a direction settles in two blocks
    bit burst_armed = 1'b0;    // adc_burst goes to the set burst_offset after the dwell's nominal start
    int burst_offset = 0;

    assign adc_steady = (sweep_lock || steady_early) && sweep_step && adc_index >= steady_from && exchange_current >= 0
                        && !exchange_noise[exchange_current];

    always @(sweep_lock) begin
        if (sweep_lock) begin
            lock_rise_time = $realtime;
            lock_rise_edge = core_edge;
            if (!steady_early)
                steady_from = adc_index + $urandom_range(40, 0);
            if (burst_armed)
                adc_burst_index = adc_index + 32 + burst_offset;
            if (armed && sweep_step && exchange_current >= 0) begin
                exchange_locked[exchange_current] = 1'b1;
                exchange_lock[exchange_current] = $realtime;
                exchange_lock_edge[exchange_current] = core_edge;
            end
        end else begin
            lock_fall_time = $realtime;
            lock_fall_edge = core_edge;
        end
    end

    always @(sweep_dir) begin
        if (armed && rst_n && $realtime != reset_fall_time) begin
            if (sweep_step)
                fail("sweep_dir changed while sweep_step was high");
            if (sweep_lock || $realtime - lock_fall_time < clk_period - 0.01)
                fail("sweep_dir changed before sweep_lock was seen low");
            dir_change_time = $realtime;
        end
    end

    always @(posedge sweep_step) begin
        if (armed) begin
            if (!sweep_running)
                fail("sweep_step rose with no sweep running");
            if (sweep_lock)
                fail("sweep_step rose while sweep_lock was high");
            else if ($realtime - lock_fall_time < 2.0 * clk_period - 0.01)
                fail($sformatf("sweep_step rose %0.3f ns after sweep_lock fell, before the synchronizer could see it",
                               $realtime - lock_fall_time));
            if (dir_change_time > step_fall_time && $realtime - dir_change_time > clk_period + 0.05)
                fail("sweep_dir changed more than one clk cycle before sweep_step rose");
            if (dir_change_time > step_fall_time && $realtime - dir_change_time < clk_period - 0.05)
                fail("sweep_dir changed less than one clk cycle before sweep_step rose");
            // A lock that falls while the chip waits for it in the same sweep is seen LOCK_SEEN edges later, and
            // sweep_step rises one cycle after that. The bench-side figures count settling from this delay.
            if (exchange_count > 0 && exchange_count <= exchange_total && exchange_done[exchange_count - 1]
                && lock_fall_time > step_fall_time + 20.0 * clk_period && !sweep_lock
                && core_edge - lock_fall_edge != LOCK_SEEN + 1)
                fail($sformatf("sweep_step rose %0d clk edges after sweep_lock fell, expected %0d", core_edge - lock_fall_edge,
                               LOCK_SEEN + 1));
            if (exchange_count >= exchange_total)
                fail($sformatf("step rise %0d, but the table selects %0d directions", exchange_count + 1, exchange_total));
            else begin
                if (sweep_dir !== exchange_list[exchange_count][9])
                    fail($sformatf("sweep_dir %0b at the step for point %0d, direction %0d expected", sweep_dir,
                                   exchange_list[exchange_count][8:0], exchange_list[exchange_count][9]));
                for (int i = 0; i < 16; i++) begin
                    adc_pattern[56 * i +: 56] = case_wave[32 * exchange_list[exchange_count][8:0]
                                                          + 16 * exchange_list[exchange_count][9] + i];
                    adc_ramp[56 * i +: 56] = ramp_wave[32 * exchange_list[exchange_count][8:0]
                                                       + 16 * exchange_list[exchange_count][9] + i];
                end
                adc_ramp_origin = adc_index;
                if (steady_early)
                    steady_from = adc_index;
                exchange_rise[exchange_count] = $realtime;
                exchange_current = exchange_count;
                exchange_count = exchange_count + 1;
            end
        end
        step_rise_time = $realtime;
    end

    always @(negedge sweep_step) begin
        step_fall_time = $realtime;
        if (armed && exchange_current >= 0 && !exchange_done[exchange_current]) begin
            exchange_fall_edge[exchange_current] = core_edge;
            close_exchange(exchange_current);
        end
    end

    task automatic close_exchange(input int e);
        int      point;
        int      direction;
        int      dwell;
        int      check;
        realtime elapsed;
        real     low;
        real     high;
        point = int'(exchange_list[e][8:0]);
        direction = int'(exchange_list[e][9]);
        dwell = exchange_dwell(e);
        check = check_of[exchange_list[e]];
        exchange_fall[e] = $realtime;
        exchange_done[e] = 1'b1;

        // settling takes at least two blocks, and a steady input passes within 95 sets of the lock
        if (exchange_outcome[e] == OUTCOME_NORMAL) begin
            elapsed = $realtime - exchange_lock[e];
            low = real'(dwell + 28) * adc_period();
            high = real'(dwell + (steady_early ? 36 : 95)) * adc_period() + 12.0 * clk_period;
            if (!exchange_locked[e])
                fail($sformatf("exchange %0d (point %0d) ended without a lock", e, point));
            else if (elapsed < low || elapsed > high)
                fail($sformatf("sweep_step fell %0.1f ns after the lock at point %0d dwell %0d, expected %0.1f to %0.1f",
                               elapsed, point, dwell, low, high));
        end

        for (int part = 0; part < 2; part++) begin
            int index;
            index = 4 * point + 2 * direction + part;
            case (exchange_outcome[e])
                OUTCOME_NORMAL, OUTCOME_UNTIMED: begin
                    if (check >= 0) begin
                        slot_kind[index] = SLOT_CHECK;
                        slot_check[index] = check;
                        slot_epoch[index] = epoch;
                    end else
                        slot_kind[index] = SLOT_UNKNOWN;
                end
                OUTCOME_SETTLE: begin
                    slot_kind[index] = SLOT_VALUE;
                    slot_value[index] = flag_word(3);
                end
                OUTCOME_DWELL: begin
                    slot_kind[index] = SLOT_VALUE;
                    slot_value[index] = flag_word(4);
                end
                OUTCOME_UNKNOWN:
                    slot_kind[index] = SLOT_UNKNOWN;
                default: ;
            endcase
        end

        // Measured directions may write flag codes 1 and 2, a stopped one may have written anything, and the
        // flag codes 3 and 4 of the other outcomes never raise correction_flag.
        for (int part = 0; part < 2; part++) begin
            int index;
            index = 4 * point + 2 * direction + part;
            case (exchange_outcome[e])
                OUTCOME_NORMAL, OUTCOME_UNTIMED: begin
                    slot_written_time[index] = $realtime;
                    if (zero_reference_forced[exchange_list[e]]) begin
                        slot_kind[index] = SLOT_VALUE;
                        slot_value[index] = flag_word(1);
                        flag_due.push_back(index);
                    end else
                        add_flag_slot(index, check, part);
                end
                OUTCOME_UNKNOWN: flag_maybe.push_back(index);
                default: ;
            endcase
        end
        follow_dwell(e);
    endtask

    // PIN MONITORS
    realtime sclk_fall_time = -1000.0;
    realtime cs_rise_time = -1000.0;
    int      reset_low_cycles = 0;

    always @(negedge spi_sclk) sclk_fall_time = $realtime;
    always @(posedge spi_cs_n) cs_rise_time = $realtime;
    always @(negedge rst_n) reset_fall_time = $realtime;

    always @(spi_miso) begin
        if (armed && rst_n && $realtime != sclk_fall_time && $realtime != cs_rise_time && $realtime != reset_fall_time)
            fail("spi_miso changed away from a falling spi_sclk edge");
    end

    always @(posedge clk) begin
        reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;
        if (armed) begin
            if (scan_out !== 6'd0)
                fail($sformatf("scan_out 0x%02h in normal operation", scan_out));
            if (!rst_n && reset_low_cycles >= 2 && (sweep_step !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0))
                fail("outputs not reset while rst_n is low");
            if (rst_n && spi_cs_n && $realtime > cs_rise_time + 1.0 && spi_miso !== 1'b0)
                fail("spi_miso high while spi_cs_n is high");
            if (irq_quiet && irq !== 1'b0 && !(irq_times_write && exchange_total > 0 && exchange_done[exchange_total - 1]))
                fail($sformatf("irq rose while no enabled event was expected, %0d of %0d exchanges done", exchange_count,
                               exchange_total));
        end
    end

    // BENCH-SIDE FIGURES
    // LOST and LATENCY are the chip measuring itself, so the bench finds the same figures on its own and the
    // registers must agree. The design check (bench/inside) fails any reference into dut, the SRAM macros' ports
    // included, and gatesim runs this bench on flat netlists, so these monitors watch pins alone, which stand the
    // same in RTL and in every netlist:
    //  * clk and adc_clk, the bench's own clocks. Every adc_clk rise writes one sample set into the four FIFOs
    //    (an arrival), and the core takes each set POP_AFTER_ARRIVAL clk edges after it arrives (two
    //    synchronizer flops, then the pop), at most one set every two cycles. While sets arrive two or more
    //    cycles apart and no reset intervenes, this pop model gives the cycle of every set taken.
    //  * sweep_step, which falls on the edge that ends the cycle in which the dwell's last set is taken. Every
    //    dwell end must fall on a modelled pop, which checks the model where it matters: a set lost or a set
    //    taken late leaves a backlog that takes over a thousand cycles to drain, and dwell ends come closer.
    //  * sweep_lock, the synthesizer model's output, which the chip sees LOCK_SEEN edges after it changes (checked
    //    at every step rise that waits for a lock fall). Settling starts with the first set taken after that, so
    //    counting sets gives every block end, and counting back the dwell from its last set gives the dwell's
    //    first set. The dwell must start on a block end, after two blocks at least and within settle_limit.
    //  * irq, with sweep_done alone enabled (irq_times_write), which rises IRQ_AFTER_WRITE edges after the write
    //    of the sweep's last direction: the done event is raised in the cycle after the write and irq follows
    //    it. No pin shows the other trace writes, so the bench times the last write of each such sweep.
    // The monitors count clk edges in core_edge. A figure left unknown (an untimed exchange, a tie between an
    // adc_clk and a clk rise, the model not yet trusted) is never taken as measured: the window that needed it
    // is marked incomplete, and a figure the workload prints must come out whole or the run fails.
    always @(posedge clk) begin
        core_edge = core_edge + 1;
        core_edge_time = $realtime;
        if (arrival_count > 0 && arrival_time == $realtime)
            arrival_tie[(arrival_count - 1) % ARRIVALS] = 1'b1;
    end

    task automatic model_disturb(input int margin);
        model_queue.delete();
        model_last_pop = -1000;
        if (arrival_count + margin > model_from)
            model_from = arrival_count + margin;
    endtask

    always @(rst_n) model_disturb(RESET_MARGIN);

    always @(posedge adc_clk) begin
        int slot;
        int pop;
        slot = arrival_count % ARRIVALS;
        if (arrival_count > 0 && core_edge - arrival_edge[(arrival_count - 1) % ARRIVALS] < 2)
            model_disturb(FAST_MARGIN);
        arrival_edge[slot] = core_edge;
        arrival_tie[slot] = $realtime == core_edge_time;
        arrival_time = $realtime;
        // The modelled FIFOs: sets leave at their pops, and a set that finds them full is lost.
        while (model_queue.size() > 0 && model_queue[0] <= core_edge)
            void'(model_queue.pop_front());
        if (model_queue.size() >= FIFO_SETS)
            model_lost++;
        else begin
            pop = core_edge + POP_AFTER_ARRIVAL;
            if (pop < model_last_pop + 2)
                pop = model_last_pop + 2;
            model_queue.push_back(pop);
            model_last_pop = pop;
            if (model_queue.size() > model_peak)
                model_peak = model_queue.size();
        end
        arrival_count = arrival_count + 1;
    end

    function automatic int arrival_at(input int index);
        return arrival_edge[index % ARRIVALS];
    endfunction

    // Whether the pop model holds for arrivals first to last: trusted, still kept, and no tie.
    function automatic bit model_holds(input int first, input int last);
        if (first < model_from || last >= arrival_count || arrival_count - first > ARRIVALS)
            return 1'b0;
        for (int index = first; index <= last; index++)
            if (arrival_tie[index % ARRIVALS])
                return 1'b0;
        return 1'b1;
    endfunction

    // A dwell that ends normally: its last set, first set and settling blocks, by the pins.
    task automatic follow_dwell(input int e);
        int outcome;
        int dwell;
        int fall;
        int last;
        int first;
        int start;
        int gap;
        int blocks;
        int limit;
        outcome = exchange_outcome[e];
        if (outcome == OUTCOME_NORMAL || outcome == OUTCOME_UNTIMED)
            bench_write_ends++;
        if (outcome == OUTCOME_SETTLE)
            return;
        if (outcome != OUTCOME_NORMAL || !exchange_locked[e]) begin
            bench_settle_whole = 1'b0;
            if (outcome == OUTCOME_NORMAL)
                bench_untimed++;
            return;
        end
        dwell = exchange_dwell(e);
        fall = exchange_fall_edge[e];

        // the last set is the one whose pop ended on the falling edge
        last = -1;
        for (int back = 1; back <= 8 && back <= arrival_count; back++)
            if (arrival_at(arrival_count - back) + POP_AFTER_ARRIVAL == fall) begin
                last = arrival_count - back;
                break;
            end
        if (last < 0 || !model_holds(last, last)) begin
            if (model_holds(arrival_count - 8, arrival_count - 1))
                fail($sformatf("point %0d direction %0d: sweep_step fell on clk edge %0d, but no set arrived %0d edges before; the core took the dwell's last set late or out of turn",
                               exchange_list[e][8:0], exchange_list[e][9], fall, POP_AFTER_ARRIVAL));
            bench_settle_whole = 1'b0;
            bench_untimed++;
            return;
        end

        // the dwell's first set, and the first set taken once the chip saw the lock
        first = last - dwell + 1;
        start = first - 1;
        while (start - 1 >= model_from && arrival_count - (start - 1) <= ARRIVALS
               && arrival_at(start - 1) + POP_AFTER_ARRIVAL >= exchange_lock_edge[e] + LOCK_SEEN + 1)
            start--;
        if (!model_holds(start - 1, last)) begin
            bench_settle_whole = 1'b0;
            bench_untimed++;
            return;
        end
        if (arrival_at(start) + POP_AFTER_ARRIVAL < exchange_lock_edge[e] + LOCK_SEEN + 1)
            start = first;   // no set taken between the lock and the dwell
        blocks = first - start;
        limit = int'(shadow_config[15:8]) < 2 ? 2 : int'(shadow_config[15:8]);
        if (blocks % 16 != 0 || blocks < 32 || blocks > 16 * limit)
            fail($sformatf("point %0d direction %0d: the dwell's first set is set %0d after the first set taken once the lock was seen, not the end of block 2 to %0d",
                           exchange_list[e][8:0], exchange_list[e][9], blocks, limit));

        // settle latency: the settled block's last set to the dwell's first
        gap = arrival_at(first) - arrival_at(first - 1);
        if (gap < 1 || gap > 8)
            fail($sformatf("point %0d direction %0d: settle latency %0d cycles, at most 8", exchange_list[e][8:0],
                           exchange_list[e][9], gap));
        bench_settle_dwells++;
        bench_dwells_total++;
        if (gap > bench_settle_worst)
            bench_settle_worst = gap;
    endtask

    // The sweep just ended: the irq rise of sweep_done times the last direction's write.
    task automatic time_last_write(input string what);
        int e;
        int latency;
        e = exchange_total - 1;
        if (!irq_times_write || e < 0 || sweep_cut)
            return;
        if (exchange_outcome[e] != OUTCOME_NORMAL && exchange_outcome[e] != OUTCOME_UNTIMED)
            return;
        if (irq_rises != 1 || irq_rise_edge <= exchange_fall_edge[e]) begin
            fail($sformatf("%s: irq rose %0d times, last on edge %0d, for the sweep_done after the last dwell end on edge %0d",
                           what, irq_rises, irq_rise_edge, exchange_fall_edge[e]));
            return;
        end
        latency = irq_rise_edge - IRQ_AFTER_WRITE - exchange_fall_edge[e];
        if (latency < 1 || latency > 120)
            fail($sformatf("%s: write latency %0d cycles by the pins, at most 120", what, latency));
        bench_write_timed++;
        bench_writes_total++;
        if (latency > bench_write_worst)
            bench_write_worst = latency;
    endtask

    always @(posedge irq) begin
        irq_rise_edge = core_edge;
        irq_rises++;
    end

    // LATENCY against the pins: equal where the pins gave every dwell since the clear, else no lower.
    task automatic compare_latency(input string what, input logic [31:0] value);
        if (bench_settle_whole && bench_settle_dwells > 0 && int'(value[7:0]) != bench_settle_worst)
            fail($sformatf("%s: LATENCY gives a worst settle latency of %0d cycles, the pins %0d over %0d dwells", what,
                           value[7:0], bench_settle_worst, bench_settle_dwells));
        if (int'(value[7:0]) < bench_settle_worst)
            fail($sformatf("%s: LATENCY gives a worst settle latency of %0d cycles, below the %0d the pins show", what,
                           value[7:0], bench_settle_worst));
        if (bench_write_timed > 0 && bench_write_timed == bench_write_ends && int'(value[15:8]) != bench_write_worst)
            fail($sformatf("%s: LATENCY gives a worst write latency of %0d cycles, the pins %0d over every write", what,
                           value[15:8], bench_write_worst));
        if (int'(value[15:8]) < bench_write_worst)
            fail($sformatf("%s: LATENCY gives a worst write latency of %0d cycles, below the %0d the pins show", what,
                           value[15:8], bench_write_worst));
    endtask

    // RESET
    task automatic chip_reset(input real low_ns = 100.0);
        rst_n = 1'b0;
        #(low_ns + real'($urandom_range(900, 0)) / 100.0);
        rst_n = 1'b1;
        reset_shadows();
        new_epoch();
        exchange_current = -1;
        armed = 1'b1;
        #200.0;
    endtask

    // PROGRAMMING A CASE SET
    // The NCO keeps its phase when if_index changes, and with an even index the phase could then take
    // values that no offset d gives. An ADC reset after the write clears it.
    task automatic write_config_clean(input logic [31:0] value);
        write_config(value);
        reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET});
        new_epoch();
    endtask

    task automatic program_set();
        write_config_clean(case_config[0]);
        write_sweep(case_config[1]);
        expect_reg(REG_CONFIG, shadow_config, "CONFIG from the case set");
        expect_reg(REG_SWEEP, shadow_sweep, "SWEEP from the case set");
        program_table(int'(shadow_sweep[8:0]), int'(shadow_sweep[24:16]));
        program_terms();
    endtask

    task automatic check_measured(input string what);
        for (int i = 0; i < check_count; i++) begin
            int point;
            int slot;
            point = int'(case_checks[i][8:0]);
            slot = 2 * int'(case_checks[i][9]);
            if (slot_kind[4 * point + slot] != SLOT_UNKNOWN)
                check_trace(point, slot, 2, what);
        end
    endtask

    // Second slot first, and the checks in reverse, so that no read finds its word already fetched.
    task automatic check_measured_backwards(input string what);
        for (int i = check_count - 1; i >= 0; i -= 3) begin
            int point;
            int slot;
            point = int'(case_checks[i][8:0]);
            slot = 2 * int'(case_checks[i][9]);
            check_trace(point, slot + 1, 1, what);
            check_trace(point, slot, 1, what);
        end
    endtask

    // The worst latencies since the last clear can only grow.
    task automatic probe_latency(input string what, output logic [31:0] value);
        reg_read(REG_LATENCY, value);
        if (value[7:0] < latency_floor[7:0])
            fail($sformatf("%s: worst settle latency fell from %0d to %0d cycles", what, latency_floor[7:0], value[7:0]));
        if (value[15:8] < latency_floor[15:8])
            fail($sformatf("%s: worst write latency fell from %0d to %0d cycles", what, latency_floor[15:8], value[15:8]));
        latency_floor = value[15:0];
    endtask

    task automatic clear_latency(input logic [31:0] data);
        reg_write(REG_LATENCY, data);
        latency_floor = '0;
    endtask

    task automatic check_latency(input string what);
        logic [31:0] value;
        probe_latency(what, value);
        compare_latency(what, value);
        if (value[31:16] != 0)
            fail($sformatf("%s: LATENCY 0x%08h has bits outside its fields", what, value));
        if (value[7:0] < 8'd2 || value[7:0] > 8'd3)
            fail($sformatf("%s: worst settle latency %0d cycles, expected 2 or 3", what, value[7:0]));
        if (value[15:8] < 8'd1 || value[15:8] > 8'd120)
            fail($sformatf("%s: worst write latency %0d cycles, expected 1 to 120", what, value[15:8]));
    endtask

    // WORKLOAD TEST
    task automatic test_workload();
        logic [31:0] value;
        int          next_read;
        int          unmeasured [$];

        load_set("workload");
        chip_reset();
        write_irq_enable(32'h0000_00FF);
        program_set();

        // slots that the sweep must leave alone
        for (int point = 0; point < 512 && unmeasured.size() < 8; point += 37) begin
            if (!table_entry[point][30] && table_entry[point][31])
                unmeasured.push_back(4 * point);
            if (table_entry[point][30] && !table_entry[point][31])
                unmeasured.push_back(4 * point + 2);
        end
        foreach (unmeasured[i]) begin
            remember_trace(unmeasured[i] / 4, unmeasured[i] % 4);
            remember_trace(unmeasured[i] / 4, unmeasured[i] % 4 + 1);
        end

        // The directions that are not checked correct with whatever the term memories hold, which only a read
        // back of every word would decide for correction_flag. A zero ET in the first of them makes G zero, so
        // that direction writes the zero-reference code and the event must come, whatever the others write.
        for (int point = 0; point < 512; point++) begin
            int direction;
            direction = table_entry[point][30] ? 0 : 1;
            if (table_entry[point][30 + direction] && check_of[{1'(direction), 9'(point)}] < 0) begin
                force_zero_reference(direction, point);
                break;
            end
        end

        // sweep_done is enabled besides the error events, so that irq times the last direction's write
        write_irq_enable(32'h0001_00FF);
        irq_quiet = 1'b1;
        irq_times_write = 1'b1;
        start_sweep();

        // traffic while the sweep runs
        next_read = 0;
        value = 32'd1;
        while (value[0]) begin
            probe_status("workload");
            while (next_read < exchange_count && exchange_done[next_read] && check_of[exchange_list[next_read]] < 0)
                next_read++;
            if (next_read < exchange_count && exchange_done[next_read] && $realtime - exchange_fall[next_read] > 2000.0) begin
                check_trace(int'(exchange_list[next_read][8:0]), 2 * int'(exchange_list[next_read][9]), 2,
                            "trace read during the sweep");
                next_read++;
            end
            resolve_flag_word_early();
            events_tolerated[EV_SWEEP_DONE] = exchange_count == exchange_total;
            check_events("events during the sweep", 1'b0);
            probe_latency("workload", value);
            reg_read(REG_STATUS, value);
            if ($realtime > 10.0e6) begin
                fail("workload sweep does not end");
                break;
            end
        end
        sweep_running = 1'b0;
        irq_quiet = 1'b0;
        time_last_write("workload");
        irq_times_write = 1'b0;
        check_last_direction("workload");
        if (exchange_count != exchange_total)
            fail($sformatf("workload: %0d step rises, expected %0d", exchange_count, exchange_total));
        if (int'(synth_steps) - steps_at_start != exchange_total)
            fail($sformatf("workload: synthesizer saw %0d steps, expected %0d", int'(synth_steps) - steps_at_start,
                           exchange_total));
        raise(EV_SWEEP_DONE);
        expect_reg(REG_STATUS, {6'd0, exchange_list[exchange_total - 1], 16'd0}, "STATUS after the workload");
        if (irq !== 1'b1)
            fail("irq low after the workload with sweep_done pending and enabled");
        write_irq_enable(32'h0000_00FF);
        #100.0;
        if (irq !== 1'b0)
            fail("irq high with sweep_done pending and disabled");
        write_irq_enable(32'h0001_00FF);
        #100.0;
        if (irq !== 1'b1)
            fail("irq low with sweep_done pending and enabled again");

        check_all_slots("workload trace");

        // figures, from the bench-side monitors, and the chip's registers against them
        if (bench_untimed > 0 || !bench_settle_whole || bench_settle_dwells != exchange_total)
            fail($sformatf("workload: the pins gave the settle latency of %0d of %0d dwells", bench_settle_dwells,
                           exchange_total));
        if (bench_write_timed != 1)
            fail("workload: the pins did not time the last direction's trace write");
        note($sformatf("workload by the pins: %0d sets lost, at most %0d sets in the FIFOs, worst settle latency %0d cycles over %0d dwells, last write latency %0d cycles",
                       model_lost, model_peak, bench_settle_worst, bench_settle_dwells, bench_write_worst));
        $display("FIGURE lost_samples %0d", model_lost);
        $display("FIGURE write_latency_cycles %0d", bench_write_worst);
        $display("FIGURE settle_latency_cycles %0d", bench_settle_worst);
        reg_read(REG_LOST, value);
        if (value !== 32'(model_lost))
            fail($sformatf("LOST 0x%08h after the workload, the pins give %0d lost sets", value, model_lost));
        probe_latency("workload", value);
        compare_latency("workload", value);
        // Every direction runs the engine's one fixed program from the same hand-over, so every write latency
        // equals the last one, which is the one the pins time.
        if (int'(value[15:8]) != bench_write_worst)
            fail($sformatf("workload: LATENCY gives a worst write latency of %0d cycles, the pins %0d for the last direction",
                           value[15:8], bench_write_worst));
        check_latency("workload");
        clear_latency(32'd0);
        expect_reg(REG_LATENCY, 32'd0, "LATENCY after clearing");

        check_events("events after the workload");
        clear_events(32'h0001_0000);
        #100.0;
        if (irq !== 1'b0)
            fail("irq still high after sweep_done was cleared");
        events_tolerated = '0;
        clear_events(EVENT_MASK);
        check_events("events after clearing");
    endtask

    // REGISTER AND SPI TEST
    task automatic test_registers();
        logic [31:0] value;
        logic [47:0] bits;
        logic [63:0] word;
        logic [31:0] high;
        logic [6:0]  unlisted [8];
        int          taken;

        // first frame after reset is a read
        chip_reset();
        expect_reg(REG_ID, ID_VALUE, "ID in the first frame");

        // reset values
        expect_reg(REG_CONFIG, CONFIG_RESET, "CONFIG reset value");
        expect_reg(REG_SWEEP, SWEEP_RESET, "SWEEP reset value");
        expect_reg(REG_COMMAND, 32'd0, "COMMAND reads zero");
        expect_reg(REG_STATUS, 32'd0, "STATUS reset value");
        expect_reg(REG_EVENTS, 32'd0, "EVENTS reset value");
        expect_reg(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
        expect_reg(REG_LOST, 32'd0, "LOST reset value");
        expect_reg(REG_LATENCY, 32'd0, "LATENCY reset value");
        expect_reg(REG_TABLE_ADDR, 32'd0, "TABLE_ADDR reset value");
        expect_reg(REG_TERM_ADDR, 32'd0, "TERM_ADDR reset value");
        expect_reg(REG_TERM_HI, 32'd0, "TERM_DATA_HI reset value");
        expect_reg(REG_TRACE_ADDR, 32'd0, "TRACE_ADDR reset value");
        expect_reg(REG_TRACE_HI, 32'd0, "TRACE_DATA_HI reset value");
        if (irq !== 1'b0)
            fail("irq high after reset");

        unlisted = '{7'h09, 7'h0A, 7'h0F, 7'h18, 7'h1F, 7'h20, 7'h55, 7'h7F};
        foreach (unlisted[i]) begin
            reg_write(unlisted[i], 32'hFFFF_FFFF);
            expect_reg(unlisted[i], 32'd0, "unlisted address");
        end
        expect_reg(REG_CONFIG, CONFIG_RESET, "CONFIG after writes to unlisted addresses");
        expect_reg(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after writes to unlisted addresses");

        // read-only registers ignore writes
        reg_write(REG_ID, 32'h0000_0000);
        expect_reg(REG_ID, ID_VALUE, "ID after a write");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        expect_reg(REG_STATUS, 32'd0, "STATUS after a write");
        reg_write(REG_TRACE_HI, 32'hFFFF_FFFF);
        expect_reg(REG_TRACE_HI, 32'd0, "TRACE_DATA_HI after a write");

        // every writable bit both ways
        foreach (patterns[i]) begin
            write_config(patterns[i]);
            expect_reg(REG_CONFIG, shadow_config, "CONFIG pattern");
            write_sweep(patterns[i]);
            expect_reg(REG_SWEEP, shadow_sweep, "SWEEP pattern");
            write_irq_enable(patterns[i]);
            expect_reg(REG_IRQ_ENABLE, shadow_irq_enable, "IRQ_ENABLE pattern");
            reg_write(REG_TERM_HI, patterns[i]);
            shadow_term_hi = patterns[i];
            expect_reg(REG_TERM_HI, patterns[i], "TERM_DATA_HI pattern");
            reg_write(REG_TABLE_ADDR, patterns[i]);
            shadow_table_addr = patterns[i][8:0];
            check_table_addr("TABLE_ADDR pattern");
            reg_write(REG_TRACE_ADDR, patterns[i]);
            shadow_trace_addr = patterns[i][10:0];
            expect_reg(REG_TRACE_ADDR, {21'd0, shadow_trace_addr}, "TRACE_ADDR pattern");
        end
        foreach (term_patterns[i]) begin
            reg_write(REG_TERM_ADDR, 32'hFFFF_E000 | 32'(term_patterns[i]));
            shadow_term_addr = term_patterns[i];
            expect_reg(REG_TERM_ADDR, {19'd0, term_patterns[i]}, "TERM_ADDR pattern");
        end
        if (irq !== 1'b0)
            fail("irq high with no event");

        // refused CONFIG, W1C and irq
        write_irq_enable(32'd0);
        write_config(32'h1234_5603);
        write_config(32'h0000_FF08);
        expect_reg(REG_CONFIG, 32'h1234_5603, "CONFIG after a refused write");
        table_seek(7);
        table_write(32'h4000_001F);
        check_table_addr("TABLE_ADDR after a refused dwell");
        check_events("refused CONFIG and dwell");
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE clear");
        write_irq_enable(32'h0000_0040);
        #100.0;
        if (irq !== 1'b1)
            fail("irq low with refused_config pending and enabled");
        write_irq_enable(32'h0001_03BF);
        #100.0;
        if (irq !== 1'b1)
            fail("irq low with refused_dwell pending and enabled");
        write_irq_enable(32'h0001_039F);
        #100.0;
        if (irq !== 1'b0)
            fail("irq high with both pending events disabled");
        reg_write(REG_EVENTS, 32'hFFFE_FC9F);
        check_events("EVENTS after writing zeros to the pending bits");
        clear_events(32'h0000_0020);
        check_events("EVENTS after clearing refused_dwell");
        write_irq_enable(32'h0000_0040);
        #100.0;
        if (irq !== 1'b1)
            fail("irq low with refused_config enabled");
        clear_events(32'h0000_0040);
        #100.0;
        if (irq !== 1'b0)
            fail("irq high after its event was cleared");
        check_events("EVENTS after clearing refused_config");
        write_config(32'h0000_0000);
        #100.0;
        if (irq !== 1'b1)
            fail("irq low after a new refused CONFIG");
        clear_events(EVENT_MASK);
        write_irq_enable(32'd0);

        // frames cut short: writes do nothing
        write_config(32'h00AB_2005);
        for (int count = 0; count < 40; count += (count < 9 ? 1 : 10)) begin
            spi_frame({1'b0, REG_CONFIG, 32'hFFFF_FF07, 8'h00}, count, bits);
            expect_reg(REG_CONFIG, shadow_config, $sformatf("CONFIG after a write cut at %0d bits", count));
        end

        // bits after the 40th are ignored
        spi_frame({1'b0, REG_CONFIG, 32'h0F0F_1302, 8'hFF}, 48, bits);
        shadow_config = 32'h0F0F_1302;
        expect_reg(REG_CONFIG, shadow_config, "CONFIG after a 48-bit write");

        // last bit just before spi_cs_n rises
        reg_write(REG_IRQ_ENABLE, 32'h0001_0155, 1'b1);
        shadow_irq_enable = 32'h0001_0155;
        expect_reg(REG_IRQ_ENABLE, shadow_irq_enable, "IRQ_ENABLE after a write ended at once");
        reg_write(REG_IRQ_ENABLE, 32'h0000_02AA, 1'b1);
        shadow_irq_enable = 32'h0000_02AA;
        expect_reg(REG_IRQ_ENABLE, shadow_irq_enable, "IRQ_ENABLE after a second write ended at once");
        write_irq_enable(32'd0);

        // reads cut short keep their side effects
        table_seek(20);
        spi_frame({1'b1, REG_TABLE_DATA, 40'h0}, 7, bits);
        check_table_addr("TABLE_ADDR after a read cut inside the command");
        spi_frame({1'b1, REG_TABLE_DATA, 40'h0}, 8, bits);
        shadow_table_addr = shadow_table_addr + 1;
        check_table_addr("TABLE_ADDR after a read cut after the command");
        spi_frame({1'b1, REG_TABLE_DATA, 40'h0}, 12, bits);
        shadow_table_addr = shadow_table_addr + 1;
        check_table_addr("TABLE_ADDR after a read cut in the dummy byte");
        spi_frame({1'b1, REG_TABLE_DATA, 40'h0}, 30, bits);
        shadow_table_addr = shadow_table_addr + 1;
        check_table_addr("TABLE_ADDR after a read cut in the data");

        trace_seek(300, 1);
        spi_frame({1'b1, REG_TRACE_LO, 40'h0}, 9, bits);
        shadow_trace_addr = shadow_trace_addr + 1;
        expect_reg(REG_TRACE_ADDR, {21'd0, shadow_trace_addr}, "TRACE_ADDR after a cut trace read");
        reg_read(REG_TRACE_HI, high);
        trace_seek(300, 1);
        trace_fetch(word);
        if (word[63:32] !== high)
            fail($sformatf("TRACE_DATA_HI 0x%08h after a cut read, 0x%08h after a full one", high, word[63:32]));

        term_write(term_address(2, 1, 77), 64'h1357_9BDF_2468_ACE0);
        reg_write(REG_TERM_HI, 32'hDEAD_BEEF);
        shadow_term_hi = 32'hDEAD_BEEF;
        expect_reg(REG_TERM_HI, 32'hDEAD_BEEF, "TERM_DATA_HI staging");
        spi_frame({1'b1, REG_TERM_LO, 40'h0}, 8, bits);
        shadow_term_hi = 32'h1357_9BDF;
        expect_reg(REG_TERM_HI, shadow_term_hi, "TERM_DATA_HI after a term read cut after the command");
        expect_reg(REG_TERM_ADDR, {19'd0, term_address(2, 1, 77)}, "TERM_ADDR does not increment");

        // term indices 6 and 7 select no memory
        for (int term = 0; term < 6; term++)
            term_write(term_address(term, 0, 301), {32'hC0DE_0000 | 32'(term), 32'h5A5A_A5A0 | 32'(term)});
        term_read_check(term_address(5, 0, 301), "term 5 ahead of terms 6 and 7");
        for (int term = 6; term < 8; term++) begin
            reg_write(REG_TERM_HI, 32'h0BAD_F00D);
            shadow_term_hi = 32'h0BAD_F00D;
            term_seek(term_address(term, 0, 301));
            expect_reg(REG_TERM_LO, 32'd0, $sformatf("TERM_DATA_LO read of term %0d", term));
            expect_reg(REG_TERM_HI, shadow_term_hi, $sformatf("TERM_DATA_HI after a read of term %0d", term));
            reg_write(REG_TERM_HI, 32'hFFFF_FFFF);
            shadow_term_hi = 32'hFFFF_FFFF;
            reg_write(REG_TERM_LO, 32'hFFFF_FFFF);
            expect_reg(REG_TERM_LO, 32'd0, $sformatf("TERM_DATA_LO read of term %0d after its write", term));
            expect_reg(REG_TERM_HI, shadow_term_hi, $sformatf("TERM_DATA_HI after a write and read of term %0d", term));
            expect_reg(REG_TERM_ADDR, {19'd0, term_address(term, 0, 301)}, $sformatf("TERM_ADDR of term %0d", term));
        end
        for (int term = 0; term < 6; term++)
            term_read_check(term_address(term, 0, 301), "term kept through writes to terms 6 and 7");
        check_events("accesses to terms 6 and 7");

        // frames longer than 48 bits
        spi_frame({1'b1, REG_ID, 40'h0}, 60, bits);
        if (bits[31:0] !== ID_VALUE)
            fail($sformatf("ID 0x%08h in a 60-bit read", bits[31:0]));
        spi_frame({1'b1, REG_ID, 40'h0}, 72, bits);
        if (bits[31:0] !== ID_VALUE)
            fail($sformatf("ID 0x%08h in a 72-bit read", bits[31:0]));
        spi_frame({1'b0, REG_CONFIG, 32'h00C3_2206, 8'hFF}, 72, bits);
        shadow_config = 32'h00C3_2206;
        expect_reg(REG_CONFIG, shadow_config, "CONFIG after a 72-bit write");

        // frame started while rst_n is low
        rst_n = 1'b0;
        #50.0;
        fork
            reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
            begin
                #100.0;
                rst_n = 1'b1;
            end
        join
        reset_shadows();
        new_epoch();
        #200.0;
        expect_reg(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a frame started in reset");

        // frame started too early after rst_n
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        reset_shadows();
        #100.0;
        reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
        #200.0;
        expect_reg(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a frame started 100 ns after rst_n");

        // frame cut by rst_n, clocked on to 72 bits
        fork
            spi_frame({1'b0, REG_SWEEP, 32'h0000_0000, 8'h00}, 72, bits);
            begin
                #100.0;
                rst_n = 1'b0;
                #1000.0;
                rst_n = 1'b1;
            end
        join
        reset_shadows();
        new_epoch();
        #200.0;
        expect_reg(REG_SWEEP, SWEEP_RESET, "SWEEP after a write frame cut by rst_n");

        // frames started 140 to 160 ns after rst_n, the first spi_sclk rise 11 ns after spi_cs_n
        // rst_n rises 9 ns after a clk edge every time, which puts the frame logic's release about 166 ns
        // after the rise, so the steps cross frames ignored, frames whose first edge finds the frame logic
        // still in reset, and frames taken. The middle ones must be ignored whole: counted from the second
        // edge, this read decodes as a write of zero to SWEEP.
        taken = 0;
        for (int step = 0; step <= 40; step++) begin
            real start;
            start = 140.0 + 0.5 * real'(step);
            rst_n = 1'b0;
            #1000.0;
            @(posedge clk);
            #9.0;
            rst_n = 1'b1;
            reset_shadows();
            #(start);
            host_lead = 11.0;
            spi_frame({1'b1, REG_CONFIG, 40'h0}, 48, bits);
            host_lead = SPI_HALF;
            if (bits[31:0] === CONFIG_RESET)
                taken++;
            else if (bits[31:0] !== 32'd0)
                fail($sformatf("CONFIG read 0x%08h in a frame started %0.1f ns after rst_n, expected 0x%08h or zero",
                               bits[31:0], start, CONFIG_RESET));
            expect_reg(REG_SWEEP, SWEEP_RESET, $sformatf("SWEEP after a CONFIG read started %0.1f ns after rst_n", start));
        end
        note($sformatf("frames started 140 to 160 ns after rst_n: %0d of 41 taken", taken));

        // frame started 200 ns after rst_n
        rst_n = 1'b0;
        #1000.0;
        rst_n = 1'b1;
        reset_shadows();
        new_epoch();
        #200.0;
        host_lead = 11.0;
        spi_frame({1'b1, REG_CONFIG, 40'h0}, 48, bits);
        host_lead = SPI_HALF;
        if (bits[31:0] !== CONFIG_RESET)
            fail($sformatf("CONFIG read 0x%08h in a frame started 200 ns after rst_n", bits[31:0]));

        // first frame in the first allowed window is a write
        chip_reset();
        write_irq_enable(32'h0001_0203);
        expect_reg(REG_IRQ_ENABLE, 32'h0001_0203, "IRQ_ENABLE written in the first frame");
        write_irq_enable(32'd0);
        expect_reg(REG_CONFIG, CONFIG_RESET, "CONFIG after the reset");

    endtask

    // MEMORY AND COLLISION TEST
    task automatic test_memories();
        logic [31:0] value;
        logic [63:0] word;
        int          latency;
        int          first;
        int          aimed_reads;
        int          points [6] = '{9'h0AA, 9'h155, 9'h0FF, 9'h100, 9'h040, 9'h1FF};
        logic [31:0] entries [6] = '{32'hFFFF_FFF0, 32'h5555_5550, 32'hAAAA_AAA0, 32'h0001_0020, 32'hBFFE_0030,
                                     32'h7FFF_FFE0};
        logic [12:0] term_spots [6] = '{13'h17FF, 13'h0100, 13'h0AAA, 13'h1555, 13'h10FF, 13'h0C40};
        logic [63:0] term_data [6] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA,
                                       64'h0123_4567_89AB_CDEF, 64'h8000_0000_0000_0001, 64'hFEDC_BA98_7654_3210};

        load_set("corner");
        aimed_reads = 0;
        chip_reset();
        write_irq_enable(32'h0001_03FF);
        program_set();

        // table read back
        table_seek(int'(shadow_sweep[8:0]));
        for (int point = int'(shadow_sweep[8:0]); point <= int'(shadow_sweep[24:16]); point++)
            table_read_check("table read back");
        check_table_addr("TABLE_ADDR after reading the table");

        // address and data patterns
        for (int i = 0; i < 6; i++) begin
            table_seek(points[i]);
            table_write(entries[i]);
        end
        check_table_addr("TABLE_ADDR wraps after point 511");
        for (int i = 0; i < 6; i++) begin
            table_seek(points[i]);
            table_read_check("table pattern");
        end
        for (int i = 0; i < 6; i++)
            term_write(term_spots[i], term_data[i]);
        for (int i = 0; i < 6; i++)
            term_read_check(term_spots[i], "term pattern");
        for (int i = 0; i < check_count; i += 7)
            for (int term = 0; term < 6; term++)
                term_read_check(term_address(term, case_checks[i][9], case_checks[i][8:0]), "term read back");
        expect_reg(REG_TERM_HI, shadow_term_hi, "TERM_DATA_HI after a term read");

        // refused dwells
        table_seek(9'h0AA);
        table_write(32'h0000_001F);
        table_write(32'h0000_0028);
        table_write(32'h0000_0010);
        table_write(32'h8000_0000);
        check_table_addr("TABLE_ADDR after refused dwells");
        table_read_check("entry after refused dwells");
        table_seek(9'h0AA);
        table_write(32'hC000_0020);
        check_table_addr("TABLE_ADDR after a dwell of 32");
        table_seek(9'h0AA);
        table_read_check("entry with a dwell of 32");
        check_events("refused dwells");
        clear_events(EVENT_MASK);

        // old trace contents of the measured points
        for (int i = 0; i < check_count; i++) begin
            remember_trace(int'(case_checks[i][8:0]), 2 * int'(case_checks[i][9]));
            remember_trace(int'(case_checks[i][8:0]), 2 * int'(case_checks[i][9]) + 1);
        end

        // sweep A: refused and open accesses while it runs
        start_sweep();
        reg_write(REG_COMMAND, {28'd0, COMMAND_START});
        first = find_exchange(64, 2);
        wait_lock(first);
        #300.0;
        if (!sweep_step || exchange_current != first)
            fail("memories: exchange ended before the refused accesses");
        write_config(32'h0000_2007);
        write_sweep(32'h0000_0000);
        table_seek(9'h155);
        table_write(32'h0000_0040);
        table_seek(9'h155);
        table_read_check("TABLE_DATA read during a sweep");
        check_table_addr("TABLE_ADDR after a refused read");
        term_write(term_spots[0], 64'h0);
        term_read_check(term_spots[1], "TERM_DATA_LO read during a sweep");
        reg_write(REG_TERM_HI, 32'h3C3C_A5A5);
        shadow_term_hi = 32'h3C3C_A5A5;
        expect_reg(REG_TERM_HI, shadow_term_hi, "TERM_DATA_HI open during a sweep");
        expect_reg(REG_TERM_ADDR, {19'd0, shadow_term_addr}, "TERM_ADDR open during a sweep");
        check_table_addr("TABLE_ADDR open during a sweep");

        // a point still being measured keeps its old contents
        first = find_exchange(256, exchange_count);
        if (first < 0)
            fail("memories: no long dwell left for the read of a point being measured");
        else
            wait_lock(first);
        #200.0;
        if (sweep_step && exchange_current >= 0) begin
            int point;
            int slot;
            point = int'(exchange_list[exchange_current][8:0]);
            slot = 2 * int'(exchange_list[exchange_current][9]);
            trace_seek(point, slot);
            trace_fetch(word);
            if (sweep_step && exchange_list[exchange_current] == {1'(slot / 2), 9'(point)})
                check_slot(4 * point + slot, word, "trace read of the point being measured");
        end

        wait_sweep_end(3000.0, "memories sweep A");
        check_measured("memories sweep A");
        check_measured_backwards("memories sweep A, backwards");
        expect_reg(REG_CONFIG, shadow_config, "CONFIG after refused writes");
        expect_reg(REG_SWEEP, shadow_sweep, "SWEEP after refused writes");
        for (int i = 0; i < 6; i++) begin
            table_seek(points[i]);
            table_read_check("table after refused writes");
            term_read_check(term_spots[i], "term after refused writes");
        end
        probe_latency("memories sweep A", value);
        latency = int'(value[15:8]);
        check_latency("memories sweep A");
        clear_latency(32'hFFFF_FFFF);
        expect_reg(REG_LATENCY, 32'd0, "LATENCY cleared");
        check_events("memories sweep A");
        clear_events(EVENT_MASK);
        events_tolerated = '0;

        // sweep B: lock lost in every dwell of points 24 to 31 leaves flag codes
        set_range(24, 31);
        start_sweep();
        for (int e = 0; e < exchange_total; e++) begin
            wait_lock(e);
            #(real'(95 + exchange_dwell(e) / 2) * adc_period());
            exchange_outcome[e] = OUTCOME_DWELL;
            synth_drop = 1'b1;
            raise(EV_LOST_DWELL);
            wait_done(e);
            if ($realtime - lock_fall_time > 40.0 * clk_period)
                fail($sformatf("sweep_step fell %0.1f ns after the lock was lost in the dwell", $realtime - lock_fall_time));
            #(real'(synth_release_ns) + 50.0);
            synth_drop = 1'b0;
        end
        wait_sweep_end(500.0, "memories sweep B");
        check_measured("memories sweep B");
        check_events("memories sweep B");
        clear_events(EVENT_MASK);

        // sweep C: trace reads aimed at each correction write
        start_sweep();
        for (int e = 0; e < exchange_total; e++) begin
            int          point;
            int          slot;
            int          delay;
            bit          late;
            bit          other;
            logic [31:0] low;
            logic [31:0] high;
            // Every other read goes to the slot written by the exchange before, so that a read that
            // takes the address of the write shows.
            other = e % 2 == 1;
            point = int'(exchange_list[e - int'(other)][8:0]);
            slot = 2 * int'(exchange_list[e - int'(other)][9]);
            delay = latency - 6 + e % 12;
            wait_lock(e);
            if (exchange_done[e])
                continue;
            trace_seek(point, slot);
            fork
                reg_read_held(REG_TRACE_LO, low, 7);
                release_after_fall(e, delay < 0 ? 0 : delay, late);
            join
            shadow_trace_addr = shadow_trace_addr + 1;
            reg_read(REG_TRACE_HI, high);
            if (late)
                continue;
            aimed_reads++;
            if (other)
                check_slot(4 * point + slot, {high, low}, $sformatf("trace read of another point %0d cycles after the step fell",
                                                                   delay));
            else if ({high, low} !== flag_word(4))
                check_slot(4 * point + slot, {high, low}, $sformatf("trace read %0d cycles after the step fell", delay));
            else if (delay >= latency)
                fail($sformatf("trace read %0d cycles after the step fell returned the old word; worst write latency %0d",
                               delay, latency));
        end
        if (aimed_reads < exchange_total / 2)
            fail($sformatf("only %0d of %0d trace reads were aimed at a correction write", aimed_reads, exchange_total));
        wait_sweep_end(500.0, "memories sweep C");
        check_measured("memories sweep C");
        check_events("memories sweep C");
        clear_events(EVENT_MASK);

        // trace address wraps
        trace_seek(511, 3);
        trace_fetch(word);
        expect_reg(REG_TRACE_ADDR, 32'd0, "TRACE_ADDR wraps after point 511 slot 3");
    endtask

    // RESETS TEST
    task automatic test_resets();
        logic [31:0] value;
        bit          late;
        int          target;
        int          resume;
        realtime     written;

        load_set("long");
        chip_reset();
        write_irq_enable(32'h0001_03FF);
        program_set();
        for (int i = 0; i < check_count; i++) begin
            remember_trace(int'(case_checks[i][8:0]), 2 * int'(case_checks[i][9]));
            remember_trace(int'(case_checks[i][8:0]), 2 * int'(case_checks[i][9]) + 1);
        end

        // ADC reset while the chip waits for the lock
        synth_tune_ns = 32'd4000;
        start_sweep();
        while (exchange_count == 0)
            @(posedge clk);
        synth_tune_ns = 32'd300;
        exchange_outcome[0] = OUTCOME_UNTIMED;
        reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET});
        new_epoch();
        raise(EV_ADC_RESET);
        if (sweep_lock)
            fail("resets: the lock came before the ADC reset");
        reg_read(REG_STATUS, value);
        if (value[0] !== 1'b1 || {value[25], value[24:16]} !== exchange_list[0] || value[15:2] != 0)
            fail($sformatf("STATUS 0x%08h right after an ADC reset in the lock wait", value));
        check_events("ADC reset in the lock wait", 1'b0);
        clear_events(32'h0000_0100);

        // ADC reset in mid-dwell, clock running
        target = find_exchange(256, 1);
        wait_lock(target);
        #(real'(95 + exchange_dwell(target) / 3) * adc_period() - 1600.0);
        exchange_outcome[target] = OUTCOME_UNTIMED;
        reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET});
        new_epoch();
        raise(EV_ADC_RESET);
        reg_read(REG_STATUS, value);
        if (value[0] !== 1'b1 || {value[25], value[24:16]} !== exchange_list[target] || value[15:2] != 0)
            fail($sformatf("STATUS 0x%08h right after an ADC reset in the dwell", value));
        if (!sweep_step || exchange_count != target + 1)
            fail("sweep_step fell or a new exchange began at an ADC reset");

        // ADC reset with the ADC clock stopped, so that STATUS shows it
        target = find_exchange(256, target + 1);
        wait_lock(target);
        #(real'(95 + exchange_dwell(target) / 3) * adc_period());
        adc_enable = 1'b0;
        #100.0;
        exchange_outcome[target] = OUTCOME_UNTIMED;
        reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET});
        new_epoch();
        raise(EV_ADC_RESET);
        #500.0;
        reg_read(REG_STATUS, value);
        if (value[1:0] !== 2'b11)
            fail($sformatf("STATUS 0x%08h during an ADC reset with adc_clk stopped", value));
        if (!sweep_step)
            fail("sweep_step fell during an ADC reset");
        adc_enable = 1'b1;
        for (int poll = 0; poll < 10 && value[1]; poll++)
            reg_read(REG_STATUS, value);
        if (value[1:0] !== 2'b01)
            fail($sformatf("STATUS 0x%08h after adc_clk came back", value));

        // engine reset in mid-dwell
        target = find_exchange(256, target + 1);
        wait_lock(target);
        #(real'(95 + exchange_dwell(target) / 3) * adc_period());
        exchange_outcome[target] = OUTCOME_NONE;
        sweep_cut = 1'b1;
        reg_write(REG_COMMAND, {28'd0, COMMAND_ENGINE_RESET});
        written = spi_last_rise;
        #(16.0 * clk_period);
        if (sweep_step)
            fail("sweep_step still high after an engine reset");
        else if (step_fall_time - written > 16.0 * clk_period)
            fail($sformatf("sweep_step fell %0.1f ns after the engine reset was written", step_fall_time - written));
        expect_reg(REG_STATUS, {6'd0, exchange_list[target], 16'd0}, "STATUS right after an engine reset");
        sweep_running = 1'b0;
        expect_reg(REG_CONFIG, shadow_config, "CONFIG kept by an engine reset");
        expect_reg(REG_SWEEP, shadow_sweep, "SWEEP kept by an engine reset");
        check_events("events kept by an engine reset");
        reg_read(REG_LOST, value);
        if (value !== 32'd0)
            fail($sformatf("LOST 0x%08h after ADC resets", value));
        #2000.0;
        check_measured("after the engine reset");

        // engine reset in a correction
        resume = int'(exchange_list[target][8:0]);
        set_range(resume, int'(case_config[1][24:16]));
        start_sweep();
        target = 0;
        wait_lock(target);
        exchange_outcome[target] = OUTCOME_NONE;
        sweep_cut = 1'b1;
        fork
            reg_write_held(REG_COMMAND, {28'd0, COMMAND_ENGINE_RESET}, 39);
            release_after_fall(target, 2, late);
        join
        if (late)
            fail("the engine reset frame was held too late for the correction");
        sweep_running = 1'b0;
        #2000.0;
        // The engine reset lands after the next exchange has begun at step 1, so STATUS shows that one.
        if (target + 1 >= exchange_total)
            fail("resets: no exchange follows the one corrected at the engine reset");
        expect_reg(REG_STATUS, {6'd0, exchange_list[target + 1], 16'd0}, "STATUS after an engine reset in a correction");
        check_measured("after an engine reset in a correction");

        // ADC reset while idle
        reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET});
        new_epoch();
        reg_read(REG_STATUS, value);
        if ((value & 32'hFFFF_FFFD) !== {6'd0, exchange_list[target + 1], 16'd0})
            fail($sformatf("STATUS 0x%08h right after an idle ADC reset", value));
        check_events("idle ADC reset");
        clear_events(EVENT_MASK);

        // remaining points, with an ADC reset in the wait for the lock to fall
        // adc_clk stops so that the reset outlasts step 1 and the step rise, and the next direction waits
        // for the FIFOs in step 3. That direction was not in progress when the reset began, so no
        // adc_reset_point. The release delay is taken at the step fall, so it is set before.
        synth_release_ns = 32'd4000;
        start_sweep();
        wait_done(0);
        #500.0;
        adc_enable = 1'b0;
        #100.0;
        exchange_outcome[1] = OUTCOME_UNTIMED;
        reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET});
        new_epoch();
        synth_release_ns = 32'd100;
        if (!sweep_lock || exchange_count != 1)
            fail("resets: the lock fell before the ADC reset in step 1");
        written = $realtime;
        while (exchange_count == 1 && $realtime - written < 5000.0)
            @(posedge clk);
        #300.0;
        reg_read(REG_STATUS, value);
        if (value[1:0] !== 2'b11 || {value[25], value[24:16]} !== exchange_list[1] || value[15:2] != 0)
            fail($sformatf("STATUS 0x%08h after the step rise with an ADC reset from step 1", value));
        adc_enable = 1'b1;
        check_events("ADC reset in the wait for the lock to fall", 1'b0);
        wait_sweep_end(1500.0, "sweep after the engine resets");
        check_measured("sweep after the engine resets");
        check_latency("sweep after the engine resets");
        check_events("sweep after the engine resets");
        clear_events(EVENT_MASK);

        // spi_cs_n high in mid-frame during a sweep
        set_range(0, int'(case_config[1][24:16]));
        start_sweep();
        target = find_exchange(256, 0);
        wait_lock(target);
        begin
            logic [47:0] bits;
            spi_frame({1'b0, REG_IRQ_ENABLE, 32'h0000_0000, 8'h00}, 30, bits);
            expect_reg(REG_IRQ_ENABLE, shadow_irq_enable, "IRQ_ENABLE right after a cut write");
            trace_seek(5, 0);
            spi_frame({1'b1, REG_TRACE_LO, 40'h0}, 20, bits);
            shadow_trace_addr = shadow_trace_addr + 1;
            expect_reg(REG_TRACE_ADDR, {21'd0, shadow_trace_addr}, "TRACE_ADDR right after a cut read");
        end

        // rst_n in mid-dwell with a frame under way
        target = find_exchange(256, exchange_count);
        if (target < 0)
            fail("resets: no long dwell left for rst_n");
        else
            wait_lock(target);
        #1000.0;
        exchange_outcome[exchange_current] = OUTCOME_NONE;
        fork
            reg_write(REG_IRQ_ENABLE, 32'h0000_03FF);
            begin
                #800.0;
                rst_n = 1'b0;
                #100.0;
                rst_n = 1'b1;
            end
        join
        reset_shadows();
        new_epoch();
        exchange_current = -1;
        #200.0;
        expect_reg(REG_STATUS, 32'd0, "STATUS right after rst_n");
        expect_reg(REG_CONFIG, CONFIG_RESET, "CONFIG after rst_n");
        expect_reg(REG_SWEEP, SWEEP_RESET, "SWEEP after rst_n");
        expect_reg(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after rst_n");
        expect_reg(REG_EVENTS, 32'd0, "EVENTS after rst_n");
        expect_reg(REG_LATENCY, 32'd0, "LATENCY after rst_n");
        expect_reg(REG_LOST, 32'd0, "LOST after rst_n");
        check_measured("trace kept through rst_n");
        table_seek(0);
        for (int point = 0; point <= int'(case_config[1][24:16]); point++)
            table_read_check("table kept through rst_n");
        for (int term = 0; term < 6; term++)
            term_read_check(term_address(term, case_checks[0][9], case_checks[0][8:0]), "term kept through rst_n");

        // measure again after rst_n
        write_irq_enable(32'h0001_03FF);
        write_config_clean(case_config[0]);
        write_sweep(case_config[1]);
        start_sweep();
        wait_sweep_end(1500.0, "sweep after rst_n");
        check_measured("sweep after rst_n");
        check_events("sweep after rst_n");
        clear_events(EVENT_MASK);
        expect_reg(REG_LOST, 32'd0, "LOST at the end");
    endtask

    // ERROR PATH TEST
    localparam int SCRATCH_FORWARD = 100;
    localparam int SCRATCH_REVERSE = 101;

    task automatic single_sweep(input int first, input int last);
        set_range(first, last);
        start_sweep();
    endtask

    // A write that stops the sweep and starts it again. The stopped direction's slots are not
    // predicted, and the bench's exchange list starts afresh once sweep_step has fallen.
    task automatic restart_with(input logic [31:0] command, input int e);
        for (int part = 0; part < 2; part++)
            slot_kind[4 * int'(exchange_list[e][8:0]) + 2 * int'(exchange_list[e][9]) + part] = SLOT_UNKNOWN;
        exchange_outcome[e] = OUTCOME_NONE;
        fork
            reg_write(REG_COMMAND, command);
            begin
                wait (!sweep_step);
                #0.01;
                plan_sweep();
            end
        join
    endtask

    task automatic test_errors();
        logic [31:0] value;
        int          limits [7] = '{0, 1, 3, 8'h16, 8'h29, 8'h40, 8'h80};
        int          timeouts [3] = '{0, 5, 16'h0022};
        int          blocks;
        int          wait_cycles_expected;
        realtime     elapsed;
        int          target;
        int          lost;
        realtime     stopped;

        load_set("long");
        chip_reset();
        write_irq_enable(32'h0001_03FF);
        program_set();
        table_seek(SCRATCH_FORWARD);
        table_write(32'h4000_0020);
        table_write(32'h87FF_0030);
        check_table_addr("scratch points");

        // settling limit: a waveform that never repeats
        foreach (limits[i]) begin
            write_config({case_config[0][31:16], 8'(limits[i]), 5'd0, case_config[0][2:0]});
            set_range(SCRATCH_FORWARD, SCRATCH_FORWARD);
            plan_sweep();
            exchange_noise[0] = 1'b1;
            exchange_outcome[0] = OUTCOME_SETTLE;
            raise(EV_SETTLE_LIMIT);
            launch_sweep();
            wait_done(0);
            blocks = limits[i] < 2 ? 2 : limits[i];
            elapsed = exchange_fall[0] - exchange_lock[0];
            if (elapsed < real'(16 * blocks - 4) * adc_period()
                || elapsed > real'(16 * blocks + 6) * adc_period() + 12.0 * clk_period)
                fail($sformatf("settle_limit %0d: sweep_step fell %0.1f ns after the lock, expected %0d blocks",
                               limits[i], elapsed, blocks));
            wait_sweep_end(100.0, "settle limit");
            check_trace(SCRATCH_FORWARD, 0, 2, "settle limit flag");
            check_events("settle limit");
            clear_events(EVENT_MASK);
        end
        write_config(case_config[0]);

        // lock time-out waiting for the rise
        synth_mute = 1'b1;
        remember_trace(SCRATCH_REVERSE, 2);
        remember_trace(SCRATCH_REVERSE, 3);
        foreach (timeouts[i]) begin
            write_config({16'(timeouts[i]), case_config[0][15:0]});
            single_sweep(SCRATCH_REVERSE, SCRATCH_REVERSE);
            sweep_cut = 1'b1;
            exchange_outcome[0] = OUTCOME_NONE;
            raise(EV_LOCK_TIMEOUT);
            wait_done(0);
            wait_cycles_expected = (timeouts[i] + 1) * 256;
            elapsed = exchange_fall[0] - exchange_rise[0];
            note($sformatf("lock_timeout %0d: sweep_step high for %0.2f cycles", timeouts[i], elapsed / clk_period));
            if (elapsed < real'(wait_cycles_expected) * clk_period - 0.1
                || elapsed > real'(wait_cycles_expected + 3) * clk_period)
                fail($sformatf("lock_timeout %0d: sweep_step fell after %0.1f cycles, expected %0d", timeouts[i],
                               elapsed / clk_period, wait_cycles_expected));
            expect_reg(REG_STATUS, {6'd0, exchange_list[0], 16'd0}, "STATUS right after a lock time-out");
            sweep_running = 1'b0;
            check_trace(SCRATCH_REVERSE, 2, 2, "trace after a lock time-out");
            check_events("lock time-out in the rise wait");
            clear_events(EVENT_MASK);
        end
        synth_mute = 1'b0;

        // lock time-out waiting for the fall: the lock stays from the last point
        write_config({16'd1, case_config[0][15:0]});
        write_irq_enable(32'h0000_0008);
        single_sweep(SCRATCH_FORWARD, SCRATCH_REVERSE);
        sweep_cut = 1'b1;
        wait_lock(0);
        synth_hold = 1'b1;
        raise(EV_LOCK_TIMEOUT);
        wait_done(0);
        wait_irq(50000.0);
        elapsed = $realtime - exchange_fall[0];
        note($sformatf("fall wait: irq %0.2f cycles after sweep_step fell", elapsed / clk_period));
        if (elapsed < real'(512) * clk_period - 0.1 || elapsed > real'(512 + 20) * clk_period)
            fail($sformatf("lock time-out in the fall wait after %0.1f cycles, expected 512", elapsed / clk_period));
        if (exchange_count != 1)
            fail("a step rose while the lock was still high");
        // the time-out ends the next exchange in its step 1
        expect_reg(REG_STATUS, {6'd0, exchange_list[1], 16'd0}, "STATUS after the fall wait timed out");
        sweep_running = 1'b0;
        check_events("lock time-out in the fall wait");
        clear_events(EVENT_MASK);

        // the same from the start command
        single_sweep(SCRATCH_REVERSE, SCRATCH_REVERSE);
        sweep_cut = 1'b1;
        raise(EV_LOCK_TIMEOUT);
        elapsed = $realtime;
        wait_irq(50000.0);
        elapsed = $realtime - elapsed;
        if (elapsed < real'(512 - 10) * clk_period || elapsed > real'(512 + 20) * clk_period)
            fail($sformatf("lock time-out at the start after %0.1f cycles, expected 512", elapsed / clk_period));
        if (exchange_count != 0)
            fail("a step rose while the lock was high at the start");
        sweep_running = 1'b0;
        synth_hold = 1'b0;
        check_events("lock time-out at the start");
        clear_events(EVENT_MASK);
        write_irq_enable(32'h0001_03FF);
        #(real'(synth_release_ns) + 100.0);

        // lock lost in settling, then regained: measured afresh
        write_config(case_config[0]);
        set_range(0, int'(case_config[1][24:16]));
        start_sweep();
        target = find_exchange(32, 0);
        wait_lock(target);
        #150.0;
        synth_drop = 1'b1;
        raise(EV_LOST_SETTLE);
        #500.0;
        if (!sweep_step)
            fail("sweep_step fell when the lock was lost in settling");
        synth_drop = 1'b0;

        // lock lost in the dwell
        target = find_exchange(256, target + 1);
        wait_lock(target);
        #(real'(95 + exchange_dwell(target) / 2) * adc_period());
        exchange_outcome[target] = OUTCOME_DWELL;
        synth_drop = 1'b1;
        raise(EV_LOST_DWELL);
        wait_done(target);
        if ($realtime - lock_fall_time > 40.0 * clk_period)
            fail($sformatf("sweep_step fell %0.1f ns after the lock was lost in the dwell", $realtime - lock_fall_time));
        #(real'(synth_release_ns) + 50.0);
        synth_drop = 1'b0;

        // refused write and refused start during the sweep
        if (exchange_count < exchange_total) begin
            write_sweep(32'h0000_0000);
            reg_write(REG_COMMAND, {28'd0, COMMAND_START});
        end
        wait_sweep_end(1500.0, "lock loss sweep");
        check_measured("lock loss sweep");
        check_latency("lock loss sweep");
        check_events("lock loss sweep");
        clear_events(EVENT_MASK);

        // lock lost in settling for good
        write_config({16'd0, case_config[0][15:0]});
        single_sweep(0, 0);
        sweep_cut = 1'b1;
        wait_lock(0);
        exchange_outcome[0] = OUTCOME_NONE;
        #100.0;
        synth_drop = 1'b1;
        raise(EV_LOST_SETTLE);
        raise(EV_LOCK_TIMEOUT);
        wait_done(0);
        elapsed = $realtime - lock_fall_time;
        note($sformatf("rise wait after a loss: sweep_step fell %0.2f cycles after the lock", elapsed / clk_period));
        if (elapsed < real'(256) * clk_period - 0.1 || elapsed > real'(256 + 8) * clk_period)
            fail($sformatf("lock time-out after a loss in settling after %0.1f cycles, expected 256", elapsed / clk_period));
        #(real'(synth_release_ns) + 50.0);
        synth_drop = 1'b0;
        sweep_running = 1'b0;
        #1000.0;
        check_events("lock lost for good");
        clear_events(EVENT_MASK);

        // FIFO overflow: the core takes at most one set every two clk cycles, and the FIFO holds 16
        write_config(case_config[0]);
        adc_period_ps = 32'd14000;
        new_epoch();
        lost = int'(adc_index);
        #3000.0;
        adc_period_ps = 32'd20000;
        lost = int'(adc_index) - lost;
        #200.0;
        raise(EV_FIFO_OVERFLOW);
        reg_read(REG_LOST, value);
        note($sformatf("LOST %0d after %0d sets at 14 ns", value, lost));
        if (int'(value[15:0]) < lost - int'(3200.0 / (2.0 * clk_period)) - 17 || int'(value[15:0]) > lost
            || value[31:16] != 0)
            fail($sformatf("LOST 0x%08h after %0d sets at 14 ns", value, lost));
        check_events("FIFO overflow");
        reg_write(REG_LOST, 32'h0000_0001);
        expect_reg(REG_LOST, 32'd0, "LOST after clearing");
        clear_events(EVENT_MASK);
        check_events("after the overflow");

        // measured again after the loss
        set_range(0, 1);
        start_sweep();
        wait_sweep_end(500.0, "sweep after the overflow");
        check_measured("sweep after the overflow");
        check_events("sweep after the overflow");
        clear_events(EVENT_MASK);

        // first point above the last: no exchange
        begin
            logic [9:0] last_exchange;
            last_exchange = exchange_list[exchange_total - 1];
            set_range(5, 3);
            start_sweep();
            wait_sweep_end(100.0, "empty sweep");
            events_expected[EV_SWEEP_DONE] = 1'b0;
            expect_reg(REG_STATUS, {6'd0, last_exchange, 16'd0}, "STATUS after an empty sweep");
            check_events("empty sweep");
            clear_events(EVENT_MASK);
        end

        // stop in mid-dwell
        set_range(0, int'(case_config[1][24:16]));
        start_sweep();
        target = find_exchange(256, 0);
        wait_lock(target);
        #(real'(95 + exchange_dwell(target) / 3) * adc_period());
        exchange_outcome[target] = OUTCOME_UNKNOWN;
        sweep_cut = 1'b1;
        reg_write(REG_COMMAND, {28'd0, COMMAND_STOP});
        stopped = spi_last_rise;
        #(16.0 * clk_period);
        if (sweep_step)
            fail("sweep_step still high after a stop");
        else if (step_fall_time - stopped > 16.0 * clk_period)
            fail($sformatf("sweep_step fell %0.1f ns after the stop was written", step_fall_time - stopped));
        expect_reg(REG_STATUS, {6'd0, exchange_list[target], 16'd0}, "STATUS right after a stop");
        sweep_running = 1'b0;
        check_events("stop");

        // stop and start in one write: the sweep begins again at its first point
        start_sweep();
        target = find_exchange(256, 0);
        wait_lock(target);
        #(real'(95 + exchange_dwell(target) / 3) * adc_period());
        restart_with({28'd0, COMMAND_STOP | COMMAND_START}, target);
        wait_sweep_end(1500.0, "sweep restarted by stop and start");
        check_measured("sweep restarted by stop and start");
        check_events("sweep restarted by stop and start");
        clear_events(EVENT_MASK);

        // engine reset and start in one write
        start_sweep();
        wait_lock(1);
        restart_with({28'd0, COMMAND_ENGINE_RESET | COMMAND_START}, 1);
        wait_sweep_end(1500.0, "sweep restarted by engine reset and start");
        check_measured("sweep restarted by engine reset and start");
        check_events("sweep restarted by engine reset and start");
        clear_events(EVENT_MASK);

        // ADC reset and start in one write, from idle
        // The ADC reset acts first while no sweep runs, and it is still running when the new direction
        // reaches its lock wait about ten clk cycles later. That direction waits for the FIFOs but was not
        // in progress when the reset began, so adc_reset_point must stay clear. How long the reset lasts
        // depends on the adc_clk phase against clk, so adc_clk is stopped and restarted 2.5 ns further
        // from the clk edge that starts the frame each time, over a whole adc_clk period.
        set_range(2, 2);
        write_irq_enable(32'h0000_03FF);
        synth_tune_ns = 32'd100;
        for (int phase = 0; phase < 8; phase++) begin
            string what;
            what = $sformatf("sweep started with an ADC reset, adc_clk %0.1f ns after clk", 2.5 * real'(phase));
            plan_sweep();
            new_epoch();
            exchange_outcome[0] = OUTCOME_UNTIMED;
            sweep_running = 1'b1;
            adc_enable = 1'b0;
            #(adc_period());
            @(posedge clk);
            fork
                reg_write(REG_COMMAND, {28'd0, COMMAND_ADC_RESET | COMMAND_START});
                begin
                    #(2.5 * real'(phase));
                    adc_enable = 1'b1;
                end
            join
            wait_sweep_end(100.0, what);
            check_events(what);
            clear_events(EVENT_MASK);
        end
        synth_tune_ns = 32'd300;
        write_irq_enable(32'h0001_03FF);

        // LOST saturates: over 140000 sets at 10 ns, of which the core takes at most 72200
        adc_period_ps = 32'd10000;
        new_epoch();
        #1400000.0;
        adc_period_ps = 32'd20000;
        #200.0;
        raise(EV_FIFO_OVERFLOW);
        expect_reg(REG_LOST, 32'h0000_FFFF, "LOST after 140000 sets at 10 ns");
        reg_write(REG_LOST, 32'd0);
        expect_reg(REG_LOST, 32'd0, "LOST cleared after saturating");
        check_events("LOST saturation");
        clear_events(EVENT_MASK);
    endtask

    // SYNTHESIZER TEST
    bit shuffle = 1'b0;   // new synthesizer delays at every step edge

    always @(sweep_step) begin
        if (shuffle) begin
            synth_tune_ns = $urandom_range(800, 0);
            synth_release_ns = $urandom_range(600, 0);
        end
    end

    task automatic test_synthesizer();
        logic [31:0] value;
        int          slow_points [2] = '{2, 6};

        load_set("long");
        chip_reset();
        write_irq_enable(32'h0000_00FF);
        program_set();

        // late lock, late release
        synth_tune_ns = 32'd1000;
        synth_release_ns = 32'd1000;
        irq_quiet = 1'b1;
        start_sweep();
        wait_sweep_end(1500.0, "late synthesizer");
        irq_quiet = 1'b0;
        check_measured("late synthesizer");
        check_latency("late synthesizer");
        check_events("late synthesizer");
        clear_events(EVENT_MASK);

        // step sampled at 10 MHz, input steady before the lock: two settling blocks
        steady_early = 1'b1;
        synth_slow = 1'b1;
        synth_tune_ns = 32'd200;
        synth_release_ns = 32'd0;
        irq_quiet = 1'b1;
        start_sweep();
        wait_sweep_end(1500.0, "10 MHz synthesizer");
        irq_quiet = 1'b0;
        check_measured("10 MHz synthesizer");
        check_events("10 MHz synthesizer");
        clear_events(EVENT_MASK);
        synth_slow = 1'b0;
        steady_early = 1'b0;

        // random delays, changed at every exchange
        irq_quiet = 1'b1;
        shuffle = 1'b1;
        start_sweep();
        wait_sweep_end(1500.0, "random synthesizer");
        shuffle = 1'b0;
        irq_quiet = 1'b0;
        check_measured("random synthesizer");
        check_events("random synthesizer");
        clear_events(EVENT_MASK);
        synth_tune_ns = 32'd300;
        synth_release_ns = 32'd100;

        // STATUS in step 1: a point with both directions, then one forward only
        // The lock stays high 4 us after each step fall, and STATUS is read 1.5 us into that wait. The
        // next exchange has begun by then, so STATUS shows its point and direction while sweep_dir still
        // holds the last one.
        table_seek(473);
        table_write(32'hC100_0040);
        table_write(32'h4100_0020);
        synth_tune_ns = 32'd100;
        synth_release_ns = 32'd4000;
        single_sweep(473, 474);
        for (int e = 0; e < 2; e++) begin
            string what;
            what = $sformatf("STATUS in step 1 after point %0d direction %0d", exchange_list[e][8:0], exchange_list[e][9]);
            wait_done(e);
            #1500.0;
            expect_reg(REG_STATUS, {6'd0, exchange_list[e + 1], 14'd0, 2'b01}, what);
            if (!sweep_lock || exchange_count != e + 1)
                fail($sformatf("%s: the lock fell before the read", what));
        end
        wait_sweep_end(100.0, "STATUS in step 1");
        synth_tune_ns = 32'd300;
        synth_release_ns = 32'd100;
        check_events("STATUS in step 1");
        clear_events(EVENT_MASK);

        // ADC clock at 60 ns: the settle latency is still one set interval. Each sweep has one direction, so
        // with sweep_done alone on irq the pins time every write, and LATENCY must equal them.
        adc_period_ps = 32'd60000;
        write_irq_enable(32'h0001_0000);
        irq_times_write = 1'b1;
        clear_latency(32'd0);
        foreach (slow_points[i]) begin
            single_sweep(slow_points[i], slow_points[i]);
            wait_sweep_end(200.0, "ADC clock at 60 ns");
            clear_events(32'h0001_0000);
        end
        irq_times_write = 1'b0;
        write_irq_enable(32'h0000_00FF);
        adc_period_ps = 32'd20000;
        if (bench_write_timed != 2 || bench_write_ends != 2 || !bench_settle_whole || bench_settle_dwells != 2)
            fail($sformatf("ADC clock at 60 ns: the pins timed %0d of %0d writes and %0d dwells", bench_write_timed,
                           bench_write_ends, bench_settle_dwells));
        probe_latency("ADC clock at 60 ns", value);
        compare_latency("ADC clock at 60 ns", value);
        if (value[7:0] < 8'($rtoi(60.0 / clk_period)) || value[7:0] > 8'($rtoi(60.0 / clk_period) + 1))
            fail($sformatf("worst settle latency %0d cycles with the ADC clock at 60 ns", value[7:0]));
        if (value[15:8] < 8'd1 || value[15:8] > 8'd120)
            fail($sformatf("worst write latency %0d cycles with the ADC clock at 60 ns", value[15:8]));
        check_events("ADC clock at 60 ns");
        clear_events(EVENT_MASK);

        // The longest dwell, because shorter ones give accumulations that normalize without rounding.
        load_set("round");
        program_set();
        irq_quiet = 1'b1;
        start_sweep();
        wait_sweep_end(3000.0, "dwell of 65520");
        irq_quiet = 1'b0;
        check_measured("dwell of 65520");
        check_events("dwell of 65520");
        clear_events(EVENT_MASK);
    endtask

    // SETTLING THRESHOLDS
    // With if_index 4 a sample x from 1 to 8191 mixes to exactly 4x - 1, -4x or 0. One sample of
    // the period that grows by g every 16 sets then moves the I or the Q block sum by exactly 4g per
    // block, and four neighbouring samples give +4g and -4g on both whatever the NCO offset.
    localparam int SETTLE_BLOCKS = 6;

    task automatic plan_ramp(input int point, input int receiver, input int residue, input int step,
                             input int threshold);
        int start;
        start = step > 0 ? 60 : 8150;
        for (int i = 0; i < 16; i++) begin
            for (int r = 0; r < 4; r++)
                case_wave[32 * point + i][14 * r +: 14] = 14'(r == receiver && i == residue ? start
                                                                                            : 700 + 1500 * r + 40 * i);
            ramp_wave[32 * point + i] = '0;
        end
        ramp_wave[32 * point + residue][14 * receiver +: 14] = 14'(step);
        case_table[point] = {2'b01, 14'(threshold), 16'd32};
    endtask

    task automatic lanes_thresholds();
        int steps [4] = '{1, 3, 37, -900};
        int point;

        write_config_clean({16'h0010, 8'(SETTLE_BLOCKS), 5'd0, 3'd4});
        check_count = 0;
        for (int i = 0; i < 1024; i++)
            check_of[i] = -1;

        // points 0 to 63 at the block difference, 64 to 127 one below it
        for (int below = 0; below < 2; below++)
            for (int receiver = 0; receiver < 4; receiver++)
                for (int size = 0; size < 4; size++)
                    for (int residue = 0; residue < 4; residue++) begin
                        point = 64 * below + 16 * receiver + 4 * size + residue;
                        plan_ramp(point, receiver, residue, steps[size],
                                  4 * (steps[size] < 0 ? -steps[size] : steps[size]) - below);
                    end
        program_table(0, 127);
        force_zero_reference(0, 0);
        steady_early = 1'b1;

        // threshold at the difference: each direction settles at its first comparison
        set_range(0, 63);
        start_sweep();
        wait_sweep_end(1500.0, "thresholds at the block difference");
        check_events("thresholds at the block difference");
        clear_events(EVENT_MASK);

        // one below: none settles
        set_range(64, 127);
        plan_sweep();
        for (int e = 0; e < exchange_total; e++)
            exchange_outcome[e] = OUTCOME_SETTLE;
        raise(EV_SETTLE_LIMIT);
        launch_sweep();
        wait_sweep_end(1500.0, "thresholds one below the block difference");
        for (int e = 0; e < exchange_total; e++) begin
            realtime elapsed;
            elapsed = exchange_fall[e] - exchange_lock[e];
            if (elapsed < real'(16 * SETTLE_BLOCKS - 4) * adc_period()
                || elapsed > real'(16 * SETTLE_BLOCKS + 6) * adc_period() + 12.0 * clk_period)
                fail($sformatf("point %0d: sweep_step fell %0.1f ns after the lock, expected %0d blocks",
                               exchange_list[e][8:0], elapsed, SETTLE_BLOCKS));
            if (e % 5 == 0)
                check_trace(int'(exchange_list[e][8:0]), 0, 2, "threshold one below the block difference");
        end
        check_events("thresholds one below the block difference");
        clear_events(EVENT_MASK);
        steady_early = 1'b0;
        for (int i = 0; i < 16384; i++)
            ramp_wave[i] = '0;
    endtask

    // BURST LENGTHS
    // A single set on b2 in a silent dwell gives accumulations of many bit lengths. Its place in the
    // dwell depends on which set the core takes first after the lock, which the pins fix only to a
    // few sets, so every dwell start within BURST_SPREAD sets of the nominal one is accepted.
    localparam int BURST_SPREAD = 6;

    logic [55:0] burst_pulse [0:2];
    logic [63:0] burst_response [0:3167];

    task automatic check_burst(input int pulse, input logic [31:0] at, input string what);
        logic [63:0] first;
        logic [63:0] second;
        logic [15:0] mask;
        logic [15:0] matched;
        int          j;
        int          index;
        int          line;
        trace_seek(0, 0);
        trace_fetch(first);
        trace_fetch(second);
        words_checked += 2;
        note_flag_word(0, first);
        note_flag_word(1, second);
        mask = offset_mask[epoch];
        matched = '0;
        for (int offset = 0; offset < 16; offset++) begin
            if (!mask[offset])
                continue;
            j = int'((32'(shadow_config[2:0]) * (at + 32'(offset))) % 16);
            for (int shift = -BURST_SPREAD; shift <= BURST_SPREAD; shift++) begin
                index = burst_offset - shift;
                if (index < 0 || index > 31)
                    index = 32;
                line = ((33 * pulse + index) * 16 + j) * 2;
                if (burst_response[line] === first && burst_response[line + 1] === second)
                    matched[offset] = 1'b1;
            end
        end
        if (matched == 0)
            fail($sformatf("%s: trace reads 0x%016h 0x%016h, matching no dwell start within %0d sets for offsets 0x%04h",
                           what, first, second, BURST_SPREAD, mask));
        else
            offset_mask[epoch] = matched;
    endtask

    task automatic lanes_bursts();
        int offsets [8] = '{-3, -2, -1, 3, 14, 28, 29, 30};

        load_set("burst");
        $readmemh("tests/cases/burst_pulse.hex", burst_pulse);
        $readmemh("tests/cases/burst_response.hex", burst_response);
        program_set();
        check_of[case_checks[0][9:0]] = -1;
        set_range(0, 0);
        steady_early = 1'b1;
        burst_armed = 1'b1;
        for (int pulse = 0; pulse < 3; pulse++)
            foreach (offsets[o]) begin
                adc_burst = burst_pulse[pulse];
                burst_offset = offsets[o];
                start_sweep();
                wait_sweep_end(100.0, "burst");
                check_burst(pulse, adc_burst_index, $sformatf("pulse %0d at offset %0d", pulse, burst_offset));
            end
        burst_armed = 1'b0;
        steady_early = 1'b0;
        adc_burst = '0;
        check_events("bursts");
        clear_events(EVENT_MASK);

        // a reciprocal whose first estimate falls one short
        single_sweep(1, 1);
        wait_sweep_end(100.0, "reciprocal raised by its remainder");
        check_events("reciprocal raised by its remainder");
        clear_events(EVENT_MASK);
    endtask

    // LANE TEST
    task automatic test_lanes();
        chip_reset();
        write_irq_enable(32'h0001_03FF);
        lanes_thresholds();
        lanes_bursts();

        // rounding carry in the lane normalizer
        load_set("carry");
        program_set();
        start_sweep();
        wait_sweep_end(1000.0, "dwell of 19968");
        check_measured("dwell of 19968");
        check_events("dwell of 19968");
        clear_events(EVENT_MASK);
    endtask

    // MAIN
    initial begin
        rst_n = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 9.708;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_errors=%d", error_limit))
            error_limit = 1;
        void'($urandom(seed));
        reset_shadows();
        for (int i = 0; i < 512; i++) begin
            table_known[i] = 1'b0;
            table_entry[i] = '0;
        end
        for (int i = 0; i < 8192; i++)
            term_known[i] = 1'b0;
        for (int i = 0; i < 2048; i++)
            slot_kind[i] = SLOT_UNKNOWN;
        for (int i = 0; i < 1024; i++)
            zero_reference_forced[i] = 1'b0;
        for (int i = 0; i < 16384; i++)
            ramp_wave[i] = '0;
        offset_mask[0] = 16'hFFFF;
        note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));

        case (test_name)
            "workload":    test_workload();
            "registers":   test_registers();
            "memories":    test_memories();
            "resets":      test_resets();
            "errors":      test_errors();
            "synthesizer": test_synthesizer();
            "lanes":       test_lanes();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("%0d trace words checked; by the pins %0d dwells followed, %0d not, %0d writes timed; %0d words read back for correction_flag",
                       words_checked, bench_dwells_total, bench_untimed, bench_writes_total, flag_reads));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

endmodule
