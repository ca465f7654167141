// Bond pad of the IHP SG13G2 kit for simulation.
// The Liberty pin is inout, which Verilator takes for a second driver of the
// chip's inputs, so this model only reads it.
module bondpad_70x70 (
    input wire pad
);

endmodule
