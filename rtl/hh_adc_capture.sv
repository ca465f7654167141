// Double-data-rate capture of one ADC receiver into a 14-bit sample per adc_clk cycle.
module hh_adc_capture (
    input  wire         adc_clk,
    input  wire  [6:0]  adc_data,
    output logic [13:0] sample
);

    // Bits 6:0 leave the ADC on the rising edge and are taken half a cycle later.
    logic [6:0] low_half;

    always_ff @(negedge adc_clk) begin
        low_half <= adc_data;
    end

    // Bits 13:7 leave on the falling edge and join the low half on the next rising edge.
    always_ff @(posedge adc_clk) begin
        sample <= {adc_data, low_half};
    end

endmodule
