module radix_lane (
  input  logic              clock,
  input  logic              reset,
  input  logic              abort,

  input  logic              histogram,
  input  logic              scatter,
  input  logic              walk_start,
  input  logic              clear_start,
  output logic              busy,

  input  logic              element_valid,
  input  logic [63:0]       element,
  input  logic [7:0]        bucket,
  input  logic              advance,

  input  logic              prefix_read,
  input  logic [6:0]        prefix_read_word,
  input  logic              prefix_write,
  input  logic [6:0]        prefix_write_word,
  input  logic [63:0]       prefix_write_data,

  input  logic              slot3_enable,
  input  logic              slot3_write,
  input  logic [7:0]        slot3_row,
  input  logic [63:0]       slot3_data,

  input  logic              flush_read,
  input  logic [7:0]        flush_row,
  input  logic [30:0]       flush_meta,

  output logic              record_open,
  output logic [6:0]        record_word,

  output logic              beat_valid,
  output logic              beat_flush,
  output logic [255:0]      beat_data,
  output logic [30:0]       beat_meta,

  output logic              count_read_enable,
  output logic [6:0]        count_read_address,
  input  logic [63:0]       count_read_data,
  output logic              count_write_enable,
  output logic [6:0]        count_write_address,
  output logic [63:0]       count_write_data,
  output logic [63:0]       count_write_mask,

  output logic [3:0]        stage_enable,
  output logic [3:0]        stage_write,
  output logic [3:0][7:0]   stage_address,
  output logic [3:0][63:0]  stage_write_data,
  input  logic [2:0][63:0]  stage_read_data
);

  logic        take;

  logic        loop_valid;
  logic [63:0] loop_element;
  logic [7:0]  loop_bucket;
  logic        loop_forward;
  logic [31:0] last_value;

  logic [31:0] stored;
  logic [31:0] value;
  logic [31:0] incremented;
  logic        complete;
  logic [31:0] next_value;
  logic        loop_step;

  logic        line_valid;
  logic        line_flush;
  logic [63:0] line_element;
  logic [30:0] line_meta;

  logic        sweep_active;
  logic        sweep_walk;
  logic [6:0]  sweep_word;
  logic        walk_read_valid;
  logic [6:0]  walk_read_word;
  logic        walk_record_valid;
  logic [6:0]  walk_record_word;
  logic [63:0] walk_pointers;
  logic [63:0] walk_records;

  // an open line is the slots from the region's first slot (first line only) up to the pointer
  function automatic logic [31:0] open_line(input logic [31:0] pointer);
    logic [1:0] first;
    logic [3:0] mask;
    first = pointer[30] ? pointer[29:28] : 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      mask[slot] = 2'(slot) >= first && 2'(slot) < pointer[1:0];
    end
    return {1'b0, pointer[31], mask, pointer[27:2]};
  endfunction

  // digit count and pointer loop
  assign take = element_valid && advance && (histogram || scatter);
  assign loop_step = loop_valid && advance;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      loop_valid <= 1'b0;
    end else if (advance) begin
      loop_valid <= take;
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      loop_element <= element;
      loop_bucket <= bucket;
    end
  end

  // a read in the cycle of the previous element's write returns the old word, so that element forwards
  always_ff @(posedge clock) begin
    if (advance) begin
      loop_forward <= loop_valid && loop_bucket == bucket;
    end
  end

  assign stored = loop_bucket[0] ? count_read_data[63:32] : count_read_data[31:0];
  assign value = loop_forward ? last_value : stored;
  assign incremented = value + 32'd1;
  assign complete = scatter && value[1:0] == 2'd3;
  assign next_value = scatter ? {value[31], value[30] && !complete, value[29:28], incremented[27:0]} : incremented;

  always_ff @(posedge clock) begin
    if (loop_step) begin
      last_value <= next_value;
    end
  end

  // count and pointer macro
  assign count_read_enable = take || (sweep_active && sweep_walk) || prefix_read;

  always_comb begin
    if (prefix_read) begin
      count_read_address = prefix_read_word;
    end else if (sweep_active) begin
      count_read_address = sweep_word;
    end else begin
      count_read_address = bucket[7:1];
    end
  end

  assign count_write_enable = loop_step || sweep_active || prefix_write;

  always_comb begin
    if (prefix_write) begin
      count_write_address = prefix_write_word;
      count_write_data = prefix_write_data;
      count_write_mask = '1;
    end else if (sweep_active) begin
      count_write_address = sweep_word;
      count_write_data = '0;
      count_write_mask = '1;
    end else begin
      count_write_address = loop_bucket[7:1];
      count_write_data = {next_value, next_value};
      count_write_mask = loop_bucket[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // staging macros, slots 0 to 2
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign stage_enable[slot] = (loop_step && scatter && (complete || value[1:0] == 2'(slot))) || flush_read;
    assign stage_write[slot] = scatter && !complete;
    assign stage_address[slot] = scatter ? loop_bucket : flush_row;
    assign stage_write_data[slot] = loop_element;
  end

  // slot 3 holds the spill store during a pass and the open-line records after the walk
  assign stage_enable[3] = walk_record_valid || slot3_enable;
  assign stage_write[3] = walk_record_valid || slot3_write;
  assign stage_address[3] = walk_record_valid ? {1'b0, walk_record_word} : slot3_row;
  assign walk_records = {open_line(walk_pointers[63:32]), open_line(walk_pointers[31:0])};
  assign stage_write_data[3] = walk_record_valid ? walk_records : slot3_data;

  // words with an open line, so the flush reads no others
  assign record_open = walk_record_valid && (walk_records[61:58] != 4'd0 || walk_records[29:26] != 4'd0);
  assign record_word = walk_record_word;

  // completed line or flushed open line
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      line_valid <= 1'b0;
    end else if (advance) begin
      line_valid <= (loop_step && complete) || flush_read;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      line_flush <= flush_read;
    end
    if (loop_step) begin
      line_element <= loop_element;
    end
    if (flush_read) begin
      line_meta <= flush_meta;
    end else if (loop_step) begin
      line_meta <= {value[31], value[30] ? 4'b1111 << value[29:28] : 4'b1111, value[27:2]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= line_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (advance && line_valid) begin
      beat_flush <= line_flush;
      beat_data <= {line_element, stage_read_data[2], stage_read_data[1], stage_read_data[0]};
      beat_meta <= line_meta;
    end
  end

  // walk and count clear, one pointer word a cycle
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      sweep_active <= 1'b0;
      sweep_walk <= 1'b0;
      sweep_word <= '0;
    end else if (walk_start || clear_start) begin
      sweep_active <= 1'b1;
      sweep_walk <= walk_start;
      sweep_word <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_word != 7'd127;
      sweep_word <= sweep_word + 7'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      walk_read_valid <= 1'b0;
      walk_record_valid <= 1'b0;
    end else begin
      walk_read_valid <= sweep_active && sweep_walk;
      walk_record_valid <= walk_read_valid;
    end
  end

  always_ff @(posedge clock) begin
    walk_read_word <= sweep_word;
    if (walk_read_valid) begin
      walk_record_word <= walk_read_word;
      walk_pointers <= count_read_data;
    end
  end

  // flush lines are left out, so the next pass's prefix sum can overlap the previous pass's flush
  assign busy = loop_valid || (line_valid && !line_flush) || (beat_valid && !beat_flush) || sweep_active || walk_read_valid ||
                walk_record_valid;

endmodule
