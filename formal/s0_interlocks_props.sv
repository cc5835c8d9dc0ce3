// ============================================================================
// s0_interlocks_props.sv
// Second-beat write-back interlocks of the stripe tracker
// ============================================================================

// The tracker and the return queue as the core connects them, with every
// other input free. The slot field registers are cut in the job script, so
// their contents are free as well.
module s0_interlocks_props
  import dumaguete_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  srst_n,
  input  logic                  scan_en,

  // Engine state
  input  logic                  configured,
  input  logic                  map_busy,
  input  logic                  coef_busy,
  input  logic                  inc_ready,
  input  logic [7:0]            ch_credit,

  // Head of the ingress
  input  logic                  head_valid,
  input  logic [1:0]            head_op,
  input  logic                  second_valid,
  input  logic [1:0]            second_op,
  input  logic [7:0]            head_tag,
  input  logic [31:0]           head_addr,
  input  logic [2:0]            head_index,
  input  logic                  head_info_valid,
  input  logic                  head_blocked,
  input  logic [5:0]            head_data_faults,
  input  logic                  head_error,
  input  logic                  head_accumulates,
  input  logic                  head_odb_write,
  input  logic                  head_retire_data,
  input  logic                  head_write_p,
  input  logic                  head_write_q,
  input  logic [5:0]            head_data_reads,
  input  logic [1:0]            head_parity_reads,
  input  logic [7:0]            head_need_one,
  input  logic [7:0]            head_need_two,
  input  logic [3:0]            head_remaining,
  input  logic [1:0]            head_mode,
  input  logic                  head_data_group,
  input  logic                  head_data_entry,
  input  logic                  head_parity_group,

  // South read returns
  input  logic                  ch_ret_valid,
  input  logic [2:0]            ch_ret_chan,
  input  logic [SLOT_BITS-1:0]  ch_ret_slot,

  // Queue space
  input  logic [2:0]            data_free_groups_next,
  input  logic [1:0]            data_free_entries_next,
  input  logic [2:0]            parity_free_groups_next,
  input  logic [1:0]            parity_free_entries_next,
  input  logic                  rebuild_available,
  input  logic                  other_available,
  input  logic                  result_nonzero
);

  localparam int BEATS   = 512 / (LANES * 8);
  localparam int RETURNS = (BEATS == 1) ? 4 : 2;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [CONTEXTS-1:0]           context_live;
  logic [CONTEXTS*SLOT_BITS-1:0] context_slot;
  logic [RETURNS-1:0]            entry_valid;
  logic [RETURNS*3-1:0]          entry_chan;
  logic [RETURNS*SLOT_BITS-1:0]  entry_slot;
  logic [RETURNS*SLOTS-1:0]      entry_slot_select;
  logic [RETURNS-1:0]            entry_rebuild;
  logic [RETURNS-1:0]            entry_context;
  logic [RETURNS-1:0]            chosen;
  logic                          return_locked;
  logic [RETURNS-1:0]            return_locked_entry;
  logic [RETURNS-1:0]            return_release;

  dumaguete_return_queue #(.RETURNS(RETURNS)) u_return_queue (
    .clk               (clk),
    .srst_n            (srst_n),
    .ch_ret_valid      (ch_ret_valid),
    .ch_ret_chan       (ch_ret_chan),
    .ch_ret_slot       (ch_ret_slot),
    .ch_ret_data       ('0),
    .ch_ret_credit     (),
    .context_live      (context_live),
    .context_slot      (context_slot),
    .entry_valid       (entry_valid),
    .entry_chan        (entry_chan),
    .entry_slot        (entry_slot),
    .entry_slot_select (entry_slot_select),
    .entry_rebuild     (entry_rebuild),
    .entry_context     (entry_context),
    .chosen            (chosen),
    .locked            (return_locked),
    .locked_entry      (return_locked_entry),
    .release_entry     (return_release),
    .s1_data           ()
  );

  dumaguete_tracker #(
    .BEATS   (BEATS),
    .RETURNS (RETURNS)
  ) u_tracker (
    .clk                      (clk),
    .srst_n                   (srst_n),
    .scan_en                  (scan_en),
    .configured               (configured),
    .map_busy                 (map_busy),
    .coef_busy                (coef_busy),
    .inc_ready                (inc_ready),
    .ch_credit                (ch_credit),
    .head_valid               (head_valid),
    .head_op                  (head_op),
    .second_valid             (second_valid),
    .second_op                (second_op),
    .head_tag                 (head_tag),
    .head_addr                (head_addr),
    .head_index               (head_index),
    .head_info_valid          (head_info_valid),
    .head_blocked             (head_blocked),
    .head_data_faults         (head_data_faults),
    .head_error               (head_error),
    .head_accumulates         (head_accumulates),
    .head_odb_write           (head_odb_write),
    .head_retire_data         (head_retire_data),
    .head_write_p             (head_write_p),
    .head_write_q             (head_write_q),
    .head_data_reads          (head_data_reads),
    .head_parity_reads        (head_parity_reads),
    .head_need_one            (head_need_one),
    .head_need_two            (head_need_two),
    .head_remaining           (head_remaining),
    .head_mode                (head_mode),
    .head_data_group          (head_data_group),
    .head_data_entry          (head_data_entry),
    .head_parity_group        (head_parity_group),
    .head_advance             (),
    .head_admit               (),
    .admit_slot               (),
    .slot_addr                (),
    .slot_live                (),
    .slot_write               (),
    .slot_release             (),
    .entry_valid              (entry_valid),
    .entry_chan               (entry_chan),
    .entry_slot               (entry_slot),
    .entry_slot_select        (entry_slot_select),
    .entry_rebuild            (entry_rebuild),
    .entry_context            (entry_context),
    .chosen                   (chosen),
    .return_locked            (return_locked),
    .return_locked_entry      (return_locked_entry),
    .return_release           (return_release),
    .context_live             (context_live),
    .context_slot             (context_slot),
    .data_free_groups_next    (data_free_groups_next),
    .data_free_entries_next   (data_free_entries_next),
    .parity_free_groups_next  (parity_free_groups_next),
    .parity_free_entries_next (parity_free_entries_next),
    .data_b_valid             (),
    .data_b_write             (),
    .data_b_mask              (),
    .data_b_addr              (),
    .data_b_slot              (),
    .parity_b_valid           (),
    .parity_b_mask            (),
    .parity_b_addr            (),
    .parity_b_slot            (),
    .data_a_valid             (),
    .data_a_mask              (),
    .data_a_addr              (),
    .data_a_slot              (),
    .parity_a_valid           (),
    .parity_a_mask            (),
    .rebuild_available        (rebuild_available),
    .other_available          (other_available),
    .reserve_rebuild          (),
    .reserve_other            (),
    .setup_valid              (),
    .setup_context            (),
    .setup_mode               (),
    .setup_index              (),
    .s1_rebuild               (),
    .s1_context               (),
    .s1_chan                  (),
    .line_from_return         (),
    .line_beat                (),
    .s1_beat                  (),
    .line_load                (),
    .product_load             (),
    .sb_read                  (),
    .sb_read_slot             (),
    .odb_write                (),
    .odb_write_slot           (),
    .operand_load             (),
    .operand_acc              (),
    .operand_wb               (),
    .operand_sb               (),
    .operand_context          (),
    .operand_context_index    (),
    .match_next               (),
    .acc_load                 (),
    .context_load             (),
    .context_index            (),
    .context_beat             (),
    .odb_read                 (),
    .odb_read_slot            (),
    .wb_load                  (),
    .assemble_load            (),
    .sb_write                 (),
    .sb_write_slot            (),
    .sb_write_beat            (),
    .result_nonzero           (result_nonzero),
    .rebuild_coming_next      (),
    .rebuild_coming           (),
    .other_coming             (),
    .result_valid             (),
    .result_rebuild           (),
    .result_data_valid        (),
    .result_status            (),
    .result_tag               (),
    .inc_valid                (),
    .inc_index                ()
  );

  // ==========================================================================
  // Reset at the start
  // ==========================================================================

  // The core reset is free after the first cycle, so it can land mid-line
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!srst_n);
    end
  end

  // ==========================================================================
  // Interlocks
  // ==========================================================================

  logic locked;
  logic request_interlock;
  logic request_advance_interlock;
  logic return_interlock;

  assign locked = u_tracker.s0_beat;

  assign request_interlock = locked & u_tracker.from_request & u_tracker.request_read & u_tracker.s4_collides;

  // The head advance's own copy of the request interlock. With the second
  // beat in S0, request_read is the read decision of the locked line.
  assign request_advance_interlock = locked & u_tracker.lock_request & u_tracker.request_read
                                   & u_tracker.s4_writes_back & u_tracker.s4_beat;

  assign return_interlock = locked & u_tracker.from_return & (|(chosen & u_tracker.return_read))
                          & u_tracker.s4_collides;

  always_comb begin
    if (started) begin
      c1_request: assert (!request_interlock);
      c1b_request_advance: assert (!request_advance_interlock);
      c2_return: assert (!return_interlock);
    end
  end

  // ==========================================================================
  // Helper invariants at 32 lanes
  // ==========================================================================

  if (BEATS == 2) begin : gen_helpers
    logic [RETURNS-1:0] older_zero;
    logic [RETURNS-1:0] older_one;
    logic [SLOT_BITS-1:0] locked_entry_slot;

    assign older_zero = u_return_queue.older[0];
    assign older_one  = u_return_queue.older[1];
    assign locked_entry_slot = return_locked_entry[0] ? entry_slot[0 +: SLOT_BITS]
                                                      : entry_slot[SLOT_BITS +: SLOT_BITS];

    always_comb begin
      if (started) begin
        // Second beat in S0, first beat in S1
        first_beat_in_s1: assert (!locked
                                  | (u_tracker.s1_acc & !u_tracker.s1_beat & !u_tracker.s1_complete
                                     & (u_tracker.s1_slot == u_tracker.lock_slot)
                                     & (u_tracker.s1_seed == u_tracker.lock_seed)
                                     & (u_tracker.s1_rebuild == u_tracker.lock_rebuild)));
        second_beat_in_s0: assert (!(u_tracker.s1_acc & !u_tracker.s1_beat) | locked);

        // Beat pairs through the pipeline
        pair_s1: assert (!(u_tracker.s1_acc & u_tracker.s1_beat)
                         | (u_tracker.s2_acc & !u_tracker.s2_beat & !u_tracker.s2_complete
                            & (u_tracker.s2_slot == u_tracker.s1_slot)
                            & (u_tracker.s2_seed == u_tracker.s1_seed)
                            & (u_tracker.s2_rebuild == u_tracker.s1_rebuild)));
        pair_s2: assert (!(u_tracker.s2_acc & u_tracker.s2_beat)
                         | (u_tracker.s3_acc & !u_tracker.s3_beat & !u_tracker.s3_complete
                            & (u_tracker.s3_slot == u_tracker.s2_slot)
                            & (u_tracker.s3_rebuild == u_tracker.s2_rebuild)));
        pair_s3: assert (!(u_tracker.s3_acc & u_tracker.s3_beat)
                         | (u_tracker.s4_acc & !u_tracker.s4_beat & !u_tracker.s4_complete
                            & (u_tracker.s4_slot == u_tracker.s3_slot)
                            & (u_tracker.s4_rebuild == u_tracker.s3_rebuild)));
        pair_s2_back: assert (!(u_tracker.s2_acc & !u_tracker.s2_beat) | (u_tracker.s1_acc & u_tracker.s1_beat));
        pair_s3_back: assert (!(u_tracker.s3_acc & !u_tracker.s3_beat) | (u_tracker.s2_acc & u_tracker.s2_beat));
        pair_s4_back: assert (!(u_tracker.s4_acc & !u_tracker.s4_beat) | (u_tracker.s3_acc & u_tracker.s3_beat));

        // Write-back of S4, and of the first beat one cycle earlier. The items
        // in S2 and S3 are never of the same beat at 32 lanes, so the match
        // that cancels a write-back never fires here.
        s4_write_back: assert (u_tracker.s4_writes_back
                               == (u_tracker.s4_acc & !u_tracker.s4_rebuild & !u_tracker.s4_complete));
        first_beat_written: assert (!(u_tracker.s4_writes_back & u_tracker.s4_beat)
                                    | (u_tracker.sb_write & !u_tracker.sb_write_beat));

        // Locked entry stays valid with the slot of its first beat
        locked_entry: assert (!return_locked
                              | (((return_locked_entry == 2'b01) | (return_locked_entry == 2'b10))
                                 & ((return_locked_entry & ~entry_valid) == '0)
                                 & (locked_entry_slot == u_tracker.lock_slot)));

        // Age order of two valid entries
        age_order: assert ((entry_valid != 2'b11) | (older_zero[1] != older_one[0]));
      end
    end
  end

endmodule
