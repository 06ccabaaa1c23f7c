module pad_iovdd;

  sg13g2_IOPadIOVdd pad_cell ();

endmodule
