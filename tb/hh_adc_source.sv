`timescale 1ns/1ps

module hh_adc_source (
    input  logic         enable,        // clock runs; stops low
    input  logic [31:0]  period_ps,
    input  logic         steady,        // send the pattern instead of noise
    input  logic [895:0] pattern,       // sample i of receivers a1, b1, a2, b2 at [56i+55:56i]
    input  logic [895:0] ramp,          // added to the pattern once per 16 samples from ramp_origin
    input  logic [31:0]  ramp_origin,
    input  logic [55:0]  burst,         // added to sample burst_index alone
    input  logic [31:0]  burst_index,
    output logic         adc_clk,
    output logic [6:0]   adc_d0,
    output logic [6:0]   adc_d1,
    output logic [6:0]   adc_d2,
    output logic [6:0]   adc_d3,
    output logic [31:0]  sample_index   // rising edges so far
);

    logic [55:0] sample;
    logic [31:0] periods;
    real         half_ns;
    real         launch_ns;

    initial begin
        adc_clk = 1'b0;
        adc_d0 = '0;
        adc_d1 = '0;
        adc_d2 = '0;
        adc_d3 = '0;
        sample = '0;
        sample_index = '0;
        forever begin
            if (!enable)
                wait (enable);
            half_ns = real'(period_ps) / 2000.0;
            // Data changes 1.0 to 4.5 ns after each edge. An eighth of the period gives 2.5 ns at 20 ns,
            // and stays inside the half period when the clock runs faster.
            launch_ns = half_ns / 4.0;

            // rising edge: sample n, bits 6:0
            adc_clk = 1'b1;
            if (steady) begin
                sample = pattern[56 * sample_index[3:0] +: 56];
                periods = (sample_index - ramp_origin) >> 4;
                for (int r = 0; r < 4; r++) begin
                    sample[14 * r +: 14] += 14'(ramp[56 * sample_index[3:0] + 14 * r +: 14] * periods);
                    if (sample_index == burst_index)
                        sample[14 * r +: 14] += burst[14 * r +: 14];
                end
            end else
                sample = {$urandom, $urandom};
            sample_index = sample_index + 1;
            #(launch_ns);
            adc_d0 = sample[6:0];
            adc_d1 = sample[20:14];
            adc_d2 = sample[34:28];
            adc_d3 = sample[48:42];
            #(half_ns - launch_ns);

            // falling edge: bits 13:7
            adc_clk = 1'b0;
            #(launch_ns);
            adc_d0 = sample[13:7];
            adc_d1 = sample[27:21];
            adc_d2 = sample[41:35];
            adc_d3 = sample[55:49];
            #(half_ns - launch_ns);
        end
    end

endmodule
