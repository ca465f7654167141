// I/O supply pad of the IHP SG13G2 I/O library.
module hh_pad_iovdd;

    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

    // The floorplan joins the bond pad to IOVDD, the net of the pad pin it overlaps.
    (* keep *)
    bondpad_70x70 u_bond ();

endmodule
