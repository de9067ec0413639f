module plover_rsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // must equal the design's DEPTH
  localparam int DEPTH = 12;
  localparam int STACK_ENTRIES = 1024;
  localparam int TRACK_LIMIT = 1 << 20;
  localparam int PRINT_LIMIT = 400;
  localparam real NOMINAL_PERIOD_NS = 0.9375;
  // A scatter descriptor may follow the later of the histogram end plus 128 and the flush end by 12 cycles: the
  // input register, the steering into the lane register, stages I and X, the drain, the prefix sum's five cycles
  // after its last read, the issue and the presentation.
  localparam int ISSUE_ALLOWANCE = 12;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ = 12'h00C;
  localparam logic [11:0] REG_ROWS = 12'h010;
  localparam logic [11:0] REG_COLUMNS = 12'h014;
  localparam logic [11:0] REG_A_BASE_LO = 12'h018;
  localparam logic [11:0] REG_A_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_B_BASE_LO = 12'h020;
  localparam logic [11:0] REG_B_BASE_HI = 12'h024;
  localparam logic [11:0] REG_R_BASE_LO = 12'h028;
  localparam logic [11:0] REG_R_BASE_HI = 12'h02C;
  localparam logic [11:0] REG_CYCLES = 12'h030;
  localparam logic [11:0] REG_PASSES = 12'h034;
  localparam logic [11:0] REG_SORTER_GROUPS = 12'h038;
  localparam logic [11:0] REG_STACK_PEAK = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5052_5355;
  localparam logic [11:0] REGISTER_OFFSETS [16] = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ, REG_ROWS, REG_COLUMNS,
                                                     REG_A_BASE_LO, REG_A_BASE_HI, REG_B_BASE_LO, REG_B_BASE_HI,
                                                     REG_R_BASE_LO, REG_R_BASE_HI, REG_CYCLES, REG_PASSES,
                                                     REG_SORTER_GROUPS, REG_STACK_PEAK};

  localparam logic [2:0] END_NONE = 3'd0;
  localparam logic [2:0] END_SORTED = 3'd1;
  localparam logic [2:0] END_OVERFLOW = 3'd2;
  localparam logic [2:0] END_ABORTED = 3'd3;
  localparam logic [2:0] END_BAD_ROWS = 3'd4;

  localparam int RNG_TEST = 0;
  localparam int RNG_READER = 1;
  localparam int RNG_WRITER = 2;
  localparam int RNG_AXIL = 3;
  localparam int RNG_KEYS = 4;
  localparam int RNG_STREAMS = 5;

  // ports
  logic clk_core;
  logic clk_cfg;
  logic scan_clk;
  logic rst_core_n;
  logic rst_cfg_n;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [255:0] s_axis_tdata;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [39:0] wr_addr;
  logic [255:0] wr_data;
  logic [3:0] wr_mask;
  logic wr_valid;
  logic wr_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;

  plover_rsu dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // random numbers, one xorshift stream per model so that each model's stimulus stays put
  logic [63:0] random_state [RNG_STREAMS];

  function automatic void seed_random(int unsigned seed);
    for (int s = 0; s < RNG_STREAMS; s++)
      random_state[s] = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 + seed * 32'h0101_0101 + s * 32'h1234_5679} | 64'h1;
  endfunction

  function automatic logic [31:0] random32(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int unsigned random_range(int stream, int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32(stream) % (high - low + 1);
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value, logic [31:0] seed);
    logic [31:0] x;
    x = (value ^ seed) * 32'h9E37_79B1;
    x ^= x >> 15;
    x *= 32'h85EB_CA77;
    x ^= x >> 13;
    x *= 32'hC2B2_AE3D;
    x ^= x >> 16;
    return x;
  endfunction

  // clocks, clk_cfg is clk_core divided by 2 with rising edges aligned
  real period_ns = NOMINAL_PERIOD_NS;
  realtime drive_delay = NOMINAL_PERIOD_NS / 4;
  bit clocks_running = 0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin : clocks
    realtime edge_time;
    clk_core = 0;
    clk_cfg = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4;
    clocks_running = 1;
    edge_time = 0;
    forever begin
      edge_time += period_ns / 2;
      #(edge_time - $realtime);
      clk_core = !clk_core;
      if (clk_core)
        clk_cfg = !clk_cfg;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_cfg)
    cfg_cycle <= cfg_cycle + 1;

  // key patterns of the job under test
  logic [31:0] key_fixed [4];
  logic [31:0] key_multiplier [4];
  int unsigned key_divisor [4];
  int unsigned key_modulus [4];
  logic [31:0] key_mask [4];
  logic [31:0] key_seed [4];
  bit key_tabled [4];
  logic [31:0] key_table [];
  int unsigned key_table_rows = 0;
  int bucket_size [256];
  int bucket_of_row [];
  int lane_of_row [];
  longint open_lines [$];

  function automatic logic [31:0] key_of(int column, logic [31:0] row);
    logic [31:0] sequence_value;
    if (key_tabled[column])
      return (row < key_table_rows) ? key_table[row * 4 + column] : mix(row, 32'h5BD1_E995);
    sequence_value = row / key_divisor[column];
    if (key_modulus[column] != 0)
      sequence_value = sequence_value % key_modulus[column];
    return key_fixed[column] + key_multiplier[column] * sequence_value + (mix(row, key_seed[column]) & key_mask[column]);
  endfunction

  function automatic void set_key(int column, logic [31:0] fixed, logic [31:0] multiplier, int unsigned divisor,
                                  int unsigned modulus, logic [31:0] mask);
    key_tabled[column] = 0;
    key_fixed[column] = fixed;
    key_multiplier[column] = multiplier;
    key_divisor[column] = (divisor == 0) ? 1 : divisor;
    key_modulus[column] = modulus;
    key_mask[column] = mask;
    key_seed[column] = random32(RNG_KEYS);
  endfunction

  function automatic void set_key_random(int column, logic [31:0] mask);
    set_key(column, 0, 0, 1, 0, mask);
  endfunction

  function automatic void clear_keys();
    for (int c = 0; c < 4; c++)
      set_key_random(c, 32'hFFFF_FFFF);
    key_table = new[0];
    key_table_rows = 0;
  endfunction

  function automatic void use_key_table(int unsigned rows);
    key_table = new[rows * 4];
    key_table_rows = rows;
    for (int c = 0; c < 4; c++)
      key_tabled[c] = 1;
  endfunction

  // a mask of a few scattered bits gives many equal keys and small, uneven groups
  function automatic logic [31:0] sparse_mask(int bits);
    logic [31:0] mask;
    mask = 0;
    for (int b = 0; b < bits; b++)
      mask[random_range(RNG_KEYS, 0, 31)] = 1;
    return mask;
  endfunction

  function automatic void random_key_column(int column, int unsigned rows);
    case (random_range(RNG_KEYS, 0, 9))
      0, 1, 2: set_key_random(column, sparse_mask(random_range(RNG_KEYS, 1, 10)));
      3: set_key_random(column, 32'hFFFF_FFFF);
      4: set_key(column, random32(RNG_KEYS), 0, 1, 0, 0);
      5: set_key_random(column, 32'hFF << (8 * random_range(RNG_KEYS, 0, 3)));
      6: set_key(column, random32(RNG_KEYS) & 32'hFFFF_FF00, 0, 1, 0, 32'h0000_00FF);
      7: set_key(column, 0, random_range(RNG_KEYS, 1, 3), 1, random_range(RNG_KEYS, 2, 300), 0);
      8: set_key(column, rows, random_percent(RNG_KEYS, 50) ? 32'd1 : 32'hFFFF_FFFF, random_range(RNG_KEYS, 1, 3), 0, 0);
      default: set_key_random(column, (32'h1 << random_range(RNG_KEYS, 2, 30)) - 1);
    endcase
  endfunction

  function automatic void random_keys(int columns, int unsigned rows);
    clear_keys();
    for (int c = 0; c < columns; c++)
      random_key_column(c, rows);
  endfunction

  // job under test, as copied by START
  int unsigned job_rows = 0;
  int job_columns = 1;
  logic [39:0] job_base [4];
  bit job_armed = 0;
  bit job_tracking = 0;

  // buffers A, B and the result, one element per index
  logic [63:0] memory_a [];
  logic [63:0] memory_b [];
  logic [63:0] memory_r [];

  typedef struct packed {
    logic [3:1] written;
    logic [3:1] unread;
    logic [1:0] last_write;
    logic [1:0] last_read;
    logic read_any;
    logic consumed;
  } index_state_t;

  index_state_t index_state [];

  function automatic logic [63:0] read_memory(int buffer, longint unsigned index);
    case (buffer)
      1: return memory_a[index];
      2: return memory_b[index];
      3: return memory_r[index];
      default: return {32'h0, 32'(index)};
    endcase
  endfunction

  function automatic void write_memory(int buffer, longint unsigned index, logic [63:0] value);
    case (buffer)
      1: memory_a[index] = value;
      2: memory_b[index] = value;
      default: memory_r[index] = value;
    endcase
  endfunction

  // port statistics of the job
  int fetch_total = 0;
  int sorter_fetches = 0;
  int histogram_fetches = 0;
  int scatter_fetches = 0;
  int radix_fetches_done = 0;
  int write_total = 0;
  longint beats_total = 0;
  logic [63:0] last_radix_descriptor = '1;
  longint first_descriptor_cycle = -1;
  longint last_activity_cycle = 0;
  longint last_write_cycle = 0;
  longint job_start_cycle = 0;
  longint last_write_cycle_of [4];

  // every write and fetch of the job with its cycle, kept while port_log is set
  bit port_log = 0;
  longint write_log_cycle [$];
  logic [39:0] write_log_address [$];
  logic [3:0] write_log_mask [$];
  longint fetch_log_cycle [$];
  logic [63:0] fetch_log [$];

  // radix fetches of the job in order, each with the cycle in which it was accepted
  logic [63:0] radix_log [$];
  longint radix_log_cycle [$];
  longint radix_end_cycle [$];

  // sorter groups of the job, for the retire rate
  bit measure_sorters = 0;
  int sorter_group_of [];
  longint unsigned sorter_group_start [$];
  int sorter_group_count [$];
  longint sorter_group_first_cycle [$];
  longint sorter_group_last_cycle [$];
  int sorter_group_first_write [$];
  int sorter_group_last_write [$];
  int sorter_group_beats [$];
  int sorter_group_elements [$];
  longint sorter_beats_measured = 0;
  longint sorter_elements_measured = 0;
  longint sorter_window_cycles = 0;
  longint free_elements = 0;
  longint free_cycles = 0;
  int free_groups = 0;

  // write ordering: a fetch of buffer b at index i is legal only when i was written into b in this job and b holds
  // its latest data, which is b having taken the latest write of i or b being where i was last read (the second
  // case covers a pass split over several fetches). A write over data that no fetch has read since its previous
  // write means that the fetch meant for it came early, and so does data in A or B still unread when a job ends
  // sorted. Together these catch a fetch of a range issued before every write into it was accepted. A pass or a
  // sorter writes only inside the range that it has read, so a write of an index not fetched since its last write
  // lies outside its group.
  function automatic void check_fetch_order(int buffer, longint unsigned start, longint unsigned count);
    int reported;
    reported = 0;
    for (longint unsigned i = start; i < start + count; i++) begin
      index_state_t state;
      state = index_state[i];
      if (buffer != 0 && !state.written[buffer]) begin
        if (reported < 4)
          fail($sformatf("fetch of buffer %0d index %0d, which this job has not written yet", buffer, i));
        reported++;
      end else if (buffer != state.last_write && !(state.read_any && buffer == state.last_read)) begin
        if (reported < 4)
          fail($sformatf("fetch of buffer %0d index %0d, whose latest data went to buffer %0d", buffer, i,
                         state.last_write));
        reported++;
      end
      if (buffer != 0)
        state.unread[buffer] = 0;
      state.last_read = 2'(buffer);
      state.read_any = 1;
      state.consumed = 1;
      index_state[i] = state;
    end
    if (reported > 4)
      fail($sformatf("%0d more indices of that fetch out of order", reported - 4));
  endfunction

  function automatic void store_element(logic [39:0] address, logic [63:0] value);
    int buffer;
    longint unsigned index;
    index_state_t state;
    buffer = 0;
    for (int b = 1; b <= 3; b++)
      if (longint'(address) >= longint'(job_base[b]) && longint'(address) < longint'(job_base[b]) + 8 * longint'(job_rows)) begin
        buffer = b;
        index = (longint'(address) - longint'(job_base[b])) >> 3;
      end
    if (buffer == 0) begin
      fail($sformatf("write of element address %h outside buffers A, B and result of %0d rows", address, job_rows));
      return;
    end
    last_write_cycle_of[buffer] = core_cycle;
    if (!job_tracking)
      return;
    state = index_state[index];
    if (!state.consumed)
      fail($sformatf("write of buffer %0d index %0d, which no fetch has read since its last write", buffer, index));
    else if (state.written[buffer] && state.unread[buffer])
      fail($sformatf("write of buffer %0d index %0d over data that no fetch has read", buffer, index));
    state.consumed = 0;
    state.written[buffer] = 1;
    state.unread[buffer] = 1;
    state.last_write = 2'(buffer);
    index_state[index] = state;
    write_memory(buffer, index, value);
  endfunction

  // column reader
  longint unsigned fetch_start_q [$];
  longint unsigned fetch_count_q [$];
  int fetch_column_q [$];
  int fetch_buffer_q [$];
  longint fetch_ready_q [$];
  logic [31:0] fetch_rows_q [$];
  longint unsigned beat_number = 0;
  longint beats_presented = 0;
  longint tlast_flip_beat = -1;
  int stream_gap_percent = 0;
  int desc_ready_percent = 100;
  int desc_low_min = 150;
  int desc_low_max = 0;
  int desc_stretch_left = 0;
  bit desc_stretch_high = 0;
  int reader_latency_min = 1;
  int reader_latency_max = 1;
  bit reader_hold = 0;

  // pass rate figures
  bit measure_passes = 0;
  longint pass_first_cycle = 0;
  longint pass_last_cycle = -1;
  longint pass_bytes = 0;
  longint pass_cycles = 0;
  longint pass_gap_max = 0;
  int pass_count = 0;

  function automatic void take_descriptor(logic [63:0] descriptor);
    longint unsigned start;
    longint unsigned count;
    int column;
    int buffer;
    start = descriptor[27:0];
    count = longint'(descriptor[55:28]) + 1;
    column = descriptor[57:56];
    buffer = descriptor[61:60];
    fetch_total++;
    last_activity_cycle = core_cycle;
    if (port_log) begin
      fetch_log.push_back(descriptor);
      fetch_log_cycle.push_back(core_cycle);
    end
    if (!job_armed)
      fail($sformatf("descriptor %h accepted while no job runs", descriptor));
    if (descriptor[63:62] != 0)
      fail($sformatf("descriptor %h has bits 63:62 set", descriptor));
    if (start + count > job_rows)
      fail($sformatf("descriptor %h covers indices %0d to %0d of a job of %0d rows", descriptor, start,
                     start + count - 1, job_rows));
    if (column >= job_columns)
      fail($sformatf("descriptor %h names column %0d of a job of %0d columns", descriptor, column, job_columns));
    if (fetch_total == 1 && descriptor != {8'b0, 28'(job_rows - 1), 28'b0})
      fail($sformatf("first descriptor %h of a job of %0d rows is not the whole table at column 0 and digit 0",
                     descriptor, job_rows));
    if (count <= DEPTH) begin
      sorter_fetches++;
      if (measure_sorters && job_tracking && start + count <= job_rows) begin
        for (longint unsigned i = start; i < start + count; i++)
          sorter_group_of[i] = sorter_group_start.size();
        sorter_group_start.push_back(start);
        sorter_group_count.push_back(int'(count));
        sorter_group_first_cycle.push_back(-1);
        sorter_group_last_cycle.push_back(-1);
        sorter_group_first_write.push_back(0);
        sorter_group_last_write.push_back(0);
        sorter_group_beats.push_back(0);
        sorter_group_elements.push_back(0);
      end
    end else begin
      if (descriptor == last_radix_descriptor)
        scatter_fetches++;
      else
        histogram_fetches++;
      last_radix_descriptor = descriptor;
      radix_log.push_back(descriptor);
      radix_log_cycle.push_back(core_cycle);
    end
    if (job_tracking && start + count <= job_rows)
      check_fetch_order(buffer, start, count);
    fetch_start_q.push_back(start);
    fetch_count_q.push_back(count);
    fetch_column_q.push_back(column);
    fetch_buffer_q.push_back(buffer);
    fetch_ready_q.push_back(core_cycle + random_range(RNG_READER, reader_latency_min, reader_latency_max));
    // a fetch sees exactly the writes accepted before it, so the rows are taken now
    if (buffer != 0)
      for (longint unsigned i = start; i < start + count; i++)
        fetch_rows_q.push_back((job_tracking && i < job_rows) ? read_memory(buffer, i)[31:0] : mix(32'(i), 32'h3C6E_F372));
  endfunction

  function automatic void take_beat();
    longint unsigned count;
    longint unsigned beats;
    longint span;
    beats_total++;
    last_activity_cycle = core_cycle;
    if (fetch_count_q.size() == 0) begin
      fail("stream beat accepted with no fetch outstanding");
      return;
    end
    count = fetch_count_q[0];
    beats = (count + 3) / 4;
    if (measure_passes && count >= 4096) begin
      if (beat_number == 0) begin
        pass_first_cycle = core_cycle;
        if (pass_last_cycle >= 0 && core_cycle - pass_last_cycle > pass_gap_max)
          pass_gap_max = core_cycle - pass_last_cycle;
      end
      if (beat_number == beats - 1) begin
        span = core_cycle - pass_first_cycle + 1;
        pass_bytes += 8 * count;
        pass_cycles += span;
        pass_last_cycle = core_cycle;
        pass_count++;
        if ((span - longint'(beats)) * 1000 > span)
          fail($sformatf("fetch of %0d elements took %0d cycles for %0d beats, over 0.1%% stalled", count, span, beats));
      end
    end
    if (count > DEPTH && beat_number == beats - 1)
      radix_end_cycle.push_back(core_cycle);
    beat_number++;
    if (beat_number == beats) begin
      void'(fetch_start_q.pop_front());
      void'(fetch_count_q.pop_front());
      void'(fetch_column_q.pop_front());
      void'(fetch_buffer_q.pop_front());
      void'(fetch_ready_q.pop_front());
      beat_number = 0;
      if (count > DEPTH)
        radix_fetches_done++;
    end
  endfunction

  function automatic void present_beat();
    logic [255:0] data;
    longint unsigned count;
    longint unsigned position;
    logic [31:0] row;
    if (fetch_count_q.size() == 0 || core_cycle < fetch_ready_q[0] ||
        (stream_gap_percent != 0 && random_percent(RNG_READER, stream_gap_percent))) begin
      s_axis_tvalid <= 0;
      return;
    end
    count = fetch_count_q[0];
    for (int e = 0; e < 4; e++) begin
      position = 4 * beat_number + e;
      if (position < count) begin
        row = (fetch_buffer_q[0] == 0) ? 32'(fetch_start_q[0] + position) : fetch_rows_q.pop_front();
        data[64 * e +: 64] = {key_of(fetch_column_q[0], row), row};
      end else
        data[64 * e +: 64] = {random32(RNG_READER), random32(RNG_READER)};
    end
    s_axis_tdata <= data;
    s_axis_tlast <= (beat_number == (count + 3) / 4 - 1) ^ (beats_presented == tlast_flip_beat);
    s_axis_tvalid <= 1;
    beats_presented++;
  endfunction

  // with desc_low_max set, desc_ready is low for long stretches and high for a few cycles between them
  function automatic logic next_desc_ready();
    if (reader_hold)
      return 0;
    if (desc_low_max != 0) begin
      if (desc_stretch_left == 0) begin
        desc_stretch_high = !desc_stretch_high;
        desc_stretch_left = desc_stretch_high ? random_range(RNG_READER, 1, 12) : random_range(RNG_READER, desc_low_min, desc_low_max);
      end
      desc_stretch_left--;
      return desc_stretch_high;
    end
    return desc_ready_percent >= 100 || random_percent(RNG_READER, desc_ready_percent);
  endfunction

  initial begin
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tdata = 0;
    desc_ready = 0;
  end


  // writer
  int wr_ready_mode = 0;
  int wr_ready_percent = 100;
  bit wr_ready_hold = 0;
  int wr_stretch_left = 0;
  bit wr_stretch_high = 0;
  int wr_low_min = 150;
  int wr_low_max = 1500;

  function automatic logic next_wr_ready();
    if (wr_ready_hold)
      return 0;
    case (wr_ready_mode)
      0: return 1;
      1: return random_percent(RNG_WRITER, wr_ready_percent);
      default: begin
        if (wr_stretch_left == 0) begin
          wr_stretch_high = !wr_stretch_high;
          wr_stretch_left = wr_stretch_high ? random_range(RNG_WRITER, 1, 48) : random_range(RNG_WRITER, wr_low_min, wr_low_max);
        end
        wr_stretch_left--;
        return wr_stretch_high;
      end
    endcase
  endfunction

  function automatic void take_write(logic [39:0] address, logic [255:0] data, logic [3:0] mask);
    write_total++;
    last_activity_cycle = core_cycle;
    last_write_cycle = core_cycle;
    if (port_log) begin
      write_log_cycle.push_back(core_cycle);
      write_log_address.push_back(address);
      write_log_mask.push_back(mask);
    end
    if (!job_armed)
      fail($sformatf("write to %h accepted while no job runs", address));
    if (address[4:0] != 0)
      fail($sformatf("write address %h is not 32-byte aligned", address));
    if (mask == 0)
      fail($sformatf("write to %h with an empty mask", address));
    if (measure_sorters && job_tracking && mask != 0)
      note_sorter_beat({address[39:5], 5'b0}, mask);
    for (int e = 0; e < 4; e++)
      if (mask[e])
        store_element({address[39:5], 5'b0} + 40'(8 * e), data[64 * e +: 64]);
  endfunction

  // a beat into the result buffer inside a fetched sorter group belongs to that group
  function automatic void note_sorter_beat(logic [39:0] line_address, logic [3:0] mask);
    longint offset;
    int first;
    int group;
    first = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;
    offset = longint'(line_address) + 8 * first - longint'(job_base[3]);
    if (offset < 0 || offset >= 8 * longint'(job_rows))
      return;
    group = sorter_group_of[offset >> 3];
    if (group < 0)
      return;
    if (sorter_group_first_cycle[group] < 0) begin
      sorter_group_first_cycle[group] = core_cycle;
      sorter_group_first_write[group] = write_total;
    end
    sorter_group_last_cycle[group] = core_cycle;
    sorter_group_last_write[group] = write_total;
    sorter_group_beats[group]++;
    sorter_group_elements[group] += $countones(mask);
  endfunction

  initial wr_ready = 0;

  // a write accepted in the same cycle as a descriptor was not accepted before it, so the descriptor goes first
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s_axis_tvalid <= 0;
      s_axis_tlast <= 0;
      desc_ready <= 0;
      wr_ready <= 0;
      wr_stretch_left = 0;
      desc_stretch_left = 0;
      fetch_start_q.delete();
      fetch_count_q.delete();
      fetch_column_q.delete();
      fetch_buffer_q.delete();
      fetch_ready_q.delete();
      fetch_rows_q.delete();
      beat_number = 0;
    end else begin
      if (desc_valid && desc_ready)
        take_descriptor(desc_data);
      if (wr_valid && wr_ready)
        take_write(wr_addr, wr_data, wr_mask);
      if (s_axis_tvalid && s_axis_tready)
        take_beat();
      if (!s_axis_tvalid || s_axis_tready)
        present_beat();
      desc_ready <= next_desc_ready();
      wr_ready <= next_wr_ready();
    end
  end


  // reset windows, port rules and the end of an abort
  bit scan_active = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int both_high_cfg_edges = 0;
  bit core_quiet = 0;
  bit axil_quiet = 0;
  bit desc_waiting = 0;
  logic [63:0] desc_waiting_data;
  bit write_waiting = 0;
  logic [299:0] write_waiting_data;
  bit abort_expect_response = 0;
  bit abort_guard = 0;
  bit abort_write_allowed = 0;
  bit abort_desc_allowed = 0;
  int write_stall_run = 0;

  always @(posedge clk_core) begin
    if (!scan_active && core_quiet && (s_axis_tready || desc_valid || wr_valid))
      fail($sformatf("core port active in core reset (tready %b desc_valid %b wr_valid %b)", s_axis_tready,
                     desc_valid, wr_valid));
    if (!scan_active && axil_quiet && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("AXI4-Lite output active in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

    // valid held with its data until taken
    if (!scan_active && rst_core_n && core_high_edges >= 3) begin
      if (desc_waiting && (!desc_valid || desc_data != desc_waiting_data))
        fail($sformatf("descriptor %h withdrawn or changed before it was accepted", desc_waiting_data));
      if (write_waiting && (!wr_valid || {wr_addr, wr_data, wr_mask} != write_waiting_data))
        fail($sformatf("write to %h withdrawn or changed before it was accepted", write_waiting_data[299:260]));
      if (!job_armed && (desc_valid || wr_valid))
        fail($sformatf("desc_valid %b wr_valid %b while no job runs", desc_valid, wr_valid));
      if (job_armed && desc_valid && first_descriptor_cycle < 0)
        first_descriptor_cycle = core_cycle;
    end
    desc_waiting = rst_core_n && desc_valid && !desc_ready;
    desc_waiting_data = desc_data;
    write_waiting = rst_core_n && wr_valid && !wr_ready;
    write_waiting_data = {wr_addr, wr_data, wr_mask};
    write_stall_run = (wr_valid && !wr_ready) ? write_stall_run + 1 : 0;

    // after ABORT has taken effect only the write and descriptor already presented may pass
    if (clk_cfg && abort_expect_response && s_axil_bvalid) begin
      abort_expect_response = 0;
      abort_guard = 1;
      abort_write_allowed = wr_valid;
      abort_desc_allowed = desc_valid;
    end
    if (abort_guard && rst_core_n) begin
      if (wr_valid && wr_ready) begin
        if (abort_write_allowed)
          abort_write_allowed = 0;
        else
          fail($sformatf("write to %h accepted after ABORT took effect", wr_addr));
      end
      if (desc_valid && desc_ready) begin
        if (abort_desc_allowed)
          abort_desc_allowed = 0;
        else
          fail($sformatf("descriptor %h accepted after ABORT took effect", desc_data));
      end
    end

    // windows in which the reset rules hold low the ports
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges >= 2)
        core_low_edges = 0;
    end
    if (!rst_cfg_n)
      cfg_low_edges++;
    core_quiet = (!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_high_edges == 1 && core_low_edges >= 4);
    if (!rst_core_n || !rst_cfg_n) begin
      both_high_cfg_edges = 0;
      if ((!rst_core_n && core_low_edges >= 4) || (!rst_cfg_n && cfg_low_edges >= 4))
        axil_quiet = 1;
    end else begin
      if (clk_cfg)
        both_high_cfg_edges++;
      if (both_high_cfg_edges >= 2) begin
        axil_quiet = 0;
        cfg_low_edges = 0;
      end
    end
  end

  // AXI4-Lite slave rules
  bit response_waiting = 0;
  bit read_waiting = 0;
  logic [31:0] read_waiting_data;
  int writes_in_flight = 0;
  int reads_in_flight = 0;
  bit irq_before = 0;
  bit enable_before = 0;

  always @(posedge clk_cfg) begin
    if (!scan_active && rst_core_n && rst_cfg_n && both_high_cfg_edges >= 2 && !axil_quiet) begin
      if (s_axil_awready != s_axil_wready)
        fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
        fail("awready raised without awvalid and wvalid");
      if (s_axil_arready && !s_axil_arvalid)
        fail("arready raised without arvalid");
      if (s_axil_bvalid && s_axil_bresp != 0)
        fail($sformatf("bresp %0d", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 0)
        fail($sformatf("rresp %0d", s_axil_rresp));
      if (response_waiting && !s_axil_bvalid)
        fail("bvalid dropped before bready");
      if (read_waiting && (!s_axil_rvalid || s_axil_rdata != read_waiting_data))
        fail($sformatf("rvalid dropped or rdata changed from %h before rready", read_waiting_data));
      if (s_axil_bvalid && writes_in_flight == 0)
        fail("bvalid with no write accepted");
      if (s_axil_rvalid && reads_in_flight == 0)
        fail("rvalid with no read accepted");
    end
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
      writes_in_flight++;
    if (s_axil_bvalid && s_axil_bready && writes_in_flight > 0)
      writes_in_flight--;
    if (s_axil_arvalid && s_axil_arready)
      reads_in_flight++;
    if (s_axil_rvalid && s_axil_rready && reads_in_flight > 0)
      reads_in_flight--;
    if (!rst_cfg_n) begin
      writes_in_flight = 0;
      reads_in_flight = 0;
    end
    // irq follows ENABLE and PENDING, and PENDING rises only once the ports are idle
    if (!scan_active && rst_cfg_n && both_high_cfg_edges >= 2) begin
      if (irq && !irq_before && (fetch_count_q.size() != 0 || desc_valid || wr_valid))
        fail($sformatf("irq rose with %0d fetches owed beats, desc_valid %b, wr_valid %b", fetch_count_q.size(),
                       desc_valid, wr_valid));
      if (irq && !shadow_enable && !enable_before)
        fail("irq high with ENABLE 0");
    end
    irq_before = irq;
    enable_before = shadow_enable;
    response_waiting = rst_core_n && rst_cfg_n && s_axil_bvalid && !s_axil_bready;
    read_waiting = rst_core_n && rst_cfg_n && s_axil_rvalid && !s_axil_rready;
    read_waiting_data = s_axil_rdata;
  end

  // register model of the control domain
  logic [31:0] shadow_rows = 0;
  logic [31:0] shadow_columns = 0;
  logic [31:0] shadow_base_lo [4];
  logic [31:0] shadow_base_hi [4];
  logic shadow_enable = 0;
  int start_commands = 0;
  int abort_commands = 0;
  int clear_commands = 0;

  function automatic void reset_shadow();
    shadow_rows = 0;
    shadow_columns = 0;
    for (int b = 0; b < 4; b++) begin
      shadow_base_lo[b] = 0;
      shadow_base_hi[b] = 0;
    end
    shadow_enable = 0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        if (strobe[0] && data[0])
          start_commands++;
        if (strobe[0] && data[1])
          abort_commands++;
      end
      REG_IRQ: begin
        if (strobe[0])
          shadow_enable = data[0];
        if (strobe[0] && data[1])
          clear_commands++;
      end
      REG_ROWS: shadow_rows = merge(shadow_rows, data, strobe) & 32'h1FFF_FFFF;
      REG_COLUMNS: shadow_columns = merge(shadow_columns, data, strobe) & 32'h3;
      REG_A_BASE_LO: shadow_base_lo[1] = merge(shadow_base_lo[1], data, strobe) & 32'hFFFF_FFE0;
      REG_A_BASE_HI: shadow_base_hi[1] = merge(shadow_base_hi[1], data, strobe) & 32'hFF;
      REG_B_BASE_LO: shadow_base_lo[2] = merge(shadow_base_lo[2], data, strobe) & 32'hFFFF_FFE0;
      REG_B_BASE_HI: shadow_base_hi[2] = merge(shadow_base_hi[2], data, strobe) & 32'hFF;
      REG_R_BASE_LO: shadow_base_lo[3] = merge(shadow_base_lo[3], data, strobe) & 32'hFFFF_FFE0;
      REG_R_BASE_HI: shadow_base_hi[3] = merge(shadow_base_hi[3], data, strobe) & 32'hFF;
      default: ;
    endcase
  endfunction

  // value of a control-domain register, or of the RW part of IRQ
  function automatic logic [31:0] shadow_read(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID: return ID_VALUE;
      REG_IRQ: return {31'b0, shadow_enable};
      REG_ROWS: return shadow_rows;
      REG_COLUMNS: return shadow_columns;
      REG_A_BASE_LO: return shadow_base_lo[1];
      REG_A_BASE_HI: return shadow_base_hi[1];
      REG_B_BASE_LO: return shadow_base_lo[2];
      REG_B_BASE_HI: return shadow_base_hi[2];
      REG_R_BASE_LO: return shadow_base_lo[3];
      REG_R_BASE_HI: return shadow_base_hi[3];
      default: return 0;
    endcase
  endfunction

  always @(posedge rst_cfg_n)
    reset_shadow();

  // AXI4-Lite master, called and returning a quarter period after a clock edge
  bit axil_random = 0;
  bit write_channel_busy = 0;
  bit read_channel_busy = 0;
  longint write_accept_core_cycle = 0;
  longint write_accept_cfg_cycle = 0;
  longint write_response_core_cycle = 0;
  longint read_accept_cfg_cycle = 0;
  longint read_data_core_cycle = 0;
  int axil_timeout = 4000;

  // procedures of the class write these, and one module-level process applies them to the ports, so that the
  // simulator sees the writes and settles the logic behind the ports
  logic [11:0] master_awaddr = 0;
  logic master_awvalid = 0;
  logic [31:0] master_wdata = 0;
  logic [3:0] master_wstrb = 0;
  logic master_wvalid = 0;
  logic master_bready = 0;
  logic [11:0] master_araddr = 0;
  logic master_arvalid = 0;
  logic master_rready = 0;
  logic master_rst_core_n = 0;
  logic master_rst_cfg_n = 0;
  logic master_scan_mode = 0;
  logic master_scan_en = 0;
  logic [7:0] master_scan_in = 0;
  logic master_scan_clock_on = 0;
  logic scan_clock_on = 0;
  event drive_inputs;

  initial begin
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
  end

  always @(drive_inputs) begin
    s_axil_awaddr = master_awaddr;
    s_axil_awvalid = master_awvalid;
    s_axil_wdata = master_wdata;
    s_axil_wstrb = master_wstrb;
    s_axil_wvalid = master_wvalid;
    s_axil_bready = master_bready;
    s_axil_araddr = master_araddr;
    s_axil_arvalid = master_arvalid;
    s_axil_rready = master_rready;
    rst_core_n = master_rst_core_n;
    rst_cfg_n = master_rst_cfg_n;
    scan_mode = master_scan_mode;
    scan_en = master_scan_en;
    scan_in = master_scan_in;
    scan_clock_on = master_scan_clock_on;
  end

  // scan_clk, 5 ns, only while a test asks for it
  initial begin
    scan_clk = 0;
    forever begin
      wait (scan_clock_on);
      #2.5 scan_clk = 1;
      #2.5 scan_clk = 0;
    end
  end

  // a core reset ends any abort in progress
  always @(negedge rst_core_n) begin
    abort_guard = 0;
    abort_expect_response = 0;
  end

  function automatic logic [39:0] random_base(int buffer);
    logic [7:0] high;
    case (buffer)
      1: high = 8'(random_range(RNG_TEST, 8'h00, 8'h3E));
      2: high = 8'(random_range(RNG_TEST, 8'h40, 8'h7E));
      default: high = 8'(random_range(RNG_TEST, 8'h80, 8'hFE));
    endcase
    return {high, random32(RNG_TEST) & 32'hFFFF_FFE0};
  endfunction

  function automatic void arm_job();
    job_rows = shadow_rows;
    job_columns = shadow_columns + 1;
    for (int b = 1; b <= 3; b++)
      job_base[b] = {shadow_base_hi[b][7:0], shadow_base_lo[b][31:5], 5'b0};
    job_tracking = job_rows <= TRACK_LIMIT;
    memory_a = new[job_tracking ? job_rows : 0];
    memory_b = new[job_tracking ? job_rows : 0];
    memory_r = new[job_tracking ? job_rows : 0];
    index_state = new[job_tracking ? job_rows : 0];
    for (int unsigned i = 0; i < (job_tracking ? job_rows : 0); i++) begin
      memory_a[i] = {random32(RNG_KEYS), random32(RNG_KEYS)};
      memory_b[i] = {random32(RNG_KEYS), random32(RNG_KEYS)};
      memory_r[i] = {random32(RNG_KEYS), random32(RNG_KEYS)};
      index_state[i] = '0;
    end
    fetch_total = 0;
    sorter_fetches = 0;
    histogram_fetches = 0;
    scatter_fetches = 0;
    radix_fetches_done = 0;
    write_total = 0;
    beats_total = 0;
    last_radix_descriptor = '1;
    first_descriptor_cycle = -1;
    last_activity_cycle = core_cycle;
    for (int b = 0; b < 4; b++)
      last_write_cycle_of[b] = -1;
    radix_log.delete();
    radix_log_cycle.delete();
    radix_end_cycle.delete();
    write_log_cycle.delete();
    write_log_address.delete();
    write_log_mask.delete();
    fetch_log_cycle.delete();
    fetch_log.delete();
    sorter_group_of = new[(measure_sorters && job_tracking) ? job_rows : 0];
    foreach (sorter_group_of[i])
      sorter_group_of[i] = -1;
    sorter_group_start.delete();
    sorter_group_count.delete();
    sorter_group_first_cycle.delete();
    sorter_group_last_cycle.delete();
    sorter_group_first_write.delete();
    sorter_group_last_write.delete();
    sorter_group_beats.delete();
    sorter_group_elements.delete();
    job_armed = 1;
  endfunction

  function automatic void check_result();
    bit seen [];
    logic [31:0] previous_row;
    int reported;
    seen = new[job_rows];
    reported = 0;
    for (int unsigned i = 0; i < job_rows; i++) begin
      logic [31:0] row;
      row = memory_r[i][31:0];
      if (!index_state[i].written[3]) begin
        if (reported++ < 8)
          fail($sformatf("result index %0d of %0d never written", i, job_rows));
        continue;
      end
      if (row >= job_rows) begin
        if (reported++ < 8)
          fail($sformatf("result index %0d holds row ID %0d of a job of %0d rows", i, row, job_rows));
        continue;
      end
      if (seen[row]) begin
        if (reported++ < 8)
          fail($sformatf("result index %0d repeats row ID %0d", i, row));
      end
      seen[row] = 1;
      if (i > 0 && previous_row < job_rows)
        for (int c = 0; c < job_columns; c++) begin
          logic [31:0] first_key;
          logic [31:0] second_key;
          first_key = key_of(c, previous_row);
          second_key = key_of(c, row);
          if (first_key < second_key)
            break;
          if (first_key > second_key) begin
            if (reported++ < 8)
              fail($sformatf("result index %0d row %0d key %h on column %0d follows row %0d key %h", i, row,
                             second_key, c, previous_row, first_key));
            break;
          end
        end
      previous_row = row;
    end
    if (reported > 8)
      fail($sformatf("%0d more result errors", reported - 8));
    reported = 0;
    for (int unsigned i = 0; i < job_rows; i++)
      for (int b = 1; b <= 2; b++)
        if (index_state[i].written[b] && index_state[i].unread[b])
          if (reported++ < 4)
            fail($sformatf("buffer %0d index %0d written and never fetched", b, i));
    if (reported > 4)
      fail($sformatf("%0d more indices written and never fetched", reported - 4));
  endfunction

  longint last_job_cycles = 0;

  longint watchdog_cycles = 2_000_000;

  // procedures of the bench, in a class so that each is compiled once however often it is called
  class bench;

    static task automatic finish_run();
      if (error_count > 0)
        $display("BENCH FAIL %0d errors in all, %0d not printed", error_count,
                 (error_count > PRINT_LIMIT) ? error_count - PRINT_LIMIT : 0);
      if (error_count == 0)
        $display("BENCH PASS");
      $finish;
    endtask

    static task automatic core_step(int cycles = 1);
      repeat (cycles) @(posedge clk_core);
      #(drive_delay);
    endtask

    static task automatic cfg_step(int cycles = 1);
      repeat (cycles) @(posedge clk_cfg);
      #(drive_delay);
    endtask

    static task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output bit completed);
      int address_delay;
      int data_delay;
      int cycle;
      bit address_done;
      bit data_done;
      while (write_channel_busy)
        cfg_step();
      write_channel_busy = 1;
      address_delay = axil_random ? random_range(RNG_AXIL, 0, 3) : 0;
      data_delay = axil_random ? random_range(RNG_AXIL, 0, 3) : 0;
      address_done = 0;
      data_done = 0;
      completed = 0;
      cycle = 0;
      master_awaddr = address;
      master_wdata = data;
      master_wstrb = strobe;
      -> drive_inputs;
      forever begin
        master_awvalid = !address_done && cycle >= address_delay;
        master_wvalid = !data_done && cycle >= data_delay;
        master_bready = axil_random ? random_percent(RNG_AXIL, 60) : (address_done && data_done);
        -> drive_inputs;
        @(posedge clk_cfg);
        if (!rst_cfg_n)
          break;
        if (s_axil_awvalid && s_axil_awready)
          address_done = 1;
        if (s_axil_wvalid && s_axil_wready)
          data_done = 1;
        if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
          write_accept_core_cycle = core_cycle;
          write_accept_cfg_cycle = cfg_cycle;
          shadow_write(address, data, strobe);
        end
        if (s_axil_bvalid && s_axil_bready && address_done && data_done) begin
          write_response_core_cycle = core_cycle;
          completed = 1;
          #(drive_delay);
          break;
        end
        #(drive_delay);
        cycle++;
        if (cycle > axil_timeout) begin
          fail($sformatf("write of %h to %h not completed in %0d cycles", data, address, axil_timeout));
          break;
        end
      end
      master_awvalid = 0;
      master_wvalid = 0;
      master_bready = 0;
      -> drive_inputs;
      write_channel_busy = 0;
    endtask

    static task automatic axil_read_raw(input logic [11:0] address, output logic [31:0] data, output bit completed);
      int address_delay;
      int cycle;
      bit address_done;
      while (read_channel_busy)
        cfg_step();
      read_channel_busy = 1;
      address_delay = axil_random ? random_range(RNG_AXIL, 0, 3) : 0;
      address_done = 0;
      completed = 0;
      data = 0;
      cycle = 0;
      master_araddr = address;
      -> drive_inputs;
      forever begin
        master_arvalid = !address_done && cycle >= address_delay;
        master_rready = axil_random ? random_percent(RNG_AXIL, 60) : address_done;
        -> drive_inputs;
        @(posedge clk_cfg);
        if (!rst_cfg_n)
          break;
        if (s_axil_arvalid && s_axil_arready) begin
          address_done = 1;
          read_accept_cfg_cycle = cfg_cycle;
        end
        if (s_axil_rvalid && s_axil_rready && address_done) begin
          data = s_axil_rdata;
          read_data_core_cycle = core_cycle;
          completed = 1;
          #(drive_delay);
          break;
        end
        #(drive_delay);
        cycle++;
        if (cycle > axil_timeout) begin
          fail($sformatf("read of %h not completed in %0d cycles", address, axil_timeout));
          break;
        end
      end
      master_arvalid = 0;
      master_rready = 0;
      -> drive_inputs;
      read_channel_busy = 0;
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      bit completed;
      axil_write_raw(address, data, strobe, completed);
      if (!completed)
        fail($sformatf("write of %h to %h was lost", data, address));
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit completed;
      axil_read_raw(address, data, completed);
      if (!completed)
        fail($sformatf("read of %h was lost", address));
    endtask

    static task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    static task automatic check_control_registers(input string what);
      foreach (REGISTER_OFFSETS[i])
        if (REGISTER_OFFSETS[i] != REG_STATUS && REGISTER_OFFSETS[i] != REG_IRQ && REGISTER_OFFSETS[i] < REG_CYCLES)
          reg_check(REGISTER_OFFSETS[i], shadow_read(REGISTER_OFFSETS[i]), what);
    endtask

    // resets
    static task automatic pulse_reset(input bit core, input bit control, input int core_edges);
      @(posedge clk_core);
      #(period_ns * (0.1 + 0.8 * random_range(RNG_TEST, 0, 99) / 100.0));
      if (core)
        master_rst_core_n = 0;
        -> drive_inputs;
      if (control)
        master_rst_cfg_n = 0;
        -> drive_inputs;
      repeat (core_edges) @(posedge clk_core);
      #(period_ns * (0.1 + 0.8 * random_range(RNG_TEST, 0, 99) / 100.0));
      master_rst_core_n = 1;
      master_rst_cfg_n = 1;
      -> drive_inputs;
    endtask

    // a control reset alone of exactly its minimum, 8 clk_cfg edges
    static task automatic pulse_control_reset(input int cfg_edges = 8);
      @(posedge clk_cfg);
      #(2 * period_ns * (0.05 + 0.9 * random_range(RNG_TEST, 0, 99) / 100.0));
      master_rst_cfg_n = 0;
      -> drive_inputs;
      repeat (cfg_edges) @(posedge clk_cfg);
      #(2 * period_ns * (0.05 + 0.9 * random_range(RNG_TEST, 0, 99) / 100.0));
      master_rst_cfg_n = 1;
      -> drive_inputs;
    endtask

    // model settings
    static task automatic set_models(input int gap_percent, input int ready_percent, input int latency_min,
                              input int latency_max, input int write_mode, input int write_percent, input bit axil);
      stream_gap_percent = gap_percent;
      desc_ready_percent = ready_percent;
      reader_latency_min = latency_min;
      reader_latency_max = latency_max;
      wr_ready_mode = write_mode;
      wr_ready_percent = write_percent;
      axil_random = axil;
    endtask

    static task automatic random_models();
      set_models(random_percent(RNG_TEST, 50) ? 0 : random_range(RNG_TEST, 5, 60),
                 random_percent(RNG_TEST, 50) ? 100 : random_range(RNG_TEST, 20, 90),
                 random_range(RNG_TEST, 0, 3), random_range(RNG_TEST, 3, 40),
                 random_range(RNG_TEST, 0, 2), random_range(RNG_TEST, 20, 95), random_percent(RNG_TEST, 60));
    endtask

    // job setup
    static task automatic write_registers_random_order(input logic [11:0] addresses [$], input logic [31:0] values [$]);
      while (addresses.size() > 0) begin
        int pick;
        pick = random_range(RNG_TEST, 0, addresses.size() - 1);
        if (random_percent(RNG_TEST, 20)) begin
          reg_write(addresses[pick], values[pick], 4'b0011);
          reg_write(addresses[pick], values[pick], 4'b1100);
        end else
          reg_write(addresses[pick], values[pick]);
        addresses.delete(pick);
        values.delete(pick);
      end
    endtask

    static task automatic configure_job(input longint unsigned rows, input int columns);
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      logic [39:0] base;
      addresses.push_back(REG_ROWS);
      values.push_back(32'(rows));
      addresses.push_back(REG_COLUMNS);
      values.push_back(32'(columns - 1));
      for (int b = 1; b <= 3; b++) begin
        base = random_base(b);
        addresses.push_back(REG_A_BASE_LO + 12'(8 * (b - 1)));
        values.push_back(base[31:0] | (random32(RNG_TEST) & 32'h1F));
        addresses.push_back(REG_A_BASE_HI + 12'(8 * (b - 1)));
        values.push_back((random32(RNG_TEST) & 32'h00F0_0F00) | {24'b0, base[39:32]});
      end
      write_registers_random_order(addresses, values);
    endtask

    static task automatic issue_start(input logic [31:0] command = 32'h1);
      logic [31:0] status;
      arm_job();
      reg_write(REG_CTRL, command);
      job_start_cycle = write_accept_core_cycle;

      // START has taken effect before its response, so a job that cannot be over yet reads busy
      if (job_rows >= 64 && job_rows <= 32'h1000_0000 && !command[1]) begin
        reg_read(REG_STATUS, status);
        if (status[3:0] != 4'b0001)
          fail($sformatf("STATUS reads %h just after the START response of a job of %0d rows", status, job_rows));
      end
    endtask

    static function automatic string stuck_report(longint timeout_cycles);
      string report;
      report = $sformatf("job of %0d rows not ended after %0d cycles or quiet for 60,000: %0d fetches and %0d writes, ",
                         job_rows, timeout_cycles, fetch_total, write_total);
      return {report, $sformatf("last at cycle %0d, %0d fetches owed beats, desc_valid %b wr_valid %b tvalid %b tready %b",
                                last_activity_cycle, fetch_count_q.size(), desc_valid, wr_valid, s_axis_tvalid,
                                s_axis_tready)};
    endfunction

    // waits for BUSY to fall, by irq or by polling STATUS
    static task automatic wait_job_end(input longint timeout_cycles, input bit use_irq, output logic [31:0] status);
      longint limit;
      limit = core_cycle + timeout_cycles;
      status = 0;
      if (use_irq && shadow_enable) begin
        while (!irq && core_cycle < limit && core_cycle - last_activity_cycle <= 60000)
          cfg_step();
        if (!irq)
          fail(stuck_report(timeout_cycles));
        reg_read(REG_STATUS, status);
        if (irq && status[0])
          fail($sformatf("irq high while STATUS reads %h", status));
        return;
      end
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if (core_cycle >= limit || core_cycle - last_activity_cycle > 60000) begin
          fail(stuck_report(timeout_cycles));
          return;
        end
        if (!shadow_enable)
          cfg_step(random_range(RNG_TEST, 0, 30));
      end
      // irq at most 4 clk_cfg cycles after BUSY falls
      if (shadow_enable) begin
        @(posedge clk_cfg);
        for (int c = 0; c < 4 && !irq; c++)
          @(posedge clk_cfg);
        if (!irq)
          fail("irq not raised within 4 clk_cfg cycles of BUSY falling");
        #(drive_delay);
      end
    endtask

    // STATUS has been read with BUSY 0: the ports must be idle, then the result, counters and interrupt are checked
    static task automatic check_job_end(input logic [31:0] status, input logic [2:0] expected_end, input bit tlast_error = 0,
                                         input int clear_pending = 2);
      logic [31:0] value;
      longint end_cycle;
      end_cycle = read_data_core_cycle;

      // a job that never ends is stopped by a core reset so that the run can go on
      if (status[0]) begin
        fail($sformatf("job of %0d rows still busy, STATUS %h; core reset applied", job_rows, status));
        job_armed = 0;
        abort_guard = 0;
        pulse_reset(1, 0, 16);
        cfg_step(2);
        return;
      end
      if (status[3:1] != expected_end)
        fail($sformatf("job of %0d rows on %0d columns ended with END %0d, expected %0d", job_rows, job_columns,
                       status[3:1], expected_end));
      if (status[4] != tlast_error)
        fail($sformatf("TLAST_ERROR %b, expected %b", status[4], tlast_error));
      if (status[31:5] != 0)
        fail($sformatf("STATUS %h has unnamed bits set", status));
      if (fetch_count_q.size() != 0)
        fail($sformatf("BUSY fell with %0d fetches still owed beats", fetch_count_q.size()));
      if (desc_valid || wr_valid)
        fail($sformatf("BUSY fell with desc_valid %b wr_valid %b", desc_valid, wr_valid));
      job_armed = 0;
      abort_guard = 0;

      if (expected_end == END_SORTED && status[3:1] == END_SORTED && job_tracking)
        check_result();
      if (expected_end == END_BAD_ROWS && (fetch_total != 0 || write_total != 0))
        fail($sformatf("BAD_ROWS job issued %0d fetches and %0d writes", fetch_total, write_total));
      if (expected_end == END_SORTED && job_rows == 0 && (fetch_total != 0 || write_total != 0))
        fail($sformatf("job of no rows issued %0d fetches and %0d writes", fetch_total, write_total));
      if (expected_end == END_SORTED && job_rows == 1 && (fetch_total != 1 || write_total != 1))
        fail($sformatf("job of one row issued %0d fetches and %0d writes", fetch_total, write_total));

      // counters
      reg_read(REG_CYCLES, value);
      last_job_cycles = value;
      if (value > end_cycle - job_start_cycle)
        fail($sformatf("CYCLES %0d, more than the %0d cycles from START to the end", value, end_cycle - job_start_cycle));
      if (first_descriptor_cycle >= 0 && value < last_activity_cycle - first_descriptor_cycle)
        fail($sformatf("CYCLES %0d, fewer than the %0d cycles of port activity", value,
                       last_activity_cycle - first_descriptor_cycle));
      reg_read(REG_PASSES, value);
      if (expected_end == END_SORTED && value != histogram_fetches)
        fail($sformatf("PASSES %0d, %0d histogram fetches seen", value, histogram_fetches));
      reg_read(REG_SORTER_GROUPS, value);
      if (expected_end == END_SORTED && value != sorter_fetches)
        fail($sformatf("SORTER_GROUPS %0d, %0d sorter fetches seen", value, sorter_fetches));
      reg_read(REG_STACK_PEAK, value);
      if (value > STACK_ENTRIES || value[31:11] != 0)
        fail($sformatf("STACK_PEAK %0d", value));
      if (expected_end == END_OVERFLOW && value != STACK_ENTRIES)
        fail($sformatf("STACK_PEAK %0d after an overflow", value));
      if (expected_end != END_BAD_ROWS && job_rows >= 1 && value == 0)
        fail($sformatf("STACK_PEAK 0 after a job of %0d rows", job_rows));

      // interrupt
      reg_read(REG_IRQ, value);
      if (value != {30'b0, 1'b1, shadow_enable})
        fail($sformatf("IRQ reads %h after the end, expected PENDING 1 and ENABLE %b", value, shadow_enable));
      if (irq != shadow_enable)
        fail($sformatf("irq %b with PENDING 1 and ENABLE %b", irq, shadow_enable));
      if (clear_pending == 1 || (clear_pending == 2 && random_percent(RNG_TEST, 75))) begin
        reg_write(REG_IRQ, {30'b0, 1'b1, shadow_enable});
        cfg_step();
        if (irq)
          fail("irq high after PENDING was cleared");
        reg_check(REG_IRQ, {31'b0, shadow_enable}, "PENDING cleared");
      end
    endtask

    static task automatic finish_job(input logic [2:0] expected_end, input bit tlast_error = 0);
      logic [31:0] status;
      longint timeout;
      timeout = 200000 + 100 * longint'(job_rows) * (wr_ready_mode == 2 ? 20 : 1);
      wait_job_end(timeout, random_percent(RNG_TEST, 50), status);
      check_job_end(status, expected_end, tlast_error);
    endtask

    static task automatic run_job(input longint unsigned rows, input int columns, input logic [2:0] expected_end = END_SORTED);
      configure_job(rows, columns);
      if (random_percent(RNG_TEST, 30))
        reg_write(REG_IRQ, {31'b0, !shadow_enable});
      issue_start();
      finish_job(expected_end);
    endtask

    static task automatic run_random_job(input longint unsigned rows, input int columns);
      random_keys(columns, rows);
      run_job(rows, columns);
    endtask

    static task automatic wait_until_cycle(input longint deadline);
      while (core_cycle < deadline)
        core_step();
    endtask

    static task automatic check_reset_values(input string what, input bit control_reset);
      logic [31:0] value;
      if (control_reset)
        foreach (REGISTER_OFFSETS[i])
          if (REGISTER_OFFSETS[i] != REG_ID && REGISTER_OFFSETS[i] < REG_CYCLES && REGISTER_OFFSETS[i] != REG_STATUS &&
              REGISTER_OFFSETS[i] != REG_IRQ)
            reg_check(REGISTER_OFFSETS[i], 0, what);
      reg_check(REG_ID, ID_VALUE, what);
      reg_check(REG_STATUS, 0, what);
      reg_check(REG_IRQ, {31'b0, shadow_enable}, what);
      reg_check(REG_CYCLES, 0, what);
      reg_check(REG_PASSES, 0, what);
      reg_check(REG_SORTER_GROUPS, 0, what);
      reg_check(REG_STACK_PEAK, 0, what);
      check_control_registers(what);
    endtask

    static task automatic abort_now(input logic [31:0] command = 32'h2);
      abort_expect_response = 1;
      reg_write(REG_CTRL, command);
    endtask

    // waits for the END of a job whose STATUS may already be known
    static task automatic finish_from_status(input logic [31:0] status, input logic [2:0] expected_end);
      if (status[0])
        wait_job_end(400000, 0, status);
      check_job_end(status, expected_end);
    endtask

    static task automatic directed_keys(int columns, int style);
      clear_keys();
      case (style)
        0: for (int c = 0; c < columns; c++)
             set_key_random(c, 32'hFFFF_FFFF);
        1: for (int c = 0; c < columns; c++)
             set_key_random(c, (c == columns - 1) ? 32'hFFFF_FFFF : 32'h0100_0001);
        2: for (int c = 0; c < columns; c++)
             set_key(c, 32'h1234_5678 + c, 0, 1, 0, 0);
        default: for (int c = 0; c < columns; c++)
             random_key_column(c, 64);
      endcase
    endtask

    static task automatic test_directed();
      int unsigned sizes [] = '{0, 1, 2, DEPTH, DEPTH + 1, 17, 3, 4, 5, DEPTH - 1, 2 * DEPTH + 1, 64, 100, 300};
      check_reset_values("after reset", 1);
      for (int round = 0; round < 2; round++) begin
        if (round == 0)
          set_models(0, 100, 1, 1, 0, 100, 0);
        else
          set_models(30, 60, 0, 20, 1, 50, 1);
        foreach (sizes[s])
          for (int columns = 1; columns <= 4; columns++) begin
            directed_keys(columns, (columns + s + round) % 4);
            run_job(sizes[s], columns);
          end
      end

      // one odd key among equal keys, placed in turn at every index of the first eight beats so that it travels in
      // every lane. On two columns it differs in digit 0 and must end last. On one column it differs in digit 3 only
      // and must end first.
      set_models(0, 100, 1, 1, 0, 100, 0);
      for (int columns = 1; columns <= 2; columns++)
        for (int unsigned odd = 1; odd < 32; odd++) begin
          use_key_table(32);
          for (int unsigned r = 0; r < 32; r++) begin
            key_table[r * 4] = 32'h5A3C_7E11;
            key_table[r * 4 + 1] = 32'd1000 - r;
          end
          key_table[odd * 4] = (columns == 2) ? 32'hC13C_7E11 : 32'h5A3C_7E10;
          run_job(32, columns);
        end

      // mismatched tlast, early and late
      random_keys(2, 40);
      configure_job(40, 2);
      tlast_flip_beat = beats_presented + 2;
      issue_start();
      finish_job(END_SORTED, 1);
      random_keys(1, 70);
      configure_job(70, 1);
      tlast_flip_beat = beats_presented + 17;
      issue_start();
      finish_job(END_SORTED, 1);
      tlast_flip_beat = -1;
      run_random_job(70, 3);

      // rows beyond 2^28
      configure_job(32'h1000_0001, 1);
      issue_start();
      finish_job(END_BAD_ROWS);
      configure_job(32'h1FFF_FFFF, 4);
      issue_start();
      finish_job(END_BAD_ROWS);
      run_random_job(DEPTH + 1, 1);

      test_full_lines();
    endtask

    static task automatic test_random();
      int jobs;
      int unsigned rows;
      longint budget;
      if (!$value$plusargs("budget=%d", budget))
        budget = 450_000;
      check_reset_values("after reset", 1);

      // all keys equal, and every digit in one bucket
      random_models();
      clear_keys();
      set_key(0, random32(RNG_KEYS), 0, 1, 0, 0);
      run_job(300, 1);
      clear_keys();
      for (int c = 0; c < 3; c++)
        set_key(c, random32(RNG_KEYS), 0, 1, 0, 0);
      run_job(200, 3);
      random_models();
      clear_keys();
      set_key(0, random32(RNG_KEYS) & 32'hFFFF_FF00, 0, 1, 0, 32'hFF);
      run_job(700, 1);
      clear_keys();
      set_key(0, random32(RNG_KEYS) & 32'hFFFF_FFF0, 0, 1, 0, 32'h3);
      set_key(1, random32(RNG_KEYS) & 32'hFF00_FFFF, 0, 1, 0, 32'h0003_0000);
      set_key_random(2, 32'hFFFF_FFFF);
      run_job(400, 3);
      clear_keys();
      set_key(0, random32(RNG_KEYS) & 32'h00FF_FFFF, 0, 1, 0, 32'hFF00_0000);
      run_job(900, 1);

      jobs = 0;
      while (core_cycle < budget && jobs < 400) begin
        random_models();
        case (random_range(RNG_TEST, 0, 9))
          0, 1, 2, 3: rows = random_range(RNG_TEST, 0, 2 * DEPTH);
          4, 5, 6: rows = random_range(RNG_TEST, 2 * DEPTH, 600);
          default: rows = random_range(RNG_TEST, 600, 5000);
        endcase
        run_random_job(rows, random_range(RNG_TEST, 1, 4));
        jobs++;
      end
      $display("random: %0d jobs", jobs + 5);
    endtask

    static task automatic test_stalls();
      set_models(0, 100, 1, 4, 2, 100, 1);
      wr_low_min = 150;
      wr_low_max = 700;
      for (int j = 0; j < 6; j++) begin
        int unsigned rows;
        int columns;
        rows = random_range(RNG_TEST, 150, 900);
        columns = random_range(RNG_TEST, 2, 3);
        clear_keys();
        set_key_random(0, (j % 2 == 0) ? 32'h0303_0303 : sparse_mask(random_range(RNG_TEST, 4, 8)));
        set_key_random(1, 32'h0000_0003 << (8 * random_range(RNG_TEST, 0, 3)));
        set_key_random(2, 32'hFFFF_FFFF);
        run_job(rows, columns);
      end
      // short low stretches with the stream gapped as well
      wr_low_min = 20;
      wr_low_max = 300;
      set_models(20, 70, 0, 12, 2, 100, 1);
      for (int j = 0; j < 4; j++) begin
        clear_keys();
        set_key_random(0, 32'h0101_0303);
        set_key_random(1, 32'h0000_0103);
        set_key_random(2, 32'hFFFF_FFFF);
        run_job(random_range(RNG_TEST, 300, 1200), 3);
      end

      // descriptor port low for long stretches, so that a sorter group popped during a histogram pass can still
      // wait on desc_valid when the prefix sum ends and the scatter is issued
      set_models(0, 100, 1, 4, 1, 90, 1);
      desc_low_min = 140;
      desc_low_max = 320;
      for (int j = 0; j < 2; j++) begin
        clear_keys();
        set_key_random(0, sparse_mask(random_range(RNG_TEST, 5, 8)));
        set_key_random(1, 32'hFFFF_FFFF);
        run_job(random_range(RNG_TEST, 300, 700), 2);
      end
      desc_low_max = 0;
    endtask

    // rows of the table dealt to digit-0 buckets by bucket_size, in random order
    static function automatic int unsigned deal_buckets();
      int unsigned rows;
      int unsigned row;
      rows = 0;
      foreach (bucket_size[b])
        rows += bucket_size[b];
      bucket_of_row = new[rows];
      row = 0;
      foreach (bucket_size[b])
        for (int m = 0; m < bucket_size[b]; m++)
          bucket_of_row[row++] = b;
      for (int unsigned r = rows - 1; r > 0; r--) begin
        int unsigned other;
        int swap;
        other = random_range(RNG_KEYS, 0, r);
        swap = bucket_of_row[r];
        bucket_of_row[r] = bucket_of_row[other];
        bucket_of_row[other] = swap;
      end
      use_key_table(rows);
      return rows;
    endfunction

    // a table of 4,096 whose digit 0 puts 1,036 rows in bucket 0, popped first, and DEPTH rows in each other bucket,
    // so that its scatter leaves an open line in most lanes of most buckets. The rows of bucket 0 then skip two
    // scatters (style 0 on equal keys and one bucket, style 1 on one bucket twice) or are equal on the last column
    // and copied by a scatter of one bucket (style 2).
    static function automatic int unsigned build_skip_keys(int style);
      int unsigned rows;
      foreach (bucket_size[b])
        bucket_size[b] = (b == 0) ? 4096 - 255 * DEPTH : DEPTH;
      rows = deal_buckets();
      for (int unsigned r = 0; r < rows; r++) begin
        logic [31:0] noise;
        noise = mix(r, 32'h5C1F);
        key_table[r * 4] = {8'(bucket_of_row[r]), noise[23:0]};
        key_table[r * 4 + 1] = mix(r, 32'h2E1D);
        if (bucket_of_row[r] == 0)
          case (style)
            0: begin
              key_table[r * 4] = 32'h00A5_5A3C;
              key_table[r * 4 + 1] = {8'h6B, noise[23:0]};
            end
            1: key_table[r * 4] = {24'h00_7799, noise[7:0]};
            default: key_table[r * 4] = 32'h0042_4242;
          endcase
      end
      return rows;
    endfunction

    // the first histogram pass of the group in bucket 0 ends while the flush of the table's scatter into A goes on,
    // and its scatter is fetched only after that flush
    static task automatic check_skip_under_flush(input int style, input int unsigned child_rows);
      int child [$];
      int skipped;
      longint flush_end;
      foreach (radix_log[i])
        if (radix_log[i][27:0] == 0 && radix_log[i][55:28] == 28'(child_rows - 1))
          child.push_back(i);
      skipped = (style == 2) ? 0 : 2;
      if (child.size() != skipped + 2) begin
        fail($sformatf("skip case %0d: %0d radix fetches of the first child, expected %0d", style, child.size(),
                       skipped + 2));
        return;
      end
      for (int k = 0; k < skipped; k++)
        if (radix_log[child[k]] == radix_log[child[k + 1]])
          fail($sformatf("skip case %0d: fetch %h was repeated as a scatter", style, radix_log[child[k]]));
      if (radix_log[child[skipped]] != radix_log[child[skipped + 1]])
        fail($sformatf("skip case %0d: histogram %h was not followed by its scatter", style, radix_log[child[skipped]]));
      flush_end = last_write_cycle_of[1];
      if (radix_end_cycle.size() <= child[0]) begin
        fail($sformatf("skip case %0d: the first pass of the child has no last beat", style));
        return;
      end
      if (flush_end <= radix_end_cycle[child[0]])
        fail($sformatf("skip case %0d: the flush ended at cycle %0d, before the first pass of the child", style,
                       flush_end - job_start_cycle));
      if (radix_log_cycle[child[skipped + 1]] <= flush_end)
        fail($sformatf("skip case %0d: scatter fetched at cycle %0d, before the flush ended at %0d", style,
                       radix_log_cycle[child[skipped + 1]] - job_start_cycle, flush_end - job_start_cycle));
      $display("groups: skip case %0d, first child pass from cycle %0d to %0d, last flush write at %0d, scatter at %0d",
               style, radix_log_cycle[child[0]] - job_start_cycle, radix_end_cycle[child[0]] - job_start_cycle,
               flush_end - job_start_cycle, radix_log_cycle[child[skipped + 1]] - job_start_cycle);
    endtask

    static task automatic test_groups();
      int unsigned rows;
      // four consecutive groups of exactly 4,096 on digit 3, whose children are finished, so that each histogram pass
      // runs under the flush of the scatter before it. Digits 0 and 1 fall in one bucket and digit 2 makes the groups.
      rows = 16384;
      use_key_table(rows);
      for (int unsigned r = 0; r < rows; r++)
        key_table[r * 4] = {16'hC33C, 6'b0, 2'(r % 4), 8'(mix(r, 32'h7E57))};
      set_models(0, 100, 1, 2, 0, 100, 0);
      measure_passes = 1;
      run_job(rows, 1);
      measure_passes = 0;
      if (radix_log.size() != 12)
        fail($sformatf("consecutive groups: %0d radix fetches, expected 12", radix_log.size()));

      // the same on column 1, behind equal keys on column 0, with stalls
      for (int unsigned r = 0; r < rows; r++) begin
        key_table[r * 4 + 1] = key_table[r * 4];
        key_table[r * 4] = 32'h0BAD_F00D;
      end
      set_models(3, 100, 1, 6, 1, 85, 1);
      run_job(rows, 2);

      // a skipped scatter while the flush of a scatter of 4,096 is still going on
      for (int style = 0; style < 3; style++) begin
        if (style == 0)
          set_models(0, 100, 1, 2, 0, 100, 0);
        else
          set_models(0, 100, 1, 2, 1, 70, 1);
        rows = build_skip_keys(style);
        run_job(rows, (style == 0) ? 2 : 1);
        check_skip_under_flush(style, bucket_size[0]);
      end

      // periodic keys, key = row index mod 256
      clear_keys();
      set_key(0, 0, 1, 1, 256, 0);
      set_models(0, 100, 1, 2, 0, 100, 0);
      measure_passes = 1;
      run_job(8192, 1);
      measure_passes = 0;
      set_key_random(1, 32'hFFFF_FFFF);
      set_models(0, 100, 1, 2, 1, 90, 1);
      run_job(4096, 2);

      // keys already sorted, then reversed
      clear_keys();
      set_key(0, 0, 1, 1, 0, 0);
      set_models(0, 100, 1, 2, 0, 100, 0);
      measure_passes = 1;
      run_job(6000, 1);
      clear_keys();
      set_key(0, 32'd5999, 32'hFFFF_FFFF, 1, 0, 0);
      run_job(6000, 1);
      measure_passes = 0;
      $display("groups: %0d fetches of 4,096 or more at full rate, %0d bytes in %0d cycles", pass_count, pass_bytes,
               pass_cycles);

      // equal keys in an odd bucket with 65,537 of them in every lane, so that the last lane's region starts more than
      // 2^16 elements below the group's end
      clear_keys();
      set_key(0, 32'h8B5A_3C17, 0, 1, 0, 0);
      set_models(0, 100, 1, 2, 0, 100, 0);
      run_job(4 * 65537, 1);
    endtask

    // rows of the table whose top key byte is 0, the others uniform over 1 to 255, in random order, low bits random
    static function automatic void deal_top_bytes(int unsigned rows, int unsigned zeros);
      foreach (bucket_size[b])
        bucket_size[b] = (b == 0) ? zeros : 0;
      for (int unsigned r = zeros; r < rows; r++)
        bucket_size[random_range(RNG_KEYS, 1, 255)]++;
      void'(deal_buckets());
      for (int unsigned r = 0; r < rows; r++)
        key_table[r * 4] = {8'(bucket_of_row[r]), 24'(random32(RNG_KEYS))};
    endfunction

    // lane of each index in a pass over the table from index 0
    static function automatic void steer_table(int unsigned rows);
      logic [15:0] lfsr;
      int rotations [8] = '{1, 0, 0, 0, 2, 3, 3, 1};
      lane_of_row = new[rows];
      lfsr = 16'hACE1;
      for (int unsigned beat = 0; beat < (rows + 3) / 4; beat++) begin
        if (beat < 8 && lfsr[1:0] != 2'(rotations[beat]))
          fail($sformatf("steering model: rotation %0d of beat %0d, expected %0d", lfsr[1:0], beat, rotations[beat]));
        for (int e = 0; e < 4; e++)
          if (4 * beat + e < rows)
            lane_of_row[4 * beat + e] = (e + lfsr[1:0]) % 4;
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    endfunction

    // open lines that the table's scatter on digit 0 leaves, each as line * 16 + mask, in flush order
    static function automatic void table_open_lines(int unsigned rows);
      int counts [256][4];
      longint position;
      steer_table(rows);
      for (int b = 0; b < 256; b++)
        for (int l = 0; l < 4; l++)
          counts[b][l] = 0;
      for (int unsigned r = 0; r < rows; r++)
        counts[key_table[r * 4][31:24]][lane_of_row[r]]++;
      open_lines.delete();
      position = 0;
      for (int b = 0; b < 256; b++)
        for (int l = 0; l < 4; l++) begin
          longint finish;
          finish = position + counts[b][l];
          if (counts[b][l] != 0 && finish % 4 != 0) begin
            longint line;
            logic [3:0] mask;
            line = (finish - 1) / 4;
            mask = 0;
            for (longint s = (position / 4 == line) ? position % 4 : 0; s <= (finish - 1) % 4; s++)
              mask[s] = 1;
            open_lines.push_back(line * 16 + mask);
          end
          position = finish;
        end
    endfunction

    // One open line in every pointer word. In bucket 2w lane 3 holds 4n + 2 elements and in bucket 2w + 1 lane 0 does,
    // and every other count is a multiple of 4, so lane 3's last line of bucket 2w is the only open line of the word.
    // Bucket 0 has 512 more in each lane, so that its histogram covers the flush, and bucket 255 evens out lanes 1
    // and 2.
    static function automatic int unsigned build_sparse_flush_keys();
      int unsigned rows;
      int counts [256][4];
      int labels [4][$];
      int taken [4];
      rows = 7168;
      for (int b = 0; b < 256; b++)
        for (int l = 0; l < 4; l++)
          counts[b][l] = ((b % 2 == 0 && l == 3) || (b % 2 == 1 && l == 0)) ? 6 : 4;
      for (int l = 0; l < 4; l++)
        counts[0][l] += 512;
      counts[255][1] += 256;
      counts[255][2] += 256;
      use_key_table(rows);
      steer_table(rows);
      for (int l = 0; l < 4; l++) begin
        for (int b = 0; b < 256; b++)
          repeat (counts[b][l])
            labels[l].push_back(b);
        for (int k = labels[l].size() - 1; k > 0; k--) begin
          int other;
          int swap;
          other = random_range(RNG_KEYS, 0, k);
          swap = labels[l][k];
          labels[l][k] = labels[l][other];
          labels[l][other] = swap;
        end
        taken[l] = 0;
      end
      for (int unsigned r = 0; r < rows; r++) begin
        int l;
        l = lane_of_row[r];
        key_table[r * 4] = {8'(labels[l][taken[l]]), 24'(random32(RNG_KEYS))};
        taken[l]++;
      end
      for (int l = 0; l < 4; l++)
        if (taken[l] != labels[l].size())
          fail($sformatf("sparse flush keys: lane %0d took %0d rows for %0d labels", l, taken[l], labels[l].size()));
      bucket_size[0] = counts[0][0] + counts[0][1] + counts[0][2] + counts[0][3];
      return rows;
    endfunction

    // The table's two passes and the first child's histogram, which must be fetched in that order, then ABORT once
    // the child's scatter has been fetched.
    static task automatic first_child_passes(input int unsigned rows, input int unsigned child_rows, output bit ok);
      longint deadline;
      logic [63:0] child;
      set_models(0, 100, 0, 0, 0, 100, 0);
      configure_job(rows, 1);
      port_log = 1;
      issue_start();
      deadline = core_cycle + 4 * longint'(rows) + 40000;
      while (radix_log.size() < 4 && core_cycle < deadline)
        core_step();
      abort_now();
      finish_job(END_ABORTED);
      port_log = 0;
      child = {2'b0, 2'd1, 2'd1, 2'd0, 28'(child_rows - 1), 28'd0};
      ok = radix_log.size() >= 4 && radix_end_cycle.size() >= 3 && radix_log[0] == radix_log[1] &&
           radix_log[2] == child && radix_log[3] == child;
      if (!ok)
        fail($sformatf("%0d rows: %0d radix fetches, expected the table twice and then %h twice", rows, radix_log.size(),
                       child));
    endtask

    // the first pass's flush: exactly its open lines, after its full lines, one beat a cycle
    static task automatic flush_case(input string name, input int unsigned rows, input int unsigned child_rows);
      longint expected [$];
      longint seen [$];
      longint pass_end;
      longint scatter;
      longint first;
      longint last;
      longint previous;
      longint last_full;
      int gaps;
      int reported;
      bit ok;
      table_open_lines(rows);
      expected = open_lines;
      first_child_passes(rows, child_rows, ok);
      if (!ok)
        return;
      pass_end = radix_end_cycle[1];
      scatter = radix_log_cycle[3];
      first = -1;
      last = -1;
      last_full = -1;
      gaps = 0;
      foreach (write_log_cycle[i]) begin
        longint offset;
        offset = longint'(write_log_address[i]) - longint'(job_base[1]);
        if (write_log_cycle[i] <= pass_end || offset < 0 || offset >= 8 * longint'(rows))
          continue;
        if (write_log_mask[i][3]) begin
          last_full = write_log_cycle[i];
          continue;
        end
        if (first < 0)
          first = write_log_cycle[i];
        else if (write_log_cycle[i] > previous + 1)
          gaps++;
        previous = write_log_cycle[i];
        last = write_log_cycle[i];
        if (seen.size() > 0 && (offset >> 5) < (seen[$] >> 4))
          fail($sformatf("flush %s: line %0d after line %0d", name, offset >> 5, seen[$] >> 4));
        seen.push_back((offset >> 5) * 16 + write_log_mask[i]);
      end
      if (seen.size() == 0) begin
        fail($sformatf("flush %s: no flush beat, %0d open lines expected", name, expected.size()));
        return;
      end

      // the open lines themselves
      if (seen.size() != expected.size())
        fail($sformatf("flush %s: %0d flush beats for %0d open lines", name, seen.size(), expected.size()));
      seen.sort();
      expected.sort();
      reported = 0;
      for (int k = 0; k < seen.size() && k < expected.size() && reported < 4; k++)
        if (seen[k] != expected[k]) begin
          fail($sformatf("flush %s: beat to line %0d mask %b, expected line %0d mask %b", name, seen[k] >> 4,
                         seen[k][3:0], expected[k] >> 4, expected[k][3:0]));
          reported++;
        end
      if (last_full > first)
        fail($sformatf("flush %s: full line of the pass at cycle %0d, after the first flush beat at %0d", name,
                       last_full - job_start_cycle, first - job_start_cycle));
      if (last >= scatter)
        fail($sformatf("flush %s: last flush beat at cycle %0d, child's scatter fetched at %0d", name,
                       last - job_start_cycle, scatter - job_start_cycle));

      // one beat a cycle
      if (last - first + 1 != seen.size())
        fail($sformatf("flush %s: %0d beats took %0d cycles, %0d idle in %0d gaps", name, seen.size(),
                       last - first + 1, last - first + 1 - seen.size(), gaps));
      $display("flush rate %s: %0d open lines, %0d beats from cycle %0d to %0d (%0d cycles, %0d gaps), child histogram %0d to %0d",
               name, expected.size(), seen.size(), first - job_start_cycle, last - job_start_cycle, last - first + 1,
               gaps, radix_log_cycle[2] - job_start_cycle, radix_end_cycle[2] - job_start_cycle);
    endtask

    static task automatic test_flush_rate();
      int unsigned rows;
      deal_top_bytes(16384, 4200);
      flush_case("4,200 of 16,384 in bucket 0", 16384, 4200);
      rows = build_sparse_flush_keys();
      flush_case("one open line a word", rows, bucket_size[0]);
      if (open_lines.size() != 128)
        fail($sformatf("flush one open line a word: the keys leave %0d open lines, not 128", open_lines.size()));
      random_keys(1, 2000);
      run_job(2000, 1);
    endtask

    // The child's scatter descriptor comes by the later of its histogram end plus the prefix sum and the end of the
    // previous pass's flush, plus the issue allowance. The flush ends with the last write of the table's pass, into A.
    static task automatic check_scatter_issue(input string name, input int unsigned rows, output longint histogram_end,
                                               output longint flush_end);
      longint scatter;
      longint scatter_end;
      longint bound;
      histogram_end = radix_end_cycle[2];
      scatter = radix_log_cycle[3];
      scatter_end = (radix_end_cycle.size() > 3) ? radix_end_cycle[3] : core_cycle;
      flush_end = -1;
      foreach (write_log_cycle[i]) begin
        longint offset;
        offset = longint'(write_log_address[i]) - longint'(job_base[1]);
        if (offset < 0 || offset >= 8 * longint'(rows))
          continue;
        if (write_log_cycle[i] < scatter && write_log_cycle[i] > flush_end)
          flush_end = write_log_cycle[i];
        if (write_log_cycle[i] >= scatter && write_log_cycle[i] <= scatter_end)
          fail($sformatf("scatter issue %s: write to buffer A at cycle %0d, after the child's scatter descriptor at %0d",
                         name, write_log_cycle[i] - job_start_cycle, scatter - job_start_cycle));
      end
      bound = ((histogram_end + 128 > flush_end) ? histogram_end + 128 : flush_end) + ISSUE_ALLOWANCE;
      if (scatter > bound)
        fail($sformatf("scatter issue %s: child's scatter descriptor at cycle %0d, %0d after its histogram end at %0d and %0d after the flush end at %0d, bound %0d",
                       name, scatter - job_start_cycle, scatter - histogram_end, histogram_end - job_start_cycle,
                       scatter - flush_end, flush_end - job_start_cycle, bound - job_start_cycle));
      $display("scatter issue %s: histogram end %0d, flush end %0d, scatter descriptor %0d, %0d after the later of %0d and %0d",
               name, histogram_end - job_start_cycle, flush_end - job_start_cycle, scatter - job_start_cycle,
               scatter - bound + ISSUE_ALLOWANCE, histogram_end + 128 - job_start_cycle, flush_end - job_start_cycle);
    endtask

    static task automatic overlap_case(input int unsigned rows, input int unsigned zeros);
      longint histogram_end;
      longint flush_end;
      bit ok;
      deal_top_bytes(rows, zeros);
      first_child_passes(rows, zeros, ok);
      if (ok)
        check_scatter_issue($sformatf("%0d of %0d in bucket 0", zeros, rows), rows, histogram_end, flush_end);
    endtask

    // A child of 1,024 rows in bucket 0 and DEPTH rows in every other bucket, which go to the sorters. The child's
    // prefix sum ends long before the table's flush, so its own children are pushed while that flush goes on. Its
    // lowest child, the grandchild, has 5 rows and is on top of the stack from then, and must wait for the child's
    // scatter and flush.
    static task automatic grandchild_case();
      int unsigned rows;
      int unsigned child_rows;
      int placed;
      longint histogram_end;
      longint flush_end;
      longint grandchild_fetch;
      longint grandchild_written;
      longint child_flush_end;
      int early;
      bit ok;
      foreach (bucket_size[b])
        bucket_size[b] = (b == 0) ? 1024 : DEPTH;
      child_rows = bucket_size[0];
      rows = deal_buckets();
      placed = 0;
      for (int unsigned r = 0; r < rows; r++) begin
        logic [31:0] noise;
        noise = random32(RNG_KEYS);
        if (bucket_of_row[r] != 0)
          key_table[r * 4] = {8'(bucket_of_row[r]), noise[23:0]};
        else begin
          key_table[r * 4] = {8'h00, (placed < 5) ? 8'h00 : 8'(random_range(RNG_KEYS, 1, 255)), noise[15:0]};
          placed++;
        end
      end
      set_models(0, 100, 0, 0, 0, 100, 0);
      configure_job(rows, 1);
      port_log = 1;
      issue_start();
      finish_job(END_SORTED);
      port_log = 0;
      if (radix_log.size() < 4 || radix_end_cycle.size() < 4 ||
          radix_log[2] != {2'b0, 2'd1, 2'd1, 2'd0, 28'(child_rows - 1), 28'd0} || radix_log[3] != radix_log[2]) begin
        fail($sformatf("grandchild case: %0d radix fetches, the third and fourth not the child of %0d rows",
                       radix_log.size(), child_rows));
        return;
      end
      check_scatter_issue("grandchild case", rows, histogram_end, flush_end);
      if (histogram_end + 128 + ISSUE_ALLOWANCE >= flush_end)
        fail($sformatf("grandchild case: child's prefix sum ends at cycle %0d, not under the flush that ends at %0d",
                       histogram_end + 128 - job_start_cycle, flush_end - job_start_cycle));

      // every fetch of B inside the child's range after every write of the child's pass into its lines
      grandchild_fetch = -1;
      grandchild_written = -1;
      child_flush_end = -1;
      early = 0;
      foreach (fetch_log[f]) begin
        longint start;
        longint count;
        start = fetch_log[f][27:0];
        count = longint'(fetch_log[f][55:28]) + 1;
        if (fetch_log[f][61:60] != 2 || start + count > child_rows)
          continue;
        if (grandchild_fetch < 0) begin
          if (start != 0 || count != 5)
            fail($sformatf("grandchild case: first fetch of the child's range in B is %h, expected 5 rows from 0",
                           fetch_log[f]));
          grandchild_fetch = fetch_log_cycle[f];
        end
        foreach (write_log_cycle[i]) begin
          longint offset;
          longint line;
          offset = longint'(write_log_address[i]) - longint'(job_base[2]);
          line = offset >> 5;
          if (offset < 0 || 4 * line >= child_rows)
            continue;
          if (start == 0 && !write_log_mask[i][3] && write_log_cycle[i] > child_flush_end)
            child_flush_end = write_log_cycle[i];
          if (line < start / 4 || line > (start + count - 1) / 4)
            continue;
          if (start == 0 && write_log_cycle[i] > grandchild_written)
            grandchild_written = write_log_cycle[i];
          if (write_log_cycle[i] >= fetch_log_cycle[f]) begin
            if (early < 4)
              fail($sformatf("grandchild case: fetch %h at cycle %0d, write of line %0d of B at %0d", fetch_log[f],
                             fetch_log_cycle[f] - job_start_cycle, line, write_log_cycle[i] - job_start_cycle));
            early++;
          end
        end
      end
      if (early > 4)
        fail($sformatf("grandchild case: %0d more writes after the fetch of their lines", early - 4));
      if (grandchild_fetch < 0)
        fail("grandchild case: no fetch of the grandchild");
      $display("prefix overlap grandchild case: child scatter %0d, grandchild lines last written %0d, grandchild fetched %0d, child's flush ended %0d",
               radix_log_cycle[3] - job_start_cycle, grandchild_written - job_start_cycle,
               grandchild_fetch - job_start_cycle, child_flush_end - job_start_cycle);
    endtask

    static task automatic test_prefix_overlap();
      overlap_case(14864, 2576);
      overlap_case(14864, 6000);
      grandchild_case();
    endtask

    // chain keys: a group at level L splits on digit L into 255 side groups of DEPTH + 1 rows and one group of the
    // next level in bucket 0, whose child is popped first. Side groups above DEPTH wait for the single radix path,
    // which the chain keeps busy, so no sorter drains them. After four levels 1,020 groups wait under the fifth,
    // whose 256 pushes find the 1,024 entries full.
    static function automatic int unsigned build_chain_keys(int levels);
      int unsigned rows;
      int unsigned row;
      logic [39:0] key;
      rows = 256 * 2 + (levels - 1) * 255 * (DEPTH + 1);
      use_key_table(rows);
      row = 0;
      for (int level = 0; level < levels; level++)
        for (int bucket = (level < levels - 1) ? 1 : 0; bucket < 256; bucket++)
          for (int m = 0; m < ((level == levels - 1) ? 2 : DEPTH + 1); m++) begin
            key = 0;
            key[39 - 8 * level -: 8] = 8'(bucket);
            if (level + 1 <= 4)
              key[31 - 8 * level -: 8] = 8'(m);
            if (level + 2 <= 4)
              key[23 - 8 * level -: 8] = 8'(mix(row, 32'h77));
            key_table[row * 4] = key[39:8];
            key_table[row * 4 + 1] = {key[7:0], 24'(mix(row, 32'h51DE))};
            row++;
          end
      if (row != rows)
        fail($sformatf("chain keys: %0d rows built, %0d planned", row, rows));
      return rows;
    endfunction

    static task automatic test_overflow();
      int unsigned rows;
      set_models(0, 100, 1, 2, 1, 90, 1);
      rows = build_chain_keys(5);
      $display("overflow: %0d rows", rows);
      run_job(rows, 2, END_OVERFLOW);
      run_random_job(3000, 2);
      set_models(10, 80, 0, 10, 2, 100, 1);
      wr_low_min = 50;
      wr_low_max = 400;
      rows = build_chain_keys(5);
      run_job(rows, 2, END_OVERFLOW);
      set_models(0, 100, 1, 2, 1, 90, 1);
      run_random_job(1500, 3);
    endtask

    static task automatic test_abort();
      longint deadline;
      longint clean_cycles;

      // in the histogram pass
      set_models(0, 100, 1, 2, 1, 90, 1);
      clear_keys();
      configure_job(20000, 1);
      issue_start();
      deadline = core_cycle + 100000;
      while (beats_total < 1500 && core_cycle < deadline)
        core_step();
      if (radix_fetches_done != 0 || fetch_total != 1)
        fail("abort in the histogram: the first pass is already over");
      abort_now();
      finish_job(END_ABORTED);
      run_random_job(3000, 2);

      // in the scatter pass with spilled beats
      set_models(0, 100, 1, 2, 0, 100, 0);
      clear_keys();
      configure_job(20000, 1);
      issue_start();
      deadline = core_cycle + 100000;
      while (radix_fetches_done < 1 && core_cycle < deadline)
        core_step();
      wr_ready_hold = 1;
      deadline = core_cycle + 100000;
      while (!(beats_total >= 5000 + 1000 && write_stall_run >= 300) && core_cycle < deadline)
        core_step();
      if (write_stall_run < 300)
        fail($sformatf("abort in the scatter: writes are not stalled after %0d beats", beats_total));
      abort_now();
      core_step(random_range(RNG_TEST, 1, 20));
      wr_ready_hold = 0;
      finish_job(END_ABORTED);
      run_random_job(3000, 2);

      // during the flush that follows a scatter, under the next histogram
      set_models(0, 100, 1, 2, 1, 50, 1);
      clear_keys();
      set_key_random(0, 32'h07FF_FFFF);
      configure_job(20000, 1);
      issue_start();
      deadline = core_cycle + 200000;
      while (!(radix_fetches_done >= 2 && fetch_total >= 3 && core_cycle - last_write_cycle < 3) && core_cycle < deadline)
        core_step();
      if (!(radix_fetches_done >= 2 && fetch_total >= 3))
        fail("abort in the flush: the next histogram did not start");
      abort_now();
      finish_job(END_ABORTED);
      run_random_job(2500, 1);

      // during the walk after a scatter, and during the count clear after a pass with one bucket
      set_models(0, 100, 1, 2, 0, 100, 0);
      for (int offset = 0; offset < 150; offset += 30) begin
        clear_keys();
        if (offset % 60 == 30)
          set_key(0, random32(RNG_KEYS) & 32'hFF00_0000, 0, 1, 0, 32'h00FF_FFFF);
        configure_job(1500, 1);
        issue_start();
        deadline = core_cycle + 100000;
        while (radix_fetches_done < ((offset % 60 == 30) ? 1 : 2) && core_cycle < deadline)
          core_step();
        core_step(offset % 60 == 30 ? offset / 2 : offset);
        abort_now();
        finish_job(END_ABORTED);
        run_random_job(600, 2);
      end

      // one job before and after an abort in the walk, with fixed port timing
      // The job's open lines all lie in the last pointer word, so a record left over from the
      // aborted walk would add a flush read ahead of them and move the end.
      set_models(0, 100, 1, 1, 0, 100, 0);
      clear_keys();
      set_key(0, 32'hFE00_0000, 32'h0100_0000, 8, 0, 0);
      run_job(16, 1);
      clean_cycles = last_job_cycles;
      clear_keys();
      configure_job(1500, 1);
      issue_start();
      deadline = core_cycle + 100000;
      while (radix_fetches_done < 2 && core_cycle < deadline)
        core_step();
      core_step(40);
      abort_now();
      finish_job(END_ABORTED);
      clear_keys();
      set_key(0, 32'hFE00_0000, 32'h0100_0000, 8, 0, 0);
      run_job(16, 1);
      if (last_job_cycles != clean_cycles)
        fail($sformatf("job of 16 rows after an abort in the walk took %0d cycles, %0d before it", last_job_cycles,
                       clean_cycles));

      // with sorters busy
      set_models(0, 100, 1, 2, 2, 100, 1);
      wr_low_min = 30;
      wr_low_max = 200;
      clear_keys();
      configure_job(3000, 1);
      issue_start();
      deadline = core_cycle + 200000;
      while (!(sorter_fetches >= 8 && wr_valid && !wr_ready) && core_cycle < deadline)
        core_step();
      if (sorter_fetches < 8)
        fail($sformatf("abort with sorters busy: %0d sorter groups fetched, %0d fetches, %0d writes", sorter_fetches,
                       fetch_total, write_total));
      abort_now();
      finish_job(END_ABORTED);
      set_models(10, 80, 0, 8, 1, 70, 1);
      run_random_job(2000, 3);

      // START and ABORT together act as ABORT while busy and as START while idle
      set_models(0, 100, 1, 2, 1, 80, 1);
      random_keys(2, 4000);
      configure_job(4000, 2);
      issue_start();
      core_step(300);
      abort_now(32'h3);
      finish_job(END_ABORTED);
      random_keys(2, 500);
      configure_job(500, 2);
      issue_start(32'h3);
      finish_job(END_SORTED);
    endtask

    // core or control reset in the middle of a job, with a read or write presented as the reset ends
    static task automatic reset_in_job(input bit core, input bit control, input int unsigned rows);
      logic [31:0] value;
      logic [31:0] status;
      bit completed;
      random_keys(2, rows);
      configure_job(rows, 2);
      reg_write(REG_IRQ, 1);
      issue_start();
      while (write_total < 50 && core_cycle < job_start_cycle + 100000)
        core_step();
      core_step(random_range(RNG_TEST, 0, 40));
      fork
        if (core && !control)
          pulse_reset(1, 0, 16);
        else if (control && !core)
          pulse_control_reset(8);
        else
          pulse_reset(1, 1, 16);
        begin
          bit random_timing;
          longint presented;
          @(negedge (core ? rst_core_n : rst_cfg_n));
          @(posedge (core ? rst_core_n : rst_cfg_n));
          random_timing = axil_random;
          axil_random = 0;
          presented = cfg_cycle;
          if (control)
            axil_write_raw(REG_IRQ, 32'h1, 4'hF, completed);
          else
            axil_read_raw(REG_ROWS, value, completed);
          axil_random = random_timing;
          if (!completed)
            fail("request presented in the first cycle after reset was not taken");
          else if ((control ? write_accept_cfg_cycle : read_accept_cfg_cycle) > presented + 5)
            fail($sformatf("request presented in the first cycle after reset taken %0d cycles later",
                           (control ? write_accept_cfg_cycle : read_accept_cfg_cycle) - presented));
          if (!control && value != shadow_rows)
            fail($sformatf("ROWS reads %h just after a core reset, expected %h", value, shadow_rows));
        end
      join
      cfg_step(2);
      if (core) begin
        job_armed = 0;
        check_reset_values(core && control ? "after both resets" : "after a core reset", control);
        core_step(100);
        random_models();
        run_random_job(random_range(RNG_TEST, 100, 3000), random_range(RNG_TEST, 1, 4));
      end else begin
        check_control_registers("after a control reset");
        reg_check(REG_ROWS, shadow_rows, "after a control reset");
        wait_job_end(400000, 0, status);
        check_job_end(status, END_SORTED);
      end
    endtask

    // a control reset must not turn the command toggles it clears into commands
    static task automatic control_reset_parity(input int parity);
      logic [31:0] status;
      random_keys(1, 200);
      run_job(200, 1);
      reg_read(REG_STATUS, status);
      if ((start_commands % 2) != parity) begin
        configure_job(0, 1);
        issue_start();
        finish_job(END_SORTED);
      end
      if ((abort_commands % 2) != parity)
        reg_write(REG_CTRL, 32'h2);
      if ((clear_commands % 2) != parity)
        reg_write(REG_IRQ, {30'b0, 1'b1, shadow_enable});
      if ((clear_commands % 2) != parity)
        reg_write(REG_IRQ, {30'b0, 1'b1, shadow_enable});
      reg_read(REG_STATUS, status);
      pulse_control_reset(8);
      cfg_step(4);
      core_step(200);
      reg_check(REG_STATUS, status, "STATUS after an idle control reset");
      check_control_registers("after an idle control reset");

      // and a running job is neither aborted nor restarted
      if ((abort_commands % 2) != parity)
        reg_write(REG_CTRL, 32'h2);
      random_keys(2, 2000);
      configure_job(2000, 2);
      issue_start();
      core_step(random_range(RNG_TEST, 50, 600));
      pulse_control_reset(8);
      wait_job_end(400000, 0, status);
      check_job_end(status, END_SORTED);
    endtask

    static task automatic test_reset();
      check_reset_values("after reset", 1);
      set_models(10, 80, 1, 6, 1, 70, 1);
      reset_in_job(1, 0, 3000);
      reset_in_job(0, 1, 3000);
      reset_in_job(1, 1, 3000);
      set_models(0, 100, 1, 2, 2, 100, 0);
      wr_low_min = 40;
      wr_low_max = 300;
      reset_in_job(1, 0, 2000);
      reset_in_job(0, 1, 2000);
      reset_in_job(1, 1, 2000);
      control_reset_parity(1);
      control_reset_parity(0);

      // a core reset alone after an odd number of STARTs, with the port idle and no interrupt pending
      if (start_commands % 2 == 0) begin
        configure_job(0, 1);
        issue_start();
        finish_job(END_SORTED);
      end
      reg_write(REG_IRQ, 32'h2);
      cfg_step(4);
      pulse_reset(1, 0, 16);
      cfg_step(2);
      core_step(300);
      check_reset_values("after a core reset with the port idle", 0);
      random_keys(2, 300);
      run_job(300, 2);

      // resets at random moments of random jobs
      for (int r = 0; r < 6; r++) begin
        int kind;
        logic [31:0] status;
        random_models();
        random_keys(random_range(RNG_TEST, 1, 3), 3000);
        configure_job(random_range(RNG_TEST, 20, 3000), random_range(RNG_TEST, 1, 3));
        reg_write(REG_IRQ, random_range(RNG_TEST, 0, 1));
        issue_start();
        core_step(random_range(RNG_TEST, 1, 3000));
        kind = random_range(RNG_TEST, 0, 2);
        if (kind == 0)
          pulse_reset(1, 0, random_range(RNG_TEST, 16, 40));
        else if (kind == 1)
          pulse_control_reset(random_range(RNG_TEST, 8, 20));
        else
          pulse_reset(1, 1, random_range(RNG_TEST, 16, 40));
        cfg_step(2);
        if (kind == 1) begin
          wait_job_end(400000, 0, status);
          check_job_end(status, END_SORTED);
        end else begin
          job_armed = 0;
          check_reset_values("after a reset in a random job", kind == 2);
        end
      end
      random_models();
      run_random_job(1000, 2);
    endtask

    // reset falling a given number of clk_core cycles after a write or read of the sweep is presented
    static task automatic sweep_reset_fall(input bit core, input bit control, input int offset, output longint fall_cycle,
                                    output longint rise_cycle);
      core_step(offset);
      #(period_ns * 0.25);
      fall_cycle = core_cycle;
      if (core)
        master_rst_core_n = 0;
        -> drive_inputs;
      if (control)
        master_rst_cfg_n = 0;
        -> drive_inputs;
      begin
        int sweep_edges;
        sweep_edges = 16;
        void'($value$plusargs("sweep_edges=%d", sweep_edges));
        repeat (sweep_edges) @(posedge clk_core);
      end
      #(period_ns * 0.3);
      rise_cycle = core_cycle;
      master_rst_core_n = 1;
      master_rst_cfg_n = 1;
      -> drive_inputs;
    endtask

    static task automatic test_reset_sweep();
      logic [31:0] status;
      logic [31:0] value;
      bit completed;
      longint fall_cycle;
      longint rise_cycle;
      set_models(0, 100, 1, 1, 0, 100, 0);
      reg_write(REG_IRQ, 1);

      // core reset swept over a START write. Negative offsets present the write in the last ten cycles of the reset
      // and the first two after it, where it must wait for the port and then start a job.
      for (int offset = -12; offset < 26; offset++) begin
        random_keys(1, 80);
        configure_job(80, 1);
        arm_job();
        write_accept_core_cycle = -1;
        write_response_core_cycle = -1;
        fork
          begin
            core_step(6 - ((offset < 0) ? offset : 0));
            axil_write_raw(REG_CTRL, 32'h1, 4'hF, completed);
            job_start_cycle = write_accept_core_cycle;
          end
          sweep_reset_fall(1, 0, (offset < 0) ? 0 : offset, fall_cycle, rise_cycle);
        join
        if (!completed)
          fail($sformatf("START write lost with a core reset %0d cycles into it", offset - 6));
        cfg_step(2);
        reg_read(REG_STATUS, status);
        if (write_response_core_cycle >= 0 && write_response_core_cycle < fall_cycle) begin
          if (status != 0)
            fail($sformatf("STATUS %h after a core reset that followed the START response", status));
          job_armed = 0;
        end else if (write_accept_core_cycle > rise_cycle) begin
          if (!status[0] && status[3:1] != END_SORTED)
            fail($sformatf("START accepted after a core reset did not start a job, STATUS %h", status));
          finish_from_status(status, END_SORTED);
        end else if (status[0] || status[3:1] == END_SORTED) begin
          finish_from_status(status, END_SORTED);
        end else begin
          if (status != 0)
            fail($sformatf("STATUS %h after a core reset during a START", status));
          job_armed = 0;
        end
        core_step(20);
      end

      // core reset swept over a STATUS read during a job
      for (int offset = 0; offset < 20; offset++) begin
        random_keys(1, 3000);
        configure_job(3000, 1);
        issue_start();
        core_step(60);
        fork
          begin
            core_step(6);
            axil_read_raw(REG_STATUS, value, completed);
          end
          sweep_reset_fall(1, 0, offset, fall_cycle, rise_cycle);
        join
        if (!completed)
          fail($sformatf("STATUS read lost with a core reset %0d cycles into it", offset - 6));
        else if (value != 32'h1 && value != 32'h0)
          fail($sformatf("STATUS read across a core reset returned %h", value));
        job_armed = 0;
        cfg_step(2);
        reg_check(REG_STATUS, 0, "STATUS after a core reset");
        core_step(20);
      end

      // control reset swept over a START write
      for (int offset = 0; offset < 26; offset++) begin
        random_keys(1, 80);
        configure_job(80, 1);
        arm_job();
        write_accept_core_cycle = -1;
        write_response_core_cycle = -1;
        fork
          begin
            core_step(6);
            axil_write_raw(REG_CTRL, 32'h1, 4'hF, completed);
            job_start_cycle = write_accept_core_cycle;
          end
          sweep_reset_fall(0, 1, offset, fall_cycle, rise_cycle);
        join
        cfg_step(2);
        core_step(300);
        reg_read(REG_STATUS, status);
        if (status[0])
          wait_job_end(100000, 0, status);
        if (fetch_total != 0 || (completed && write_response_core_cycle < fall_cycle)) begin
          if (completed && write_response_core_cycle < fall_cycle && fetch_total == 0)
            fail("START whose response was returned before a control reset did not start a job");
          job_start_cycle = (write_accept_core_cycle >= 0) ? write_accept_core_cycle : job_start_cycle;
          check_job_end(status, END_SORTED);
        end else
          job_armed = 0;
        reg_write(REG_IRQ, 1);
      end

      // both resets swept over a STATUS read and a START write together
      for (int offset = 0; offset < 16; offset++) begin
        random_keys(1, 80);
        configure_job(80, 1);
        arm_job();
        fork
          begin
            core_step(6);
            axil_write_raw(REG_CTRL, 32'h1, 4'hF, completed);
          end
          begin
            core_step(6);
            axil_read_raw(REG_STATUS, value, completed);
          end
          sweep_reset_fall(1, 1, offset, fall_cycle, rise_cycle);
        join
        cfg_step(2);
        job_armed = 0;
        reg_read(REG_STATUS, status);
        if (status != 0) begin
          job_armed = 1;
          finish_from_status(status, END_SORTED);
        end
        reg_write(REG_IRQ, 1);
      end
      random_models();
      run_random_job(2000, 2);
    endtask

    // A write and a read of one register, presented together and held until their readies, with rst_core_n alone
    // falling offset clk_core cycles after the clk_cfg edge that presents them. A negative offset falls before it.
    static task automatic race_pair(input logic [11:0] address, input int offset, output bit failed, output bit delayed);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] data;
      int writes;
      int reads;
      int responses;
      int answers;
      int quiet;
      longint write_cycle;
      longint read_cycle;
      longint response_cycle;
      longint answer_cycle;
      longint fall_cycle;
      longint rise_cycle;
      longint presented;
      string what;

      // a fresh old value, then a different new one
      reg_write(address, random32(RNG_TEST));
      old_value = shadow_read(address);
      do begin
        value = random32(RNG_TEST);
        shadow_write(address, value, 4'hF);
        new_value = shadow_read(address);
        shadow_write(address, old_value, 4'hF);
      end while (new_value == old_value);
      cfg_step(2);

      writes = 0;
      reads = 0;
      responses = 0;
      answers = 0;
      write_cycle = -1;
      read_cycle = -1;
      response_cycle = -1;
      answer_cycle = -1;
      data = 0;
      fork
        sweep_reset_fall(1, 0, 10 + offset, fall_cycle, rise_cycle);
        begin
          core_step(10);
          master_awaddr = address;
          master_wdata = value;
          master_wstrb = 4'hF;
          master_araddr = address;
          master_awvalid = 1;
          master_wvalid = 1;
          master_arvalid = 1;
          master_bready = 1;
          master_rready = 1;
          -> drive_inputs;
          presented = cfg_cycle;

          // every handshake on the four channels, until 12 quiet cycles after both responses
          quiet = 0;
          for (int c = 0; c < 200 && quiet < 12; c++) begin
            @(posedge clk_cfg);
            if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
              writes++;
              write_cycle = cfg_cycle;
            end
            if (s_axil_arvalid && s_axil_arready) begin
              reads++;
              read_cycle = cfg_cycle;
            end
            if (s_axil_bvalid && s_axil_bready) begin
              responses++;
              response_cycle = cfg_cycle;
            end
            if (s_axil_rvalid && s_axil_rready) begin
              answers++;
              answer_cycle = cfg_cycle;
              data = s_axil_rdata;
            end
            #(drive_delay);
            master_awvalid = master_awvalid && writes == 0;
            master_wvalid = master_wvalid && writes == 0;
            master_arvalid = master_arvalid && reads == 0;
            -> drive_inputs;
            if (responses > 0 && answers > 0 && rst_core_n)
              quiet++;
          end
          master_awvalid = 0;
          master_wvalid = 0;
          master_arvalid = 0;
          master_bready = 0;
          master_rready = 0;
          -> drive_inputs;
        end
      join
      if (writes > 0)
        shadow_write(address, value, 4'hF);

      what = $sformatf("reset race on %h, rst_core_n falling %0d clk_core cycles after the pair", address, offset);
      failed = 0;
      if (writes != 1 || reads != 1 || responses != 1 || answers != 1) begin
        fail($sformatf("%s: %0d write, %0d read, %0d write response and %0d read data handshakes, expected one each",
                       what, writes, reads, responses, answers));
        failed = 1;
      end
      if (response_cycle <= write_cycle || answer_cycle <= read_cycle) begin
        fail($sformatf("%s: write response %0d clk_cfg cycles after presentation for the write at %0d, read data at %0d for the read at %0d",
                       what, response_cycle - presented, write_cycle - presented, answer_cycle - presented,
                       read_cycle - presented));
        failed = 1;
      end
      if (answers > 0 && reads > 0 && writes > 0) begin
        logic [31:0] expected;
        expected = (read_cycle <= write_cycle) ? old_value : new_value;
        if (data != expected) begin
          fail($sformatf("%s: read accepted %0d clk_cfg cycles after presentation, write at %0d, rdata %h, expected %h (before %h, after %h)%s",
                         what, read_cycle - presented, write_cycle - presented, data, expected, old_value, new_value,
                         (data == new_value) ? ", so the register took the write before its handshake" : ""));
          failed = 1;
        end
      end
      delayed = write_cycle > presented + 3 || read_cycle > presented + 3;
      reg_check(address, new_value, what);
    endtask

    // reset falls from 8 cycles before the pair to 12 after, on ROWS and A_BASE_LO
    static task automatic test_reset_race();
      int failures;
      int pairs;
      int delays;
      bit failed;
      bit delayed;
      set_models(0, 100, 1, 1, 0, 100, 0);
      axil_random = 0;
      failures = 0;
      pairs = 0;
      delays = 0;
      foreach (REGISTER_OFFSETS[i])
        if (REGISTER_OFFSETS[i] == REG_A_BASE_LO || REGISTER_OFFSETS[i] == REG_ROWS)
          for (int offset = -8; offset <= 12; offset++) begin
            race_pair(REGISTER_OFFSETS[i], offset, failed, delayed);
            failures += failed;
            delays += delayed;
            pairs++;
            cfg_step(4);
          end
      check_control_registers("after the reset race");
      $display("reset race: %0d pairs, %0d taken after the port reopened, %0d failing", pairs, delays, failures);
      random_keys(2, 500);
      run_job(500, 2);
    endtask

    // both clock muxes switch while clk_core, clk_cfg and scan_clk are low, so that no edge is cut short
    static task automatic switch_scan_mode(input bit mode);
      @(negedge clk_cfg);
      @(negedge clk_core);
      master_scan_mode = mode;
      -> drive_inputs;
    endtask

    // one AXI4-Lite write in capture (scan_mode 1, scan_en 0), first for stopped_cycles clk_cfg cycles with scan_clk
    // stopped, when nothing may move, then with scan_clk running, which alone clocks the control registers and is left
    // running
    static task automatic scan_clock_write(input logic [11:0] address, input logic [31:0] data, input int stopped_cycles);
      bit accepted;
      bit responded;
      master_awaddr = address;
      master_wdata = data;
      master_wstrb = 4'hF;
      master_awvalid = 1;
      master_wvalid = 1;
      master_bready = 1;
      -> drive_inputs;
      for (int c = 0; c < stopped_cycles; c++) begin
        cfg_step();
        if (s_axil_awready || s_axil_wready || s_axil_bvalid)
          fail($sformatf("AXI4-Lite write handshake in scan capture with scan_clk stopped (awready %b wready %b bvalid %b)",
                         s_axil_awready, s_axil_wready, s_axil_bvalid));
      end

      master_scan_clock_on = 1;
      -> drive_inputs;
      accepted = 0;
      responded = 0;
      for (int c = 0; c < 12 && !responded; c++) begin
        @(negedge scan_clk);
        if (!accepted && s_axil_awready && s_axil_wready) begin
          accepted = 1;
          shadow_write(address, data, 4'hF);
          @(posedge scan_clk);
          #1;
          master_awvalid = 0;
          master_wvalid = 0;
          -> drive_inputs;
        end else if (accepted && s_axil_bvalid) begin
          responded = 1;
          @(posedge scan_clk);
          #1;
        end
      end
      master_awvalid = 0;
      master_wvalid = 0;
      master_bready = 0;
      -> drive_inputs;
      if (!responded)
        fail($sformatf("write of %h to %h in scan capture: accepted %b, no response in 12 scan_clk cycles", data, address,
                       accepted));
    endtask

    // scan_clk stopped and back in func mode, with the transfer counts of before capture
    static task automatic leave_scan_capture(input int saved_writes, input int saved_reads);
      master_scan_clock_on = 0;
      -> drive_inputs;
      #10;
      switch_scan_mode(0);
      cfg_step(2);
      writes_in_flight = saved_writes;
      reads_in_flight = saved_reads;
      scan_active = 0;
    endtask

    static task automatic scan_capture_write(input logic [11:0] address, input logic [31:0] data);
      int saved_writes;
      int saved_reads;
      saved_writes = writes_in_flight;
      saved_reads = reads_in_flight;
      scan_active = 1;
      switch_scan_mode(1);
      scan_clock_write(address, data, 8);
      leave_scan_capture(saved_writes, saved_reads);
    endtask

    // The synchronized resets are inactive while scan_mode is 1, so a START written in capture with the reset pins low
    // starts a job on scan_clk. The job is one sorter group, whose descriptor waits with desc_ready held low by the
    // reader's own reset. The pins stay low after capture, so the job ends in a normal reset.
    static task automatic scan_capture_start_in_reset(input bit control);
      int saved_writes;
      int saved_reads;
      int cycles;
      logic [63:0] expected;
      string pins;
      configure_job(DEPTH, 1);
      expected = 64'(DEPTH - 1) << 28;
      pins = control ? "rst_core_n and rst_cfg_n" : "rst_core_n";
      saved_writes = writes_in_flight;
      saved_reads = reads_in_flight;
      scan_active = 1;
      switch_scan_mode(1);
      master_rst_core_n = 0;
      master_rst_cfg_n = !control;
      master_scan_clock_on = 1;
      -> drive_inputs;

      // the write follows four scan_clk edges, so both synchronizer stages hold the low pins
      repeat (4) @(negedge scan_clk);
      scan_clock_write(REG_CTRL, 32'h1, 0);

      // the group is pushed at the response edge, settles on the stack at the next and is issued at the one after,
      // so the descriptor is due two edges after the response
      cycles = 0;
      while (!desc_valid && cycles < 8) begin
        @(posedge scan_clk);
        #1;
        cycles++;
      end
      if (!desc_valid || desc_data !== expected)
        fail({$sformatf("START in scan capture with %s low: desc_valid %b desc_data %h after %0d scan_clk cycles, ", pins,
                        desc_valid, desc_data, cycles),
              $sformatf("expected descriptor %h within 8 of the write response", expected)});

      leave_scan_capture(saved_writes, saved_reads);
      core_step(16);
      master_rst_core_n = 1;
      master_rst_cfg_n = 1;
      -> drive_inputs;
      cfg_step(4);
      check_reset_values($sformatf("after a START in scan capture with %s low", pins), control);
    endtask

    // a running job's CYCLES stands still in capture while scan_clk is stopped and clk_core runs
    static task automatic scan_capture_freeze(input int cycles);
      logic [31:0] start_value;
      logic [31:0] end_value;
      longint start_cycle;
      longint window_start;
      longint outside;
      reg_read(REG_CYCLES, start_value);
      start_cycle = read_data_core_cycle;
      scan_active = 1;
      switch_scan_mode(1);
      window_start = core_cycle;
      core_step(cycles);
      switch_scan_mode(0);
      outside = -(core_cycle - window_start);
      cfg_step(2);
      scan_active = 0;
      reg_read(REG_CYCLES, end_value);
      outside += read_data_core_cycle - start_cycle;
      if (longint'(end_value - start_value) > outside + 16 || longint'(end_value - start_value) < outside - 16)
        fail($sformatf("CYCLES advanced by %0d over %0d cycles outside scan capture", end_value - start_value, outside));
    endtask

    // one AXI4-Lite request presented in this cycle, whose ready is due in cycle expected, with the valids dropped after
    // the handshake
    static task automatic latency_transfer(input bit read, input logic [31:0] data, input longint expected,
                                           input string what, output longint ready_cycle);
      longint presented;
      string name;
      name = read ? "read" : "write";
      presented = cfg_cycle;
      if (read) begin
        master_araddr = REG_ROWS;
        master_arvalid = 1;
      end else begin
        master_awaddr = REG_ROWS;
        master_wdata = data;
        master_wstrb = 4'hF;
        master_awvalid = 1;
        master_wvalid = 1;
      end
      -> drive_inputs;
      ready_cycle = 0;
      for (int c = 0; c < 12 && ready_cycle == 0; c++) begin
        cfg_step();
        if (read ? s_axil_arready : s_axil_awready)
          ready_cycle = cfg_cycle;
      end
      if (ready_cycle != expected)
        fail($sformatf("%s %s: ready %0d cycles after the valids rose, expected %0d", name, what,
                       ready_cycle == 0 ? -1 : ready_cycle - presented, expected - presented));
      if (ready_cycle == 0)
        return;
      cfg_step();
      master_arvalid = 0;
      master_awvalid = 0;
      master_wvalid = 0;
      -> drive_inputs;
      if (!read)
        shadow_write(REG_ROWS, data, 4'hF);
    endtask

    // A ready is due in the third cycle after the valids rise, or in the second after the previous response falls,
    // whichever is later. Each channel runs four requests back to back with the responses taken at once, then one
    // presented while the previous response is held for four cycles.
    static task automatic check_axil_latency();
      longint ready_cycle;
      longint held_ready_cycle;
      longint next_ready_cycle;
      for (int channel = 0; channel < 2; channel++) begin
        bit read;
        string name;
        read = channel == 1;
        name = read ? "read" : "write";
        cfg_step(2);

        // back to back, one every four cycles
        master_bready = 1;
        master_rready = 1;
        -> drive_inputs;
        for (int n = 0; n < 4; n++)
          latency_transfer(read, random32(RNG_TEST), n == 0 ? cfg_cycle + 3 : ready_cycle + 4,
                           $sformatf("%0d of four back to back", n + 1), ready_cycle);
        if (read && (!s_axil_rvalid || s_axil_rdata != shadow_read(REG_ROWS)))
          fail($sformatf("read back to back: rvalid %b rdata %h, expected %h", s_axil_rvalid, s_axil_rdata,
                         shadow_read(REG_ROWS)));
        cfg_step(4);

        // held response: taken four cycles after it rose, so it falls in the fifth and the next ready is due two later
        master_bready = 0;
        master_rready = 0;
        -> drive_inputs;
        latency_transfer(read, random32(RNG_TEST), cfg_cycle + 3, "before a held response", held_ready_cycle);
        if (!(read ? s_axil_rvalid : s_axil_bvalid))
          fail($sformatf("%s response not raised in the cycle after its ready", name));
        fork
          latency_transfer(read, random32(RNG_TEST), held_ready_cycle + 8, "behind a held response", next_ready_cycle);
          begin
            cfg_step(4);
            master_bready = 1;
            master_rready = 1;
            -> drive_inputs;
            cfg_step();
            if (read ? s_axil_rvalid : s_axil_bvalid)
              fail($sformatf("%s response still raised in the cycle after its handshake", name));
          end
        join
        cfg_step(4);
        master_bready = 0;
        master_rready = 0;
        -> drive_inputs;
        cfg_step(2);
        if (s_axil_bvalid || s_axil_rvalid)
          fail("AXI4-Lite response left over after the latency checks");
      end
    endtask

    static task automatic test_axil();
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] old_value;
      bit write_done;
      bit read_done;
      check_reset_values("after reset", 1);
      set_models(0, 100, 1, 4, 1, 80, 1);

      // masks of every register
      foreach (REGISTER_OFFSETS[i]) begin
        reg_write(REGISTER_OFFSETS[i] == REG_CTRL ? REG_ID : REGISTER_OFFSETS[i], 32'hFFFF_FFFC);
        check_control_registers("after writing ones");
      end
      reg_check(REG_STATUS, 0, "STATUS after writing ones");
      reg_check(REG_CYCLES, 0, "CYCLES after writing ones");
      for (int r = 0; r < 20; r++) begin
        logic [11:0] address;
        address = REGISTER_OFFSETS[random_range(RNG_TEST, 4, 11)];
        reg_write(address | 12'(random_range(RNG_TEST, 0, 3)), random32(RNG_TEST), 4'(random_range(RNG_TEST, 0, 15)));
        check_control_registers("after a random write");
      end

      // unmapped offsets
      for (int r = 0; r < 40; r++) begin
        logic [11:0] address;
        address = (r < 4) ? 12'h040 + 12'(4 * r) : 12'(random_range(RNG_TEST, 12'h040, 12'hFFF));
        reg_check(address, 0, "unmapped offset");
        reg_write(address, random32(RNG_TEST));
      end
      check_control_registers("after writes to unmapped offsets");
      reg_check(REG_STATUS, 0, "STATUS after writes to unmapped offsets");

      // ready latency, back to back and behind a held response
      check_axil_latency();
      check_control_registers("after the latency checks");

      // a START in byte 1 only, or with its strobe off, does nothing
      configure_job(40, 1);
      reg_write(REG_CTRL, 32'h0000_0100);
      reg_write(REG_CTRL, 32'h0000_0001, 4'b1110);
      core_step(100);
      reg_check(REG_STATUS, 0, "STATUS after CTRL writes without START");
      if (fetch_total != 0)
        fail("CTRL write without START fetched");

      // read and write in one cycle on one register
      axil_random = 0;
      for (int r = 0; r < 6; r++) begin
        logic [11:0] address;
        logic [31:0] data;
        address = (r % 2 == 0) ? REG_ROWS : REG_B_BASE_LO;
        data = random32(RNG_TEST);
        old_value = shadow_read(address);
        core_step(r);
        fork
          axil_write_raw(address, data, 4'hF, write_done);
          axil_read_raw(address, value, read_done);
        join
        if (read_accept_cfg_cycle <= write_accept_cfg_cycle && value != old_value)
          fail($sformatf("read beside a write of %h returned %h, expected the old %h", address, value, old_value));
        if (read_accept_cfg_cycle > write_accept_cfg_cycle && value != shadow_read(address))
          fail($sformatf("read after a write of %h returned %h", address, value));
        if (r == 0 && read_accept_cfg_cycle != write_accept_cfg_cycle)
          fail("a read and a write presented together were not accepted in one cycle");
      end

      // a job with the interrupt disabled, then enabled while pending
      reg_write(REG_IRQ, 0);
      random_keys(2, 300);
      configure_job(300, 2);
      issue_start();
      wait_job_end(100000, 0, status);
      check_job_end(status, END_SORTED, 0, 0);
      if (irq)
        fail("irq high with ENABLE 0");
      reg_write(REG_IRQ, 32'h1);
      cfg_step(3);
      if (!irq)
        fail("irq low after ENABLE was set with PENDING 1");
      fork
        axil_write_raw(REG_IRQ, 32'h3, 4'hF, write_done);
        axil_read_raw(REG_IRQ, value, read_done);
      join
      if (read_accept_cfg_cycle <= write_accept_cfg_cycle && value != 32'h3)
        fail($sformatf("IRQ read beside a PENDING clear returned %h, expected 3", value));
      cfg_step(3);
      if (irq)
        fail("irq high after PENDING was cleared");
      reg_write(REG_IRQ, 32'h2, 4'h0);
      reg_check(REG_IRQ, 32'h1, "IRQ after a write with no strobe");

      // ABORT while idle
      axil_random = 1;
      reg_read(REG_STATUS, old_value);
      reg_write(REG_CTRL, 32'h2);
      core_step(50);
      reg_check(REG_STATUS, old_value, "STATUS after ABORT while idle");
      reg_check(REG_IRQ, {31'b0, shadow_enable}, "IRQ after ABORT while idle");

      // START while busy and register writes during a job
      random_keys(1, 3000);
      configure_job(3000, 1);
      issue_start();
      core_step(200);
      reg_read(REG_CYCLES, old_value);
      configure_job(50, 3);
      reg_write(REG_CTRL, 32'h1);
      reg_read(REG_CYCLES, value);
      if (value <= old_value)
        fail($sformatf("CYCLES did not advance during a job (%0d then %0d)", old_value, value));
      finish_job(END_SORTED);
      random_keys(3, 50);
      issue_start();
      finish_job(END_SORTED);

      // the largest job size starts, seen on its first descriptor, and a core reset ends it
      reader_hold = 1;
      configure_job(32'h1000_0000, 1);
      issue_start();
      for (int c = 0; c < 2000 && !desc_valid; c++)
        core_step();
      if (!desc_valid || desc_data != 64'h00FF_FFFF_F000_0000)
        fail($sformatf("first descriptor of a job of 2^28 rows: valid %b data %h", desc_valid, desc_data));
      scan_capture_freeze(400);
      pulse_reset(1, 0, 16);
      reader_hold = 0;
      job_armed = 0;
      cfg_step(2);
      check_reset_values("after a core reset of a job of 2^28 rows", 0);
      run_random_job(500, 4);

      // capture with scan_mode 1: a write to the control registers waits for scan_clk
      reg_write(REG_ROWS, 32'h0123_4567);
      scan_capture_write(REG_ROWS, 32'h0765_4321);
      reg_check(REG_ROWS, shadow_read(REG_ROWS), "ROWS after a write in scan capture");
      if (shadow_read(REG_ROWS) != 32'h0765_4321)
        fail("write in scan capture not completed by scan_clk");

      // capture with the reset pins low, first the core reset alone, then both
      scan_capture_start_in_reset(0);
      scan_capture_start_in_reset(1);

      // scan mode on every clock tree with the reader and writer held in reset, then both resets bring back the slice
      scan_active = 1;
      master_rst_core_n = 0;
      master_rst_cfg_n = 0;
      -> drive_inputs;
      core_step(20);
      master_scan_mode = 1;
      master_scan_en = 1;
      master_scan_clock_on = 1;
      -> drive_inputs;
      for (int c = 0; c < 40; c++) begin
        master_scan_in = 8'(random32(RNG_TEST));
        master_scan_en = (c % 10) != 9;
        -> drive_inputs;
        #5;
      end
      master_scan_clock_on = 0;
      master_scan_en = 0;
      -> drive_inputs;
      #10;
      master_scan_mode = 0;
      -> drive_inputs;
      core_step(20);
      master_rst_core_n = 1;
      master_rst_cfg_n = 1;
      -> drive_inputs;
      cfg_step(4);
      scan_active = 0;
      job_armed = 0;
      reset_shadow();
      check_reset_values("after scan mode and both resets", 1);
      set_models(10, 80, 0, 8, 1, 70, 1);
      run_random_job(1500, 2);
    endtask

    // each sorter retires one element a cycle while the port takes its beats, so a group's beats span at most the
    // elements after its first beat plus the other beats that the port took in that time
    static task automatic check_sorter_rate(input bit in_figures = 1);
      longint window_first;
      longint window_last;
      longint beats;
      longint elements;
      window_first = -1;
      window_last = -1;
      beats = 0;
      elements = 0;
      foreach (sorter_group_start[g]) begin
        int count;
        int first_beat;
        longint span;
        longint others;
        count = sorter_group_count[g];
        if (sorter_group_elements[g] != count) begin
          fail($sformatf("sorter group at %0d of %0d elements: %0d written", sorter_group_start[g], count,
                         sorter_group_elements[g]));
          continue;
        end
        first_beat = 4 - int'(sorter_group_start[g] % 4);
        if (first_beat > count)
          first_beat = count;
        span = sorter_group_last_cycle[g] - sorter_group_first_cycle[g];
        others = sorter_group_last_write[g] - sorter_group_first_write[g] + 1 - sorter_group_beats[g];
        if (span > count - first_beat + others)
          fail($sformatf("sorter group at %0d of %0d elements: beats span %0d cycles with %0d other beats between them",
                         sorter_group_start[g], count, span, others));
        if (in_figures && others == 0 && count > first_beat) begin
          free_elements += count - first_beat;
          free_cycles += span;
          free_groups++;
        end
        beats += sorter_group_beats[g];
        elements += count;
        if (window_first < 0 || sorter_group_first_cycle[g] < window_first)
          window_first = sorter_group_first_cycle[g];
        if (sorter_group_last_cycle[g] > window_last)
          window_last = sorter_group_last_cycle[g];
      end
      if (in_figures) begin
        sorter_beats_measured += beats;
        sorter_elements_measured += elements;
        if (window_first >= 0)
          sorter_window_cycles += window_last - window_first + 1;
      end
      $display("sorters: %0d groups, %0d beats from cycle %0d to %0d of the job", sorter_group_start.size(), beats,
               window_first - job_start_cycle, window_last - job_start_cycle);
    endtask

    // a group of 4,096 in bucket 0 skips digits 1 and 2 and is scattered on digit 3, and sorter groups of DEPTH fill
    // the other buckets. The descriptor port is held from the last histogram of that group until after its prefix
    // sum, so that two sorter groups are fetched just ahead of the scatter and write while its lines leave.
    static task automatic sorters_in_scatter();
      int unsigned rows;
      longint deadline;
      longint scatter_first;
      longint scatter_last;
      int overlapping;
      foreach (bucket_size[b])
        bucket_size[b] = (b == 0) ? 4096 : DEPTH;
      rows = deal_buckets();
      for (int unsigned r = 0; r < rows; r++) begin
        logic [31:0] noise;
        noise = mix(r, 32'h3A7C);
        key_table[r * 4] = (bucket_of_row[r] == 0) ? {24'h00_5566, noise[7:0]} : {8'(bucket_of_row[r]), noise[23:0]};
      end
      measure_sorters = 1;
      measure_passes = 1;
      configure_job(rows, 1);
      issue_start();
      deadline = core_cycle + 100000;
      while (radix_log.size() < 5 && core_cycle < deadline)
        core_step();
      reader_hold = 1;
      while (radix_end_cycle.size() < 5 && core_cycle < deadline)
        core_step();
      core_step(250);
      if (!desc_valid || desc_data[55:28] >= DEPTH)
        fail($sformatf("sorters in a scatter: no sorter group waits on the held descriptor port (desc_valid %b data %h)",
                       desc_valid, desc_data));
      reader_hold = 0;
      finish_job(END_SORTED);
      measure_passes = 0;
      measure_sorters = 0;
      check_sorter_rate(0);
      if (radix_log.size() != 6 || radix_end_cycle.size() != 6 || radix_log[4] != radix_log[5]) begin
        fail($sformatf("sorters in a scatter: %0d radix fetches, expected the last two to be the digit-3 pair",
                       radix_log.size()));
        return;
      end
      scatter_first = radix_log_cycle[5];
      scatter_last = radix_end_cycle[5];
      overlapping = 0;
      foreach (sorter_group_start[g])
        if (sorter_group_last_cycle[g] > scatter_first && sorter_group_first_cycle[g] < scatter_last)
          overlapping++;
      if (overlapping == 0)
        fail("sorters in a scatter: no sorter group wrote during the scatter of 4,096");
      $display("sorters: %0d groups wrote during the scatter of 4,096 from cycle %0d to %0d", overlapping,
               scatter_first - job_start_cycle, scatter_last - job_start_cycle);
    endtask

    // many sorter groups with wr_ready held high: groups of DEPTH at aligned starts, groups of 1 to DEPTH, and groups
    // with equal keys whose runs are sorted again on column 1
    static task automatic test_sorters();
      int unsigned rows;
      set_models(0, 100, 1, 1, 0, 100, 0);
      for (int style = 0; style < 3; style++) begin
        foreach (bucket_size[b])
          bucket_size[b] = (style == 0) ? DEPTH : random_range(RNG_KEYS, (style == 2) ? 2 : 1, DEPTH);
        rows = deal_buckets();
        for (int unsigned r = 0; r < rows; r++) begin
          logic [31:0] noise;
          noise = mix(r, 32'h50F7);
          key_table[r * 4] = {8'(bucket_of_row[r]), (style == 2) ? 24'(noise % 3) : noise[23:0]};
          key_table[r * 4 + 1] = mix(r, 32'h0C01);
        end
        measure_sorters = 1;
        run_job(rows, (style == 2) ? 2 : 1);
        measure_sorters = 0;
        check_sorter_rate();
      end
      sorters_in_scatter();
      if (free_groups == 0 || sorter_window_cycles == 0)
        fail("sorters: no group met a free port");
      else begin
        $display("FIGURE sorter_retire_per_cycle %0.3f", real'(free_elements) / real'(free_cycles));
        $display("FIGURE sorter_beats_per_cycle %0.3f", real'(sorter_beats_measured) / real'(sorter_window_cycles));
        $display("FIGURE sorter_elements_per_cycle %0.3f", real'(sorter_elements_measured) / real'(sorter_window_cycles));
        $display("sorters: %0d groups met a free port, %0d elements after their first beat in %0d cycles", free_groups,
                 free_elements, free_cycles);
      end
    endtask

    // line-aligned regions leave no open line, so the flush is empty while the full lines wait for the port
    static task automatic test_full_lines();
      int unsigned rows;
      for (int variant = 0; variant < 4; variant++) begin
        rows = (variant < 2) ? 32 : 64;
        use_key_table(rows);
        for (int unsigned r = 0; r < rows; r++) begin
          key_table[r * 4] = {8'(r / (rows / 2)), 24'(mix(r, 32'h1234 + variant))};
          key_table[r * 4 + 1] = mix(r, 32'h77);
        end
        set_models(0, 100, 1, 1, 0, 100, 0);
        wr_ready_hold = 1;
        configure_job(rows, 1 + variant % 2);
        issue_start();
        core_step(1500 + 300 * variant);
        wr_ready_hold = 0;
        finish_job(END_SORTED);
      end
    endtask

    static task automatic test_workload();
      int unsigned rows;
      logic [31:0] status;
      longint mbps;
      rows = 40960;
      void'($value$plusargs("rows=%d", rows));
      set_models(0, 100, 1, 1, 0, 100, 0);
      measure_passes = 1;
      clear_keys();
      set_key_random(0, 32'h07FF_FFFF);
      configure_job(rows, 1);
      reg_write(REG_IRQ, 1);
      issue_start();
      wait_job_end(4_000_000, 1, status);
      check_job_end(status, END_SORTED);
      if (pass_count < 3)
        fail($sformatf("only %0d fetches of 4,096 or more measured", pass_count));
      // MB/s at 937.5 ps, 1000 / 0.9375 being 16000 / 15, rounded down
      mbps = (pass_cycles == 0) ? 0 : pass_bytes * 16000 / (pass_cycles * 15);
      $display("FIGURE pass_mbps %0d", mbps);
      $display("FIGURE pass_gap_cycles %0d", pass_gap_max);
      $display("FIGURE job_mbps %0d", (last_job_cycles == 0) ? 0 : 8 * longint'(rows) * 16000 / (last_job_cycles * 15));
      $display("FIGURE cycles %0d", last_job_cycles);
      $display("workload: %0d rows, %0d passes of 4,096 or more over %0d cycles", rows, pass_count, pass_cycles);
    endtask

  endclass

  initial begin : main
    string test;
    int unsigned seed;
    reset_shadow();
    for (int b = 0; b < 4; b++)
      job_base[b] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    seed_random(seed);
    clear_keys();
    wait (clocks_running);
    repeat (20) @(posedge clk_core);
    #(period_ns * 0.3);
    master_rst_core_n = 1;
    master_rst_cfg_n = 1;
    -> drive_inputs;
    bench::cfg_step(3);

    // a run can name several tests, separated by commas, each starting from the seed
    for (int position = 0; test.len() > 0; position++) begin
      string name;
      int comma;
      comma = 0;
      while (comma < test.len() && test.getc(comma) != ",")
        comma++;
      name = test.substr(0, comma - 1);
      test = (comma < test.len()) ? test.substr(comma + 1, test.len() - 1) : "";
      if (position > 0) begin
        seed_random(seed);
        clear_keys();
      end
      run_test(name);
    end
    bench::cfg_step(10);
    bench::finish_run();
  end

  task automatic run_test(input string test);
    case (test)
      "directed": bench::test_directed();
      "random": bench::test_random();
      "stalls": bench::test_stalls();
      "groups": bench::test_groups();
      "sorters": bench::test_sorters();
      "overflow": bench::test_overflow();
      "abort": bench::test_abort();
      "reset": bench::test_reset();
      "reset_sweep": bench::test_reset_sweep();
      "axil": bench::test_axil();
      "workload": bench::test_workload();
      "full_lines": bench::test_full_lines();
      "reset_race": bench::test_reset_race();
      "flush_rate": bench::test_flush_rate();
      "prefix_overlap": bench::test_prefix_overlap();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin : watchdog
    wait (clocks_running);
    #1;
    while (core_cycle < watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    bench::finish_run();
  end

endmodule
