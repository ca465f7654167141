// Core ground pad of the IHP SG13G2 I/O library.
module hh_pad_vss;

    (* keep *)
    sg13g2_IOPadVss u_cell ();

    // The floorplan joins the bond pad to VSS, the net of the pad pin it overlaps.
    (* keep *)
    bondpad_70x70 u_bond ();

endmodule
