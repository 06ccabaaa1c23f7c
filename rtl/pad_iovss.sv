module pad_iovss;

  sg13g2_IOPadIOVss pad_cell ();

endmodule
