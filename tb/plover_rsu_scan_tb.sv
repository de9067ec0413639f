`timescale 1ps / 1ps

module plover_rsu_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int WALK = 128;
  localparam int MAX_CYCLES = 65536;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         s_axis_tready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic [39:0]  wr_addr;
  logic [255:0] wr_data;
  logic [3:0]   wr_mask;
  logic         wr_valid;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;

  // shift mode: the clock muxes pass scan_clk and every clock gate is open
  plover_rsu dut (
    .clk_core       (1'b0),
    .clk_cfg        (1'b0),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (256'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .wr_valid       (wr_valid),
    .wr_ready       (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq)
  );

  int length [CHAINS];
  int longest;
  int cycles;
  bit observed [CHAINS][MAX_CYCLES];

  // Each chain gets 0011 repeated, shifted by its index, then a walking one in a field of zeros
  // whose position also depends on the index, so a short between two chains shows too.
  function automatic bit stimulus(input int chain, input int cycle);
    int offset;
    if (cycle < longest) begin
      return 1'(((cycle + chain) >> 1) & 1);
    end
    offset = cycle - longest;
    if (offset < WALK) begin
      return offset == WALK / 2 + chain;
    end
    return 1'(((offset + chain) >> 1) & 1);
  endfunction

  initial begin
    int errors;
    int first_error;
    int found;
    int measured;
    bit inverted;
    bit expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: FAIL, no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN;
    if (cycles + longest >= MAX_CYCLES) begin
      $display("scan_shift: FAIL, chains of %0d flops exceed the bench", longest);
      $finish;
    end

    // Outputs are sampled with scan_clk low, after the rising edges so far. Once N edges have
    // passed, the last flop of an N-flop chain holds the first bit, inverted N times.
    for (int cycle = 0; cycle < cycles + longest; cycle++) begin
      #2500;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < cycles ? stimulus(chain, cycle) : 1'b0;
      end
      #2500 scan_clk = 1'b1;
      #0;
      #2500 scan_clk = 1'b0;
    end

    // check
    found = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      inverted = 1'(length[chain] & 1);
      for (int cycle = length[chain]; cycle < length[chain] + cycles; cycle++) begin
        expected = stimulus(chain, cycle - length[chain]) ^ inverted;
        if (observed[chain][cycle] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end

      // where the walking one came out, whatever the chain's length and polarity
      measured = -1;
      for (int cycle = longest + WALK / 2 + chain + 1; cycle < cycles + longest - 8; cycle++) begin
        if (measured < 0 && observed[chain][cycle] != observed[chain][cycle - 1]
            && observed[chain][cycle] != observed[chain][cycle + 1]) begin
          bit quiet;
          quiet = 1'b1;
          for (int near = 2; near < 8; near++) begin
            quiet &= observed[chain][cycle - near] == observed[chain][cycle - 1];
            quiet &= observed[chain][cycle + near] == observed[chain][cycle - 1];
          end
          if (quiet) begin
            measured = cycle - (longest + WALK / 2 + chain);
          end
        end
      end

      if (errors == 0 && measured == length[chain]) begin
        $display("scan_shift: chain %0d, %0d flops, pattern intact, walking one after %0d shifts",
          chain, length[chain], measured);
      end else begin
        $display("scan_shift: FAIL chain %0d, %0d flops on record, walking one after %0d shifts, %0d of %0d bits wrong from shift %0d",
          chain, length[chain], measured, errors, cycles, first_error);
        found++;
      end
    end

    if (found == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d broken chains", found);
    end
    $finish;
  end

endmodule
