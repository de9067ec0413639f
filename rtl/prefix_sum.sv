module prefix_sum (
  input  logic              clock,
  input  logic              reset,
  input  logic              abort,

  input  logic              start,
  input  logic [28:0]       group_end,
  input  logic [1:0]        child_column,
  input  logic [1:0]        child_digit,
  input  logic [1:0]        child_buffer,
  input  logic              finished,
  output logic              done,

  output logic              read_enable,
  output logic [6:0]        read_word,
  input  logic [3:0][63:0]  read_data,
  output logic              write_enable,
  output logic [6:0]        write_word,
  output logic [3:0][63:0]  write_data,

  output logic [1:0]        push,
  output logic [1:0][63:0]  push_data
);

  // words are walked from the top bucket down, so bucket 0 is pushed last and popped first
  logic        walking;
  logic [6:0]  word;

  logic        count_valid;
  logic [6:0]  count_word;
  logic        sum_valid;
  logic [6:0]  sum_word;
  logic [28:0] counts [2][4];

  logic        offset_valid;
  logic [6:0]  offset_word;
  logic [28:0] partial [2][3];
  logic [1:0][28:0]      total;

  logic        base_valid;
  logic [6:0]  base_word;
  logic [28:0] below [2][4];
  logic [1:0][28:0]      bucket_total;
  logic [28:0]           word_total;
  logic [28:0]           running;

  logic        pointer_valid;
  logic [6:0]  pointer_word;
  logic [27:0] pointer [2][4];
  logic [1:0][28:0]      child_count;

  logic [1:0]        bucket_finished;
  logic [1:0]        bucket_pushed;
  logic [1:0][63:0]  child;

  // count reads
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      walking <= 1'b0;
      word <= '0;
    end else if (start) begin
      walking <= 1'b1;
      word <= 7'd127;
    end else if (walking) begin
      walking <= word != 7'd0;
      word <= word - 7'd1;
    end
  end

  assign read_enable = walking;
  assign read_word = word;

  // read data lands in registers before any arithmetic
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      count_valid <= 1'b0;
      sum_valid <= 1'b0;
      offset_valid <= 1'b0;
      base_valid <= 1'b0;
      pointer_valid <= 1'b0;
    end else begin
      count_valid <= walking;
      sum_valid <= count_valid;
      offset_valid <= sum_valid;
      base_valid <= offset_valid;
      pointer_valid <= base_valid;
    end
  end

  always_ff @(posedge clock) begin
    count_word <= word;
    if (count_valid) begin
      sum_word <= count_word;
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 4; lane++) begin
          counts[half][lane] <= 29'(read_data[lane] >> (32 * half));
        end
      end
    end
  end

  // lane prefixes within each bucket
  always_ff @(posedge clock) begin
    if (sum_valid) begin
      offset_word <= sum_word;
      for (int half = 0; half < 2; half++) begin
        partial[half][0] <= counts[half][0];
        partial[half][1] <= counts[half][0] + counts[half][1];
        partial[half][2] <= counts[half][0] + counts[half][1] + counts[half][2];
        total[half] <= (counts[half][0] + counts[half][1]) + (counts[half][2] + counts[half][3]);
      end
    end
  end

  // offsets below the end of the word's range
  always_ff @(posedge clock) begin
    if (offset_valid) begin
      base_word <= offset_word;
      below[1][0] <= -total[1];
      below[0][0] <= -(total[0] + total[1]);
      for (int lane = 1; lane < 4; lane++) begin
        below[1][lane] <= partial[1][lane - 1] - total[1];
        below[0][lane] <= partial[0][lane - 1] - total[0] - total[1];
      end
      bucket_total <= total;
      word_total <= total[0] + total[1];
    end
  end

  // running end of the range, the prefix sum's one loop
  always_ff @(posedge clock) begin
    if (start) begin
      running <= group_end;
    end else if (base_valid) begin
      running <= running - word_total;
    end
  end

  always_ff @(posedge clock) begin
    if (base_valid) begin
      pointer_word <= base_word;
      child_count <= bucket_total;
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 4; lane++) begin
          pointer[half][lane] <= 28'(running + below[half][lane]);
        end
      end
    end
  end

  // pointer words and children
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      bucket_finished[half] = finished || child_count[half] == 29'd1;
      bucket_pushed[half] = pointer_valid && child_count[half] != 29'd0 && !bucket_finished[half];
      child[half] = {2'b00, child_buffer, child_digit, child_column, 28'(child_count[half] - 29'd1), pointer[half][0]};
    end
  end

  assign write_enable = pointer_valid;
  assign write_word = pointer_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_data[lane] = {bucket_finished[1], 1'b1, pointer[1][lane][1:0], pointer[1][lane], bucket_finished[0], 1'b1, pointer[0][lane][1:0], pointer[0][lane]};
    end
  end

  assign push[0] = bucket_pushed[0] || bucket_pushed[1];
  assign push[1] = bucket_pushed[0] && bucket_pushed[1];
  assign push_data[0] = bucket_pushed[1] ? child[1] : child[0];
  assign push_data[1] = child[0];

  assign done = pointer_valid && pointer_word == 7'd0;

endmodule
