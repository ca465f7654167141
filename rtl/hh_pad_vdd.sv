// Core supply pad of the IHP SG13G2 I/O library.
module hh_pad_vdd;

    (* keep *)
    sg13g2_IOPadVdd u_cell ();

    // The floorplan joins the bond pad to VDD, the net of the pad pin it overlaps.
    (* keep *)
    bondpad_70x70 u_bond ();

endmodule
