module beat_queue #(
  parameter int ENTRIES = 16,
  parameter int SPILL_ABOVE = 4,
  parameter int REFILL_BELOW = 3,
  parameter int SPILL_ROWS = 176
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 abort,

  input  logic                 scatter,
  input  logic                 scatter_start,
  input  logic                 flush_start,
  output logic                 flush_done,
  output logic [25:0]          watermark,
  output logic                 spill_empty,
  output logic                 idle,
  output logic                 advance,

  input  logic [39:5]          work_base,
  input  logic [39:5]          result_base,

  input  logic [3:0]           lane_beat_valid,
  input  logic [3:0]           lane_beat_flush,
  input  logic [3:0][255:0]    lane_beat_data,
  input  logic [3:0][30:0]     lane_beat_meta,

  output logic                 slot3_enable,
  output logic                 slot3_write,
  output logic [7:0]           slot3_row,
  output logic [3:0][63:0]     slot3_data,
  input  logic [3:0][63:0]     slot3_read_data,

  input  logic [3:0]           record_open,
  input  logic [6:0]           record_word,

  output logic [3:0]           flush_read,
  output logic [7:0]           flush_row,
  output logic [30:0]          flush_meta,

  input  logic [3:0]           sorter_beat_valid,
  output logic [3:0]           sorter_beat_ready,
  output logic [3:0]           sorter_writing,
  input  logic [3:0][39:5]     sorter_beat_line,
  input  logic [3:0][255:0]    sorter_beat_data,
  input  logic [3:0][3:0]      sorter_beat_mask,

  output logic [39:0]          wr_addr,
  output logic [255:0]         wr_data,
  output logic [3:0]           wr_mask,
  output logic                 wr_valid,
  input  logic                 wr_ready
);

  localparam int INDEX = $clog2(ENTRIES);
  localparam int COUNT = $clog2(ENTRIES + 1);
  localparam int ROWS = ENTRIES / 4;
  localparam int ROW_INDEX = $clog2(ROWS);
  localparam int SPILL_INDEX = $clog2(SPILL_ROWS);
  localparam int SPILL_COUNT = $clog2(SPILL_ROWS + 1);
  localparam int SPILL_GROUPS = (SPILL_ROWS + 15) / 16;

  // meta fields: line in the buffer (index / 4) 25:0, element mask 29:26, result buffer 30
  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0][30:0]  entry_meta;
  logic [ENTRIES-1:0]        entry_flush;
  logic [INDEX-1:0]          head;
  logic [INDEX-1:0]          tail;
  logic [COUNT-1:0]          count;
  logic [COUNT-1:0]          count_next;
  logic                      stall;

  logic [3:0]                incoming;
  logic [2:0]                incoming_count;
  logic [3:0][1:0]           incoming_rank;
  logic [3:0][255:0]         column_data;
  logic [3:0][30:0]          column_meta;
  logic [3:0]                column_flush;

  logic [3:0][ROW_INDEX-1:0] bank_row;
  logic [3:0][255:0]         bank_data;
  logic [3:0][30:0]          bank_meta;
  logic [3:0]                bank_flush;
  logic [1:0]                head_bank;
  logic [1:0]                next_bank;

  logic [30:0]                 spill_meta [SPILL_ROWS];
  logic [SPILL_INDEX-1:0]      spill_write_row;
  logic [SPILL_INDEX-1:0]      spill_read_row;
  logic [SPILL_ROWS-1:0]       refill_select;
  logic [30:0]                 refill_line;
  logic [SPILL_COUNT-1:0]      spill_used;
  logic                        refill_held;
  logic [30:0]                 refill_meta;
  logic                        spill;
  logic                        refill;
  logic [255:0]                spill_data;
  logic [30:0]                 spill_line;
  logic                        spill_write;
  logic [SPILL_INDEX-1:0]      spill_write_address;
  logic [SPILL_GROUPS-1:0]     spill_write_group;
  logic [15:0]                 spill_write_unit;
  logic [255:0]                spill_write_data;
  logic [30:0]                 spill_write_meta;

  logic                        pick_free;
  logic                        take_refill;
  logic                        take_head;
  logic                        take_sorter;
  logic [1:0]                  sorter_pick;
  logic [1:0]                  sorter_candidate;
  logic [1:0]                  sorter_turn;
  logic [1:0]                  pops;

  logic         held_valid;
  logic         held_free;
  logic         held_load;
  logic [1:0]   held_sorter;
  logic [34:0]  held_line;
  logic [255:0] held_data;
  logic [3:0]   held_mask;

  logic         pick_valid;
  logic [1:0]   pick_sorter;
  logic         pick_radix;
  logic         pick_flush;
  logic [34:0]  pick_base;
  logic [34:0]  pick_line;
  logic [255:0] pick_data;
  logic [3:0]   pick_mask;

  localparam int PORT_ENTRIES = 3;

  logic [PORT_ENTRIES-1:0]         port_live;
  logic [PORT_ENTRIES-1:0]         port_live_left;
  logic [1:0]                      port_head;
  logic [1:0]                      port_tail;
  logic [1:0]                      port_first;
  logic                            port_shown;
  logic                            port_taken;
  logic                            port_room;
  logic                            port_push;
  logic                            ready_seen;
  logic [PORT_ENTRIES-1:0][34:0]   port_line;
  logic [PORT_ENTRIES-1:0][255:0]  port_data;
  logic [PORT_ENTRIES-1:0][3:0]    port_mask;
  logic [PORT_ENTRIES-1:0]         port_radix;
  logic [PORT_ENTRIES-1:0][1:0]    port_sorter;
  logic [PORT_ENTRIES-1:0]         port_flush;
  logic [PORT_ENTRIES-1:0][25:0]   port_index;
  logic                            port_valid;

  logic [PORT_ENTRIES-1:0]         live_after;
  logic [1:0]                      head_after;
  logic                            shown_after;
  logic [1:0]                      later_after;
  logic [PORT_ENTRIES-1:0][34:0]   line_after;
  logic [PORT_ENTRIES-1:0][255:0]  data_after;
  logic [PORT_ENTRIES-1:0][3:0]    mask_after;
  logic [PORT_ENTRIES-1:0]         radix_after;
  logic [PORT_ENTRIES-1:0][1:0]    sorter_after;
  logic [PORT_ENTRIES-1:0]         flush_after;
  logic [PORT_ENTRIES-1:0][25:0]   index_after;

  localparam int READY_COPIES = 10;

  logic [READY_COPIES-1:0]         ready_copies;
  logic                            hold_valid;
  logic [34:0]                     hold_line;
  logic [255:0]                    hold_data;
  logic [3:0]                      hold_mask;
  logic                            later_valid;
  logic [34:0]                     later_line;
  logic [255:0]                    later_data;
  logic [3:0]                      later_mask;
  logic [3:0]                      port_writing_held;
  logic [3:0]                      port_writing_taken;
  logic                            shown_flush;
  logic [25:0]                     shown_index;
  logic                            radix_in_port;

  logic              flush_active;
  logic              flush_accepted;
  logic              flush_settled;
  logic [127:0]      open_words;
  logic [6:0]        next_word;
  logic [6:0]        read_word;
  logic              record_wait;
  logic [6:0]        pending_word;
  logic [7:0][30:0]  records;
  logic [7:0]        pending;
  logic [7:0]        pending_first;
  logic [2:0]        pending_pick;
  logic              record_read;
  logic              current_ends;
  logic              ahead_valid;
  logic              ahead_after;
  logic [6:0]        ahead_word;
  logic [7:0][30:0]  ahead_records;
  logic [7:0]        ahead_pending;
  logic [7:0]        read_pending;
  logic [7:0][30:0]  read_records;
  logic              flush_issue;
  logic [1:0]        flush_inflight;
  logic [5:0]        flush_outstanding;
  logic              flush_enters;

  function automatic logic [INDEX-1:0] wrap(input int value);
    return INDEX'(value % ENTRIES);
  endfunction

  // incoming completed lines, compacted into four write columns aligned to the tail
  assign incoming = lane_beat_valid & {4{!stall}};

  always_comb begin
    incoming_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      incoming_rank[lane] = incoming_count[1:0];
      incoming_count = incoming_count + 3'(incoming[lane]);
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_data[column] = '0;
      column_meta[column] = '0;
      column_flush[column] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (incoming[lane] && incoming_rank[lane] == 2'(column - int'(tail[1:0]))) begin
          column_data[column] = column_data[column] | lane_beat_data[lane];
          column_meta[column] = column_meta[column] | lane_beat_meta[lane];
          column_flush[column] = column_flush[column] | lane_beat_flush[lane];
        end
      end
    end
  end

  // the four entries from the head, one per bank
  assign head_bank = head[1:0];
  logic [30:0] head_meta;
  assign head_meta = bank_meta[head_bank];
  assign next_bank = head_bank + 2'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (2'(bank) >= head_bank) begin
        bank_row[bank] = ROW_INDEX'(head >> 2);
      end else begin
        bank_row[bank] = ROW_INDEX'(((int'(head) >> 2) + 1) % ROWS);
      end
      bank_data[bank] = entry_data[4 * int'(bank_row[bank]) + bank];
      bank_meta[bank] = entry_meta[4 * int'(bank_row[bank]) + bank];
      bank_flush[bank] = entry_flush[4 * int'(bank_row[bank]) + bank];
    end
  end

  // write port pick: spill-store refill, then the fifo, then the held sorter beat
  assign pick_free = !pick_valid || port_room;
  assign take_refill = pick_free && refill_held;
  assign take_head = pick_free && !refill_held && count != '0;
  assign take_sorter = pick_free && !refill_held && count == '0 && held_valid;

  // sorter beats, round robin into one register ahead of the pick
  always_comb begin
    sorter_pick = sorter_turn;
    for (int step = 3; step >= 0; step--) begin
      sorter_candidate = sorter_turn + 2'(step);
      if (sorter_beat_valid[sorter_candidate]) begin
        sorter_pick = sorter_candidate;
      end
    end
  end

  assign held_free = !held_valid || take_sorter;
  assign held_load = held_free && sorter_beat_valid != 4'd0;

  always_comb begin
    for (int sorter = 0; sorter < 4; sorter++) begin
      sorter_beat_ready[sorter] = held_load && sorter_pick == 2'(sorter);
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      held_valid <= 1'b0;
      sorter_turn <= '0;
    end else begin
      if (held_free) begin
        held_valid <= sorter_beat_valid != 4'd0;
      end
      if (held_load) begin
        sorter_turn <= sorter_pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (held_load) begin
      held_sorter <= sorter_pick;
      held_line <= sorter_beat_line[sorter_pick];
      held_data <= sorter_beat_data[sorter_pick];
      held_mask <= sorter_beat_mask[sorter_pick];
    end
  end

  // spill store in the slot-3 macros, one access a cycle
  assign spill = scatter && count > COUNT'(SPILL_ABOVE) && spill_used < SPILL_COUNT'(SPILL_ROWS) && (!refill_held || take_refill);
  assign refill = !spill && spill_used > SPILL_COUNT'(refill_held) && count < COUNT'(REFILL_BELOW) && (!refill_held || take_refill);
  assign spill_data = take_head ? bank_data[next_bank] : bank_data[head_bank];
  assign spill_line = take_head ? bank_meta[next_bank] : bank_meta[head_bank];
  assign pops = 2'(take_head) + 2'(spill);

  // the spill write reaches the macros a cycle after the decision, and a refill
  // cannot fall in that cycle because the fifo still holds three or more beats
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      spill_write <= 1'b0;
    end else begin
      spill_write <= spill;
    end
  end

  always_ff @(posedge clock) begin
    if (spill) begin
      spill_write_address <= spill_write_row;
      spill_write_data <= spill_data;
      spill_write_meta <= spill_line;
    end
  end

  assign slot3_enable = spill_write || refill || record_read;
  assign slot3_write = spill_write;

  always_comb begin
    if (spill_write) begin
      slot3_row = 8'(spill_write_address);
    end else if (refill) begin
      slot3_row = 8'(spill_read_row);
    end else begin
      slot3_row = {1'b0, next_word};
    end
    for (int lane = 0; lane < 4; lane++) begin
      slot3_data[lane] = spill_write_data[64 * lane +: 64];
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      spill_write_row <= '0;
      spill_read_row <= '0;
      refill_select <= SPILL_ROWS'(1);
      spill_used <= '0;
      refill_held <= 1'b0;
    end else begin
      if (spill) begin
        spill_write_row <= spill_write_row == SPILL_INDEX'(SPILL_ROWS - 1) ? '0 : spill_write_row + 1'b1;
      end
      if (refill) begin
        spill_read_row <= spill_read_row == SPILL_INDEX'(SPILL_ROWS - 1) ? '0 : spill_read_row + 1'b1;
        refill_select <= {refill_select[SPILL_ROWS-2:0], refill_select[SPILL_ROWS-1]};
      end
      spill_used <= spill_used + SPILL_COUNT'(spill) - SPILL_COUNT'(take_refill);
      if (refill) begin
        refill_held <= 1'b1;
      end else if (take_refill) begin
        refill_held <= 1'b0;
      end
    end
  end

  // row select of the spill write, one-hot by sixteens and units
  // Each row of spill_meta gets a clock gate of its own, and its enable is one gate on two of
  // these registers. The units are cleared in a cycle without a spill write.
  always_ff @(posedge clock) begin
    if (spill) begin
      spill_write_group <= SPILL_GROUPS'(1) << spill_write_row[SPILL_INDEX-1:4];
    end
    spill_write_unit <= spill && !reset && !abort ? 16'(1) << spill_write_row[3:0] : '0;
  end

  always_ff @(posedge clock) begin
    for (int row = 0; row < SPILL_ROWS; row++) begin
      if (spill_write_group[row / 16] && spill_write_unit[row % 16]) begin
        spill_meta[row] <= spill_write_meta;
      end
    end
  end

  // the refilled beat's line and mask are read with its row, ahead of the pick
  // The row is chosen by a one-hot copy of the read row, because the binary row's bits each
  // selected among thousands of flops.
  always_comb begin
    refill_line = '0;
    for (int row = 0; row < SPILL_ROWS; row++) begin
      refill_line = refill_line | (spill_meta[row] & {31{refill_select[row]}});
    end
  end

  always_ff @(posedge clock) begin
    if (refill) begin
      refill_meta <= refill_line;
    end
  end

  assign spill_empty = spill_used == '0;

  // fifo
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (int'(wrap(entry - int'(tail) + ENTRIES)) < int'(incoming_count)) begin
        entry_data[entry] <= column_data[entry % 4];
        entry_meta[entry] <= column_meta[entry % 4];
        entry_flush[entry] <= column_flush[entry % 4];
      end
    end
  end

  assign count_next = count + COUNT'(incoming_count) - COUNT'(pops);

  // the whole radix path stops for a cycle unless four more lines fit
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      stall <= 1'b0;
    end else begin
      head <= wrap(int'(head) + int'(pops));
      tail <= wrap(int'(tail) + int'(incoming_count));
      count <= count_next;
      stall <= scatter && count_next > COUNT'(ENTRIES - 4);
    end
  end

  assign advance = !stall;

  // pick stage
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      pick_valid <= 1'b0;
    end else if (pick_free) begin
      pick_valid <= take_refill || take_head || take_sorter;
    end
  end

  always_ff @(posedge clock) begin
    if (take_refill) begin
      pick_radix <= 1'b1;
      pick_flush <= 1'b0;
      pick_base <= refill_meta[30] ? result_base : work_base;
      pick_mask <= refill_meta[29:26];
      pick_line <= 35'(refill_meta[25:0]);
      pick_data <= slot3_read_data;
    end else if (take_head) begin
      pick_radix <= 1'b1;
      pick_flush <= bank_flush[head_bank];
      pick_base <= head_meta[30] ? result_base : work_base;
      pick_mask <= head_meta[29:26];
      pick_line <= 35'(head_meta[25:0]);
      pick_data <= bank_data[head_bank];
    end else if (take_sorter) begin
      pick_radix <= 1'b0;
      pick_sorter <= held_sorter;
      pick_flush <= 1'b0;
      pick_base <= '0;
      pick_mask <= held_mask;
      pick_line <= held_line;
      pick_data <= held_data;
    end
  end

  // write port slice
  // wr_ready lands on ready_seen and on ready_copies alone. A beat presented in one cycle is known
  // to be taken in the next, from port_shown and ready_seen, so the ring shows the oldest live
  // entry after that taking and new beats enter only while an entry is free by the registered
  // state. Three entries keep one line a cycle going while that answer is a cycle late.
  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'(PORT_ENTRIES - 1) ? 2'd0 : entry + 2'd1;
  endfunction

  (* keep *)
  always_ff @(posedge clock) begin
    ready_seen <= wr_ready;
  end

  assign port_taken = port_shown && ready_seen;
  assign port_first = port_taken ? next_entry(port_head) : port_head;
  assign port_live_left = port_live & ~(PORT_ENTRIES'(port_taken) << port_head);
  assign port_room = port_live != '1;
  assign port_push = pick_valid && port_room && !abort;
  assign port_valid = port_live_left[port_first];

  // ring state after this edge
  // an abort keeps only the beat on wr_valid, which completes
  always_comb begin
    if (reset) begin
      live_after = '0;
      head_after = '0;
      shown_after = 1'b0;
    end else if (abort) begin
      live_after = port_valid ? PORT_ENTRIES'(1) << port_first : '0;
      head_after = port_first;
      shown_after = port_valid;
    end else begin
      live_after = port_live_left | (PORT_ENTRIES'(port_push) << port_tail);
      head_after = port_first;
      shown_after = port_valid;
    end
    later_after = shown_after ? next_entry(head_after) : head_after;
  end

  // the buffer base is added on the way in, since the pick stage and its sources come first
  always_comb begin
    for (int entry = 0; entry < PORT_ENTRIES; entry++) begin
      line_after[entry] = port_line[entry];
      data_after[entry] = port_data[entry];
      mask_after[entry] = port_mask[entry];
      radix_after[entry] = port_radix[entry];
      sorter_after[entry] = port_sorter[entry];
      flush_after[entry] = port_flush[entry] && !abort;
      index_after[entry] = port_index[entry];
      if (port_push && port_tail == 2'(entry)) begin
        line_after[entry] = pick_base + pick_line;
        data_after[entry] = pick_data;
        mask_after[entry] = pick_mask;
        radix_after[entry] = pick_radix;
        sorter_after[entry] = pick_sorter;
        flush_after[entry] = pick_flush;
        index_after[entry] = pick_line[25:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    port_live <= live_after;
    port_head <= head_after;
    port_shown <= shown_after;
    if (reset) begin
      port_tail <= '0;
    end else if (abort) begin
      port_tail <= port_valid ? next_entry(port_first) : port_first;
    end else if (port_push) begin
      port_tail <= next_entry(port_tail);
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < PORT_ENTRIES; entry++) begin
      if (port_push && port_tail == 2'(entry)) begin
        port_line[entry] <= line_after[entry];
        port_data[entry] <= data_after[entry];
        port_mask[entry] <= mask_after[entry];
        port_radix[entry] <= radix_after[entry];
        port_sorter[entry] <= sorter_after[entry];
        port_index[entry] <= index_after[entry];
      end
    end
  end

  // a flush beat still presented at an abort no longer counts for the flush
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < PORT_ENTRIES; entry++) begin
      port_flush[entry] <= flush_after[entry];
    end
  end

  // port outputs
  // Two views of the ring are registered for the next cycle: the beat shown if the one on the
  // port now is not taken, and the beat shown if it is. Each output is then a 2:1 mux whose
  // select is a copy of the registered wr_ready, with at most 35 outputs on a copy. With nothing
  // shown both views hold the same beat, so the select needs no port_shown term. Each copy is a
  // flop of its own with the keep attribute, because synthesis merges equal flops.
  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : ready_copy
    (* keep *)
    always_ff @(posedge clock) begin
      ready_copies[copy] <= wr_ready;
    end
  end

  always_ff @(posedge clock) begin
    hold_valid <= live_after[head_after];
    hold_line <= line_after[head_after];
    hold_data <= data_after[head_after];
    hold_mask <= mask_after[head_after];
    later_valid <= live_after[later_after];
    later_line <= line_after[later_after];
    later_data <= data_after[later_after];
    later_mask <= mask_after[later_after];
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      wr_data[bit_index] = ready_copies[bit_index / 32] ? later_data[bit_index] : hold_data[bit_index];
    end
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      wr_addr[bit_index + 5] = ready_copies[8] ? later_line[bit_index] : hold_line[bit_index];
    end
    wr_addr[4:0] = 5'd0;
    wr_mask = ready_copies[9] ? later_mask : hold_mask;
    wr_valid = ready_copies[9] ? later_valid : hold_valid;
  end

  // a sorter's runs wait until its beats have been taken by the port
  // The ring's part is registered for both answers of wr_ready and chosen by ready_seen, so the
  // handshake reaches the run push and the stack checks behind it through one mux.
  always_ff @(posedge clock) begin
    for (int sorter = 0; sorter < 4; sorter++) begin
      port_writing_held[sorter] <= 1'b0;
      port_writing_taken[sorter] <= 1'b0;
      for (int entry = 0; entry < PORT_ENTRIES; entry++) begin
        if (live_after[entry] && !radix_after[entry] && sorter_after[entry] == 2'(sorter)) begin
          port_writing_held[sorter] <= 1'b1;
          if (!(shown_after && head_after == 2'(entry))) begin
            port_writing_taken[sorter] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int sorter = 0; sorter < 4; sorter++) begin
      sorter_writing[sorter] = (held_valid && held_sorter == 2'(sorter)) ||
                               (pick_valid && !pick_radix && pick_sorter == 2'(sorter)) ||
                               (ready_seen ? port_writing_taken[sorter] : port_writing_held[sorter]);
    end
  end

  // open-line flush in pop order, then the watermark that releases the children
  always_comb begin
    pending_first = pending & (~pending + 8'd1);
    pending_pick = '0;
    for (int position = 0; position < 8; position++) begin
      if (pending_first[position]) begin
        pending_pick = 3'(position);
      end
    end
  end

  assign flush_enters = |(incoming & lane_beat_flush);
  assign radix_in_port = (port_live & port_radix) != '0;
  assign flush_issue = flush_active && pending != 8'd0 && int'(count) + int'(flush_inflight) < ENTRIES;
  // only words holding an open line in some lane are read back
  // The lowest open word is registered, because the 128-bit search does not fit ahead of the
  // slot-3 address. Both answers are searched from registers, the lowest word and the lowest but
  // the one read now, and the read picks between them, so reads can follow in back-to-back
  // cycles. The first read waits a cycle after the flush starts, when the walk has set every word.
  // The search is a tree of seven levels: each node passes on the lower half's index if that
  // half has an open word, else the upper half's with the level's bit set. A loop over the words
  // gave a priority chain of 64 gate levels, the worst placed path (Runs, place 10).
  function automatic logic [6:0] lowest_open(input logic [127:0] words);
    logic [127:0]      valid;
    logic [127:0][6:0] index;
    valid = words;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        index[node] = valid[2 * node] ? index[2 * node] : (index[2 * node + 1] | 7'(1 << level));
        valid[node] = valid[2 * node] | valid[2 * node + 1];
      end
    end
    // no open word gives word 0, as the loop did
    return valid[0] ? index[0] : 7'd0;
  endfunction

  always_ff @(posedge clock) begin
    next_word <= record_read ? lowest_open(open_words & ~(128'(1) << next_word)) : lowest_open(open_words);
  end

  // The next word's records are read into a second register while the current word issues, so
  // they are at hand when its last beat issues and the flush writes one beat a cycle. A read is
  // made only when that register will be free for its data.
  assign current_ends = pending == 8'd0 || (flush_issue && pending == pending_first);
  assign ahead_after = record_wait ? !current_ends : ahead_valid && !current_ends;
  assign record_read = flush_settled && open_words != '0 && !ahead_after;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_pending[4 * half + lane] = 4'(slot3_read_data[lane] >> (32 * half + 26)) != 4'd0;
        read_records[4 * half + lane] = 31'(slot3_read_data[lane] >> (32 * half));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      open_words <= '0;
    end else begin
      for (int word = 0; word < 128; word++) begin
        if (record_open != 4'd0 && record_word == 7'(word)) begin
          open_words[word] <= 1'b1;
        end else if (record_read && next_word == 7'(word)) begin
          open_words[word] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      flush_active <= 1'b0;
      flush_settled <= 1'b0;
      record_wait <= 1'b0;
      pending <= '0;
      ahead_valid <= 1'b0;
      flush_inflight <= '0;
      flush_outstanding <= '0;
      flush_read <= '0;
      flush_done <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_active <= 1'b1;
      end else if (flush_done) begin
        flush_active <= 1'b0;
      end
      flush_settled <= flush_active && !flush_done;
      record_wait <= record_read;
      ahead_valid <= ahead_after;
      if (record_wait && current_ends) begin
        pending <= read_pending;
      end else if (ahead_valid && current_ends) begin
        pending <= ahead_pending;
      end else if (flush_issue) begin
        pending <= pending & ~pending_first;
      end
      flush_inflight <= flush_inflight + 2'(flush_issue) - 2'(flush_enters);
      flush_outstanding <= flush_outstanding + 6'(flush_issue) - 6'(flush_accepted);
      for (int lane = 0; lane < 4; lane++) begin
        flush_read[lane] <= flush_issue && pending_pick[1:0] == 2'(lane);
      end
      flush_done <= flush_active && !flush_done && open_words == '0 && !record_wait && !ahead_valid && pending == 8'd0 && flush_outstanding == '0 && !flush_issue &&
                    count == '0 && spill_used == '0 && !refill_held && !(pick_valid && pick_radix) && !radix_in_port;
    end
  end

  always_ff @(posedge clock) begin
    if (record_read) begin
      read_word <= next_word;
    end
    if (record_wait && current_ends) begin
      pending_word <= read_word;
      records <= read_records;
    end else if (ahead_valid && current_ends) begin
      pending_word <= ahead_word;
      records <= ahead_records;
    end
    if (record_wait && !current_ends) begin
      ahead_word <= read_word;
      ahead_pending <= read_pending;
      ahead_records <= read_records;
    end
    if (flush_issue) begin
      flush_row <= {pending_word, pending_pick[2]};
      flush_meta <= records[pending_pick];
    end
  end

  // a flush line counts as written in the cycle after the port took it
  // The shown beat's flush flag and index are registered ahead, so the watermark's enable is one
  // gate on ready_seen.
  always_ff @(posedge clock) begin
    shown_flush <= shown_after && flush_after[head_after];
    shown_index <= index_after[head_after];
  end

  assign flush_accepted = ready_seen && shown_flush && !reset && !abort;

  always_ff @(posedge clock) begin
    if (reset || scatter_start) begin
      watermark <= '0;
    end else if (flush_accepted) begin
      watermark <= shown_index;
    end
  end

  assign idle = count == '0 && spill_used == '0 && !refill_held && !held_valid && !pick_valid && port_live == '0 && !flush_active;

endmodule
