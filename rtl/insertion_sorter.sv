module insertion_sorter #(
  parameter int DEPTH = 16
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           abort,

  output logic                           idle,
  input  logic                           start,
  input  logic [27:0]                    start_index,
  input  logic [$clog2(DEPTH+1)-1:0]     start_count,
  input  logic [1:0]                     start_column,
  input  logic                           start_last_column,
  input  logic [39:5]                    result_base,

  input  logic                           load_valid,
  input  logic [255:0]                   load_data,
  input  logic [2:0]                     load_elements,

  output logic                           beat_valid,
  input  logic                           beat_ready,
  output logic [39:5]                    beat_line,
  output logic [255:0]                   beat_data,
  output logic [3:0]                     beat_mask,

  output logic                           run_valid,
  input  logic                           run_ready,
  output logic [27:0]                    run_index,
  output logic [$clog2(DEPTH+1)-1:0]     run_count,
  output logic [1:0]                     run_column
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int OFFSET_WIDTH = $clog2(DEPTH);
  localparam int PAIR_WIDTH = $clog2(DEPTH - 1);
  localparam int ROWS = (DEPTH + 3) / 4;
  localparam int ROW_WIDTH = $clog2(ROWS);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DRAIN,
    RUNS
  } state_t;

  state_t state;
  state_t state_next;

  logic [27:0]            group_index;
  logic [COUNT_WIDTH-1:0] group_count;
  logic [COUNT_WIDTH-1:0] group_count_next;
  logic                   last_column;

  logic [ROW_WIDTH-1:0]   load_row;
  logic [COUNT_WIDTH-1:0] loaded;
  logic [COUNT_WIDTH-1:0] taken;
  logic [COUNT_WIDTH-1:0] taken_next;
  logic                   read;
  logic [63:0]            read_element;
  logic [DEPTH*64-1:0]    load_copies;
  logic [DEPTH-1:0]       load_here;

  logic        incoming_valid;
  logic        incoming_valid_next;
  logic [63:0] incoming_element;
  logic        insert;
  logic        last_insert;

  logic [DEPTH*64-1:0] entry_elements;
  logic [DEPTH*64-1:0] lower_elements;
  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH-1:0]    greater;
  logic [DEPTH-1:0]    lower_greater;
  logic [DEPTH-1:0]    boundary;
  logic [DEPTH-1:0]    shift_up;
  logic [DEPTH-1:0]    place;
  logic [DEPTH-1:0]    fill;
  logic [DEPTH-1:0]    keep;

  logic                   out_last;
  logic [1:0]             out_slot;
  logic [1:0]             out_slot_next;
  logic                   park;
  logic                   beat_accept;
  logic [191:0]           line_elements;
  logic [2:0]             line_mask;
  logic [PAIR_WIDTH-1:0]  pair_position;

  logic [DEPTH-2:0]        pair_equal;
  logic [DEPTH-1:0]        run_pairs;
  logic [DEPTH-1:0]        run_lowest;
  logic [DEPTH-1:0]        run_above;
  logic [OFFSET_WIDTH-1:0] run_first;
  logic [OFFSET_WIDTH-1:0] run_last;
  logic                    run_free;
  logic                    run_load;
  logic                    drain_done;

  // 32-bit magnitude compare as a tree of greater and equal pairs
  function automatic logic key_above(input logic [31:0] entry_key, input logic [31:0] new_key);
    logic [31:0] above;
    logic [31:0] same;
    above = entry_key & ~new_key;
    same = ~(entry_key ^ new_key);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 0; bit_index < 32; bit_index = bit_index + 2 * span) begin
        above[bit_index] = above[bit_index + span] | (same[bit_index + span] & above[bit_index]);
        same[bit_index] = same[bit_index + span] & same[bit_index];
      end
    end
    return above[0];
  endfunction

  function automatic logic [OFFSET_WIDTH-1:0] lowest_set(input logic [DEPTH-1:0] bits);
    lowest_set = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = OFFSET_WIDTH'(i);
      end
    end
  endfunction

  // dispatch
  assign idle = state == IDLE;
  assign group_count_next = start && idle ? start_count : group_count;

  always_ff @(posedge clock) begin
    group_count <= group_count_next;
    if (start && idle) begin
      group_index <= start_index;
      last_column <= start_last_column;
      run_column <= start_column + 2'd1;
    end
  end

  // load
  // element j of the group is written to entry j, above the sorted entries,
  // and waits there until it is read for insertion
  assign load_copies = (DEPTH*64)'({ROWS{load_data}});

  for (genvar i = 0; i < DEPTH; i++) begin : load_decode
    assign load_here[i] = state == LOAD && load_valid && load_row == ROW_WIDTH'(i / 4);
  end

  always_ff @(posedge clock) begin
    if (start && idle) begin
      load_row <= '0;
      loaded <= '0;
    end else if (state == LOAD && load_valid) begin
      load_row <= load_row + ROW_WIDTH'(1);
      loaded <= loaded + COUNT_WIDTH'(load_elements);
    end
  end

  // array read
  // one read port serves the insertion while loading and the output while
  // draining, and the entry it reads is never written in the same cycle
  assign read_element = entry_elements[64*taken +: 64];

  always_comb begin
    case (state)
      LOAD: read = taken != loaded && taken != group_count;
      DRAIN: read = taken != group_count && (!incoming_valid || park || beat_accept);
      default: read = 1'b0;
    endcase
  end

  always_comb begin
    if ((start && idle) || last_insert) begin
      taken_next = '0;
    end else if (read) begin
      taken_next = taken + COUNT_WIDTH'(1);
    end else begin
      taken_next = taken;
    end
  end

  always_ff @(posedge clock) begin
    taken <= taken_next;
  end

  always_ff @(posedge clock) begin
    if (read) begin
      incoming_element <= read_element;
    end
  end

  always_comb begin
    if (reset || abort) begin
      incoming_valid_next = 1'b0;
    end else begin
      incoming_valid_next = read || (incoming_valid && !insert && !park && !beat_accept);
    end
  end

  always_ff @(posedge clock) begin
    incoming_valid <= incoming_valid_next;
  end

  // compare and shift
  // one-cycle loop by design: the new key reaches every entry, and each entry
  // moves up, takes the new element or holds in the same cycle
  assign insert = state == LOAD && incoming_valid;
  assign last_insert = insert && taken == group_count;

  for (genvar i = 0; i < DEPTH; i++) begin : compare
    assign greater[i] = entry_valid[i] && key_above(entry_elements[64*i+32 +: 32], incoming_element[63:32]);
  end

  // the keys above the new one are a contiguous block, so the entry where that
  // block begins (or the first empty entry) takes the new element and every
  // entry above it takes its lower neighbour, and the four selects are one-hot
  // because a load never writes an entry that the insertion can reach
  assign lower_greater = {greater[DEPTH-2:0], 1'b0};
  assign boundary = ~entry_valid & {entry_valid[DEPTH-2:0], 1'b1};
  assign lower_elements = entry_elements << 64;
  assign shift_up = {DEPTH{insert}} & lower_greater;
  assign place = {DEPTH{insert}} & ~lower_greater & (greater | boundary);
  assign fill = load_here & ~(shift_up | place);
  assign keep = ~(shift_up | place | fill);

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_elements[64*i +: 64] <= ({64{shift_up[i]}} & lower_elements[64*i +: 64]) |
                                    ({64{place[i]}} & incoming_element) |
                                    ({64{fill[i]}} & load_copies[64*i +: 64]) |
                                    ({64{keep[i]}} & entry_elements[64*i +: 64]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort || (start && idle)) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  // output beats
  // elements for the lower slots of a line wait in the line buffer, and the
  // element for the top slot or the group's last one completes the beat straight
  // from the incoming register, so beat_ready only enables registers
  assign out_last = taken == group_count;
  assign park = state == DRAIN && incoming_valid && out_slot != 2'd3 && !out_last;
  assign beat_accept = beat_valid && beat_ready;

  // beat_valid is a register. It takes the beat condition, state == DRAIN && incoming_valid &&
  // (out_slot == 2'd3 || out_last), on the next values of the registers that the condition
  // reads, so in every cycle it equals the condition on their present values (formal proof
  // sorter_beat_valid_register). The beat queue's round-robin pick and the ready that it
  // returns to each sorter then start at a register, not at the compare of taken and
  // group_count, and that ready gates the sorter's read enable and its clock gates.
  always_ff @(posedge clock) begin
    beat_valid <= state_next == DRAIN && incoming_valid_next &&
                  (out_slot_next == 2'd3 || taken_next == group_count_next);
  end

  // reset only so that beat_mask is known while no beat is presented
  always_comb begin
    if (reset) begin
      out_slot_next = 2'd0;
    end else if (start && idle) begin
      out_slot_next = start_index[1:0];
    end else if (park || beat_accept) begin
      out_slot_next = out_slot + 2'd1;
    end else begin
      out_slot_next = out_slot;
    end
  end

  always_ff @(posedge clock) begin
    out_slot <= out_slot_next;
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 3; k++) begin
      if (park && out_slot == 2'(k)) begin
        line_elements[64*k +: 64] <= incoming_element;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort || beat_accept) begin
      line_mask <= 3'b000;
    end else if (park) begin
      line_mask[out_slot] <= 1'b1;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : slot
    assign beat_data[64*k +: 64] = out_slot == 2'(k) ? incoming_element : line_elements[64*k +: 64];
    assign beat_mask[k] = line_mask[k] || out_slot == 2'(k);
  end

  assign beat_data[255:192] = incoming_element;
  assign beat_mask[3] = out_slot == 2'd3;

  // a group's beats fill consecutive lines, so the line only counts up
  always_ff @(posedge clock) begin
    if (start && idle) begin
      beat_line <= result_base + 35'(start_index[27:2]);
    end else if (beat_accept) begin
      beat_line <= beat_line + 35'd1;
    end
  end

  // run detection
  // bit p is set when elements p and p + 1 of the sorted group have equal keys,
  // found while draining by comparing each element read with the one before it
  assign pair_position = PAIR_WIDTH'(taken - COUNT_WIDTH'(1));

  always_ff @(posedge clock) begin
    if (start && idle) begin
      pair_equal <= '0;
    end else if (state == DRAIN && read && incoming_valid && !last_column && read_element[63:32] == incoming_element[63:32]) begin
      pair_equal[pair_position] <= 1'b1;
    end else if (run_load) begin
      pair_equal <= pair_equal & run_above[DEPTH-2:0];
    end
  end

  // adding the lowest set bit clears the lowest block of pairs and sets the bit
  // just above it, which marks the last element of that run
  assign run_pairs = {1'b0, pair_equal};
  assign run_lowest = run_pairs & (~run_pairs + DEPTH'(1));
  assign run_above = run_pairs + run_lowest;
  assign run_first = lowest_set(run_pairs);
  assign run_last = lowest_set(run_above);

  assign run_free = !run_valid || run_ready;
  assign run_load = state == RUNS && run_free && pair_equal != '0;

  always_ff @(posedge clock) begin
    if (run_load) begin
      run_index <= group_index + 28'(run_first);
      run_count <= COUNT_WIDTH'(run_last - run_first) + COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      run_valid <= 1'b0;
    end else if (run_load) begin
      run_valid <= 1'b1;
    end else if (run_ready) begin
      run_valid <= 1'b0;
    end
  end

  // sequence
  assign drain_done = taken == group_count && !incoming_valid;

  always_comb begin
    state_next = state;
    if (reset || abort) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = LOAD;
          end
        end
        LOAD: begin
          if (last_insert) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done && pair_equal == '0) begin
            state_next = IDLE;
          end else if (drain_done) begin
            state_next = RUNS;
          end
        end
        RUNS: begin
          if (run_free && pair_equal == '0) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    state <= state_next;
  end

endmodule
