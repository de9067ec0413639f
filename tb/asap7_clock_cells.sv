module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch <= ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch <= 1'bx;
    end
  end

  // The gated clock stays low while the latched enable is unknown. An edge from x would load
  // every flop behind the gate, whereas a gate that may be shut must leave them unknown.
  assign GCLK = enable_latch === 1'b1 ? CLK : 1'b0;

endmodule

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
