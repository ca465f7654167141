// Output pad of the IHP SG13G2 I/O library, 4 mA drive.
module hh_pad_out (
    input  wire from_core,
    output wire pad
);

    (* keep *)
    sg13g2_IOPadOut4mA u_cell (
        .pad(pad),
        .c2p(from_core)
    );

    (* keep *)
    bondpad_70x70 u_bond (
        .pad(pad)
    );

endmodule
