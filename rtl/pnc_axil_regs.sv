// AXI4-Lite slave and register file on lite_clk, with the status flags,
// event counters and control copies that live on clk. Address and data of a
// write are accepted together, reads independently, and each is decoded at
// its handshake. Twiddle store accesses go to clk through a toggle handshake,
// the write first when both wait. The readies stay low until core_up.
module pnc_axil_regs (
  input  logic        lite_clk,
  input  logic        lite_reset,
  input  logic        lite_reset_async,
  input  logic        clk,
  input  logic        reset,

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

  input  logic        engine_busy,
  input  logic        sat_event,
  input  logic        overflow_event,
  input  logic        frame_error_event,
  input  logic        estimate_error_event,
  input  logic        symbol_drop_event,
  input  logic        estimate_drop_event,
  input  logic        symbol_done_event,

  output logic        enable,
  output logic [11:0] scale,
  output logic [8:0]  n_cp,
  output logic [8:0]  n_cp_long,

  output logic        tw_req,
  output logic        tw_write,
  output logic [7:0]  tw_addr,
  output logic [63:0] tw_wdata,
  input  logic        tw_ack,
  input  logic        tw_err,
  input  logic [63:0] tw_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
  localparam logic [11:0] SCALE_RESET = 12'h6AA;
  localparam logic [8:0]  N_CP_RESET = 9'd144;
  localparam logic [8:0]  N_CP_LONG_RESET = 9'd272;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_EN = 10'h003;
  localparam logic [9:0] ADDRESS_SCALE = 10'h004;
  localparam logic [9:0] ADDRESS_N_CP = 10'h005;
  localparam logic [9:0] ADDRESS_N_CP_LONG = 10'h006;
  localparam logic [9:0] ADDRESS_SYMBOLS = 10'h007;
  localparam logic [9:0] ADDRESS_DROPS = 10'h008;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Lite registers
  logic        core_up;
  logic        ctrl_enable;
  logic [5:1]  irq_enable;
  logic [11:0] scale_register;
  logic [8:0]  n_cp_register;
  logic [8:0]  n_cp_long_register;
  logic [31:0] holding;
  logic [5:1]  clear_mask;
  logic        clear_toggle;

  // Clk registers
  logic        enable_copy;
  logic [11:0] scale_copy;
  logic [8:0]  n_cp_copy;
  logic [8:0]  n_cp_long_copy;
  logic [5:1]  status_flags;
  logic        clear_seen;
  logic [31:0] symbol_count;
  logic [15:0] symbol_drop_count;
  logic [15:0] estimate_drop_count;

  // Write channel
  logic        write_ready;
  logic        write_handshake;
  logic [9:0]  write_word_address;
  logic        write_strobe_full;
  logic        write_allowed;
  logic        write_store_pending;
  logic [7:0]  write_store_address;
  logic        bvalid;
  logic [1:0]  bresp;

  // Read channel
  logic        read_ready;
  logic        read_handshake;
  logic        read_aligned;
  logic [9:0]  read_word_address;
  logic        read_store_pending;
  logic [7:0]  read_store_address;
  logic        read_store_half;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic [31:0] register_value;
  logic        register_readable;

  // Store handshake
  logic        store_request;
  logic        store_in_flight;
  logic        store_for_write;
  logic        store_done;
  logic        issue_write;
  logic        issue_read;

  logic        irq_register;
  logic [5:0]  status_value;

  // Core up
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      core_up <= 1'b0;
    end else begin
      core_up <= ~reset;
    end
  end

  // Write address decode
  assign write_handshake = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign write_word_address = s_axil_awaddr[11:2];
  assign write_strobe_full = (s_axil_wstrb == 4'hF);

  // Partial strobes and unaligned addresses are refused
  assign write_allowed = write_strobe_full & (s_axil_awaddr[1:0] == 2'b00);

  // Write acceptance
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_ready <= 1'b0;
    end else if (write_ready) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= core_up & s_axil_awvalid & s_axil_wvalid & ~bvalid & ~write_store_pending;
    end
  end

  // Register writes
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      ctrl_enable <= 1'b0;
      irq_enable <= '0;
      scale_register <= SCALE_RESET;
      n_cp_register <= N_CP_RESET;
      n_cp_long_register <= N_CP_LONG_RESET;
      clear_mask <= '0;
      clear_toggle <= 1'b0;
    end else if (write_handshake && write_allowed) begin
      case (write_word_address)
        ADDRESS_CTRL: ctrl_enable <= s_axil_wdata[0];
        ADDRESS_IRQ_EN: irq_enable <= s_axil_wdata[5:1];
        ADDRESS_SCALE: scale_register <= s_axil_wdata[11:0];
        ADDRESS_N_CP: n_cp_register <= s_axil_wdata[8:0];
        ADDRESS_N_CP_LONG: n_cp_long_register <= s_axil_wdata[8:0];
        ADDRESS_STATUS: begin
          clear_mask <= s_axil_wdata[5:1];
          clear_toggle <= ~clear_toggle;
        end
        default: ;
      endcase
    end
  end

  // Twiddle holding register, not reset
  always_ff @(posedge lite_clk) begin
    if (write_handshake && write_allowed && s_axil_awaddr[11:10] == 2'b10) begin
      holding <= s_axil_wdata;
    end
  end

  // Write responses
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_store_pending <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else if (write_handshake) begin
      if (!write_allowed) begin
        bvalid <= 1'b1;
        bresp <= RESP_SLVERR;
      end else if (s_axil_awaddr[11:10] == 2'b11) begin
        write_store_pending <= 1'b1;
      end else if (s_axil_awaddr[11]) begin
        bvalid <= 1'b1;
        bresp <= RESP_OKAY;
      end else begin
        bvalid <= 1'b1;
        case (write_word_address)
          ADDRESS_CTRL,
          ADDRESS_STATUS,
          ADDRESS_IRQ_EN,
          ADDRESS_SCALE,
          ADDRESS_N_CP,
          ADDRESS_N_CP_LONG: bresp <= RESP_OKAY;
          default: bresp <= RESP_SLVERR;
        endcase
      end
    end else if (store_done && store_for_write) begin
      write_store_pending <= 1'b0;
      bvalid <= 1'b1;
      bresp <= tw_err ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Only one write is in flight, so its word can wait in tw_wdata.
  always_ff @(posedge lite_clk) begin
    if (write_handshake) begin
      write_store_address <= s_axil_awaddr[9:2];
      tw_wdata <= {s_axil_wdata, holding};
    end
  end

  // Read acceptance
  assign read_handshake = read_ready & s_axil_arvalid;
  assign read_word_address = s_axil_araddr[11:2];
  assign read_aligned = (s_axil_araddr[1:0] == 2'b00);

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      read_ready <= 1'b0;
    end else if (read_ready) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= core_up & s_axil_arvalid & ~rvalid & ~read_store_pending;
    end
  end

  // Register read decode
  assign status_value = {status_flags, engine_busy};

  always_comb begin
    register_value = '0;
    register_readable = 1'b1;
    case (read_word_address)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_CTRL: register_value[0] = ctrl_enable;
      ADDRESS_STATUS: register_value[5:0] = status_value;
      ADDRESS_IRQ_EN: register_value[5:1] = irq_enable;
      ADDRESS_SCALE: register_value[11:0] = scale_register;
      ADDRESS_N_CP: register_value[8:0] = n_cp_register;
      ADDRESS_N_CP_LONG: register_value[8:0] = n_cp_long_register;
      ADDRESS_SYMBOLS: register_value = symbol_count;
      ADDRESS_DROPS: register_value = {estimate_drop_count, symbol_drop_count};
      default: register_readable = 1'b0;
    endcase
  end

  // Read responses
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      read_store_pending <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else if (read_handshake) begin
      if (read_aligned && s_axil_araddr[11]) begin
        read_store_pending <= 1'b1;
      end else if (read_aligned && register_readable) begin
        rvalid <= 1'b1;
        rresp <= RESP_OKAY;
        rdata <= register_value;
      end else begin
        rvalid <= 1'b1;
        rresp <= RESP_SLVERR;
        rdata <= '0;
      end
    end else if (store_done && !store_for_write) begin
      read_store_pending <= 1'b0;
      rvalid <= 1'b1;
      rresp <= tw_err ? RESP_SLVERR : RESP_OKAY;
      if (tw_err) begin
        rdata <= '0;
      end else if (read_store_half) begin
        rdata <= tw_rdata[63:32];
      end else begin
        rdata <= tw_rdata[31:0];
      end
    end else if (s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_handshake) begin
      read_store_address <= s_axil_araddr[9:2];
      read_store_half <= s_axil_araddr[10];
    end
  end

  // Store handshake, write first
  assign store_done = store_in_flight & (store_request == tw_ack);
  assign issue_write = ~store_in_flight & write_store_pending;
  assign issue_read = ~store_in_flight & read_store_pending & ~write_store_pending;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      store_request <= 1'b0;
      store_in_flight <= 1'b0;
      store_for_write <= 1'b0;
      tw_write <= 1'b0;
      tw_addr <= '0;
    end else if (issue_write) begin
      store_request <= ~store_request;
      store_in_flight <= 1'b1;
      store_for_write <= 1'b1;
      tw_write <= 1'b1;
      tw_addr <= write_store_address;
    end else if (issue_read) begin
      store_request <= ~store_request;
      store_in_flight <= 1'b1;
      store_for_write <= 1'b0;
      tw_write <= 1'b0;
      tw_addr <= read_store_address;
    end else if (store_done) begin
      store_in_flight <= 1'b0;
    end
  end

  assign tw_req = store_request;

  // Interrupt
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      irq_register <= 1'b0;
    end else begin
      irq_register <= |(status_flags & irq_enable);
    end
  end

  // Control copies on clk
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_copy <= 1'b0;
      scale_copy <= SCALE_RESET;
      n_cp_copy <= N_CP_RESET;
      n_cp_long_copy <= N_CP_LONG_RESET;
    end else begin
      enable_copy <= ctrl_enable;
      scale_copy <= scale_register;
      n_cp_copy <= n_cp_register;
      n_cp_long_copy <= n_cp_long_register;
    end
  end

  // Sticky flags; a set in the clear cycle wins
  always_ff @(posedge clk) begin
    if (reset) begin
      status_flags <= '0;
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      if (clear_seen != clear_toggle) begin
        status_flags <= (status_flags & ~clear_mask) | {symbol_done_event, estimate_error_event, frame_error_event, overflow_event, sat_event};
      end else begin
        status_flags <= status_flags | {symbol_done_event, estimate_error_event, frame_error_event, overflow_event, sat_event};
      end
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_count <= '0;
      symbol_drop_count <= '0;
      estimate_drop_count <= '0;
    end else begin
      if (symbol_done_event) begin
        symbol_count <= symbol_count + 32'd1;
      end
      if (symbol_drop_event && symbol_drop_count != 16'hFFFF) begin
        symbol_drop_count <= symbol_drop_count + 16'd1;
      end
      if (estimate_drop_event && estimate_drop_count != 16'hFFFF) begin
        estimate_drop_count <= estimate_drop_count + 16'd1;
      end
    end
  end

  // Handshake outputs, held inactive from the first moment of a reset,
  // before lite_clk has an edge to reset their registers
  assign s_axil_awready = write_ready & ~lite_reset_async;
  assign s_axil_wready = write_ready & ~lite_reset_async;
  assign s_axil_bvalid = bvalid & ~lite_reset_async;
  assign s_axil_bresp = bresp;
  assign s_axil_arready = read_ready & ~lite_reset_async;
  assign s_axil_rvalid = rvalid & ~lite_reset_async;
  assign s_axil_rresp = rresp;
  assign s_axil_rdata = rdata;
  assign irq = irq_register & ~lite_reset_async;

  assign enable = enable_copy;
  assign scale = scale_copy;
  assign n_cp = n_cp_copy;
  assign n_cp_long = n_cp_long_copy;

endmodule
