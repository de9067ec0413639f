module reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset,
  output logic gate_reset
);

  logic first_stage;
  logic second_stage;
  logic gate_stage_n;

  always_ff @(posedge clock) begin
    first_stage <= !reset_n_async;
    second_stage <= first_stage;
  end

  assign reset = second_stage && !scan_mode;

  // copy of the second stage for the clock gate enables
  // The clock gates sit near the root of the tree, so their enables must not pass the reset's
  // buffer tree to thousands of flops. The copy is a cell of its own because synthesis merges
  // equal registers.
  DFFHQNx1_ASAP7_75t_L gate_stage (
    .CLK (clock),
    .D   (first_stage),
    .QN  (gate_stage_n)
  );

  assign gate_reset = !gate_stage_n && !scan_mode;

endmodule
