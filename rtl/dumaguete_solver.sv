// ============================================================================
// dumaguete_solver.sv
// Coefficient set, rebuild rows and per-line coefficients
// ============================================================================

module dumaguete_solver
  import dumaguete_pkg::*;
(
  input  logic                clk,
  input  logic                srst_n,
  input  logic                scan_en,

  // Coefficient set from the register crossing
  input  logic                coef_load,
  input  logic [2:0]          coef_chan_lo,
  input  logic [2:0]          coef_chan_hi,
  input  logic [7:0]          coef_a_lo,
  input  logic [7:0]          coef_b_lo,
  input  logic [7:0]          coef_a_hi,
  input  logic [7:0]          coef_b_hi,

  input  logic [CONTEXTS-1:0] context_live,
  output logic [2:0]          pair_lo,
  output logic [2:0]          pair_hi,
  output logic                coef_busy,

  // Rebuild context set-up, in S1 of the admitted REBUILD
  input  logic                setup_valid,
  input  logic                setup_context,
  input  logic [1:0]          setup_mode,
  input  logic [2:0]          setup_index,

  // Line in S1
  input  logic                item_rebuild,
  input  logic                item_context,
  input  logic [2:0]          item_chan,
  output logic [7:0]          coef_p,
  output logic [7:0]          coef_q
);

  // ==========================================================================
  // Active and pending sets
  // ==========================================================================

  logic       pending;
  logic       activated;
  logic       activate;
  logic [2:0] pending_lo;
  logic [2:0] pending_hi;
  logic [7:0] pending_a_lo;
  logic [7:0] pending_b_lo;
  logic [7:0] pending_a_hi;
  logic [7:0] pending_b_hi;
  logic [7:0] active_a_lo;
  logic [7:0] active_b_lo;
  logic [7:0] active_a_hi;
  logic [7:0] active_b_hi;

  // A set waits while a rebuild context is live
  assign activate = pending & (context_live == '0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending       <= 1'b0;
      activated     <= 1'b0;
      pending_lo    <= '0;
      pending_hi    <= '0;
      pending_a_lo  <= '0;
      pending_b_lo  <= '0;
      pending_a_hi  <= '0;
      pending_b_hi  <= '0;
      pair_lo       <= '0;
      pair_hi       <= '0;
      active_a_lo   <= '0;
      active_b_lo   <= '0;
      active_a_hi   <= '0;
      active_b_hi   <= '0;
    end else begin
      activated <= activate;

      if (coef_load) begin
        pending       <= 1'b1;
        pending_lo    <= coef_chan_lo;
        pending_hi    <= coef_chan_hi;
        pending_a_lo  <= coef_a_lo;
        pending_b_lo  <= coef_b_lo;
        pending_a_hi  <= coef_a_hi;
        pending_b_hi  <= coef_b_hi;
      end else if (activate) begin
        pending <= 1'b0;
      end

      if (activate) begin
        pair_lo     <= pending_lo;
        pair_hi     <= pending_hi;
        active_a_lo <= pending_a_lo;
        active_b_lo <= pending_b_lo;
        active_a_hi <= pending_a_hi;
        active_b_hi <= pending_b_hi;
      end
    end
  end

  // The ingress decodes against the active pair one cycle ahead of S0, so a
  // REBUILD also waits in the cycle after a set becomes active.
  assign coef_busy = pending | activated;

  // ==========================================================================
  // Rebuild contexts
  // ==========================================================================

  logic [7:0] row_a;
  logic [7:0] row_b;
  logic [7:0] context_coef [CONTEXTS][CHANNELS];

  // Row (a, b) of the rebuilt line, with a ^ b g^j for data line j
  always_comb begin
    case (setup_mode)
      MODE_PAIR: begin
        row_a = (setup_index == pair_lo) ? active_a_lo : active_a_hi;
        row_b = (setup_index == pair_lo) ? active_b_lo : active_b_hi;
      end
      MODE_SINGLE_Q: begin
        row_a = 8'h00;
        row_b = gf_inverse_power(setup_index);
      end
      default: begin
        row_a = 8'h01;
        row_b = 8'h00;
      end
    endcase
  end

  logic [63:0] context_next;

  for (genvar ch = 0; ch < 6; ch++) begin : gen_data
    assign context_next[ch*8 +: 8] = row_a ^ gf_times_power(row_b, ch);
  end

  assign context_next[48 +: 8] = row_a;
  assign context_next[56 +: 8] = row_b;

  for (genvar k = 0; k < CONTEXTS; k++) begin : gen_context
    logic [63:0] stored;

    dumaguete_gated_register #(.WIDTH(64)) u_coef (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (setup_valid & (setup_context == 1'(k))),
      .d       (context_next),
      .q       (stored)
    );

    for (genvar ch = 0; ch < CHANNELS; ch++) begin : gen_channel
      assign context_coef[k][ch] = stored[ch*8 +: 8];
    end
  end

  // ==========================================================================
  // Coefficients of the line in S1
  // ==========================================================================

  always_comb begin
    if (item_rebuild) begin
      coef_p = context_coef[item_context][item_chan];
      coef_q = 8'h00;
    end else if (item_chan == 3'd6) begin
      coef_p = 8'h01;
      coef_q = 8'h00;
    end else if (item_chan == 3'd7) begin
      coef_p = 8'h00;
      coef_q = 8'h01;
    end else begin
      coef_p = 8'h01;
      coef_q = gf_power(item_chan);
    end
  end

endmodule
