module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  logic select_n;

  // the kit has no mux cell, so an and-or gate selects and its Y pin is the clock root
  INVx2_ASAP7_75t_L select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L mux (
    .A1 (clock_0),
    .A2 (select_n),
    .B1 (clock_1),
    .B2 (select),
    .Y  (clock)
  );

endmodule
