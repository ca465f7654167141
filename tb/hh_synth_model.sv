`timescale 1ns/1ps

module hh_synth_model (
    input  logic        sweep_step,
    input  logic [31:0] tune_ns,       // step seen to lock
    input  logic [31:0] release_ns,    // step low seen to lock low
    input  logic        slow,          // sample sweep_step at 10 MHz
    input  logic        mute,          // never lock
    input  logic        hold,          // keep the lock after the step falls
    input  logic        drop,          // force the lock low
    output logic        sweep_lock,
    output logic [15:0] steps_seen
);

    logic sample_clock;
    logic sampled_step;
    logic seen_step;
    logic locked;

    // 10 MHz front end
    initial begin
        sample_clock = 1'b0;
        forever #50 sample_clock = ~sample_clock;
    end

    initial sampled_step = 1'b0;

    always @(posedge sample_clock)
        sampled_step <= sweep_step;

    assign seen_step = slow ? sampled_step : sweep_step;
    assign sweep_lock = locked & ~drop;

    // tune, lock, release
    initial begin
        locked = 1'b0;
        steps_seen = '0;
        forever begin
            wait (seen_step === 1'b1);
            steps_seen = steps_seen + 1;
            #(tune_ns);
            if (!mute && seen_step)
                locked = 1'b1;
            wait (seen_step !== 1'b1);
            #(release_ns);
            wait (!hold);
            locked = 1'b0;
        end
    end

endmodule
