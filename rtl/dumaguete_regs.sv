// ============================================================================
// dumaguete_regs.sv
// AHB-Lite register slave and fabric side of the crossing
// ============================================================================

module dumaguete_regs #(
  parameter int LANES = 64
) (
  input  logic        fabric_clk,
  input  logic        fabric_srst_n,
  input  logic        core_rst_pin_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        xreq_toggle,
  output logic [1:0]  xreq_kind,
  output logic [7:0]  xreq_index,
  output logic [31:0] xreq_wdata,
  output logic [2:0]  xreq_chan_lo,
  output logic [2:0]  xreq_chan_hi,
  output logic [7:0]  xreq_a_lo,
  output logic [7:0]  xreq_b_lo,
  output logic [7:0]  xreq_a_hi,
  output logic [7:0]  xreq_b_hi,
  output logic        cfg_valid,

  input  logic        xack_toggle,
  input  logic [31:0] xack_rdata,
  input  logic        xack_error,

  input  logic        engine_ready
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_COEF_PAIR = 12'h010;
  localparam logic [11:0] ADDR_COEF_LO   = 12'h014;
  localparam logic [11:0] ADDR_COEF_HI   = 12'h018;
  localparam logic [11:0] ADDR_COEF_LOAD = 12'h01C;
  localparam logic [11:0] ADDR_FT_CLEAR  = 12'h020;

  localparam logic [31:0] ID_VALUE = {24'h4543_01, 8'(LANES)};

  localparam logic [2:0]  SIZE_WORD = 3'd2;

  localparam logic [1:0]  KIND_FT_READ  = 2'd0;
  localparam logic [1:0]  KIND_FT_WRITE = 2'd1;
  localparam logic [1:0]  KIND_COEF     = 2'd2;
  localparam logic [1:0]  KIND_FT_CLEAR = 2'd3;

  // Data phase states
  localparam logic [2:0]  STATE_OKAY         = 3'd0;
  localparam logic [2:0]  STATE_ERROR_FIRST  = 3'd1;
  localparam logic [2:0]  STATE_ERROR_SECOND = 3'd2;
  localparam logic [2:0]  STATE_STALL        = 3'd3;
  localparam logic [2:0]  STATE_CROSS_START  = 3'd4;
  localparam logic [2:0]  STATE_CROSS_WAIT   = 3'd5;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_up;
  logic core_up_previous;
  logic ack_sync;
  logic engine_ready_sync;

  // Kept out of the fabric reset, so that a crossing access taken right
  // after a fabric reset sees the core's state
  dumaguete_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_pin_n),
    .sync_out (core_up)
  );

  dumaguete_sync u_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_srst_n),
    .async_in (xack_toggle),
    .sync_out (ack_sync)
  );

  dumaguete_sync u_engine_ready_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_srst_n),
    .async_in (engine_ready),
    .sync_out (engine_ready_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      core_up_previous <= 1'b0;
    end else begin
      core_up_previous <= core_up;
    end
  end

  // ==========================================================================
  // Data phase registers
  // ==========================================================================

  logic [2:0]  state;
  logic        write_pending;
  logic [11:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic        take;
  logic        address_phase_open;

  assign take               = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_phase_open = (state == STATE_OKAY) | (state == STATE_ERROR_SECOND);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      phase_addr  <= '0;
      phase_write <= 1'b0;
      phase_size  <= '0;
    end else if (take) begin
      phase_addr  <= ahb_haddr;
      phase_write <= ahb_hwrite;
      phase_size  <= ahb_hsize;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // A new transfer is decoded from the bus, a held one from the phase registers
  logic [11:0] candidate_addr;
  logic        candidate_write;
  logic [2:0]  candidate_size;
  logic        candidate_fault;
  logic        candidate_mapped;
  logic        candidate_cross;
  logic        candidate_error;
  logic [1:0]  candidate_kind;

  assign candidate_addr  = address_phase_open ? ahb_haddr : phase_addr;
  assign candidate_write = address_phase_open ? ahb_hwrite : phase_write;
  assign candidate_size  = address_phase_open ? ahb_hsize : phase_size;

  assign candidate_fault = (candidate_addr[11:10] == 2'b01) & (candidate_addr[1:0] == 2'b00);

  always_comb begin
    case (candidate_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_COEF_PAIR,
      ADDR_COEF_LO,
      ADDR_COEF_HI,
      ADDR_COEF_LOAD,
      ADDR_FT_CLEAR: candidate_mapped = 1'b1;
      default:       candidate_mapped = candidate_fault;
    endcase
  end

  always_comb begin
    if (candidate_fault) begin
      candidate_kind = candidate_write ? KIND_FT_WRITE : KIND_FT_READ;
    end else if (candidate_addr == ADDR_FT_CLEAR) begin
      candidate_kind = KIND_FT_CLEAR;
    end else begin
      candidate_kind = KIND_COEF;
    end
  end

  // Reads of the write-only registers stay local and return 0
  assign candidate_cross = candidate_fault | (candidate_write & ((candidate_addr == ADDR_COEF_LOAD) | (candidate_addr == ADDR_FT_CLEAR)));
  assign candidate_error = !candidate_mapped | (candidate_size != SIZE_WORD) | (candidate_cross & !core_up);

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [2:0] chan_lo_next;
  logic [2:0] chan_hi_next;
  logic [7:0] a_lo_next;
  logic [7:0] b_lo_next;
  logic [7:0] a_hi_next;
  logic [7:0] b_hi_next;
  logic       cfg_valid_next;
  logic       write_ctrl;
  logic       write_pair;
  logic       write_lo;
  logic       write_hi;

  assign write_ctrl = write_pending & (phase_addr == ADDR_CTRL);
  assign write_pair = write_pending & (phase_addr == ADDR_COEF_PAIR);
  assign write_lo   = write_pending & (phase_addr == ADDR_COEF_LO);
  assign write_hi   = write_pending & (phase_addr == ADDR_COEF_HI);

  // Next values also serve a read in the address phase that overlaps the write
  assign cfg_valid_next = write_ctrl ? ahb_hwdata[0]    : cfg_valid;
  assign chan_lo_next   = write_pair ? ahb_hwdata[2:0]  : xreq_chan_lo;
  assign chan_hi_next   = write_pair ? ahb_hwdata[10:8] : xreq_chan_hi;
  assign a_lo_next      = write_lo   ? ahb_hwdata[7:0]  : xreq_a_lo;
  assign b_lo_next      = write_lo   ? ahb_hwdata[15:8] : xreq_b_lo;
  assign a_hi_next      = write_hi   ? ahb_hwdata[7:0]  : xreq_a_hi;
  assign b_hi_next      = write_hi   ? ahb_hwdata[15:8] : xreq_b_hi;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      cfg_valid    <= 1'b0;
      xreq_chan_lo <= '0;
      xreq_chan_hi <= '0;
      xreq_a_lo    <= '0;
      xreq_b_lo    <= '0;
      xreq_a_hi    <= '0;
      xreq_b_hi    <= '0;
    end else begin
      cfg_valid    <= cfg_valid_next;
      xreq_chan_lo <= chan_lo_next;
      xreq_chan_hi <= chan_hi_next;
      xreq_a_lo    <= a_lo_next;
      xreq_b_lo    <= b_lo_next;
      xreq_a_hi    <= a_hi_next;
      xreq_b_hi    <= b_hi_next;
    end
  end

  logic [31:0] local_rdata;

  always_comb begin
    case (candidate_addr)
      ADDR_ID:        local_rdata = ID_VALUE;
      ADDR_CTRL:      local_rdata = {31'd0, cfg_valid_next};
      ADDR_STATUS:    local_rdata = {30'd0, !core_up, engine_ready_sync};
      ADDR_COEF_PAIR: local_rdata = {21'd0, chan_hi_next, 5'd0, chan_lo_next};
      ADDR_COEF_LO:   local_rdata = {16'd0, b_lo_next, a_lo_next};
      ADDR_COEF_HI:   local_rdata = {16'd0, b_hi_next, a_hi_next};
      default:        local_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Crossing requests
  // ==========================================================================

  logic cross_pending;
  logic cross_auto;
  logic cross_done;
  logic auto_request;
  logic auto_trigger;
  logic auto_start;
  logic auto_hold;
  logic slave_free;
  logic issue;

  assign cross_done = cross_pending & core_up & (ack_sync == xreq_toggle);

  // Automatic coefficient load when CFG_VALID rises and when the core leaves reset configured
  assign auto_trigger = (write_ctrl & ahb_hwdata[0] & !cfg_valid) | (core_up & !core_up_previous & cfg_valid);

  // Transfers taken from the trigger until the acknowledge wait in the stall
  // state, so the registers cannot change between the trigger and the load
  assign slave_free = address_phase_open | (state == STATE_STALL);
  assign auto_start = auto_request & core_up & !cross_pending & slave_free & !write_pending;
  assign auto_hold  = auto_trigger | auto_request | (cross_pending & cross_auto & !cross_done);
  assign issue      = (state == STATE_CROSS_START) & core_up;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      auto_request <= 1'b0;
    end else if (auto_trigger) begin
      auto_request <= 1'b1;
    end else if (auto_start | !core_up) begin
      auto_request <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      xreq_toggle   <= 1'b0;
      cross_pending <= 1'b0;
      cross_auto    <= 1'b0;
    end else if (!core_up) begin
      xreq_toggle   <= 1'b0;
      cross_pending <= 1'b0;
      cross_auto    <= 1'b0;
    end else if (auto_start | issue) begin
      xreq_toggle   <= !xreq_toggle;
      cross_pending <= 1'b1;
      cross_auto    <= auto_start;
    end else if (cross_done) begin
      cross_pending <= 1'b0;
    end
  end

  // Payload held until the acknowledge
  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      xreq_kind  <= '0;
      xreq_index <= '0;
      xreq_wdata <= '0;
    end else if (auto_start) begin
      xreq_kind  <= KIND_COEF;
    end else if (issue) begin
      xreq_kind  <= candidate_kind;
      xreq_index <= candidate_addr[9:2];
      xreq_wdata <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [2:0] dispatch_state;
  logic [2:0] state_next;
  logic       dispatch_write;
  logic       load_local;
  logic       load_cross;

  always_comb begin
    if (candidate_error) begin
      dispatch_state = STATE_ERROR_FIRST;
    end else if (candidate_cross) begin
      dispatch_state = STATE_CROSS_START;
    end else begin
      dispatch_state = STATE_OKAY;
    end
  end

  always_comb begin
    state_next     = state;
    dispatch_write = 1'b0;
    load_local     = 1'b0;
    load_cross     = 1'b0;

    case (state)
      STATE_OKAY,
      STATE_ERROR_SECOND: begin
        state_next = STATE_OKAY;

        if (take & auto_hold) begin
          state_next = STATE_STALL;
        end else if (take) begin
          state_next     = dispatch_state;
          dispatch_write = candidate_write;
          load_local     = !candidate_write;
        end
      end

      STATE_STALL: begin
        if (!auto_hold) begin
          state_next     = dispatch_state;
          dispatch_write = candidate_write;
          load_local     = !candidate_write;
        end
      end

      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end

      STATE_CROSS_START: begin
        state_next = core_up ? STATE_CROSS_WAIT : STATE_ERROR_FIRST;
      end

      default: begin
        if (!core_up) begin
          state_next = STATE_ERROR_FIRST;
        end else if (cross_done) begin
          state_next = xack_error ? STATE_ERROR_FIRST : STATE_OKAY;
          load_cross = !phase_write;
        end
      end
    endcase
  end

  // HREADYOUT is high in reset, as the AHB reset rule requires
  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      state         <= STATE_OKAY;
      write_pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      write_pending <= dispatch_write & (state_next == STATE_OKAY);
      ahb_hreadyout <= (state_next == STATE_OKAY) | (state_next == STATE_ERROR_SECOND);
      ahb_hresp     <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_SECOND);
    end
  end

  // Crossing read data is taken only once the synchronized acknowledge matches
  always_ff @(posedge fabric_clk) begin
    if (!fabric_srst_n) begin
      ahb_hrdata <= '0;
    end else if (load_cross) begin
      ahb_hrdata <= xack_rdata;
    end else if (load_local & (state_next == STATE_OKAY)) begin
      ahb_hrdata <= local_rdata;
    end
  end

endmodule
