// Core ground pad of the IHP SG13G2 I/O library.
module hh_pad_vss;

    (* keep *)
    sg13g2_IOPadVss u_cell ();

endmodule
