// I/O supply pad of the IHP SG13G2 I/O library.
module hh_pad_iovdd;

    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
