// Input pad of the IHP SG13G2 I/O library.
module hh_pad_in (
    input  wire pad,
    output wire to_core
);

    (* keep *)
    sg13g2_IOPadIn u_cell (
        .pad(pad),
        .p2c(to_core)
    );

    (* keep *)
    bondpad_70x70 u_bond (
        .pad(pad)
    );

endmodule
