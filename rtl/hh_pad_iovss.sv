// I/O ground pad of the IHP SG13G2 I/O library.
module hh_pad_iovss;

    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
