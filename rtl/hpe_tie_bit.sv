module hpe_tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells stay in the layout, side by side. A metal-only change flips the
  // bit by moving its wire from one output to the other.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
