`timescale 1ns/1ps

module hh_four_state_tb;

    localparam real CLK_NS = 9.708;
    localparam real ADC_NS = 20.0;
    localparam real SPI_HALF_NS = 20.0;
    localparam real LOCK_DELAY_NS = 200.0;   // synthesizer answer to sweep_step
    localparam real RESET_NS = 200.0;
    localparam real WATCHDOG_NS = 100000.0;

    localparam logic [6:0] REG_ID         = 7'h00;
    localparam logic [6:0] REG_CONFIG     = 7'h01;
    localparam logic [6:0] REG_SWEEP      = 7'h02;
    localparam logic [6:0] REG_COMMAND    = 7'h03;
    localparam logic [6:0] REG_EVENTS     = 7'h05;
    localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
    localparam logic [6:0] REG_TABLE_ADDR = 7'h10;
    localparam logic [6:0] REG_TABLE_DATA = 7'h11;

    // PINS
    logic       clk;
    logic       rst_n;
    logic       adc_clk;
    logic [6:0] adc_d0;
    logic [6:0] adc_d1;
    logic [6:0] adc_d2;
    logic [6:0] adc_d3;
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
        .adc_d0(adc_d0),
        .adc_d1(adc_d1),
        .adc_d2(adc_d2),
        .adc_d3(adc_d3),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .sweep_step(sweep_step),
        .sweep_dir(sweep_dir),
        .sweep_lock(sweep_lock),
        .irq(irq),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_out(scan_out)
    );

    // CLOCKS
    initial begin
        clk = 1'b0;
        forever #(CLK_NS / 2) clk = ~clk;
    end

    // Each receiver sends its own constant sample, half on each adc_clk edge.
    logic [13:0] sample [4];

    initial begin
        for (int receiver = 0; receiver < 4; receiver++)
            sample[receiver] = 14'($urandom);
        adc_clk = 1'b0;
        forever begin
            #(ADC_NS / 2);
            adc_clk = 1'b1;
            #5.0;
            {adc_d0, adc_d1, adc_d2, adc_d3} = {sample[0][13:7], sample[1][13:7], sample[2][13:7], sample[3][13:7]};
            #(ADC_NS / 2 - 5.0);
            adc_clk = 1'b0;
            #5.0;
            {adc_d0, adc_d1, adc_d2, adc_d3} = {sample[0][6:0], sample[1][6:0], sample[2][6:0], sample[3][6:0]};
        end
    end

    // MEMORIES
    // The SRAM models start unknown, which silicon never is, so every word
    // gets a random value before reset.
    initial begin
        for (int word = 0; word < 1024; word++) begin
            dut.\u_core.u_error_terms.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_error_terms.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_error_terms.u_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_error_terms.u_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_error_terms.u_bank4.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_error_terms.u_bank5.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_trace.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
            dut.\u_core.u_trace.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom};
        end
        for (int word = 0; word < 512; word++)
            dut.\u_core.u_point_table.u_bank.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $urandom;
    end

    // SYNTHESIZER
    int exchanges;
    int reverse_exchanges;

    initial begin
        sweep_lock = 1'b0;
        exchanges = 0;
        reverse_exchanges = 0;
        forever begin
            @(sweep_step);
            if (sweep_step === 1'b1) begin
                exchanges++;
                reverse_exchanges += (sweep_dir === 1'b1);
            end
            #(LOCK_DELAY_NS);
            sweep_lock = sweep_step;
        end
    end

    // OUTPUT CHECK
    // From one clk cycle after rst_n falls, every control output must hold
    // a known level at each clk edge.
    logic checking;
    int   checked_cycles;
    int   unknown_cycles;

    always @(posedge clk) begin
        if (checking) begin
            checked_cycles++;
            if ((^{sweep_step, sweep_dir, irq, spi_miso, scan_out}) === 1'bx) begin
                unknown_cycles++;
                if (unknown_cycles <= 10)
                    $display("UNKNOWN at %0t: sweep_step %b sweep_dir %b irq %b spi_miso %b scan_out %b",
                             $time, sweep_step, sweep_dir, irq, spi_miso, scan_out);
            end
        end
    end

    // SPI HOST
    task automatic spi_frame(input logic [47:0] bits, input int count, output logic [47:0] received);
        received = '0;
        spi_cs_n = 1'b0;
        for (int index = 0; index < count; index++) begin
            spi_mosi = bits[47 - index];
            #(SPI_HALF_NS);
            spi_sclk = 1'b1;
            received[47 - index] = spi_miso;
            #(SPI_HALF_NS);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * SPI_HALF_NS);
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
        logic [47:0] ignored;
        spi_frame({1'b0, address, data, 8'h00}, 40, ignored);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
        logic [47:0] received;
        spi_frame({1'b1, address, 40'h0}, 48, received);
        data = received[31:0];
    endtask

    // SEQUENCE
    // A two-point sweep in both directions follows reset, with the host
    // reading the ID, enabling every interrupt and clearing the events.
    logic [31:0] value;
    int          failures;

    initial begin
        rst_n = 1'b1;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        checking = 1'b0;
        checked_cycles = 0;
        unknown_cycles = 0;
        failures = 0;

        #50.0;
        rst_n = 1'b0;
        @(posedge clk);
        #1.0;
        checking = 1'b1;
        #(RESET_NS);
        rst_n = 1'b1;
        #250.0;

        reg_read(REG_ID, value);
        if (value !== 32'h4848_0001) begin
            $display("ID read 0x%08h, expected 0x48480001", value);
            failures++;
        end
        reg_write(REG_IRQ_ENABLE, 32'h0001_03FF);
        reg_write(REG_CONFIG, 32'hFFFF_0201);
        reg_write(REG_TABLE_ADDR, 32'd0);
        reg_write(REG_TABLE_DATA, {2'b11, 14'h3FFF, 16'd32});
        reg_write(REG_TABLE_DATA, {2'b11, 14'h3FFF, 16'd32});
        reg_write(REG_SWEEP, {7'd0, 9'd1, 7'd0, 9'd0});
        reg_write(REG_COMMAND, 32'd1);

        // Error events of the sweep are cleared as they come, until it ends.
        value = '0;
        while (value[16] !== 1'b1) begin
            wait (irq !== 1'b0);
            reg_read(REG_EVENTS, value);
            if ((^value) === 1'bx || value == '0) begin
                $display("EVENTS read 0x%08h with irq %b", value, irq);
                failures++;
                break;
            end
            $display("EVENTS 0x%08h at %0t", value, $time);
            reg_write(REG_EVENTS, value);
        end
        repeat (20) @(posedge clk);
        if (exchanges != 4 || reverse_exchanges != 2) begin
            $display("%0d exchanges, %0d of them reverse, expected 4 and 2", exchanges, reverse_exchanges);
            failures++;
        end
        if (irq !== 1'b0) begin
            $display("irq still %b after the events were cleared", irq);
            failures++;
        end

        if (unknown_cycles == 0 && failures == 0) begin
            $display("FOUR STATE PASS: control outputs known in all %0d clk cycles from reset, %0d exchanges",
                     checked_cycles, exchanges);
            $finish;
        end else begin
            $display("FOUR STATE FAIL: %0d of %0d clk cycles with an unknown control output, %0d other faults",
                     unknown_cycles, checked_cycles, failures);
            $fatal(1);
        end
    end

    // WATCHDOG
    initial begin
        #(WATCHDOG_NS);
        $display("FOUR STATE FAIL: watchdog after %0.0f ns, %0d cycles with an unknown control output",
                 WATCHDOG_NS, unknown_cycles);
        $fatal(1);
    end

endmodule
