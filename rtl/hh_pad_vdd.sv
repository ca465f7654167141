// Core supply pad of the IHP SG13G2 I/O library.
module hh_pad_vdd;

    (* keep *)
    sg13g2_IOPadVdd u_cell ();

endmodule
