module reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset,
  output logic gate_reset
);

  logic first_stage;
  logic second_stage;

  // Two-flop synchronizer: the first stage feeds the second stage and nothing else.
  always_ff @(posedge clock) begin
    first_stage <= !reset_n_async;
    second_stage <= first_stage;
  end

  assign reset = second_stage && !scan_mode;

  // copy of the synchronized reset for the clock gate enables
  // The clock gates sit near the root of the tree, so their enables must not pass the reset's
  // buffer tree to thousands of flops. The copy is a gate of its own on the second stage's
  // output, a library cell because synthesis merges equal logic. It is active in the same cycles
  // as the reset, so no gate is forced open after the reset has ended.
  AND2x2_ASAP7_75t_L gate_copy (
    .A (second_stage),
    .B (!scan_mode),
    .Y (gate_reset)
  );

endmodule
