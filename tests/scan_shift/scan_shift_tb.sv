// ============================================================================
// scan_shift_tb.sv
// Shifts random patterns through every scan chain
// ============================================================================

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int CORE   = 0;
  localparam int FABRIC = 1;

  // Shift clocks of 100 and 83 MHz. The periods differ, so a chain that is
  // clocked from the other port counts the wrong number of edges and fails.
  localparam time CORE_HALF   = 5ns;
  localparam time FABRIC_HALF = 6ns;
  localparam int  CYCLES      = PATTERN + LONGEST;

  // ==========================================================================
  // Clocks and netlist
  // ==========================================================================

  logic              core_clk   = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(CORE_HALF)   core_clk   = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Pattern and check
  // ==========================================================================

  int unsigned state      [CHAINS];
  bit          sent       [CHAINS][CYCLES];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          cycles     [2];
  int          needed     [2];
  bit          finished   [2];

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = (seed * 32'h9E37_79B9 + k * 32'h85EB_CA6B) | 1;
      if (PATTERN + LENGTH[k] > needed[CLOCK[k]]) begin
        needed[CLOCK[k]] = PATTERN + LENGTH[k];
      end
    end
    finished[CORE]   = needed[CORE] == 0;
    finished[FABRIC] = needed[FABRIC] == 0;
  end

  function automatic bit next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][31];
  endfunction

  // Between rising edges, checks the bit sent LENGTH cycles ago and sends the next
  function automatic void shift(int clock);
    int cycle = cycles[clock];
    for (int k = 0; k < CHAINS; k++) begin
      if (CLOCK[k] != clock) continue;
      if (cycle >= LENGTH[k] && cycle < LENGTH[k] + PATTERN) begin
        bit expected = sent[k][cycle - LENGTH[k]] ^ INVERT[k];
        checked[k]++;
        if (scan_out[k] != expected) begin
          if (mismatches[k] < 4) begin
            $display("chain %0d: cycle %0d, scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end
      if (cycle < CYCLES) begin
        sent[k][cycle] = next_bit(k);
        scan_in[k]     = sent[k][cycle];
      end
    end
    cycles[clock] = cycle + 1;
    if (cycles[clock] >= needed[clock]) begin
      finished[clock] = 1'b1;
    end
  endfunction

  always @(negedge core_clk)   if (!finished[CORE])   shift(CORE);
  always @(negedge fabric_clk) if (!finished[FABRIC]) shift(FABRIC);

  // ==========================================================================
  // Report
  // ==========================================================================

  initial begin
    int failed;
    wait (finished[CORE] && finished[FABRIC]);
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  %10s  length %5d  checked %5d  mismatches %5d", k,
               CLOCK[k] == CORE ? "core_clk" : "fabric_clk", LENGTH[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] != PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
