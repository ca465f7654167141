`timescale 1ns/10ps

module hh_scan_shift_tb;

    // TESTER TIMING
    localparam real PERIOD_NS = 20.0;
    localparam real STROBE_NS = 19.0;     // after each rising clk edge; scan inputs change just after
    localparam real QUIET_NS = 25.0;      // clk low before and after every scan_en change
    localparam real CAPTURE_NS = 9.708;
    localparam int  TAIL_BITS = 256;      // bits seen at each scan_out after the unload

    // PINS
    logic       clk;
    logic       rst_n;
    logic       test_mode;
    logic       scan_en;
    logic [5:0] scan_in;
    logic [6:0] noise_d0;
    logic [6:0] noise_d1;
    logic [6:0] noise_d2;
    logic [6:0] noise_d3;
    logic       adc_clk;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    logic       sweep_lock;
    wire        spi_miso;
    wire        sweep_step;
    wire        sweep_dir;
    wire        irq;
    wire  [5:0] scan_out;

    hammerhead dut (
        .clk(clk),
        .rst_n(rst_n),
        .adc_clk(adc_clk),
        .adc_d0({noise_d0[6:2], scan_in[4], scan_in[0]}),
        .adc_d1({noise_d1[6:1], scan_in[1]}),
        .adc_d2({noise_d2[6:2], scan_in[5], scan_in[2]}),
        .adc_d3({noise_d3[6:1], scan_in[3]}),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .sweep_step(sweep_step),
        .sweep_dir(sweep_dir),
        .sweep_lock(sweep_lock),
        .irq(irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_out(scan_out)
    );

    // CHAIN CONTENTS
    // The included file is written from the chain definitions. It gives
    // LENGTH, LONGEST and flop_state, in which bit 0 of each chain is the
    // flop next to the scan input.
    `include "scan_chains.svh"

    // FUNCTIONAL INPUTS
    // Every functional input but rst_n changes at random times, the ADC and
    // SPI clocks included. The six scan inputs are the only ADC bits held.
    initial begin
        forever begin
            noise_d0 = 7'($urandom);
            noise_d1 = 7'($urandom);
            noise_d2 = 7'($urandom);
            noise_d3 = 7'($urandom);
            adc_clk = 1'($urandom);
            spi_sclk = 1'($urandom);
            spi_cs_n = 1'($urandom);
            spi_mosi = 1'($urandom);
            sweep_lock = 1'($urandom);
            #($urandom_range(100, 700) / 100.0);
        end
    end

    // CHAIN MODEL
    logic [LONGEST-1:0] expected [6];
    logic [LONGEST-1:0] known [6];
    logic [LONGEST-1:0] span [6];       // positions that the chain has
    longint             flop_checks;
    int                 port_checks;
    int                 flop_errors;
    int                 port_errors;

    task automatic drive_scan_inputs;
        for (int chain = 0; chain < 6; chain++) begin
            scan_in[chain] = 1'($urandom);
            expected[chain] = {expected[chain][LONGEST-2:0], scan_in[chain]};
            known[chain] = {known[chain][LONGEST-2:0], 1'b1} & span[chain];
        end
    endtask

    task automatic check_chains;
        logic [LONGEST-1:0] wrong;
        int                 last;
        for (int chain = 0; chain < 6; chain++) begin
            last = LENGTH[chain] - 1;
            wrong = (flop_state[chain] ^ expected[chain]) & known[chain];
            flop_checks += $countones(known[chain]);
            if (wrong != '0) begin
                for (int position = 0; position <= last; position++) begin
                    if (wrong[position]) begin
                        flop_errors++;
                        if (flop_errors <= 10)
                            $display("MISMATCH chain %0d position %0d holds %b, expected %b at %0t",
                                     chain, position + 1, flop_state[chain][position],
                                     expected[chain][position], $time);
                    end
                end
            end
            if (known[chain][last]) begin
                port_checks++;
                if (scan_out[chain] !== expected[chain][last]) begin
                    port_errors++;
                    if (port_errors <= 10)
                        $display("MISMATCH scan_out[%0d] is %b, expected %b at %0t",
                                 chain, scan_out[chain], expected[chain][last], $time);
                end
            end
        end
    endtask

    // SHIFT AND CAPTURE
    task automatic shift(input int cycles);
        repeat (cycles) begin
            clk = 1'b1;
            #(PERIOD_NS / 2);
            clk = 1'b0;
            #(STROBE_NS - PERIOD_NS / 2);
            check_chains();
            drive_scan_inputs();
            #(PERIOD_NS - STROBE_NS);
        end
    endtask

    // One pulse at the capture period between two scan_en changes, each
    // with clk held low around it. The captured state is not predicted, so
    // the model forgets every flop.
    task automatic capture;
        #(QUIET_NS);
        scan_en = 1'b0;
        #(QUIET_NS);
        clk = 1'b1;
        #(CAPTURE_NS / 2);
        clk = 1'b0;
        #(QUIET_NS);
        scan_en = 1'b1;
        #(QUIET_NS);
        for (int chain = 0; chain < 6; chain++)
            known[chain] = '0;
    endtask

    // SEQUENCE
    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        flop_checks = 0;
        port_checks = 0;
        flop_errors = 0;
        port_errors = 0;
        for (int chain = 0; chain < 6; chain++) begin
            expected[chain] = '0;
            known[chain] = '0;
            span[chain] = {LONGEST{1'b1}} >> (LONGEST - LENGTH[chain]);
        end

        #100;
        rst_n = 1'b1;
        #(QUIET_NS);
        scan_en = 1'b1;
        #(QUIET_NS);

        drive_scan_inputs();
        shift(LONGEST);
        capture();
        drive_scan_inputs();
        shift(LONGEST + TAIL_BITS);

        if (flop_errors == 0 && port_errors == 0 && port_checks >= 6 * TAIL_BITS) begin
            $display("SCAN SHIFT PASS: 6 chains of %0d flops at most, %0d flop states and %0d scan_out bits checked",
                     LONGEST, flop_checks, port_checks);
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d flop states and %0d of %0d scan_out bits wrong",
                     flop_errors, flop_checks, port_errors, port_checks);
            $fatal(1);
        end
    end

    // WATCHDOG
    initial begin
        #((3 * LONGEST + TAIL_BITS) * PERIOD_NS + 1000.0);
        $display("SCAN SHIFT FAIL: watchdog");
        $fatal(1);
    end

endmodule
