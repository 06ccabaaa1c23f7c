module pad_vss;

  sg13g2_IOPadVss pad_cell ();

endmodule
