module pad_vdd;

  sg13g2_IOPadVdd pad_cell ();

endmodule
