module pass_stall_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.9375;
  localparam logic [7:0] BASE_HIGH [4] = '{8'h00, 8'h01, 8'h40, 8'h80};

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic [255:0] s_axis_tdata = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [63:0] desc_data;
  logic desc_valid;
  logic desc_ready = 0;
  logic [39:0] wr_addr;
  logic [255:0] wr_data;
  logic [3:0] wr_mask;
  logic wr_valid;
  logic wr_ready = 0;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1;
  logic irq;

  assign rst_cfg_n = rst_core_n;

  plover_rsu dut (.*);

  // clk_cfg rises with every second clk_core edge
  initial begin
    realtime edge_time = 0;
    forever begin
      edge_time += PERIOD_NS / 2;
      #(edge_time - $realtime);
      clk_core = !clk_core;
      if (clk_core)
        clk_cfg = !clk_cfg;
    end
  end

  localparam string KEY_NAMES [6] = '{"index4", "mod255", "mod256", "mod257", "mod257_256", "uniform"};

  string keys = "index4";
  int pattern = -1;
  int unsigned rows = 4096;
  int scatters_wanted = 1;

  function automatic logic [31:0] key_of(logic [31:0] row);
    case (pattern)
      0: return (row / 4) % 256;
      1: return row % 255;
      2: return row % 256;
      3: return row % 257;
      4: return (row % 257) % 256;
      default: return row * 32'h9E37_79B1;
    endcase
  endfunction

  // buffers A, B and the result, one element per index
  logic [63:0] memory [4][];

  function automatic void store(logic [39:0] address, logic [63:0] value);
    int buffer;
    buffer = (address[39:32] == BASE_HIGH[3]) ? 3 : (address[39:32] == BASE_HIGH[2]) ? 2 : 1;
    memory[buffer][address[31:3]] = value;
  endfunction

  // column reader, each fetch answered from the cycle after its descriptor
  longint unsigned fetch_start [$];
  longint unsigned fetch_count [$];
  int fetch_buffer [$];
  logic [63:0] fetch_descriptor [$];
  longint unsigned beat = 0;
  longint cycle = 0;
  longint fetch_ready_cycle [$];

  // figures of the fetch being streamed
  logic [63:0] previous_radix = '1;
  bit fetch_scatter [$];
  longint first_beat_cycle = 0;
  longint stalled = 0;
  int passes = 0;
  int scatters = 0;

  function automatic void report(logic [63:0] descriptor, bit scatter, longint count, longint last_cycle);
    longint span;
    span = last_cycle - first_beat_cycle + 1;
    passes++;
    $display("PASS %0d %s keys %s rows %0d digit %0d buffer %0d start %0d elements %0d: beats %0d cycles %0d stalled %0d (%0.2f%%)",
             passes, scatter ? "scatter" : "histogram", keys, rows, descriptor[59:58], descriptor[61:60],
             descriptor[27:0], count, (count + 3) / 4, span, stalled, 100.0 * real'(stalled) / real'(span));
    if (span != (count + 3) / 4 + stalled)
      $display("ERROR cycles %0d are not beats plus stalled cycles", span);
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n) begin
      if (desc_valid && desc_ready) begin
        fetch_start.push_back(desc_data[27:0]);
        fetch_count.push_back(longint'(desc_data[55:28]) + 1);
        fetch_buffer.push_back(desc_data[61:60]);
        fetch_descriptor.push_back(desc_data);
        fetch_ready_cycle.push_back(cycle + 1);
        fetch_scatter.push_back(desc_data == previous_radix);
        // a group of more than DEPTH (12) elements goes to the radix path
        if (desc_data[55:28] >= 12)
          previous_radix = desc_data;
      end

      if (wr_valid && wr_ready)
        for (int e = 0; e < 4; e++)
          if (wr_mask[e])
            store({wr_addr[39:5], 5'b0} + 40'(8 * e), wr_data[64 * e +: 64]);

      if (s_axis_tvalid && !s_axis_tready && beat > 0)
        stalled++;
      if (s_axis_tvalid && s_axis_tready) begin
        if (beat == 0) begin
          first_beat_cycle = cycle;
          stalled = 0;
        end
        beat++;
        if (beat == (fetch_count[0] + 3) / 4) begin
          if (fetch_count[0] >= 4096) begin
            report(fetch_descriptor[0], fetch_scatter[0], fetch_count[0], cycle);
            scatters += int'(fetch_scatter[0]);
            if (scatters_wanted > 0 && scatters == scatters_wanted)
              $finish;
          end
          void'(fetch_start.pop_front());
          void'(fetch_count.pop_front());
          void'(fetch_buffer.pop_front());
          void'(fetch_descriptor.pop_front());
          void'(fetch_ready_cycle.pop_front());
          void'(fetch_scatter.pop_front());
          beat = 0;
        end
      end

      if (!s_axis_tvalid || s_axis_tready) begin
        if (fetch_count.size() > 0 && cycle >= fetch_ready_cycle[0]) begin
          for (int e = 0; e < 4; e++) begin
            longint unsigned position;
            logic [31:0] row;
            position = 4 * beat + e;
            row = 32'(fetch_start[0] + position);
            if (fetch_buffer[0] != 0)
              row = memory[fetch_buffer[0]][fetch_start[0] + position][31:0];
            s_axis_tdata[64 * e +: 64] <= (position < fetch_count[0]) ? {key_of(row), row} : 64'b0;
          end
          s_axis_tlast <= (beat == (fetch_count[0] + 3) / 4 - 1);
          s_axis_tvalid <= 1;
        end else
          s_axis_tvalid <= 0;
      end
    end
  end

  function automatic void check_result();
    bit seen [];
    int errors;
    seen = new[rows];
    errors = 0;
    for (int unsigned i = 0; i < rows; i++) begin
      logic [31:0] row;
      row = memory[3][i][31:0];
      if (row >= rows || seen[row] || (i > 0 && key_of(row) < key_of(memory[3][i - 1][31:0])))
        errors++;
      else
        seen[row] = 1;
    end
    if (errors == 0)
      $display("SORTED result of %0d rows after %0d cycles", rows, cycle);
    else
      $display("ERROR result of %0d rows after %0d cycles, %0d indices out of order", rows, cycle, errors);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_awvalid <= 1;
    s_axil_wvalid <= 1;
    do @(posedge clk_cfg); while (!s_axil_awready);
    s_axil_awvalid <= 0;
    s_axil_wvalid <= 0;
    do @(posedge clk_cfg); while (!s_axil_bvalid);
  endtask

  initial begin
    longint watchdog;
    void'($value$plusargs("keys=%s", keys));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("scatters=%d", scatters_wanted));
    foreach (KEY_NAMES[k])
      if (keys == KEY_NAMES[k])
        pattern = k;
    if (pattern < 0)
      $fatal(1, "unknown keys %s", keys);
    for (int b = 1; b < 4; b++)
      memory[b] = new[rows];

    repeat (40) @(posedge clk_core);
    rst_core_n <= 1;
    repeat (8) @(posedge clk_cfg);
    desc_ready <= 1;
    wr_ready <= 1;

    // job of one column
    write_register(12'h010, rows);
    write_register(12'h014, 0);
    for (int b = 1; b < 4; b++)
      write_register(12'h01C + 12'(8 * (b - 1)), {24'b0, BASE_HIGH[b]});
    write_register(12'h00C, 1);
    write_register(12'h004, 1);

    // ends at the wanted scatter pass, or at the job end with +scatters=0
    watchdog = 40 * longint'(rows) + 100000;
    while (cycle < watchdog && !irq)
      @(posedge clk_core);
    if (irq && scatters_wanted == 0)
      check_result();
    else
      $display("ERROR %s after %0d cycles with %0d of %0d scatter passes", irq ? "job ended" : "watchdog", cycle,
               scatters, scatters_wanted);
    $finish;
  end

endmodule
