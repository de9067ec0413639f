module scheduler #(
  parameter int DEPTH = 16
) (
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           config_reset,
  output logic                           wake,
  output logic                           job_active,
  output logic                           radix_active,
  output logic                           prefix_active,
  output logic [3:0]                     sorter_wake,

  input  logic [28:0]                    rows,
  input  logic [1:0]                     columns_minus_one,
  input  logic [39:5]                    a_base,
  input  logic [39:5]                    b_base,
  input  logic [39:5]                    result_base,
  input  logic                           start_toggle,
  input  logic                           abort_toggle,
  input  logic                           pending_clear_toggle,
  output logic                           busy,
  output logic [2:0]                     end_code,
  output logic                           tlast_error,
  output logic                           pending,
  output logic [31:0]                    cycles,
  output logic [31:0]                    passes,
  output logic [31:0]                    sorter_groups,
  output logic [10:0]                    stack_peak,

  output logic [63:0]                    desc_data,
  output logic                           desc_valid,
  input  logic                           desc_ready,

  output logic                           stack_clear,
  output logic [1:0]                     stack_push,
  output logic [1:0][63:0]               stack_push_data,
  output logic                           stack_pop,
  input  logic                           stack_top_valid,
  input  logic [63:0]                    stack_top,
  input  logic [10:0]                    stack_depth,

  output logic                           fetch_valid,
  output logic                           fetch_radix,
  output logic [1:0]                     fetch_sorter,
  output logic [27:0]                    fetch_count,
  output logic                           drop,
  output logic                           pass_start,
  output logic [1:0]                     pass_digit,
  input  logic                           input_idle,
  input  logic                           radix_pending,
  input  logic                           keys_equal,
  input  logic                           digits_equal,
  input  logic                           tlast_event,

  output logic                           histogram,
  output logic                           scatter,
  output logic                           walk_start,
  output logic                           clear_start,
  output logic                           abort,
  input  logic                           lanes_busy,

  output logic                           prefix_start,
  output logic [28:0]                    prefix_end,
  output logic [1:0]                     child_column,
  output logic [1:0]                     child_digit,
  output logic [1:0]                     child_buffer,
  output logic                           child_finished,
  input  logic                           prefix_done,
  input  logic [1:0]                     prefix_push,
  input  logic [1:0][63:0]               prefix_push_data,

  output logic                           scatter_start,
  output logic                           flush_start,
  output logic [39:5]                    work_base,
  output logic [39:5]                    job_result_base,
  input  logic                           flush_done,
  input  logic [25:0]                    watermark,
  input  logic                           spill_empty,
  input  logic                           queue_idle,

  input  logic [3:0]                     sorter_idle,
  output logic [3:0]                     sorter_start,
  output logic [27:0]                    sorter_index,
  output logic [$clog2(DEPTH+1)-1:0]     sorter_count,
  output logic [1:0]                     sorter_column,
  output logic                           sorter_last_column,
  input  logic [3:0]                     sorter_writing,
  input  logic [3:0]                     run_valid,
  output logic [3:0]                     run_ready,
  input  logic [3:0][27:0]               run_index,
  input  logic [3:0][$clog2(DEPTH+1)-1:0] run_count,
  input  logic [3:0][1:0]                run_column
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  localparam logic [2:0] END_SORTED = 3'd1;
  localparam logic [2:0] END_OVERFLOW = 3'd2;
  localparam logic [2:0] END_ABORTED = 3'd3;
  localparam logic [2:0] END_BAD_ROWS = 3'd4;

  typedef enum logic [3:0] {
    RADIX_IDLE,
    RADIX_CLEAR,
    RADIX_HISTOGRAM_ISSUE,
    RADIX_HISTOGRAM,
    RADIX_HISTOGRAM_DRAIN,
    RADIX_PREFIX,
    RADIX_SCATTER_WAIT,
    RADIX_SCATTER_ISSUE,
    RADIX_SCATTER,
    RADIX_SCATTER_DRAIN,
    RADIX_SPILL_DRAIN,
    RADIX_WALK
  } radix_state_t;

  radix_state_t radix_state;

  logic start_seen;
  logic start_next;
  logic abort_seen;
  logic clear_seen;
  logic start_command;
  logic abort_command;
  logic clear_command;
  logic start_job;

  logic        failing;
  logic [2:0]  failure;
  logic        error_event;
  logic [2:0]  error_code;
  logic        finish;
  logic        drained;

  logic [1:0]  job_columns;
  logic [39:5] job_a_base;
  logic [39:5] job_b_base;

  logic [27:0] group_start;
  logic [27:0] group_count;
  logic [1:0]  group_column;
  logic [1:0]  group_digit;
  logic [1:0]  group_buffer;
  logic        group_last_column;

  logic        tracking;
  logic [27:0] pass_low;
  logic [28:0] pass_high;

  logic [27:0] head_start;
  logic [27:0] head_count;
  logic [1:0]  head_column;
  logic [27:0] head_last;
  logic        head_settled;
  logic [25:0] head_last_line;
  logic        head_in_pass;
  logic        head_small;
  logic        head_blocked;
  logic        pop_hold;
  logic [3:0]  sorter_free;
  logic [1:0]  sorter_choice;
  logic        dispatch_sorter;
  logic        dispatch_radix;
  logic        dispatch_radix_near;
  logic        error_near;
  logic        issue_scatter;
  logic        issue;
  logic [63:0] issue_data;
  logic        issue_radix;

  logic [1:0]       desc_live;
  logic [1:0]       desc_live_left;
  logic             desc_head;
  logic             desc_tail;
  logic             desc_first;
  logic             desc_shown;
  logic             desc_taken;
  logic             desc_room;
  logic             ready_seen;
  logic [1:0][63:0] desc_entry;
  logic [1:0]       desc_entry_radix;
  logic [1:0][1:0]  desc_entry_sorter;
  logic             desc_present;
  logic [1:0]       desc_live_after;
  logic             desc_head_after;
  logic             desc_shown_after;
  logic             desc_later_after;
  logic [1:0][63:0] entry_after;
  logic [1:0]       entry_radix_after;
  logic [1:0][1:0]  entry_sorter_after;
  logic [2:0]       ready_copies;
  logic             hold_valid;
  logic [63:0]      hold_data;
  logic             hold_radix;
  logic [1:0]       hold_sorter;
  logic             later_valid;
  logic [63:0]      later_data;
  logic             later_radix;
  logic [1:0]       later_sorter;

  logic        lanes_idle;
  logic        rows_empty;
  logic        rows_over;
  logic        rows_usable;
  logic [27:0] rows_last;
  logic        skip_push;
  logic [63:0] skip_data;
  logic        initial_push;
  logic        run_take;
  logic [1:0]  run_choice;
  logic [63:0] run_data;
  logic [1:0]  push_request;
  logic [1:0][63:0] push_request_data;
  logic [11:0] depth_after;
  logic        overflow;

  // commands cross as level toggles, compared with copies kept here
  always_ff @(posedge clock) begin
    start_seen <= start_toggle;
    abort_seen <= abort_toggle;
    clear_seen <= pending_clear_toggle;
  end

  assign start_command = start_toggle != start_seen && !reset && !config_reset;
  assign abort_command = abort_toggle != abort_seen && !reset && !config_reset;
  assign clear_command = pending_clear_toggle != clear_seen && !reset && !config_reset;
  // a job starts in the cycle after its command, when the row registers below hold this ROWS
  always_ff @(posedge clock) begin
    start_next <= start_command && !busy;
  end

  assign start_job = start_next;

  // clock gate enables for the next cycle
  // Each gate registers its enable, so these name the cycles before those in which a unit works.
  // A command is a level held in config_regs, so a scheduler edge that follows it a cycle late
  // still finds it.
  assign wake = config_reset || busy || start_command || start_next || abort_command || clear_command || radix_state != RADIX_IDLE || tracking;
  assign job_active = busy || start_command || start_next;
  // The lanes' and the prefix sum's wakes read only registers and one compare, because their
  // wake registers are clocked at the top of the tree. Each near term is true whenever the exact
  // one is, and also in some cycles in which the stack is pushed or holds 1,023 or 1,024
  // entries, so the gates then pass edges that the units do not use.
  assign dispatch_radix_near = busy && !failing && head_settled && desc_room && !pop_hold && !head_small && radix_state == RADIX_IDLE;
  assign error_near = busy && !failing && (abort_command || stack_depth >= 11'd1023);
  assign radix_active = radix_state != RADIX_IDLE || tracking || initial_push || dispatch_radix_near || error_near || abort;
  assign prefix_active = radix_state == RADIX_HISTOGRAM_DRAIN || radix_state == RADIX_PREFIX || error_near || abort;

  always_comb begin
    for (int sorter = 0; sorter < 4; sorter++) begin
      sorter_wake[sorter] = (dispatch_sorter && sorter_choice == 2'(sorter)) || error_event || abort;
    end
  end

  // head of the stack
  assign head_start = stack_top[27:0];
  assign head_count = stack_top[55:28];
  assign head_column = stack_top[57:56];
  assign head_last = head_start + head_count;

  // the checks on the top entry are registered, so a new top waits one cycle before it can be popped
  always_ff @(posedge clock) begin
    if (reset) begin
      head_settled <= 1'b0;
    end else begin
      head_settled <= stack_top_valid && !stack_pop && stack_push == 2'd0 && !stack_clear;
    end
  end

  always_ff @(posedge clock) begin
    head_last_line <= head_last[27:2];
    head_in_pass <= head_start >= pass_low && 29'(head_start) < pass_high;
    head_small <= head_count < 28'(DEPTH);
  end

  // a child of the last scatter pass waits until the flush has written past its last line
  assign head_blocked = tracking && head_in_pass && head_last_line >= watermark;
  // the watermark restarts one cycle after the scatter is issued
  assign pop_hold = radix_state == RADIX_PREFIX || radix_state == RADIX_SCATTER_WAIT || radix_state == RADIX_SCATTER_ISSUE;

  assign sorter_free = sorter_idle & ~sorter_start;

  always_comb begin
    sorter_choice = '0;
    for (int sorter = 3; sorter >= 0; sorter--) begin
      if (sorter_free[sorter]) begin
        sorter_choice = 2'(sorter);
      end
    end
  end

  // row count of the next job
  // ROWS is a clk_cfg register written before START. Its decoded copy is taken at the edge after
  // the command, which the unit's clock gate passes, so it is current when the job starts.
  always_ff @(posedge clock) begin
    rows_empty <= rows == '0;
    rows_over <= rows > 29'h1000_0000;
    rows_usable <= rows != '0 && rows <= 29'h1000_0000;
    rows_last <= 28'(rows - 29'd1);
  end

  // stack pushes: prefix sum, skipped pass, job start, then sorter runs
  assign lanes_idle = !lanes_busy && !walk_start && !clear_start;
  assign skip_push = radix_state == RADIX_HISTOGRAM_DRAIN && lanes_idle && ((keys_equal && !group_last_column) || (digits_equal && !keys_equal));
  assign skip_data = keys_equal ? {2'b00, group_buffer, 2'd0, group_column + 2'd1, group_count, group_start} : {2'b00, group_buffer, group_digit + 2'd1, group_column, group_count, group_start};
  assign initial_push = start_job && rows_usable;

  always_comb begin
    run_choice = '0;
    for (int sorter = 3; sorter >= 0; sorter--) begin
      if (run_valid[sorter] && !sorter_writing[sorter]) begin
        run_choice = 2'(sorter);
      end
    end
  end

  assign run_data = {2'b00, 2'd3, 2'd0, run_column[run_choice], 28'(run_count[run_choice] - COUNT_WIDTH'(1)), run_index[run_choice]};
  assign run_take = busy && !failing && prefix_push == 2'd0 && !skip_push && (run_valid & ~sorter_writing) != 4'd0;

  always_comb begin
    for (int sorter = 0; sorter < 4; sorter++) begin
      run_ready[sorter] = run_take && run_choice == 2'(sorter);
    end
  end

  always_comb begin
    if (prefix_push != 2'd0) begin
      push_request = prefix_push;
      push_request_data = prefix_push_data;
    end else if (skip_push) begin
      push_request = 2'b01;
      push_request_data = {64'd0, skip_data};
    end else if (initial_push) begin
      push_request = 2'b01;
      push_request_data = {64'd0, 2'b00, 2'd0, 2'd0, 2'd0, rows_last, 28'd0};
    end else begin
      push_request = {1'b0, run_take};
      push_request_data = {64'd0, run_data};
    end
  end

  assign depth_after = 12'(stack_depth) + 12'(push_request[0]) + 12'(push_request[1]);
  assign overflow = busy && !failing && push_request != 2'd0 && depth_after > 12'd1024;
  assign stack_push = overflow ? 2'd0 : push_request;
  assign stack_push_data = push_request_data;

  // dispatch
  assign dispatch_sorter = busy && !failing && push_request == 2'd0 && head_settled && desc_room && !pop_hold && !head_blocked && head_small && sorter_free != 4'd0;
  assign dispatch_radix = busy && !failing && push_request == 2'd0 && head_settled && desc_room && !pop_hold && !head_blocked && !head_small && radix_state == RADIX_IDLE;
  assign issue_scatter = busy && !failing && radix_state == RADIX_SCATTER_WAIT && !tracking && desc_room;
  assign stack_pop = dispatch_sorter || dispatch_radix;
  assign issue = stack_pop || issue_scatter;
  assign issue_data = issue_scatter ? {2'b00, group_buffer, group_digit, group_column, group_count, group_start} : stack_top;
  assign issue_radix = dispatch_radix || issue_scatter;

  // errors
  assign error_event = busy && !failing && (abort_command || overflow);
  assign error_code = abort_command ? END_ABORTED : END_OVERFLOW;

  // descriptor port slice
  // desc_ready lands on ready_seen and ready_copies alone, so a descriptor is known to be taken a
  // cycle after its edge. Two entries cover the dispatch rate, which is one every other cycle at
  // most. A descriptor counts as issued (fetch_valid) in the first cycle it is presented, and an
  // error keeps only that one.
  (* keep *)
  always_ff @(posedge clock) begin
    ready_seen <= desc_ready;
  end

  assign desc_taken = desc_shown && ready_seen;
  assign desc_first = desc_head ^ desc_taken;
  assign desc_live_left = desc_live & ~(2'(desc_taken) << desc_head);
  assign desc_room = desc_live != 2'b11;
  assign desc_present = desc_live_left[desc_first];

  // slice state after this edge
  always_comb begin
    if (reset) begin
      desc_live_after = '0;
      desc_head_after = 1'b0;
      desc_shown_after = 1'b0;
    end else if (error_event) begin
      desc_live_after = desc_present ? 2'(1) << desc_first : '0;
      desc_head_after = desc_first;
      desc_shown_after = desc_present;
    end else begin
      desc_live_after = desc_live_left | (2'(issue) << desc_tail);
      desc_head_after = desc_first;
      desc_shown_after = desc_present;
    end
    desc_later_after = desc_head_after ^ desc_shown_after;
    for (int entry = 0; entry < 2; entry++) begin
      entry_after[entry] = desc_entry[entry];
      entry_radix_after[entry] = desc_entry_radix[entry];
      entry_sorter_after[entry] = desc_entry_sorter[entry];
      if (issue && desc_tail == 1'(entry)) begin
        entry_after[entry] = issue_data;
        entry_radix_after[entry] = issue_radix;
        entry_sorter_after[entry] = sorter_choice;
      end
    end
  end

  always_ff @(posedge clock) begin
    desc_live <= desc_live_after;
    desc_head <= desc_head_after;
    desc_shown <= desc_shown_after;
    if (reset) begin
      desc_tail <= 1'b0;
    end else if (error_event) begin
      desc_tail <= desc_present ? !desc_first : desc_first;
    end else if (issue) begin
      desc_tail <= !desc_tail;
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (issue && desc_tail == 1'(entry)) begin
        desc_entry[entry] <= entry_after[entry];
        desc_entry_radix[entry] <= entry_radix_after[entry];
        desc_entry_sorter[entry] <= entry_sorter_after[entry];
      end
    end
  end

  // port outputs and the issued fetch
  // The descriptor shown if the present one is not taken, and the one shown if it is, are both
  // registered, so each output is a 2:1 mux on a copy of the registered desc_ready. With nothing
  // shown both views hold the same descriptor. The copies carry the keep attribute, because
  // synthesis merges equal flops.
  for (genvar copy = 0; copy < 3; copy++) begin : ready_copy
    (* keep *)
    always_ff @(posedge clock) begin
      ready_copies[copy] <= desc_ready;
    end
  end

  always_ff @(posedge clock) begin
    hold_valid <= desc_live_after[desc_head_after];
    hold_data <= entry_after[desc_head_after];
    hold_radix <= entry_radix_after[desc_head_after];
    hold_sorter <= entry_sorter_after[desc_head_after];
    later_valid <= desc_live_after[desc_later_after];
    later_data <= entry_after[desc_later_after];
    later_radix <= entry_radix_after[desc_later_after];
    later_sorter <= entry_sorter_after[desc_later_after];
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      desc_data[bit_index] = ready_copies[bit_index / 32] ? later_data[bit_index] : hold_data[bit_index];
    end
    desc_valid = ready_copies[2] ? later_valid : hold_valid;
  end

  assign fetch_valid = ready_seen ? later_valid : hold_valid && !desc_shown;
  assign fetch_radix = ready_seen ? later_radix : hold_radix;
  assign fetch_sorter = ready_seen ? later_sorter : hold_sorter;
  assign fetch_count = ready_seen ? later_data[55:28] : hold_data[55:28];

  // sorter dispatch
  always_ff @(posedge clock) begin
    if (reset) begin
      sorter_start <= '0;
    end else begin
      for (int sorter = 0; sorter < 4; sorter++) begin
        sorter_start[sorter] <= dispatch_sorter && sorter_choice == 2'(sorter);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (dispatch_sorter) begin
      sorter_index <= head_start;
      sorter_count <= COUNT_WIDTH'(head_count) + COUNT_WIDTH'(1);
      sorter_column <= head_column;
      sorter_last_column <= head_column == job_columns;
    end
  end

  // radix path
  always_ff @(posedge clock) begin
    if (reset) begin
      radix_state <= RADIX_IDLE;
      histogram <= 1'b0;
      scatter <= 1'b0;
      tracking <= 1'b0;
    end else if (error_event) begin
      radix_state <= RADIX_IDLE;
      histogram <= 1'b0;
      scatter <= 1'b0;
      tracking <= 1'b0;
    end else begin
      if (flush_done) begin
        tracking <= 1'b0;
      end
      case (radix_state)
        RADIX_IDLE: begin
          if (initial_push) begin
            radix_state <= RADIX_CLEAR;
          end else if (dispatch_radix) begin
            radix_state <= RADIX_HISTOGRAM_ISSUE;
            histogram <= 1'b1;
          end
        end
        RADIX_CLEAR: begin
          if (lanes_idle) begin
            radix_state <= RADIX_IDLE;
          end
        end
        RADIX_HISTOGRAM_ISSUE: begin
          if (fetch_valid && fetch_radix) begin
            radix_state <= RADIX_HISTOGRAM;
          end
        end
        RADIX_HISTOGRAM: begin
          if (!radix_pending) begin
            radix_state <= RADIX_HISTOGRAM_DRAIN;
          end
        end
        RADIX_HISTOGRAM_DRAIN: begin
          if (lanes_idle) begin
            histogram <= 1'b0;
            radix_state <= radix_state_t'(skip_push ? RADIX_CLEAR : RADIX_PREFIX);
          end
        end
        RADIX_PREFIX: begin
          if (prefix_done) begin
            radix_state <= RADIX_SCATTER_WAIT;
          end
        end
        RADIX_SCATTER_WAIT: begin
          if (issue_scatter) begin
            radix_state <= RADIX_SCATTER_ISSUE;
            scatter <= 1'b1;
            tracking <= 1'b1;
          end
        end
        RADIX_SCATTER_ISSUE: begin
          if (fetch_valid && fetch_radix) begin
            radix_state <= RADIX_SCATTER;
          end
        end
        RADIX_SCATTER: begin
          if (!radix_pending) begin
            radix_state <= RADIX_SCATTER_DRAIN;
          end
        end
        RADIX_SCATTER_DRAIN: begin
          if (lanes_idle) begin
            scatter <= 1'b0;
            radix_state <= RADIX_SPILL_DRAIN;
          end
        end
        RADIX_SPILL_DRAIN: begin
          if (spill_empty) begin
            radix_state <= RADIX_WALK;
          end
        end
        RADIX_WALK: begin
          if (lanes_idle) begin
            radix_state <= RADIX_IDLE;
          end
        end
        default: begin
          radix_state <= RADIX_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset || error_event) begin
      clear_start <= 1'b0;
      walk_start <= 1'b0;
      prefix_start <= 1'b0;
      pass_start <= 1'b0;
      scatter_start <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      clear_start <= (radix_state == RADIX_IDLE && initial_push) || (radix_state == RADIX_HISTOGRAM_DRAIN && skip_push);
      walk_start <= radix_state == RADIX_SPILL_DRAIN && spill_empty;
      prefix_start <= radix_state == RADIX_HISTOGRAM_DRAIN && lanes_idle && !skip_push;
      pass_start <= dispatch_radix || issue_scatter;
      scatter_start <= issue_scatter;
      flush_start <= radix_state == RADIX_WALK && lanes_idle;
    end
  end

  always_ff @(posedge clock) begin
    if (dispatch_radix) begin
      group_start <= head_start;
      group_count <= head_count;
      group_column <= head_column;
      group_digit <= stack_top[59:58];
      group_buffer <= stack_top[61:60];
      group_last_column <= head_column == job_columns;
    end
  end

  assign pass_digit = group_digit;

  always_ff @(posedge clock) begin
    if (radix_state == RADIX_HISTOGRAM_DRAIN) begin
      prefix_end <= 29'(group_start) + 29'(group_count) + 29'd1;
      child_column <= group_digit == 2'd3 ? group_column + 2'd1 : group_column;
      child_digit <= group_digit + 2'd1;
      child_buffer <= group_buffer == 2'd1 ? 2'd2 : 2'd1;
      child_finished <= group_last_column && (group_digit == 2'd3 || keys_equal);
    end
    if (issue_scatter) begin
      pass_low <= group_start;
      pass_high <= 29'(group_start) + 29'(group_count) + 29'd1;
      work_base <= group_buffer == 2'd1 ? job_b_base : job_a_base;
    end
  end

  // job control and status
  assign finish = busy && !failing && stack_depth == '0 && push_request == 2'd0 && radix_state == RADIX_IDLE && !tracking && sorter_idle == 4'hf && sorter_start == 4'd0 && input_idle && desc_live == '0 && queue_idle;
  assign drained = failing && !abort && input_idle && desc_live == '0 && queue_idle;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      end_code <= '0;
      tlast_error <= 1'b0;
      pending <= 1'b0;
      failing <= 1'b0;
      failure <= '0;
      abort <= 1'b0;
      drop <= 1'b0;
      stack_clear <= 1'b0;
    end else begin
      abort <= error_event;
      stack_clear <= error_event;
      if (start_job) begin
        end_code <= rows_empty ? END_SORTED : rows_over ? END_BAD_ROWS : 3'd0;
        pending <= rows_empty || rows_over;
        busy <= initial_push;
        tlast_error <= 1'b0;
      end else begin
        if (clear_command) begin
          pending <= 1'b0;
        end
        if (tlast_event && busy) begin
          tlast_error <= 1'b1;
        end
        if (error_event) begin
          failing <= 1'b1;
          failure <= error_code;
          drop <= 1'b1;
        end else if (drained) begin
          failing <= 1'b0;
          drop <= 1'b0;
          busy <= 1'b0;
          end_code <= failure;
          pending <= 1'b1;
        end else if (finish) begin
          busy <= 1'b0;
          end_code <= END_SORTED;
          pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start_job) begin
      job_columns <= columns_minus_one;
      job_a_base <= a_base;
      job_b_base <= b_base;
      job_result_base <= result_base;
    end
  end

  // counters
  always_ff @(posedge clock) begin
    if (reset) begin
      cycles <= '0;
      passes <= '0;
      sorter_groups <= '0;
      stack_peak <= '0;
    end else if (start_job) begin
      cycles <= '0;
      passes <= '0;
      sorter_groups <= '0;
      stack_peak <= '0;
    end else if (busy) begin
      if (cycles != '1) begin
        cycles <= cycles + 32'd1;
      end
      if (dispatch_radix) begin
        passes <= passes + 32'd1;
      end
      if (dispatch_sorter) begin
        sorter_groups <= sorter_groups + 32'd1;
      end
      if (stack_depth > stack_peak) begin
        stack_peak <= stack_depth;
      end
    end
  end

endmodule
