// ============================================================================
// dumaguete_tracker.sv
// Stripe tracker slots, S0 decision, credits and pipeline control
// ============================================================================

module dumaguete_tracker
  import dumaguete_pkg::*;
#(
  parameter int BEATS   = 1,
  parameter int RETURNS = 4
) (
  input  logic                          clk,
  input  logic                          srst_n,
  input  logic                          scan_en,

  input  logic                          configured,
  input  logic                          map_busy,
  input  logic                          coef_busy,
  input  logic                          inc_ready,

  // Command credits
  input  logic [7:0]                    ch_credit,

  // Head of the ingress
  input  logic                          head_valid,
  input  logic [1:0]                    head_op,
  input  logic                          second_valid,
  input  logic [1:0]                    second_op,
  input  logic [7:0]                    head_tag,
  input  logic [31:0]                   head_addr,
  input  logic [2:0]                    head_index,
  input  logic                          head_info_valid,
  input  logic                          head_blocked,
  input  logic [5:0]                    head_data_faults,
  input  logic                          head_error,
  input  logic                          head_accumulates,
  input  logic                          head_odb_write,
  input  logic                          head_retire_data,
  input  logic                          head_write_p,
  input  logic                          head_write_q,
  input  logic [5:0]                    head_data_reads,
  input  logic [1:0]                    head_parity_reads,
  input  logic [7:0]                    head_need_one,
  input  logic [7:0]                    head_need_two,
  input  logic [3:0]                    head_remaining,
  input  logic [1:0]                    head_mode,
  input  logic                          head_data_group,
  input  logic                          head_data_entry,
  input  logic                          head_parity_group,
  output logic                          head_advance,
  output logic                          head_admit,
  output logic [SLOT_BITS-1:0]          admit_slot,

  // Slot table, for the stripe match
  output logic [SLOTS*32-1:0]           slot_addr,
  output logic [SLOTS-1:0]              slot_live,
  output logic [SLOTS-1:0]              slot_write,
  output logic [SLOTS-1:0]              slot_release,

  // Return queue
  input  logic [RETURNS-1:0]            entry_valid,
  input  logic [RETURNS*3-1:0]          entry_chan,
  input  logic [RETURNS*SLOT_BITS-1:0]  entry_slot,
  input  logic [RETURNS*SLOTS-1:0]      entry_slot_select,
  input  logic [RETURNS-1:0]            entry_rebuild,
  input  logic [RETURNS-1:0]            entry_context,
  input  logic [RETURNS-1:0]            chosen,
  output logic                          return_locked,
  output logic [RETURNS-1:0]            return_locked_entry,
  output logic [RETURNS-1:0]            return_release,
  output logic [CONTEXTS-1:0]           context_live,
  output logic [CONTEXTS*SLOT_BITS-1:0] context_slot,

  // Command queues: space, S0 enqueue (port B), S4 enqueue (port A)
  input  logic [2:0]                    data_free_groups_next,
  input  logic [1:0]                    data_free_entries_next,
  input  logic [2:0]                    parity_free_groups_next,
  input  logic [1:0]                    parity_free_entries_next,
  output logic                          data_b_valid,
  output logic                          data_b_write,
  output logic [7:0]                    data_b_mask,
  output logic [31:0]                   data_b_addr,
  output logic [SLOT_BITS-1:0]          data_b_slot,
  output logic                          parity_b_valid,
  output logic [7:0]                    parity_b_mask,
  output logic [31:0]                   parity_b_addr,
  output logic [SLOT_BITS-1:0]          parity_b_slot,
  output logic                          data_a_valid,
  output logic [7:0]                    data_a_mask,
  output logic [31:0]                   data_a_addr,
  output logic [SLOT_BITS-1:0]          data_a_slot,
  output logic                          parity_a_valid,
  output logic [7:0]                    parity_a_mask,

  // Response queues
  input  logic                          rebuild_available,
  input  logic                          other_available,
  output logic                          reserve_rebuild,
  output logic                          reserve_other,

  // Solver: rebuild context set-up and the line in S1
  output logic                          setup_valid,
  output logic                          setup_context,
  output logic [1:0]                    setup_mode,
  output logic [2:0]                    setup_index,
  output logic                          s1_rebuild,
  output logic                          s1_context,
  output logic [2:0]                    s1_chan,
  output logic [8/BEATS-1:0]            line_from_return,
  output logic [8/BEATS-1:0]            line_beat,
  output logic                          s1_beat,

  // Multiply array
  output logic                          line_load,
  output logic                          product_load,

  // Accumulate unit
  output logic                          sb_read,
  output logic [SLOT_BITS-1:0]          sb_read_slot,
  output logic                          odb_write,
  output logic [SLOT_BITS-1:0]          odb_write_slot,
  output logic                          operand_load,
  output logic                          operand_acc,
  output logic                          operand_wb,
  output logic                          operand_sb,
  output logic                          operand_context,
  output logic                          operand_context_index,
  output logic                          match_next,
  output logic                          acc_load,
  output logic                          context_load,
  output logic                          context_index,
  output logic                          context_beat,
  output logic                          odb_read,
  output logic [SLOT_BITS-1:0]          odb_read_slot,
  output logic                          wb_load,
  output logic                          assemble_load,
  output logic                          sb_write,
  output logic [SLOT_BITS-1:0]          sb_write_slot,
  output logic                          sb_write_beat,
  input  logic                          result_nonzero,

  // Completing items in S2 and S3, and the completing item in S4
  output logic                          rebuild_coming_next,
  output logic                          rebuild_coming,
  output logic                          other_coming,
  output logic                          result_valid,
  output logic                          result_rebuild,
  output logic                          result_data_valid,
  output logic [1:0]                    result_status,
  output logic [7:0]                    result_tag,
  output logic                          inc_valid,
  output logic [7:0]                    inc_index
);

  // ==========================================================================
  // Channel credits
  // ==========================================================================

  logic [7:0] credit_pulse;
  logic [3:0] credit_count [CHANNELS];
  logic [7:0] credit_one;
  logic [7:0] credit_two;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= ch_credit;
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : gen_credit
    assign credit_one[ch] = (credit_count[ch] != 4'd0);
    assign credit_two[ch] = (credit_count[ch][3:1] != 3'd0);
  end

  function automatic logic credits_cover(input logic [7:0] one, input logic [7:0] two, input logic [7:0] have_one,
                                         input logic [7:0] have_two);
    return ((one & ~have_one) == 8'd0) & ((two & ~have_two) == 8'd0);
  endfunction

  // ==========================================================================
  // Command-queue space
  // ==========================================================================

  // Space reserved at S0 that the queues do not count yet: retirements
  // waiting for S4, and the group of the item in S1, which the queues take
  // at the end of S1
  logic [2:0] data_pending;
  logic [2:0] parity_pending;
  logic       data_group_ok;
  logic       data_entry_ok;
  logic       parity_group_ok;
  logic       parity_entry_ok;
  logic       data_retire_ok;
  logic       parity_retire_ok;

  assign data_retire_ok   = data_group_ok & data_entry_ok;
  assign parity_retire_ok = parity_group_ok & parity_entry_ok;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [1:0]           slot_op            [SLOTS];
  logic [3:0]           slot_remaining     [SLOTS];
  logic [SLOTS-1:0]     slot_retire_data;
  logic [SLOTS-1:0]     slot_retire_parity;
  logic [SLOTS-1:0]     slot_seeded;
  logic [SLOTS-1:0]     slot_last;
  logic [SLOTS-1:0]     allocate_bit;
  logic [SLOTS-1:0]     contribute_bit;
  logic                 allocate;
  logic                 allocate_retire_parity;

  // Free slot, chosen one cycle ahead
  logic [SLOT_BITS-1:0] free_slot;
  logic                 free_available;
  logic [SLOTS-1:0]     free_candidates;

  assign free_candidates = (~slot_live | slot_release) & ~(free_available ? slot_bit(free_slot) : '0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      free_slot      <= '0;
      free_available <= 1'b0;
    end else if (allocate | !free_available) begin
      free_slot      <= lowest_slot(free_candidates);
      free_available <= (free_candidates != '0);
    end
  end

  assign admit_slot   = free_slot;
  assign allocate_bit = allocate ? slot_bit(free_slot) : '0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_live <= '0;
    end else begin
      slot_live <= (slot_live & ~slot_release) | allocate_bit;
    end
  end

  // The fixed fields of a slot sit behind one clock gate, loaded at allocation.
  // All but the two retirement flags are read at completion.
  localparam int FIELDS     = 32 + 8 + 2 + 3 + 5;
  localparam int COMPLETION = FIELDS - 2;

  logic [COMPLETION-1:0] slot_fields [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic [FIELDS-1:0] fields;

    dumaguete_gated_register #(.WIDTH(FIELDS)) u_fields (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (allocate_bit[k]),
      .d       ({head_addr, head_tag, head_op, head_index, head_error, head_write_p, head_write_q, head_retire_data,
                 allocate_retire_parity}),
      .q       (fields)
    );

    assign slot_fields[k]        = fields[FIELDS-1:2];
    assign slot_addr[k*32 +: 32] = fields[49:18];
    assign slot_op[k]            = fields[9:8];
    assign slot_retire_data[k]   = fields[1];
    assign slot_retire_parity[k] = fields[0];
    assign slot_write[k]         = (slot_op[k] == OP_WRITE);

    // Contribution counts. The count register is declared here, not as an
    // element of slot_remaining, so that it keeps one name in every netlist.
    logic [3:0] remaining;

    always_ff @(posedge clk) begin
      if (allocate_bit[k]) begin
        remaining      <= head_remaining;
        slot_seeded[k] <= head_accumulates;
        slot_last[k]   <= (head_remaining == 4'd1);
      end else if (contribute_bit[k]) begin
        remaining      <= remaining - 4'd1;
        slot_seeded[k] <= 1'b1;
        slot_last[k]   <= (remaining == 4'd2);
      end
    end

    assign slot_remaining[k] = remaining;
  end

  // ==========================================================================
  // Rebuild contexts
  // ==========================================================================

  logic context_allocate;
  logic context_free;
  logic context_new;

  assign context_free = (context_live != '1);
  assign context_new  = context_live[0];

  // ==========================================================================
  // Full-stripe write in progress
  // ==========================================================================

  logic [2:0]           write_count;
  logic [SLOT_BITS-1:0] write_slot;
  logic [31:0]          write_addr;
  logic [5:0]           write_faults;
  logic                 write_p;
  logic                 write_q;
  logic                 write_error;
  logic [2:0]           write_count_next;
  logic                 head_known;
  logic                 head_continues;

  // Whether the head continues a WRITE is settled one cycle ahead, so that S0
  // starts from a register. A line that reaches the head straight from the
  // port waits one cycle for it.
  logic write_open_after_head;

  // The WRITE stays open after the head leaves unless the head is its line 5
  assign write_open_after_head = (head_op == OP_WRITE) ? (write_count != 3'd5) : (write_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_known     <= 1'b0;
      head_continues <= 1'b0;
    end else if (head_advance) begin
      head_known     <= second_valid;
      head_continues <= (second_op == OP_WRITE) & write_open_after_head;
    end else begin
      head_known     <= head_valid;
      head_continues <= (head_op == OP_WRITE) & (write_count != 3'd0);
    end
  end

  // ==========================================================================
  // Pipeline control registers
  // ==========================================================================

  // S1
  logic                 s1_acc;
  logic                 s1_complete;
  logic                 s1_setup;
  logic [SLOT_BITS-1:0] s1_slot;
  logic                 s1_seed;
  logic                 s1_read;
  logic                 s1_forward_acc;
  logic                 s1_forward_wb;
  logic                 s1_odb_write;
  logic                 s1_odb_read;
  logic                 s1_retire_data;
  logic                 s1_retire_parity;
  logic [1:0]           s1_mode;
  logic [2:0]           s1_index;

  // S2
  logic                 s2_acc;
  logic                 s2_complete;
  logic [SLOT_BITS-1:0] s2_slot;
  logic                 s2_beat;
  logic                 s2_seed;
  logic                 s2_rebuild;
  logic                 s2_context;
  logic                 s2_odb_read;
  logic                 s2_retire_data;
  logic                 s2_retire_parity;

  // S3
  logic                 s3_acc;
  logic                 s3_complete;
  logic [SLOT_BITS-1:0] s3_slot;
  logic                 s3_beat;
  logic                 s3_rebuild;
  logic                 s3_context;
  logic                 s3_odb_read;
  logic                 s3_retire_data;
  logic                 s3_retire_parity;

  // S4
  logic                 s4_acc;
  logic                 s4_complete;
  logic [SLOT_BITS-1:0] s4_slot;
  logic                 s4_beat;
  logic                 s4_rebuild;
  logic                 s4_context;
  logic                 s4_writes_back;

  // Slot fields of the completing item, looked up in S3
  logic [7:0]           s4_tag;
  logic [31:0]          s4_addr;
  logic [1:0]           s4_op;
  logic [2:0]           s4_index;
  logic                 s4_error;
  logic                 s4_write_p;
  logic                 s4_write_q;

  // The item in S4 writes its slot back unless the item in S3 continues it.
  // Registered at the end of S3 from the match of the item entering S3, so
  // that the S0 decision does not wait for s4_complete.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s4_writes_back <= 1'b0;
    end else begin
      s4_writes_back <= s3_acc & !s3_rebuild & !s3_complete & !match_next;
    end
  end

  // ==========================================================================
  // S0: return candidates
  // ==========================================================================

  // Beat of the item in S0, and the source that holds S0 until its last beat
  logic                 s0_beat;
  logic                 locked;
  logic                 lock_request;
  logic [RETURNS-1:0]   lock_entry;
  logic [SLOT_BITS-1:0] lock_slot;
  logic [2:0]           lock_chan;
  logic                 lock_seed;
  logic                 lock_finishes;
  logic                 lock_rebuild;
  logic                 lock_context;
  logic                 lock_odb_write;
  logic                 lock_retire_data;
  logic                 lock_retire_parity;
  logic                 first_beat;
  logic                 last_beat;

  assign locked     = s0_beat;
  assign first_beat = !s0_beat;
  assign last_beat  = (BEATS == 1) | s0_beat;

  // A read meets the write-back of the item in S4 only in the macros of its
  // own beat
  logic s4_collides;

  assign s4_collides = s4_writes_back & (s4_beat == s0_beat);

  logic [RETURNS-1:0] return_ok;
  logic [RETURNS-1:0] return_seed;
  logic [RETURNS-1:0] return_finishes;
  logic [RETURNS-1:0] return_read;
  logic [RETURNS-1:0] return_forward_acc;
  logic [RETURNS-1:0] return_forward_wb;
  logic [RETURNS-1:0] return_retire_data;
  logic [RETURNS-1:0] return_retire_parity;

  function automatic logic same_line(input logic acc, input logic [SLOT_BITS-1:0] slot, input logic beat,
                                     input logic [SLOT_BITS-1:0] item_slot, input logic item_beat);
    return acc & (slot == item_slot) & (beat == item_beat);
  endfunction

  for (genvar e = 0; e < RETURNS; e++) begin : gen_return
    logic [SLOT_BITS-1:0] slot;
    logic [SLOTS-1:0]     slot_select;
    logic                 last;
    logic                 seeded;
    logic                 retire_data;
    logic                 retire_parity;
    logic                 same_one;
    logic                 same_two;
    logic                 same_three;
    logic                 reserved;

    // The slot arrives decoded, so each lookup is one AND-OR level
    assign slot          = entry_slot[e*SLOT_BITS +: SLOT_BITS];
    assign slot_select   = entry_slot_select[e*SLOTS +: SLOTS];
    assign last          = |(slot_select & slot_last);
    assign seeded        = |(slot_select & slot_seeded);
    assign retire_data   = |(slot_select & slot_retire_data);
    assign retire_parity = |(slot_select & slot_retire_parity);
    assign same_one      = same_line(s1_acc, s1_slot, s1_beat, slot, s0_beat);
    assign same_two      = same_line(s2_acc, s2_slot, s2_beat, slot, s0_beat);
    assign same_three    = same_line(s3_acc, s3_slot, s3_beat, slot, s0_beat);

    assign return_seed[e]          = locked ? lock_seed : !seeded;
    assign return_finishes[e]      = locked ? lock_finishes : last;
    assign return_retire_data[e]   = return_finishes[e] & retire_data;
    assign return_retire_parity[e] = return_finishes[e] & retire_parity;

    // Rebuild lines take their operand from the context register
    assign return_forward_acc[e] = !entry_rebuild[e] & !return_seed[e] & !same_one & same_two;
    assign return_forward_wb[e]  = !entry_rebuild[e] & !return_seed[e] & !same_one & !same_two & same_three;
    assign return_read[e]        = !entry_rebuild[e] & !return_seed[e] & !same_one & !same_two & !same_three;

    assign reserved = locked
                    | !return_finishes[e]
                    | (entry_rebuild[e] & rebuild_available & inc_ready)
                    | (!entry_rebuild[e] & other_available & (!retire_data | data_retire_ok)
                       & (!retire_parity | parity_retire_ok));

    assign return_ok[e] = reserved & !(return_read[e] & s4_collides);
  end

  // ==========================================================================
  // S0: request candidate
  // ==========================================================================

  logic                 continuation;
  logic                 admission_ok;
  logic                 continuation_ok;
  logic [SLOT_BITS-1:0] request_slot;
  logic                 request_same_one;
  logic                 request_same_two;
  logic                 request_same_three;
  logic                 request_seed;
  logic                 request_forward_acc;
  logic                 request_forward_wb;
  logic                 request_read;
  logic                 line_last;
  logic                 line_data;
  logic [7:0]           line_need;
  logic                 line_retire_parity;
  logic                 rebuild_head;
  logic                 rebuild_admission;
  logic                 admission_finishes;
  logic                 odb_read_ahead;

  assign continuation      = head_continues;
  assign line_last         = (write_count == 3'd5);
  assign line_data         = !write_error & !write_faults[write_count];
  assign line_need         = {line_last & write_q & !write_error, line_last & write_p & !write_error,
                              6'(channel_bit(write_count)) & {6{line_data}}};
  assign line_retire_parity = line_last & !write_error & (write_p | write_q);
  assign rebuild_head      = (head_op == OP_REBUILD);
  assign rebuild_admission = rebuild_head & !head_error;

  // A refused WRITE keeps its slot and answers after its line 5
  assign admission_finishes = head_error & (head_op != OP_WRITE);

  // Lines after the first of a WRITE and the second beat of a line continue a slot
  assign request_slot        = locked ? lock_slot : write_slot;
  assign request_seed        = locked & lock_seed;
  assign request_same_one    = same_line(s1_acc, s1_slot, s1_beat, request_slot, s0_beat);
  assign request_same_two    = same_line(s2_acc, s2_slot, s2_beat, request_slot, s0_beat);
  assign request_same_three  = same_line(s3_acc, s3_slot, s3_beat, request_slot, s0_beat);
  assign request_forward_acc = !request_seed & !request_same_one & request_same_two;
  assign request_forward_wb  = !request_seed & !request_same_one & !request_same_two & request_same_three;
  assign request_read        = !request_seed & !request_same_one & !request_same_two & !request_same_three;

  // Old-data read of a completing UPDATE ahead of a seed
  if (BEATS == 1) begin : gen_one_beat_odb
    assign odb_read_ahead = s2_odb_read;
  end else begin : gen_two_beat_odb
    // The first beat of a seed also waits while the read is in S1, since
    // its second beat would meet the read in the next cycle. A second beat
    // then never stalls.
    assign odb_read_ahead = s2_odb_read | (s1_complete & s1_odb_read);
  end

  assign admission_ok = configured
                      & !map_busy
                      & head_info_valid
                      & !head_blocked
                      & free_available
                      & credits_cover(head_need_one, head_need_two, credit_one, credit_two)
                      & (!head_data_group | data_group_ok)
                      & (!head_data_entry | data_entry_ok)
                      & (!head_parity_group | parity_group_ok)
                      & (!admission_finishes | other_available)
                      & !(rebuild_head & coef_busy)
                      & (!rebuild_admission | context_free)
                      & !(head_odb_write & odb_read_ahead);

  assign continuation_ok = credits_cover(line_need, 8'd0, credit_one, credit_two)
                         & (!line_data | (data_group_ok & data_entry_ok))
                         & (!line_last | other_available)
                         & (!line_retire_parity | parity_retire_ok)
                         & !(!write_error & request_read & s4_collides);

  // ==========================================================================
  // S0: decision
  // ==========================================================================

  logic                 returns_waiting;
  logic                 from_return;
  logic                 from_request;
  logic                 request_go;
  logic                 return_go;
  logic                 take;
  logic                 take_return;
  logic                 take_request;
  logic                 take_admission;
  logic                 take_continuation;

  // Returns go before requests, and only the chosen candidate may go
  assign returns_waiting   = locked ? !lock_request : (entry_valid != '0);
  assign from_return       = returns_waiting;
  assign from_request      = locked ? lock_request : head_valid & head_known & !returns_waiting;

  // The two sources are decided apart, so that the effects of a request do
  // not wait for the slot lookups of the returns. A second beat never
  // stalls, since it reads the stripe buffers exactly when its first beat
  // did, and a write-back of its beat in S4 would have held that first beat.
  assign request_go = locked | (continuation ? continuation_ok : admission_ok);
  assign return_go  = locked | |(chosen & return_ok);

  always_ff @(posedge clk) begin
    if (srst_n) begin
      assert (!(locked & from_request & request_read & s4_collides));
      assert (!(locked & from_return & |(chosen & return_read) & s4_collides));
    end
  end

  assign take_return       = from_return & return_go;
  assign take_request      = from_request & request_go;
  assign take              = take_return | take_request;
  assign take_admission    = take_request & first_beat & !continuation;
  assign take_continuation = take_request & first_beat & continuation;

  // ==========================================================================
  // S0: the item taken
  // ==========================================================================

  logic                 item_acc;
  logic                 item_finishes;
  logic                 item_setup;
  logic [SLOT_BITS-1:0] item_slot;
  logic [2:0]           item_chan;
  logic                 item_seed;
  logic                 item_rebuild;
  logic                 item_context;
  logic                 item_read;
  logic                 item_forward_acc;
  logic                 item_forward_wb;
  logic                 item_odb_write;
  logic                 item_retire_data;
  logic                 item_retire_parity;

  always_comb begin
    item_acc           = 1'b0;
    item_finishes      = 1'b0;
    item_setup         = 1'b0;
    item_slot          = free_slot;
    item_chan          = head_index;
    item_seed          = 1'b1;
    item_rebuild       = 1'b0;
    item_context       = context_new;
    item_read          = 1'b0;
    item_forward_acc   = 1'b0;
    item_forward_wb    = 1'b0;
    item_odb_write     = 1'b0;
    item_retire_data   = 1'b0;
    item_retire_parity = 1'b0;

    if (from_return) begin
      item_acc           = 1'b1;
      item_slot          = '0;
      item_chan          = '0;
      item_seed          = |(chosen & return_seed);
      item_finishes      = |(chosen & return_finishes);
      item_rebuild       = |(chosen & entry_rebuild);
      item_context       = |(chosen & entry_context);
      item_read          = |(chosen & return_read);
      item_forward_acc   = |(chosen & return_forward_acc);
      item_forward_wb    = |(chosen & return_forward_wb);
      item_retire_data   = |(chosen & return_retire_data);
      item_retire_parity = |(chosen & return_retire_parity);
      for (int e = 0; e < RETURNS; e++) begin
        item_slot = item_slot | (entry_slot[e*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{chosen[e]}});
        item_chan = item_chan | (entry_chan[e*3 +: 3] & {3{chosen[e]}});
      end
    end else if (locked) begin
      item_acc           = 1'b1;
      item_slot          = lock_slot;
      item_chan          = lock_chan;
      item_seed          = lock_seed;
      item_finishes      = lock_finishes;
      item_read          = request_read;
      item_forward_acc   = request_forward_acc;
      item_forward_wb    = request_forward_wb;
      item_odb_write     = lock_odb_write;
      item_retire_data   = lock_retire_data;
      item_retire_parity = lock_retire_parity;
    end else if (continuation) begin
      item_acc           = !write_error;
      item_finishes      = line_last;
      item_slot          = write_slot;
      item_chan          = write_count;
      item_seed          = 1'b0;
      item_read          = request_read;
      item_forward_acc   = request_forward_acc;
      item_forward_wb    = request_forward_wb;
      item_retire_parity = line_retire_parity;
    end else begin
      item_acc           = head_accumulates;
      item_finishes      = admission_finishes;
      item_setup         = rebuild_admission;
      item_odb_write     = head_odb_write;
      if (head_op == OP_WRITE) begin
        item_chan = 3'd0;
      end
    end
  end

  // Items without a line take one cycle at S0
  logic item_single;

  assign item_single = !item_acc;

  // ==========================================================================
  // S0: head advance
  // ==========================================================================

  // The same decision as take_request on the head's last cycle, formed for
  // each beat apart so that the beat flop selects only at the end. It
  // reaches the stripe match of every slot in the ingress.
  logic locked_advance;
  logic open_line_advance;
  logic open_advance;

  assign locked_advance = lock_request;

  if (BEATS == 1) begin : gen_one_beat_advance
    assign open_line_advance = continuation_ok;
  end else begin : gen_two_beat_advance
    // A line with data leaves on its second beat, so only a refused line,
    // which carries no data and takes one cycle, leaves on the first
    assign open_line_advance = write_error & (!line_last | other_available);
  end

  assign open_advance = head_valid & head_known & (entry_valid == '0)
                      & (continuation ? open_line_advance : admission_ok & ((BEATS == 1) | !head_accumulates));

  // ==========================================================================
  // S0: effects
  // ==========================================================================

  assign head_advance     = s0_beat ? locked_advance : open_advance;
  assign head_admit       = take_admission;
  assign allocate         = take_admission;
  assign return_release   = (take_return & (last_beat | item_single)) ? chosen : '0;
  assign context_allocate = take_admission & rebuild_admission;
  assign allocate_retire_parity = ((head_op == OP_WRITE) | (head_op == OP_UPDATE)) & !head_error
                                & (head_write_p | head_write_q);

  // The decoded slot of each entry is a register, ahead of the choice
  for (genvar k = 0; k < SLOTS; k++) begin : gen_contribute
    logic [RETURNS-1:0] entry_here;

    for (genvar e = 0; e < RETURNS; e++) begin : gen_entry
      assign entry_here[e] = entry_slot_select[e*SLOTS + k];
    end

    assign contribute_bit[k] = take_return & first_beat & ((chosen & entry_here) != '0);
  end

  // Responses, reserved by the item that completes its slot
  assign reserve_rebuild = take & first_beat & item_finishes & item_rebuild;
  assign reserve_other   = take & first_beat & item_finishes & !item_rebuild;

  // Port B of the data queue: read group of an admission or a WRITE line.
  // Port B of the parity queue: read group of an admission. Both enqueue in
  // S1 from registers, so the decision does not reach the queues' data.
  logic data_enqueue;
  logic data_enqueue_write;
  logic parity_enqueue;

  assign data_enqueue       = (take_admission & head_data_group) | (take_continuation & line_data);
  assign data_enqueue_write = continuation | (head_op == OP_WRITE);
  assign parity_enqueue     = take_admission & head_parity_group;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      data_b_valid   <= 1'b0;
      parity_b_valid <= 1'b0;
    end else begin
      data_b_valid   <= data_enqueue;
      parity_b_valid <= parity_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    data_b_write  <= data_enqueue_write;
    data_b_mask   <= continuation ? channel_bit(write_count)
                                  : ((head_op == OP_WRITE) ? 8'h01 : {2'b00, head_data_reads});
    data_b_addr   <= continuation ? write_addr : head_addr;
    data_b_slot   <= continuation ? write_slot : free_slot;
    parity_b_mask <= {head_parity_reads, 6'd0};
    parity_b_addr <= head_addr;
    parity_b_slot <= free_slot;
  end

  // ==========================================================================
  // State updates at S0 and S4
  // ==========================================================================

  // Credit counts: each is formed for every outcome of S0 from registers, and
  // the decision only selects one. An admission reserves its reads and later
  // writes, a WRITE line its own write.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : gen_credit_count
    logic [3:0] count;
    logic [3:0] count_kept;
    logic [3:0] count_admitted;
    logic [3:0] count_continued;

    assign count_kept      = count + {3'd0, credit_pulse[ch]};
    assign count_admitted  = count_kept - {3'd0, head_need_one[ch]} - {3'd0, head_need_two[ch]};
    assign count_continued = count_kept - {3'd0, line_need[ch]};

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        count <= '0;
      end else if (take_admission) begin
        count <= count_admitted;
      end else if (take_continuation) begin
        count <= count_continued;
      end else begin
        count <= count_kept;
      end
    end

    assign credit_count[ch] = count;
  end

  logic       s4_finish;
  logic       data_a_push;
  logic       parity_a_push;
  logic       data_retire;
  logic       parity_retire;
  logic [2:0] data_base;
  logic [2:0] parity_base;
  logic [2:0] data_base_one;
  logic [2:0] parity_base_one;

  assign s4_finish     = s4_complete;
  // Retirement pushes, registered at the end of S3 so that the queues see
  // flops
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      data_a_push   <= 1'b0;
      parity_a_push <= 1'b0;
    end else begin
      data_a_push   <= s3_complete & s3_retire_data;
      parity_a_push <= s3_complete & s3_retire_parity;
    end
  end

  // Slot released in S4, registered one-hot at the end of S3 so that each
  // slot sees its own flop rather than the fanout of s4_complete
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= s3_complete ? slot_bit(s3_slot) : '0;
    end
  end

  // Counts without and with the item taken at S0, formed from registers so
  // that the decision only selects between them
  assign data_retire     = take & first_beat & item_retire_data;
  assign parity_retire   = take & first_beat & item_retire_parity;
  assign data_base       = data_pending - {2'd0, data_a_push};
  assign parity_base     = parity_pending - {2'd0, parity_a_push};
  assign data_base_one   = data_base + 3'd1;
  assign parity_base_one = parity_base + 3'd1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      data_pending       <= '0;
      parity_pending     <= '0;
      write_count        <= '0;
      write_slot         <= '0;
      write_addr         <= '0;
      write_faults       <= '0;
      write_p            <= 1'b0;
      write_q            <= 1'b0;
      write_error        <= 1'b0;
    end else begin
      data_pending       <= data_retire ? data_base_one : data_base;
      parity_pending     <= parity_retire ? parity_base_one : parity_base;

      if (take_admission & (head_op == OP_WRITE)) begin
        write_slot   <= free_slot;
        write_addr   <= head_addr;
        write_faults <= head_data_faults;
        write_p      <= head_write_p;
        write_q      <= head_write_q;
        write_error  <= head_error;
      end

      write_count <= write_count_next;
    end
  end

  assign write_count_next = (head_advance & (head_op == OP_WRITE)) ? (line_last ? 3'd0 : write_count + 3'd1)
                                                                 : write_count;

  // Space checks of the next S0, compared for both outcomes of this S0 from
  // the queues' free space after this cycle and the space still held
  logic data_group_held_one;
  logic data_entry_held_one;
  logic parity_group_held_one;

  assign data_group_held_one   = data_retire | data_enqueue;
  assign data_entry_held_one   = data_retire | (data_enqueue & data_enqueue_write);
  assign parity_group_held_one = parity_retire | parity_enqueue;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      data_group_ok   <= 1'b1;
      data_entry_ok   <= 1'b1;
      parity_group_ok <= 1'b1;
      parity_entry_ok <= 1'b1;
    end else begin
      data_group_ok   <= data_group_held_one ? (data_free_groups_next > data_base_one)
                                             : (data_free_groups_next > data_base);
      data_entry_ok   <= data_entry_held_one ? ({1'b0, data_free_entries_next} > data_base_one)
                                             : ({1'b0, data_free_entries_next} > data_base);
      parity_group_ok <= parity_group_held_one ? (parity_free_groups_next > parity_base_one)
                                               : (parity_free_groups_next > parity_base);
      parity_entry_ok <= parity_retire ? ({1'b0, parity_free_entries_next} > parity_base_one)
                                       : ({1'b0, parity_free_entries_next} > parity_base);
    end
  end

  // Rebuild contexts: each is taken at admission and freed when its slot
  // completes
  for (genvar k = 0; k < CONTEXTS; k++) begin : gen_context_state
    logic                 live;
    logic [SLOT_BITS-1:0] slot;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        live <= 1'b0;
        slot <= '0;
      end else if (context_allocate & (context_new == 1'(k))) begin
        live <= 1'b1;
        slot <= free_slot;
      end else if (s4_finish & s4_rebuild & (s4_context == 1'(k))) begin
        live <= 1'b0;
      end
    end

    assign context_live[k]                        = live;
    assign context_slot[k*SLOT_BITS +: SLOT_BITS] = slot;
  end

  // ==========================================================================
  // Beats at 32 lanes
  // ==========================================================================

  if (BEATS == 1) begin : gen_one_beat
    assign s0_beat            = 1'b0;
    assign lock_request       = 1'b0;
    assign lock_entry         = '0;
    assign lock_slot          = '0;
    assign lock_chan          = '0;
    assign lock_seed          = 1'b0;
    assign lock_finishes      = 1'b0;
    assign lock_rebuild       = 1'b0;
    assign lock_context       = 1'b0;
    assign lock_odb_write     = 1'b0;
    assign lock_retire_data   = 1'b0;
    assign lock_retire_parity = 1'b0;
  end else begin : gen_two_beats
    logic                 beat;
    logic                 held_request;
    logic [RETURNS-1:0]   held_entry;
    logic [SLOT_BITS-1:0] held_slot;
    logic [2:0]           held_chan;
    logic                 held_seed;
    logic                 held_finishes;
    logic                 held_rebuild;
    logic                 held_context;
    logic                 held_odb_write;
    logic                 held_retire_data;
    logic                 held_retire_parity;

    // The second beat follows its first with no other item between them
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        beat <= 1'b0;
      end else if (take & item_acc) begin
        beat <= !beat;
      end
    end

    always_ff @(posedge clk) begin
      if (take & item_acc & first_beat) begin
        held_request       <= take_request;
        held_entry         <= chosen;
        held_slot          <= item_slot;
        held_chan          <= item_chan;
        held_seed          <= item_seed;
        held_finishes      <= item_finishes;
        held_rebuild       <= item_rebuild;
        held_context       <= item_context;
        held_odb_write     <= item_odb_write;
        held_retire_data   <= item_retire_data;
        held_retire_parity <= item_retire_parity;
      end
    end

    assign s0_beat            = beat;
    assign lock_request       = held_request;
    assign lock_entry         = held_entry;
    assign lock_slot          = held_slot;
    assign lock_chan          = held_chan;
    assign lock_seed          = held_seed;
    assign lock_finishes      = held_finishes;
    assign lock_rebuild       = held_rebuild;
    assign lock_context       = held_context;
    assign lock_odb_write     = held_odb_write;
    assign lock_retire_data   = held_retire_data;
    assign lock_retire_parity = held_retire_parity;
  end

  assign return_locked       = locked & !lock_request;
  assign return_locked_entry = lock_entry;

  // ==========================================================================
  // S1
  // ==========================================================================

  logic item_complete;
  logic item_rebuild_line;
  logic item_context_line;

  // A rebuild line keeps its context through the beats of its line
  assign item_complete     = item_finishes & (last_beat | item_single);
  assign item_rebuild_line = locked ? lock_rebuild : item_rebuild;
  assign item_context_line = locked ? lock_context : item_context;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_acc      <= 1'b0;
      s1_complete <= 1'b0;
      s1_setup    <= 1'b0;
    end else begin
      s1_acc      <= take & item_acc;
      s1_complete <= take & item_complete;
      s1_setup    <= take & item_setup;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot          <= item_slot;
    s1_beat          <= s0_beat;
    s1_chan          <= item_chan;
    s1_seed          <= item_seed;
    s1_rebuild       <= item_rebuild_line;
    s1_context       <= item_context_line;
    s1_read          <= take & item_acc & item_read;
    s1_forward_acc   <= item_forward_acc;
    s1_forward_wb    <= item_forward_wb;
    s1_odb_write     <= take & item_odb_write;
    s1_odb_read      <= item_complete & item_retire_data;
    s1_retire_data   <= item_retire_data;
    s1_retire_parity <= item_retire_parity;
    s1_mode          <= head_mode;
    s1_index         <= head_index;
  end

  // Copies of the S1 line selects, one for each 64 bits of the beat
  for (genvar g = 0; g < 8 / BEATS; g++) begin : gen_line_select
    logic from_return_copy;
    logic beat_copy;

    (* keep *) always_ff @(posedge clk) begin
      from_return_copy <= from_return;
      beat_copy        <= s0_beat;
    end

    assign line_from_return[g] = from_return_copy;
    assign line_beat[g]        = beat_copy;
  end

  assign setup_valid    = s1_setup;
  assign setup_context  = s1_context;
  assign setup_mode     = s1_mode;
  assign setup_index    = s1_index;
  assign line_load      = s1_acc;
  assign sb_read        = s1_read;
  assign sb_read_slot   = s1_slot;
  assign odb_write      = s1_odb_write;
  assign odb_write_slot = s1_slot;

  // ==========================================================================
  // S2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s2_acc      <= 1'b0;
      s2_complete <= 1'b0;
    end else begin
      s2_acc      <= s1_acc;
      s2_complete <= s1_complete;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot               <= s1_slot;
    s2_seed               <= s1_seed;
    s2_rebuild            <= s1_rebuild;
    s2_context            <= s1_context;
    s2_odb_read           <= s1_complete & s1_odb_read;
    s2_retire_data        <= s1_retire_data;
    s2_retire_parity      <= s1_retire_parity;
    operand_acc           <= s1_acc & s1_forward_acc;
    operand_wb            <= s1_acc & s1_forward_wb;
    operand_sb            <= s1_read;
    operand_context       <= s1_acc & s1_rebuild & !s1_seed;
    operand_context_index <= s1_context;
  end

  // The S2 and S3 beats have copies with the same inputs in the accumulator
  // and for the rebuild context enables. The keep attribute stops synthesis
  // from merging them into one flop.
  (* keep *) always_ff @(posedge clk) begin
    s2_beat <= s1_beat;
  end

  (* keep *) always_ff @(posedge clk) begin
    s3_beat <= s2_beat;
  end

  assign product_load = s2_acc;
  assign operand_load = s2_acc;

  // Match of this line with the line ahead of it, registered in copies
  assign match_next = s2_acc & !s2_seed & same_line(s3_acc, s3_slot, s3_beat, s2_slot, s2_beat);

  // ==========================================================================
  // S3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s3_acc      <= 1'b0;
      s3_complete <= 1'b0;
    end else begin
      s3_acc      <= s2_acc;
      s3_complete <= s2_complete;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot          <= s2_slot;
    s3_rebuild       <= s2_rebuild;
    s3_context       <= s2_context;
    s3_odb_read      <= s2_odb_read;
    s3_retire_data   <= s2_retire_data;
    s3_retire_parity <= s2_retire_parity;
  end

  assign acc_load      = s3_acc;
  assign context_load  = s3_acc & s3_rebuild;
  assign context_index = s3_context;

  // Beat copy for the rebuild context enables, apart from the S0 compares
  (* keep *) always_ff @(posedge clk) begin
    context_beat <= s2_beat;
  end

  assign odb_read      = s3_odb_read;
  assign odb_read_slot = s3_slot;

  // Slot fields for the completion in S4, through a one-hot select
  // registered in S2, so that the lookup is a single AND-OR
  logic [SLOTS-1:0]               s3_slot_select;
  logic [SLOTS:0][COMPLETION-1:0] completion_partial;
  logic [COMPLETION-1:0]          completion_fields;

  always_ff @(posedge clk) begin
    s3_slot_select <= slot_bit(s2_slot);
  end

  assign completion_partial[0] = '0;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_completion
    assign completion_partial[k+1] = completion_partial[k] | (slot_fields[k] & {COMPLETION{s3_slot_select[k]}});
  end

  assign completion_fields = completion_partial[SLOTS];

  always_ff @(posedge clk) begin
    if (s3_complete) begin
      s4_addr     <= completion_fields[47:16];
      s4_tag      <= completion_fields[15:8];
      s4_op       <= completion_fields[7:6];
      s4_index    <= completion_fields[5:3];
      s4_error    <= completion_fields[2];
      s4_write_p  <= completion_fields[1];
      s4_write_q  <= completion_fields[0];
      data_a_mask <= channel_bit(completion_fields[5:3]);
    end
  end

  // ==========================================================================
  // S4 and W
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s4_acc   <= 1'b0;
      sb_write <= 1'b0;
    end else begin
      s4_acc   <= s3_acc;
      sb_write <= s4_writes_back;
    end
  end

  // Kept apart from its copy result_valid
  (* keep *) always_ff @(posedge clk) begin
    if (!srst_n) begin
      s4_complete <= 1'b0;
    end else begin
      s4_complete <= s3_complete;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot       <= s3_slot;
    s4_beat       <= s3_beat;
    s4_rebuild    <= s3_rebuild;
    s4_context    <= s3_context;
    sb_write_slot <= s4_slot;
    sb_write_beat <= s4_beat;
  end

  assign wb_load       = s4_acc & !s4_rebuild;
  assign assemble_load = s4_acc & !s4_beat;

  // Completion: response, retirement writes, rebuilt-line count. The
  // response valid is a copy of s4_complete for the egress alone.
  (* keep *) always_ff @(posedge clk) begin
    if (!srst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s3_complete;
    end
  end

  assign rebuild_coming_next = s2_complete & s2_rebuild;
  assign rebuild_coming    = s3_complete & s3_rebuild;
  assign other_coming      = s3_complete & !s3_rebuild;
  assign result_rebuild    = s4_rebuild;
  assign result_data_valid = s4_rebuild | ((s4_op == OP_SCRUB) & !s4_error);
  assign result_tag        = s4_tag;
  assign inc_valid         = s4_finish & s4_rebuild;
  assign inc_index         = {s4_index, s4_addr[4:0]};

  always_comb begin
    if (s4_error) begin
      result_status = STATUS_ERROR;
    end else if ((s4_op == OP_SCRUB) & result_nonzero) begin
      result_status = STATUS_MISMATCH;
    end else begin
      result_status = STATUS_OK;
    end
  end

  assign data_a_valid   = data_a_push;
  assign data_a_addr    = s4_addr;
  assign data_a_slot    = s4_slot;
  assign parity_a_valid = parity_a_push;
  assign parity_a_mask  = {s4_write_q, s4_write_p, 6'd0};

endmodule
