`timescale 1ps / 1fs

module plover_rsu_reset_tb;

  localparam real CORE_HALF = 468.75;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 48;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b1;

  logic [39:0]  wr_addr;
  logic [255:0] wr_data;
  logic [3:0]   wr_mask;
  logic         wr_valid;
  logic         wr_ready = 1'b1;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         irq;

  plover_rsu dut (.*);

  // clocks
  // clk_cfg is clk_core divided by 2 with rising edges aligned, so both start from the same edge.
  initial begin
    forever begin
      #CORE_HALF clk_core = 1'b1;
      #CORE_HALF clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #CORE_HALF clk_cfg = 1'b1;
      #(3 * CORE_HALF) clk_cfg = 1'b0;
    end
  end

  initial begin
    forever #2500 scan_clk = ~scan_clk;
  end

  // output groups
  int errors = 0;
  int reported = 0;
  string phase_name = "start";
  string start;

  wire [2:0] core_controls = {s_axis_tready, desc_valid, wr_valid};
  wire [4:0] axil_handshakes = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  wire [10:0] axil_controls = {axil_handshakes, s_axil_bresp, s_axil_rresp, irq};
  wire [7:0] scan_controls = scan_out;

  function automatic string core_text();
    return $sformatf("s_axis_tready=%b desc_valid=%b wr_valid=%b", s_axis_tready, desc_valid, wr_valid);
  endfunction

  function automatic string axil_text();
    return $sformatf("awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b irq=%b",
      s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
      s_axil_rresp, irq);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (reported < 40) begin
      $display("reset_x: FAIL %s at %0.3f ns: %s", phase_name, $realtime / 1000.0, message);
      reported++;
    end
  endtask

  task automatic expect_low(input bit core, input bit axil, input string when);
    if (core && core_controls !== 3'b000) begin
      fail($sformatf("%s, %s", when, core_text()));
    end
    if (axil && axil_handshakes !== 5'b00000) begin
      fail($sformatf("%s, %s", when, axil_text()));
    end
  endtask

  task automatic expect_known(input bit core, input bit axil, input string when);
    if (core && $isunknown(core_controls)) begin
      fail($sformatf("%s, unknown: %s", when, core_text()));
    end
    if (axil && $isunknown(axil_controls)) begin
      fail($sformatf("%s, unknown: %s", when, axil_text()));
    end
    if ($isunknown(scan_controls)) begin
      fail($sformatf("%s, unknown: scan_out=%b", when, scan_out));
    end
  endtask

  // Both minimum lengths are 16 clk_core cycles (8 clk_cfg cycles), so every pulse has that
  // length. Resets change on clk_core falling edges, where neither clock has an edge, and
  // outputs are sampled there too.
  task automatic reset_pulse(input bit core, input bit cfg, input bit check_core, input bit check_axil);
    int cfg_edges;
    string checked;
    phase_name = core && cfg ? "both resets" : core ? "rst_core_n alone" : "rst_cfg_n alone";
    @(negedge clk_core);
    rst_core_n = !core;
    rst_cfg_n = !cfg;

    for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
      @(negedge clk_core);
      expect_low(core && check_core && edge_count >= 4, check_axil && edge_count >= 5,
        $sformatf("edge %0d after the fall", edge_count));
    end
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    cfg_edges = 0;
    for (int edge_count = 1; edge_count <= WATCH_CYCLES; edge_count++) begin
      @(negedge clk_core);
      if (clk_cfg) begin
        cfg_edges++;
      end
      expect_low(core && check_core && edge_count < 2, check_axil && cfg_edges < 2,
        $sformatf("edge %0d after the release", edge_count));
      expect_known(check_core, check_axil, $sformatf("edge %0d after the release", edge_count));
    end

    checked = "nothing checked while the other domain is unknown";
    if (check_core && check_axil) begin
      checked = "every control output checked";
    end else if (check_core) begin
      checked = "core outputs checked";
    end
    $display("reset_x: %s, %s, %s, %s", phase_name, checked, core_text(), axil_text());
    $display("reset_x:   data outputs with unknown bits: desc_data %0d, wr_addr %0d, wr_data %0d, wr_mask %0d, s_axil_rdata %0d",
      unknown_bits(desc_data), unknown_bits(wr_addr), unknown_bits(wr_data), unknown_bits(wr_mask),
      unknown_bits(s_axil_rdata));
  endtask

  function automatic int unknown_bits(input logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // control port host
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && cycles < 64);
    if (cycles >= 64) begin
      fail($sformatf("write of 0x%03h not accepted", address));
    end
    @(negedge clk_core);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    cycles = 0;
    while (s_axil_bvalid !== 1'b1 && cycles < 64) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cycles >= 64) begin
      fail($sformatf("no write response for 0x%03h", address));
    end
    @(posedge clk_cfg);
  endtask

  task automatic axil_read_held(input logic [11:0] address);
    int cycles = 0;
    @(negedge clk_core);
    s_axil_rready = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < 64);
    if (cycles >= 64) begin
      fail($sformatf("read of 0x%03h not accepted", address));
    end
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
  endtask

  // a job of no rows ends at once and raises the interrupt
  task automatic traffic();
    phase_name = "traffic";
    s_axil_rready = 1'b1;
    axil_write(12'h00C, 32'h1);
    axil_write(12'h010, 32'h0);
    axil_write(12'h004, 32'h1);
    repeat (24) @(negedge clk_core);
    $display("reset_x: traffic done, irq=%b, %s", irq, core_text());
    axil_read_held(12'h008);
    repeat (4) @(negedge clk_core);
  endtask

  // reset order
  // Every register starts unknown. A reset alone from that state can clear only its own domain,
  // so the first pulse checks the outputs of that domain and later pulses check them all.
  initial begin
    repeat (4) @(negedge clk_core);

    if ($test$plusargs("start=core")) begin
      start = "core";
      reset_pulse(1'b1, 1'b0, 1'b1, 1'b0);
      reset_pulse(1'b0, 1'b1, 1'b1, 1'b1);
      traffic();
      reset_pulse(1'b1, 1'b1, 1'b1, 1'b1);
    end else if ($test$plusargs("start=cfg")) begin
      start = "cfg";
      reset_pulse(1'b0, 1'b1, 1'b0, 1'b0);
      reset_pulse(1'b1, 1'b0, 1'b1, 1'b1);
      traffic();
      reset_pulse(1'b0, 1'b1, 1'b1, 1'b1);
    end else begin
      start = "both";
      reset_pulse(1'b1, 1'b1, 1'b1, 1'b1);
      traffic();
      reset_pulse(1'b1, 1'b0, 1'b1, 1'b1);
      s_axil_rready = 1'b1;
      traffic();
      reset_pulse(1'b0, 1'b1, 1'b1, 1'b1);
    end

    if (errors == 0) begin
      $display("reset_x: PASS start=%s", start);
    end else begin
      $display("reset_x: FAIL start=%s, %0d errors", start, errors);
    end
    $finish;
  end

  initial begin
    #1000000000;
    $display("reset_x: FAIL time-out");
    $finish;
  end

endmodule
