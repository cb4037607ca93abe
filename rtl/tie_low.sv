module tie_low (
  output logic low
);

  // kept through synthesis so that the metal-only respin can move its input to a tie-high
  (* keep *)
  TIELOx1_ASAP7_75t_R u_tie (
    .L (low)
  );

endmodule
