module config_regs (
  input  logic        port_clock,
  input  logic        clock,
  input  logic        reset,
  input  logic        core_reset,
  output logic        wake,
  output logic        command_write,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic [28:0] rows,
  output logic [1:0]  columns_minus_one,
  output logic [39:5] a_base,
  output logic [39:5] b_base,
  output logic [39:5] result_base,
  output logic        start_toggle,
  output logic        abort_toggle,
  output logic        pending_clear_toggle,

  input  logic        busy,
  input  logic [2:0]  end_code,
  input  logic        tlast_error,
  input  logic        pending,
  input  logic [31:0] cycles,
  input  logic [31:0] passes,
  input  logic [31:0] sorter_groups,
  input  logic [10:0] stack_peak
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ = 10'h003;
  localparam logic [9:0] ROWS = 10'h004;
  localparam logic [9:0] COLUMNS = 10'h005;
  localparam logic [9:0] A_BASE_LO = 10'h006;
  localparam logic [9:0] A_BASE_HI = 10'h007;
  localparam logic [9:0] B_BASE_LO = 10'h008;
  localparam logic [9:0] B_BASE_HI = 10'h009;
  localparam logic [9:0] R_BASE_LO = 10'h00A;
  localparam logic [9:0] R_BASE_HI = 10'h00B;
  localparam logic [9:0] CYCLES = 10'h00C;
  localparam logic [9:0] PASSES = 10'h00D;
  localparam logic [9:0] SORTER_GROUPS = 10'h00E;
  localparam logic [9:0] STACK_PEAK = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h5052_5355;

  logic        closed;
  logic        core_reset_seen;
  logic        take_open;

  logic [11:0] awaddr;
  logic        awvalid;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        rready;
  logic        write_seen;
  logic        read_seen;
  logic        write_shown;
  logic        read_shown;

  logic        write_take;
  logic        write_ready;
  logic        write_response;
  logic [9:0]  write_address;
  logic [31:0] write_bytes;

  logic        read_take;
  logic [9:0]  read_address;
  logic        read_ready;
  logic        read_response;
  logic [31:0] read_value;
  logic [31:0] a_base_low;
  logic [31:0] a_base_high;
  logic [31:0] b_base_low;
  logic [31:0] b_base_high;
  logic [31:0] result_base_low;
  logic [31:0] result_base_high;

  logic        irq_enable;
  logic        unused_byte_offset;

  // port inputs, loaded every cycle on the free-running clock
  // Every valid, ready and payload input lands on a flop of its own and nothing else. A request
  // is taken once its registered valids have been high for two cycles. The first of them wakes
  // the unit's clock gate, whose enable is registered, so the take always falls on an edge that
  // the gate passes. The master holds the request until the ready pulse, which still meets it.
  always_ff @(posedge port_clock) begin
    write_seen <= awvalid && wvalid;
    read_seen <= arvalid;
  end

  always_ff @(posedge port_clock) begin
    awaddr <= s_axil_awaddr;
    awvalid <= s_axil_awvalid;
    wdata <= s_axil_wdata;
    wstrb <= s_axil_wstrb;
    wvalid <= s_axil_wvalid;
    bready <= s_axil_bready;
    araddr <= s_axil_araddr;
    arvalid <= s_axil_arvalid;
    rready <= s_axil_rready;
  end

  // either reset closes the port, so no transfer is taken while the core or the registers behind
  // it are in reset. The core reset is sampled on the free-running clock, so the port closes at
  // the next clk_cfg edge whatever the unit's clock gate does.
  // A take also needs the core reset low in its own cycle, because its ready pulse follows a
  // cycle later behind core_reset_seen. A take is then always followed by a visible ready pulse.
  always_ff @(posedge port_clock) begin
    core_reset_seen <= core_reset;
  end

  assign closed = reset || core_reset_seen;
  assign take_open = !closed && !core_reset;
  assign unused_byte_offset = ^{awaddr[1:0], araddr[1:0]};

  // write channel
  // A write takes effect at the take edge and the ready pulse follows in the next cycle, so a
  // command toggle has been sampled by the core before the response rises. In the two cycles
  // after the pulse the registered valids can still show the old request, and the response
  // blocks a second take there.
  assign write_take = !write_ready && !write_response && awvalid && wvalid && write_seen && take_open;
  assign write_address = awaddr[11:2];
  assign write_bytes = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};

  // bready is registered too, so a response shown in one cycle is known to be taken in the next,
  // and bvalid falls in that cycle from registers alone.
  // A core reset alone holds a waiting response and hides it until the port opens again, because
  // the slave itself is not reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      write_shown <= 1'b0;
    end else begin
      write_ready <= write_take;
      if (write_ready && !closed) begin
        write_response <= 1'b1;
      end else if (write_shown && bready) begin
        write_response <= 1'b0;
      end
      write_shown <= s_axil_bvalid;
    end
  end

  assign s_axil_awready = write_ready && !closed;
  assign s_axil_wready = write_ready && !closed;
  assign s_axil_bvalid = write_response && !closed && !(write_shown && bready);
  assign s_axil_bresp = 2'b00;

  // job registers
  always_ff @(posedge clock) begin
    if (reset) begin
      rows <= '0;
      columns_minus_one <= '0;
      a_base <= '0;
      b_base <= '0;
      result_base <= '0;
      irq_enable <= 1'b0;
    end else if (write_take) begin
      case (write_address)
        IRQ: irq_enable <= wstrb[0] ? wdata[0] : irq_enable;
        ROWS: rows <= (rows & ~write_bytes[28:0]) | (wdata[28:0] & write_bytes[28:0]);
        COLUMNS: columns_minus_one <= wstrb[0] ? wdata[1:0] : columns_minus_one;
        A_BASE_LO: a_base[31:5] <= (a_base[31:5] & ~write_bytes[31:5]) | (wdata[31:5] & write_bytes[31:5]);
        A_BASE_HI: a_base[39:32] <= wstrb[0] ? wdata[7:0] : a_base[39:32];
        B_BASE_LO: b_base[31:5] <= (b_base[31:5] & ~write_bytes[31:5]) | (wdata[31:5] & write_bytes[31:5]);
        B_BASE_HI: b_base[39:32] <= wstrb[0] ? wdata[7:0] : b_base[39:32];
        R_BASE_LO: result_base[31:5] <= (result_base[31:5] & ~write_bytes[31:5]) | (wdata[31:5] & write_bytes[31:5]);
        R_BASE_HI: result_base[39:32] <= wstrb[0] ? wdata[7:0] : result_base[39:32];
        default: ;
      endcase
    end
  end

  // command toggles
  // the core resets its copies of the toggles with its own reset, so these
  // follow the core reset and not the control reset
  always_ff @(posedge clock) begin
    if (core_reset) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
      pending_clear_toggle <= 1'b0;
    end else if (write_take && wstrb[0]) begin
      if (write_address == CTRL && wdata[0]) begin
        start_toggle <= !start_toggle;
      end
      if (write_address == CTRL && wdata[1]) begin
        abort_toggle <= !abort_toggle;
      end
      if (write_address == IRQ && wdata[1]) begin
        pending_clear_toggle <= !pending_clear_toggle;
      end
    end
  end

  // read channel
  // the data is registered at the take edge, so a read and a write taken together both act at
  // that edge and the read returns the value from before the write
  assign read_take = !read_ready && !read_response && arvalid && read_seen && take_open;
  assign read_address = araddr[11:2];

  assign a_base_low = {a_base[31:5], 5'd0};
  assign a_base_high = {24'd0, a_base[39:32]};
  assign b_base_low = {b_base[31:5], 5'd0};
  assign b_base_high = {24'd0, b_base[39:32]};
  assign result_base_low = {result_base[31:5], 5'd0};
  assign result_base_high = {24'd0, result_base[39:32]};

  always_comb begin
    case (read_address)
      ID: read_value = ID_VALUE;
      STATUS: read_value = {27'd0, tlast_error, end_code, busy};
      IRQ: read_value = {30'd0, pending, irq_enable};
      ROWS: read_value = {3'd0, rows};
      COLUMNS: read_value = {30'd0, columns_minus_one};
      A_BASE_LO: read_value = a_base_low;
      A_BASE_HI: read_value = a_base_high;
      B_BASE_LO: read_value = b_base_low;
      B_BASE_HI: read_value = b_base_high;
      R_BASE_LO: read_value = result_base_low;
      R_BASE_HI: read_value = result_base_high;
      CYCLES: read_value = cycles;
      PASSES: read_value = passes;
      SORTER_GROUPS: read_value = sorter_groups;
      STACK_PEAK: read_value = {21'd0, stack_peak};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_shown <= 1'b0;
    end else begin
      read_ready <= read_take;
      if (read_ready && !closed) begin
        read_response <= 1'b1;
      end else if (read_shown && rready) begin
        read_response <= 1'b0;
      end
      read_shown <= s_axil_rvalid;
    end
  end

  assign s_axil_arready = read_ready && !closed;
  assign s_axil_rvalid = read_response && !closed && !(read_shown && rready);
  assign s_axil_rresp = 2'b00;

  // a write that can toggle a command wakes the scheduler's gate a cycle early, so the core acts
  // on the toggle in the cycle after it changes, as it would with an open gate
  assign command_write = write_take && wstrb[0] && (write_address == CTRL || write_address == IRQ);

  // the unit's clock runs while a transfer, a response, a core reset or the interrupt needs it
  assign wake = awvalid || wvalid || arvalid || write_ready || write_response || read_ready || read_response ||
                core_reset || core_reset_seen || pending || irq;

  // interrupt
  always_ff @(posedge clock) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && pending;
    end
  end

endmodule
