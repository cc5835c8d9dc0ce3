// ============================================================================
// dumaguete_reg_cross.sv
// Core side of the register crossing
// ============================================================================

module dumaguete_reg_cross
  import dumaguete_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        fabric_rst_pin_n,

  input  logic        xreq_toggle,
  input  logic [1:0]  xreq_kind,
  input  logic [7:0]  xreq_index,
  input  logic [31:0] xreq_wdata,
  input  logic [2:0]  xreq_chan_lo,
  input  logic [2:0]  xreq_chan_hi,
  input  logic [7:0]  xreq_a_lo,
  input  logic [7:0]  xreq_b_lo,
  input  logic [7:0]  xreq_a_hi,
  input  logic [7:0]  xreq_b_hi,
  input  logic        cfg_valid,

  output logic        xack_toggle,
  output logic [31:0] xack_rdata,
  output logic        xack_error,

  output logic        fw_valid,
  output logic [1:0]  fw_kind,
  output logic        fw_map_busy,
  output logic [7:0]  fw_index,
  output logic [31:0] fw_wdata,
  input  logic        fw_done,
  input  logic [31:0] fw_rdata,

  output logic        coef_load,
  output logic [2:0]  coef_chan_lo,
  output logic [2:0]  coef_chan_hi,
  output logic [7:0]  coef_a_lo,
  output logic [7:0]  coef_b_lo,
  output logic [7:0]  coef_a_hi,
  output logic [7:0]  coef_b_hi,

  output logic        cfg_valid_sync
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] KIND_COEF     = 2'd2;
  localparam logic [1:0] KIND_FT_CLEAR = 2'd3;
  localparam logic [1:0] FW_CLEAR      = 2'd2;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic request_sync;
  logic fabric_up;

  dumaguete_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_srst_n),
    .async_in (xreq_toggle),
    .sync_out (request_sync)
  );

  dumaguete_sync u_fabric_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_srst_n),
    .async_in (fabric_rst_pin_n),
    .sync_out (fabric_up)
  );

  dumaguete_sync u_cfg_valid_sync (
    .clk      (core_clk),
    .rst_n    (core_srst_n),
    .async_in (cfg_valid),
    .sync_out (cfg_valid_sync)
  );

  // ==========================================================================
  // Request capture and execution
  // ==========================================================================

  logic request_seen;
  logic accept;
  logic accept_coef;
  logic complete;

  // Payload is held by the fabric side, so it is stable once the toggle is seen
  assign accept      = fabric_up & !fw_valid & !coef_load & (request_sync != request_seen);
  assign accept_coef = accept & (xreq_kind == KIND_COEF);
  assign complete    = coef_load | (fw_valid & fw_done);

  // Nothing on this side refuses a request
  assign xack_error = 1'b0;

  // An operation already started runs to its end across a fabric reset, because
  // the fault table would otherwise answer the next request with its done pulse.
  // Its acknowledge then copies the cleared request state and signals nothing.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      request_seen <= 1'b0;
      xack_toggle  <= 1'b0;
      fw_valid     <= 1'b0;
      coef_load    <= 1'b0;
    end else begin
      coef_load <= accept_coef;

      if (accept & !accept_coef) begin
        fw_valid <= 1'b1;
      end else if (fw_done) begin
        fw_valid <= 1'b0;
      end

      if (!fabric_up) begin
        request_seen <= 1'b0;
        xack_toggle  <= 1'b0;
      end else begin
        if (accept) begin
          request_seen <= request_sync;
        end

        if (complete) begin
          xack_toggle <= request_seen;
        end
      end
    end
  end

  // Firmware request fields
  logic [1:0] next_kind;

  assign next_kind = (xreq_kind == KIND_FT_CLEAR) ? FW_CLEAR : xreq_kind;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      fw_kind  <= '0;
      fw_index <= '0;
      fw_wdata <= '0;
    end else if (accept & !accept_coef) begin
      fw_kind  <= next_kind;
      fw_index <= xreq_index;
      fw_wdata <= xreq_wdata;
    end
  end

  // A write or clear of the fault map in progress, that is fw_valid with a
  // kind other than a read. It is a register of its own because admission
  // reads it across the die, and it is set and cleared with fw_valid.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      fw_map_busy <= 1'b0;
    end else if (accept & !accept_coef) begin
      fw_map_busy <= (next_kind != FIRMWARE_READ);
    end else if (fw_done) begin
      fw_map_busy <= 1'b0;
    end
  end

  // Read data is not reset, because the fabric side can still be taking an
  // acknowledge given just before a core reset
  always_ff @(posedge core_clk) begin
    if (fw_valid & fw_done) begin
      xack_rdata <= fw_rdata;
    end
  end

  // Coefficient set
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      coef_chan_lo <= '0;
      coef_chan_hi <= '0;
      coef_a_lo    <= '0;
      coef_b_lo    <= '0;
      coef_a_hi    <= '0;
      coef_b_hi    <= '0;
    end else if (accept_coef) begin
      coef_chan_lo <= xreq_chan_lo;
      coef_chan_hi <= xreq_chan_hi;
      coef_a_lo    <= xreq_a_lo;
      coef_b_lo    <= xreq_b_lo;
      coef_a_hi    <= xreq_a_hi;
      coef_b_hi    <= xreq_b_hi;
    end
  end

endmodule
