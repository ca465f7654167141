// Reserved analog pad site, left open on the core side.
module hh_pad_reserved;

    // The pad and its resistor tap are joined to the process monitor at chip assembly.
    (* keep *)
    sg13g2_IOPadAnalog u_cell ();

    // The bond pad and the pad pin get a net of their own before routing.
    (* keep *)
    bondpad_70x70 u_bond ();

endmodule
