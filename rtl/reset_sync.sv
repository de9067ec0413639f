module reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= !reset_n_async;
    second_stage <= first_stage;
  end

  assign reset = second_stage && !scan_mode;

endmodule
