module descriptor_stack (
  input  logic              clock,
  input  logic              reset,
  input  logic              clear,

  input  logic [1:0]        push,
  input  logic [1:0][63:0]  push_data,
  input  logic              pop,
  output logic              top_valid,
  output logic [63:0]       top,
  output logic [10:0]       depth
);

  // entry i is held in bank i mod 4, row i / 4, so two pushes always meet different banks
  logic [10:0]      second;
  logic [10:0]      below;
  logic             read_pending;
  logic [1:0]       read_bank;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_row;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  assign second = depth + 11'd1;
  assign below = depth - 11'd2;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = (push[0] && depth[1:0] == 2'(bank)) || (push[1] && second[1:0] == 2'(bank));
      bank_enable[bank] = bank_write[bank] || (pop && depth >= 11'd2 && below[1:0] == 2'(bank));
      if (push[1] && second[1:0] == 2'(bank)) begin
        bank_row[bank] = second[9:2];
        bank_write_data[bank] = push_data[1];
      end else if (push[0]) begin
        bank_row[bank] = depth[9:2];
        bank_write_data[bank] = push_data[0];
      end else begin
        bank_row[bank] = below[9:2];
        bank_write_data[bank] = push_data[0];
      end
    end
  end

  sram_1p_256x64 u_bank0 (
    .clock        (clock),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_row[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sram_1p_256x64 u_bank1 (
    .clock        (clock),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_row[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  sram_1p_256x64 u_bank2 (
    .clock        (clock),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_row[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  sram_1p_256x64 u_bank3 (
    .clock        (clock),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_row[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  // the top entry is kept in flops and refilled from the banks after a pop
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      depth <= '0;
      top_valid <= 1'b0;
      read_pending <= 1'b0;
    end else if (push != 2'd0) begin
      depth <= depth + (push[1] ? 11'd2 : 11'd1);
      top_valid <= 1'b1;
      read_pending <= 1'b0;
    end else if (pop) begin
      depth <= depth - 11'd1;
      top_valid <= 1'b0;
      read_pending <= depth >= 11'd2;
    end else if (read_pending) begin
      top_valid <= 1'b1;
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (push != 2'd0) begin
      top <= push[1] ? push_data[1] : push_data[0];
    end else if (read_pending) begin
      top <= bank_read_data[read_bank];
    end
    if (pop) begin
      read_bank <= below[1:0];
    end
  end

endmodule
