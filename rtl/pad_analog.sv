module pad_analog (
  inout wire pad,
  inout wire padres
);

  sg13g2_IOPadAnalog pad_cell (
    .pad    (pad),
    .padres (padres)
  );

endmodule
