// ============================================================================
// dumaguete_egress.sv
// Response queues and the north response register
// ============================================================================

module dumaguete_egress
  import dumaguete_pkg::*;
(
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  // Reservations made at S0
  input  logic         reserve_rebuild,
  input  logic         reserve_other,
  output logic         rebuild_available,
  output logic         other_available,

  // Completing items in S2 and S3, and the completing item in S4
  input  logic         rebuild_coming_next,
  input  logic         rebuild_coming,
  input  logic         other_coming,
  input  logic         result_valid,
  input  logic         result_rebuild,
  input  logic [1:0]   result_status,
  input  logic [7:0]   result_tag,
  input  logic [511:0] result_data,

  // North response port
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_status,
  output logic [7:0]   rsp_tag,
  output logic [511:0] rsp_data
);

  localparam int ENTRIES = 2;

  // ==========================================================================
  // Queues: rebuild responses and other responses
  // ==========================================================================

  // Each queue writes its tail entry whenever a result of its kind arrives.
  // The reservation keeps that entry free, and the entry only becomes valid
  // when the result does not go straight to the port register.
  logic [ENTRIES-1:0] rebuild_valid;
  logic [ENTRIES-1:0] other_valid;
  logic               rebuild_head;
  logic               rebuild_tail;
  logic               other_head;
  logic               other_tail;
  logic [7:0]         rebuild_tag  [ENTRIES];
  logic [511:0]       rebuild_data [ENTRIES];
  logic [7:0]         other_tag    [ENTRIES];
  logic [1:0]         other_status [ENTRIES];
  logic [511:0]       other_data   [ENTRIES];

  logic result_to_rebuild;
  logic result_to_other;

  assign result_to_rebuild = result_valid & result_rebuild;
  assign result_to_other   = result_valid & !result_rebuild;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic rebuild_load;
    logic other_load;

    assign rebuild_load = result_to_rebuild & (rebuild_tail == 1'(e));
    assign other_load   = result_to_other & (other_tail == 1'(e));

    dumaguete_gated_register #(.WIDTH(512)) u_rebuild_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (rebuild_load),
      .d       (result_data),
      .q       (rebuild_data[e])
    );

    dumaguete_gated_register #(.WIDTH(512)) u_other_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (other_load),
      .d       (result_data),
      .q       (other_data[e])
    );

    // Entry fields are declared here, so that they keep one name in every
    // netlist
    logic [7:0] rebuild_entry_tag;
    logic [7:0] other_entry_tag;
    logic [1:0] other_entry_status;

    always_ff @(posedge clk) begin
      if (rebuild_load) begin
        rebuild_entry_tag <= result_tag;
      end

      if (other_load) begin
        other_entry_tag    <= result_tag;
        other_entry_status <= result_status;
      end
    end

    assign rebuild_tag[e]  = rebuild_entry_tag;
    assign other_tag[e]    = other_entry_tag;
    assign other_status[e] = other_entry_status;
  end

  // ==========================================================================
  // Port register load order
  // ==========================================================================

  // A queued rebuild response, the rebuild result, a queued other response,
  // then the other result, so other responses leave in completion order.
  // The port register loads only while it is empty, so rsp_ready reaches
  // nothing but rsp_valid. A response therefore leaves at most every other
  // cycle, and other responses wait while a rebuild result is one stage from
  // S4, so that the register is empty when it arrives.
  logic port_empty;
  logic rebuild_queued;
  logic other_queued;
  logic other_allowed;
  logic next_rebuild_queue;
  logic next_rebuild_result;
  logic next_other_queue;
  logic next_other_result;
  logic load_rebuild_queue;
  logic load_rebuild_result;
  logic load_other_queue;
  logic load_other_result;
  logic load_any;
  logic rebuild_push;
  logic other_push;

  assign rebuild_queued      = rebuild_valid[rebuild_head];
  assign other_queued        = other_valid[other_head];
  assign other_allowed       = !rebuild_queued & !result_to_rebuild & !rebuild_coming;
  assign next_rebuild_queue  = rebuild_queued;
  assign next_rebuild_result = !rebuild_queued & result_to_rebuild;
  assign next_other_queue    = other_allowed & other_queued;
  assign next_other_result   = other_allowed & !other_queued & result_to_other;

  assign port_empty          = !rsp_valid;
  assign load_rebuild_queue  = port_empty & next_rebuild_queue;
  assign load_rebuild_result = port_empty & next_rebuild_result;
  assign load_other_queue    = port_empty & next_other_queue;
  assign load_other_result   = port_empty & next_other_result;
  assign load_any            = load_rebuild_queue | load_rebuild_result | load_other_queue | load_other_result;
  assign rebuild_push        = result_to_rebuild & !load_rebuild_result;
  assign other_push          = result_to_other & !load_other_result;

  logic [ENTRIES-1:0] rebuild_valid_next;
  logic [ENTRIES-1:0] other_valid_next;
  logic               rebuild_head_next;
  logic               rebuild_tail_next;
  logic               other_head_next;
  logic               other_tail_next;

  always_comb begin
    rebuild_valid_next = rebuild_valid;
    rebuild_head_next  = rebuild_head;
    rebuild_tail_next  = rebuild_tail;
    other_valid_next   = other_valid;
    other_head_next    = other_head;
    other_tail_next    = other_tail;

    for (int e = 0; e < ENTRIES; e++) begin
      if (rebuild_push & (rebuild_tail == 1'(e))) begin
        rebuild_valid_next[e] = 1'b1;
      end

      if (load_rebuild_queue & (rebuild_head == 1'(e))) begin
        rebuild_valid_next[e] = 1'b0;
      end

      if (other_push & (other_tail == 1'(e))) begin
        other_valid_next[e] = 1'b1;
      end

      if (load_other_queue & (other_head == 1'(e))) begin
        other_valid_next[e] = 1'b0;
      end
    end

    if (rebuild_push) begin
      rebuild_tail_next = !rebuild_tail;
    end

    if (load_rebuild_queue) begin
      rebuild_head_next = !rebuild_head;
    end

    if (other_push) begin
      other_tail_next = !other_tail;
    end

    if (load_other_queue) begin
      other_head_next = !other_head;
    end
  end

  // The data groups copy this state and rsp_valid with the same next state.
  // The keep attribute stops synthesis from merging the originals into the
  // first group's copies.
  (* keep *) always_ff @(posedge clk) begin
    if (!srst_n) begin
      rebuild_valid <= '0;
      other_valid   <= '0;
      rebuild_head  <= 1'b0;
      rebuild_tail  <= 1'b0;
      other_head    <= 1'b0;
      other_tail    <= 1'b0;
    end else begin
      rebuild_valid <= rebuild_valid_next;
      other_valid   <= other_valid_next;
      rebuild_head  <= rebuild_head_next;
      rebuild_tail  <= rebuild_tail_next;
      other_head    <= other_head_next;
      other_tail    <= other_tail_next;
    end
  end

  // ==========================================================================
  // Response port register
  // ==========================================================================

  logic [1:0]   next_status;
  logic [7:0]   next_tag;

  always_comb begin
    if (next_rebuild_queue) begin
      next_status = STATUS_OK;
      next_tag    = rebuild_tag[rebuild_head];
    end else if (next_other_queue) begin
      next_status = other_status[other_head];
      next_tag    = other_tag[other_head];
    end else begin
      next_status = result_status;
      next_tag    = result_tag;
    end
  end

  logic rsp_valid_next;

  always_comb begin
    if (port_empty) begin
      rsp_valid_next = load_any;
    end else if (rsp_ready) begin
      rsp_valid_next = 1'b0;
    end else begin
      rsp_valid_next = rsp_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!srst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rsp_status <= STATUS_OK;
      rsp_tag    <= '0;
    end else if (load_any) begin
      rsp_status <= next_status;
      rsp_tag    <= next_tag;
    end
  end

  // The data register is split into eight groups of 64 bits, and each group
  // decides its own load from private copies of the queue state and of the
  // tracker's completion flags. A shared select would fan out to 512 bits
  // across the die.
  for (genvar g = 0; g < 8; g++) begin : gen_data_group
    logic [ENTRIES-1:0] copy_rebuild_valid;
    logic [ENTRIES-1:0] copy_other_valid;
    logic               copy_rebuild_head;
    logic               copy_other_head;
    logic               copy_rsp_valid;
    logic               copy_rebuild_coming;
    logic               copy_to_rebuild;
    logic               copy_to_other;
    logic               group_rebuild_queued;
    logic               group_other_queued;
    logic               group_other_allowed;
    logic               group_rebuild_queue;
    logic               group_rebuild_result;
    logic               group_other_queue;
    logic               group_other_result;
    logic               group_load;
    logic [63:0]        group_data;
    logic [63:0]        group_register;

    (* keep *) always_ff @(posedge clk) begin
      if (!srst_n) begin
        copy_rebuild_valid  <= '0;
        copy_other_valid    <= '0;
        copy_rebuild_head   <= 1'b0;
        copy_other_head     <= 1'b0;
        copy_rsp_valid      <= 1'b0;
        copy_rebuild_coming <= 1'b0;
        copy_to_rebuild     <= 1'b0;
        copy_to_other       <= 1'b0;
      end else begin
        copy_rebuild_valid  <= rebuild_valid_next;
        copy_other_valid    <= other_valid_next;
        copy_rebuild_head   <= rebuild_head_next;
        copy_other_head     <= other_head_next;
        copy_rsp_valid      <= rsp_valid_next;
        copy_rebuild_coming <= rebuild_coming_next;
        copy_to_rebuild     <= rebuild_coming;
        copy_to_other       <= other_coming;
      end
    end

    assign group_rebuild_queued = copy_rebuild_valid[copy_rebuild_head];
    assign group_other_queued   = copy_other_valid[copy_other_head];
    assign group_other_allowed  = !group_rebuild_queued & !copy_to_rebuild & !copy_rebuild_coming;
    assign group_rebuild_queue  = group_rebuild_queued;
    assign group_rebuild_result = !group_rebuild_queued & copy_to_rebuild;
    assign group_other_queue    = group_other_allowed & group_other_queued;
    assign group_other_result   = group_other_allowed & !group_other_queued & copy_to_other;
    assign group_load           = !copy_rsp_valid
                                & (group_rebuild_queue | group_rebuild_result | group_other_queue | group_other_result);

    // One AND-OR level over the five sources of the data
    assign group_data = (rebuild_data[0][g*64 +: 64] & {64{group_rebuild_queue & !copy_rebuild_head}})
                      | (rebuild_data[1][g*64 +: 64] & {64{group_rebuild_queue & copy_rebuild_head}})
                      | (other_data[0][g*64 +: 64] & {64{group_other_queue & !copy_other_head}})
                      | (other_data[1][g*64 +: 64] & {64{group_other_queue & copy_other_head}})
                      | (result_data[g*64 +: 64] & {64{group_rebuild_result | group_other_result}});

    always_ff @(posedge clk) begin
      if (group_load) begin
        group_register <= group_data;
      end
    end

    assign rsp_data[g*64 +: 64] = group_register;
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // An entry is returned when its response reaches the port register
  logic [1:0] rebuild_credit;
  logic [1:0] other_credit;
  logic       rebuild_return;
  logic       other_return;

  assign rebuild_return = load_rebuild_queue | load_rebuild_result;
  assign other_return   = load_other_queue | load_other_result;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rebuild_credit <= 2'(ENTRIES);
      other_credit   <= 2'(ENTRIES);
    end else begin
      rebuild_credit <= rebuild_credit - {1'b0, reserve_rebuild} + {1'b0, rebuild_return};
      other_credit   <= other_credit - {1'b0, reserve_other} + {1'b0, other_return};
    end
  end

  assign rebuild_available = (rebuild_credit != 2'd0);
  assign other_available   = (other_credit != 2'd0);

endmodule
