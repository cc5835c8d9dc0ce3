// ============================================================================
// dumaguete_ec.sv
// RS(8,6) erasure-coding engine, top level
// ============================================================================

module dumaguete_ec
  import dumaguete_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  // Each reset pin also reaches the other domain's synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic         fabric_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [7:0]   req_tag,
  input  logic [31:0]  req_addr,
  input  logic [2:0]   req_index,
  input  logic [511:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_status,
  output logic [7:0]   rsp_tag,
  output logic [511:0] rsp_data,
  output logic         ch_dat_valid,
  output logic         ch_dat_write,
  output logic [2:0]   ch_dat_chan,
  output logic [31:0]  ch_dat_addr,
  output logic [5:0]   ch_dat_slot,
  output logic [511:0] ch_dat_data,
  output logic         ch_par_valid,
  output logic         ch_par_write,
  output logic [2:0]   ch_par_chan,
  output logic [31:0]  ch_par_addr,
  output logic [5:0]   ch_par_slot,
  output logic [511:0] ch_par_data,
  input  logic [7:0]   ch_credit,
  output logic         ch_ret_credit,
  input  logic         ch_ret_valid,
  input  logic [2:0]   ch_ret_chan,
  input  logic [5:0]   ch_ret_slot,
  input  logic [511:0] ch_ret_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  localparam int WIDTH = LANES * 8;
  localparam int BEATS = 512 / WIDTH;

  // At 32 lanes each return holds S0 for two cycles, so the return queue
  // holds two entries to keep the rebuild latency within 9 cycles
  localparam int RETURNS = (BEATS == 1) ? 4 : 2;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_arst_n;
  logic core_srst_n;
  logic fabric_srst_n;

  // The fabric side has no ready output to gate
  // verilator lint_off UNUSEDSIGNAL
  logic fabric_arst_n;
  // verilator lint_on UNUSEDSIGNAL

  dumaguete_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  dumaguete_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_pin_n (fabric_rst_n),
    .arst_n    (fabric_arst_n),
    .srst_n    (fabric_srst_n)
  );

  // ==========================================================================
  // Registers and crossing
  // ==========================================================================

  logic        xreq_toggle;
  logic [1:0]  xreq_kind;
  logic [7:0]  xreq_index;
  logic [31:0] xreq_wdata;
  logic [2:0]  xreq_chan_lo;
  logic [2:0]  xreq_chan_hi;
  logic [7:0]  xreq_a_lo;
  logic [7:0]  xreq_b_lo;
  logic [7:0]  xreq_a_hi;
  logic [7:0]  xreq_b_hi;
  logic        cfg_valid;
  logic        xack_toggle;
  logic [31:0] xack_rdata;
  logic        xack_error;
  logic        engine_ready;

  dumaguete_regs #(.LANES(LANES)) u_regs (
    .fabric_clk     (fabric_clk),
    .fabric_srst_n  (fabric_srst_n),
    .core_rst_pin_n (core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .xreq_toggle    (xreq_toggle),
    .xreq_kind      (xreq_kind),
    .xreq_index     (xreq_index),
    .xreq_wdata     (xreq_wdata),
    .xreq_chan_lo   (xreq_chan_lo),
    .xreq_chan_hi   (xreq_chan_hi),
    .xreq_a_lo      (xreq_a_lo),
    .xreq_b_lo      (xreq_b_lo),
    .xreq_a_hi      (xreq_a_hi),
    .xreq_b_hi      (xreq_b_hi),
    .cfg_valid      (cfg_valid),
    .xack_toggle    (xack_toggle),
    .xack_rdata     (xack_rdata),
    .xack_error     (xack_error),
    .engine_ready   (engine_ready)
  );

  logic        fw_valid;
  logic [1:0]  fw_kind;
  logic        fw_map_busy;
  logic [7:0]  fw_index;
  logic [31:0] fw_wdata;
  logic        fw_done;
  logic [31:0] fw_rdata;
  logic        coef_load;
  logic [2:0]  coef_chan_lo;
  logic [2:0]  coef_chan_hi;
  logic [7:0]  coef_a_lo;
  logic [7:0]  coef_b_lo;
  logic [7:0]  coef_a_hi;
  logic [7:0]  coef_b_hi;
  logic        cfg_valid_sync;

  dumaguete_reg_cross u_reg_cross (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .fabric_rst_pin_n (fabric_rst_n),
    .xreq_toggle      (xreq_toggle),
    .xreq_kind        (xreq_kind),
    .xreq_index       (xreq_index),
    .xreq_wdata       (xreq_wdata),
    .xreq_chan_lo     (xreq_chan_lo),
    .xreq_chan_hi     (xreq_chan_hi),
    .xreq_a_lo        (xreq_a_lo),
    .xreq_b_lo        (xreq_b_lo),
    .xreq_a_hi        (xreq_a_hi),
    .xreq_b_hi        (xreq_b_hi),
    .cfg_valid        (cfg_valid),
    .xack_toggle      (xack_toggle),
    .xack_rdata       (xack_rdata),
    .xack_error       (xack_error),
    .fw_valid         (fw_valid),
    .fw_kind          (fw_kind),
    .fw_map_busy      (fw_map_busy),
    .fw_index         (fw_index),
    .fw_wdata         (fw_wdata),
    .fw_done          (fw_done),
    .fw_rdata         (fw_rdata),
    .coef_load        (coef_load),
    .coef_chan_lo     (coef_chan_lo),
    .coef_chan_hi     (coef_chan_hi),
    .coef_a_lo        (coef_a_lo),
    .coef_b_lo        (coef_b_lo),
    .coef_a_hi        (coef_a_hi),
    .coef_b_hi        (coef_b_hi),
    .cfg_valid_sync   (cfg_valid_sync)
  );

  // ==========================================================================
  // Fault table
  // ==========================================================================

  logic         inc_valid;
  logic [7:0]   inc_index;
  logic         inc_ready;
  logic [255:0] fault_map;
  logic         map_ready;
  logic         map_busy;

  dumaguete_fault_table u_fault_table (
    .core_clk    (core_clk),
    .core_srst_n (core_srst_n),
    .fw_valid    (fw_valid),
    .fw_kind     (fw_kind),
    .fw_index    (fw_index),
    .fw_wdata    (fw_wdata),
    .fw_done     (fw_done),
    .fw_rdata    (fw_rdata),
    .inc_valid   (inc_valid),
    .inc_index   (inc_index),
    .inc_ready   (inc_ready),
    .fault_map   (fault_map),
    .map_ready   (map_ready)
  );

  // Admissions wait while firmware writes or clears the map, so that a request
  // admitted after the map changes is decoded with the new bits
  assign map_busy = fw_map_busy;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic set_received;
  logic configured;

  // Only a set that arrives while CFG_VALID is seen at 1 counts. The load
  // that a CFG_VALID rise sends starts a fabric cycle after the rise, so it
  // always arrives after the synchronized level has risen.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n | !cfg_valid_sync) begin
      set_received <= 1'b0;
    end else if (coef_load) begin
      set_received <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      configured <= 1'b0;
    end else begin
      configured <= cfg_valid_sync & set_received & map_ready;
    end
  end

  assign engine_ready = configured;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                  head_advance;
  logic                  head_admit;
  logic [SLOT_BITS-1:0]  admit_slot;
  logic [SLOTS*32-1:0]   slot_addr;
  logic [SLOTS-1:0]      slot_live;
  logic [SLOTS-1:0]      slot_write;
  logic [SLOTS-1:0]      slot_release;
  logic [2:0]            pair_lo;
  logic [2:0]            pair_hi;

  logic                  head_valid;
  logic [1:0]            head_op;
  logic [7:0]            head_tag;
  logic [31:0]           head_addr;
  logic [2:0]            head_index;
  logic                  second_valid;
  logic [1:0]            second_op;
  logic                  head_info_valid;
  logic                  head_blocked;
  logic [5:0]            head_data_faults;
  logic                  head_error;
  logic                  head_accumulates;
  logic                  head_odb_write;
  logic                  head_retire_data;
  logic                  head_write_p;
  logic                  head_write_q;
  logic [5:0]            head_data_reads;
  logic [1:0]            head_parity_reads;
  logic [7:0]            head_need_one;
  logic [7:0]            head_need_two;
  logic [3:0]            head_remaining;
  logic [1:0]            head_mode;
  logic                  head_data_group;
  logic                  head_data_entry;
  logic                  head_parity_group;
  logic [511:0]          request_s1_data;

  dumaguete_ingress u_ingress (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .arst_n            (core_arst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_op            (req_op),
    .req_tag           (req_tag),
    .req_addr          (req_addr),
    .req_index         (req_index),
    .req_data          (req_data),
    .configured        (configured),
    .fault_map         (fault_map),
    .pair_lo           (pair_lo),
    .pair_hi           (pair_hi),
    .head_advance      (head_advance),
    .head_admit        (head_admit),
    .admit_slot        (admit_slot),
    .slot_addr         (slot_addr),
    .slot_live         (slot_live),
    .slot_write        (slot_write),
    .slot_release      (slot_release),
    .head_valid        (head_valid),
    .head_op           (head_op),
    .head_tag          (head_tag),
    .head_addr         (head_addr),
    .head_index        (head_index),
    .second_valid      (second_valid),
    .second_op         (second_op),
    .head_info_valid   (head_info_valid),
    .head_blocked      (head_blocked),
    .head_data_faults  (head_data_faults),
    .head_error        (head_error),
    .head_accumulates  (head_accumulates),
    .head_odb_write    (head_odb_write),
    .head_retire_data  (head_retire_data),
    .head_write_p      (head_write_p),
    .head_write_q      (head_write_q),
    .head_data_reads   (head_data_reads),
    .head_parity_reads (head_parity_reads),
    .head_need_one     (head_need_one),
    .head_need_two     (head_need_two),
    .head_remaining    (head_remaining),
    .head_mode         (head_mode),
    .head_data_group   (head_data_group),
    .head_data_entry   (head_data_entry),
    .head_parity_group (head_parity_group),
    .s1_data           (request_s1_data)
  );

  // ==========================================================================
  // Return queue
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
  logic [511:0]                  return_s1_data;

  dumaguete_return_queue #(.RETURNS(RETURNS)) u_return_queue (
    .clk               (core_clk),
    .srst_n            (core_srst_n),
    .ch_ret_valid      (ch_ret_valid),
    .ch_ret_chan       (ch_ret_chan),
    .ch_ret_slot       (ch_ret_slot),
    .ch_ret_data       (ch_ret_data),
    .ch_ret_credit     (ch_ret_credit),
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
    .s1_data           (return_s1_data)
  );

  // ==========================================================================
  // Command queues
  // ==========================================================================

  logic [2:0]           data_free_groups_next;
  logic [1:0]           data_free_entries_next;
  logic [2:0]           parity_free_groups_next;
  logic [1:0]           parity_free_entries_next;
  logic                 data_b_valid;
  logic                 data_b_write;
  logic [7:0]           data_b_mask;
  logic [31:0]          data_b_addr;
  logic [SLOT_BITS-1:0] data_b_slot;
  logic                 parity_b_valid;
  logic [7:0]           parity_b_mask;
  logic [31:0]          parity_b_addr;
  logic [SLOT_BITS-1:0] parity_b_slot;
  logic                 data_a_valid;
  logic [7:0]           data_a_mask;
  logic [31:0]          data_a_addr;
  logic [SLOT_BITS-1:0] data_a_slot;
  logic                 parity_a_valid;
  logic [7:0]           parity_a_mask;
  logic [511:0]         result_p;
  logic [511:0]         result_q;
  logic [511:0]         odb_rdata;

  dumaguete_cmd_queue #(
    .GROUPS       (4),
    .DATA_ENTRIES (2),
    .LINES        (1),
    .FIRST_CHAN   (0)
  ) u_dat_queue (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .scan_en          (scan_en),
    .a_valid          (data_a_valid),
    .a_write          (1'b1),
    .a_mask           (data_a_mask),
    .a_addr           (data_a_addr),
    .a_slot           (data_a_slot),
    .a_data           (odb_rdata),
    .b_valid          (data_b_valid),
    .b_write          (data_b_write),
    .b_mask           (data_b_mask),
    .b_addr           (data_b_addr),
    .b_slot           (data_b_slot),
    .b_data           (request_s1_data),
    .free_groups_next (data_free_groups_next),
    .free_data_next   (data_free_entries_next),
    .port_valid       (ch_dat_valid),
    .port_write       (ch_dat_write),
    .port_chan        (ch_dat_chan),
    .port_addr        (ch_dat_addr),
    .port_slot        (ch_dat_slot),
    .port_data        (ch_dat_data)
  );

  dumaguete_cmd_queue #(
    .GROUPS       (4),
    .DATA_ENTRIES (2),
    .LINES        (2),
    .FIRST_CHAN   (6)
  ) u_par_queue (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .scan_en          (scan_en),
    .a_valid          (parity_a_valid),
    .a_write          (1'b1),
    .a_mask           (parity_a_mask),
    .a_addr           (data_a_addr),
    .a_slot           (data_a_slot),
    .a_data           ({result_q, result_p}),
    .b_valid          (parity_b_valid),
    .b_write          (1'b0),
    .b_mask           (parity_b_mask),
    .b_addr           (parity_b_addr),
    .b_slot           (parity_b_slot),
    .b_data           ('0),
    .free_groups_next (parity_free_groups_next),
    .free_data_next   (parity_free_entries_next),
    .port_valid       (ch_par_valid),
    .port_write       (ch_par_write),
    .port_chan        (ch_par_chan),
    .port_addr        (ch_par_addr),
    .port_slot        (ch_par_slot),
    .port_data        (ch_par_data)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  logic                 coef_busy;
  logic                 rebuild_available;
  logic                 other_available;
  logic                 reserve_rebuild;
  logic                 reserve_other;
  logic                 setup_valid;
  logic                 setup_context;
  logic [1:0]           setup_mode;
  logic [2:0]           setup_index;
  logic                 s1_rebuild;
  logic                 s1_context;
  logic [2:0]           s1_chan;
  logic [WIDTH/64-1:0]  line_from_return;
  // Used at 32 lanes only
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH/64-1:0]  line_beat;
  // verilator lint_on UNUSEDSIGNAL
  logic                 s1_beat;
  logic                 line_load;
  logic                 product_load;
  logic                 sb_read;
  logic [SLOT_BITS-1:0] sb_read_slot;
  logic                 odb_write;
  logic [SLOT_BITS-1:0] odb_write_slot;
  logic                 operand_load;
  logic                 operand_acc;
  logic                 operand_wb;
  logic                 operand_sb;
  logic                 operand_context;
  logic                 operand_context_index;
  logic                 match_next;
  logic                 acc_load;
  logic                 context_load;
  logic                 context_index;
  logic                 context_beat;
  logic                 odb_read;
  logic [SLOT_BITS-1:0] odb_read_slot;
  logic                 wb_load;
  logic                 assemble_load;
  logic                 sb_write;
  logic [SLOT_BITS-1:0] sb_write_slot;
  logic                 sb_write_beat;
  logic                 result_nonzero;
  logic                 rebuild_coming_next;
  logic                 rebuild_coming;
  logic                 other_coming;
  logic                 result_valid;
  logic                 result_rebuild;
  logic                 result_data_valid;
  logic [1:0]           result_status;
  logic [7:0]           result_tag;

  dumaguete_tracker #(
    .BEATS   (BEATS),
    .RETURNS (RETURNS)
  ) u_tracker (
    .clk                      (core_clk),
    .srst_n                   (core_srst_n),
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
    .head_advance             (head_advance),
    .head_admit               (head_admit),
    .admit_slot               (admit_slot),
    .slot_addr                (slot_addr),
    .slot_live                (slot_live),
    .slot_write               (slot_write),
    .slot_release             (slot_release),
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
    .data_b_valid             (data_b_valid),
    .data_b_write             (data_b_write),
    .data_b_mask              (data_b_mask),
    .data_b_addr              (data_b_addr),
    .data_b_slot              (data_b_slot),
    .parity_b_valid           (parity_b_valid),
    .parity_b_mask            (parity_b_mask),
    .parity_b_addr            (parity_b_addr),
    .parity_b_slot            (parity_b_slot),
    .data_a_valid             (data_a_valid),
    .data_a_mask              (data_a_mask),
    .data_a_addr              (data_a_addr),
    .data_a_slot              (data_a_slot),
    .parity_a_valid           (parity_a_valid),
    .parity_a_mask            (parity_a_mask),
    .rebuild_available        (rebuild_available),
    .other_available          (other_available),
    .reserve_rebuild          (reserve_rebuild),
    .reserve_other            (reserve_other),
    .setup_valid              (setup_valid),
    .setup_context            (setup_context),
    .setup_mode               (setup_mode),
    .setup_index              (setup_index),
    .s1_rebuild               (s1_rebuild),
    .s1_context               (s1_context),
    .s1_chan                  (s1_chan),
    .line_from_return         (line_from_return),
    .line_beat                (line_beat),
    .s1_beat                  (s1_beat),
    .line_load                (line_load),
    .product_load             (product_load),
    .sb_read                  (sb_read),
    .sb_read_slot             (sb_read_slot),
    .odb_write                (odb_write),
    .odb_write_slot           (odb_write_slot),
    .operand_load             (operand_load),
    .operand_acc              (operand_acc),
    .operand_wb               (operand_wb),
    .operand_sb               (operand_sb),
    .operand_context          (operand_context),
    .operand_context_index    (operand_context_index),
    .match_next               (match_next),
    .acc_load                 (acc_load),
    .context_load             (context_load),
    .context_index            (context_index),
    .context_beat             (context_beat),
    .odb_read                 (odb_read),
    .odb_read_slot            (odb_read_slot),
    .wb_load                  (wb_load),
    .assemble_load            (assemble_load),
    .sb_write                 (sb_write),
    .sb_write_slot            (sb_write_slot),
    .sb_write_beat            (sb_write_beat),
    .result_nonzero           (result_nonzero),
    .rebuild_coming_next      (rebuild_coming_next),
    .rebuild_coming           (rebuild_coming),
    .other_coming             (other_coming),
    .result_valid             (result_valid),
    .result_rebuild           (result_rebuild),
    .result_data_valid        (result_data_valid),
    .result_status            (result_status),
    .result_tag               (result_tag),
    .inc_valid                (inc_valid),
    .inc_index                (inc_index)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic [7:0] coef_p;
  logic [7:0] coef_q;

  dumaguete_solver u_solver (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .scan_en       (scan_en),
    .coef_load     (coef_load),
    .coef_chan_lo  (coef_chan_lo),
    .coef_chan_hi  (coef_chan_hi),
    .coef_a_lo     (coef_a_lo),
    .coef_b_lo     (coef_b_lo),
    .coef_a_hi     (coef_a_hi),
    .coef_b_hi     (coef_b_hi),
    .context_live  (context_live),
    .pair_lo       (pair_lo),
    .pair_hi       (pair_hi),
    .coef_busy     (coef_busy),
    .setup_valid   (setup_valid),
    .setup_context (setup_context),
    .setup_mode    (setup_mode),
    .setup_index   (setup_index),
    .item_rebuild  (s1_rebuild),
    .item_context  (s1_context),
    .item_chan     (s1_chan),
    .coef_p        (coef_p),
    .coef_q        (coef_q)
  );

  // ==========================================================================
  // Line in S1
  // ==========================================================================

  logic [WIDTH-1:0] s1_beat_line;

  // Each 64 bits of the beat have their own copy of the selects
  for (genvar g = 0; g < WIDTH / 64; g++) begin : gen_s1_line
    logic [63:0] low;

    assign low = line_from_return[g] ? return_s1_data[g*64 +: 64] : request_s1_data[g*64 +: 64];

    if (BEATS == 1) begin : gen_full_line
      assign s1_beat_line[g*64 +: 64] = low;
    end else begin : gen_half_line
      logic [63:0] high;

      assign high                     = line_from_return[g] ? return_s1_data[256 + g*64 +: 64]
                                                            : request_s1_data[256 + g*64 +: 64];
      assign s1_beat_line[g*64 +: 64] = line_beat[g] ? high : low;
    end
  end

  // ==========================================================================
  // Multiply array
  // ==========================================================================

  logic [WIDTH-1:0] product_p;
  logic [WIDTH-1:0] product_q;

  dumaguete_mul_array #(.LANES(LANES)) u_mul_array (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .line_load    (line_load),
    .line_in      (s1_beat_line),
    .coef_p_in    (coef_p),
    .coef_q_in    (coef_q),
    .product_load (product_load),
    .product_p    (product_p),
    .product_q    (product_q)
  );

  // ==========================================================================
  // Accumulate and bypass
  // ==========================================================================

  dumaguete_accumulate #(.LANES(LANES)) u_accumulate (
    .clk                   (core_clk),
    .scan_en               (scan_en),
    .sb_read               (sb_read),
    .sb_read_slot          (sb_read_slot),
    .sb_read_beat          (s1_beat),
    .odb_write             (odb_write),
    .odb_write_slot        (odb_write_slot),
    .odb_write_beat        (s1_beat),
    .odb_write_data        (s1_beat_line),
    .operand_load          (operand_load),
    .operand_acc           (operand_acc),
    .operand_wb            (operand_wb),
    .operand_sb            (operand_sb),
    .operand_context       (operand_context),
    .operand_context_index (operand_context_index),
    .match_next            (match_next),
    .product_p             (product_p),
    .product_q             (product_q),
    .acc_load              (acc_load),
    .context_load          (context_load),
    .context_index         (context_index),
    .context_beat          (context_beat),
    .odb_read              (odb_read),
    .odb_read_slot         (odb_read_slot),
    .wb_load               (wb_load),
    .assemble_load         (assemble_load),
    .sb_write              (sb_write),
    .sb_write_slot         (sb_write_slot),
    .sb_write_beat         (sb_write_beat),
    .result_p              (result_p),
    .result_q              (result_q),
    .result_nonzero        (result_nonzero),
    .odb_rdata             (odb_rdata)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  dumaguete_egress u_egress (
    .clk                 (core_clk),
    .srst_n              (core_srst_n),
    .scan_en             (scan_en),
    .reserve_rebuild     (reserve_rebuild),
    .reserve_other       (reserve_other),
    .rebuild_available   (rebuild_available),
    .other_available     (other_available),
    .rebuild_coming_next (rebuild_coming_next),
    .rebuild_coming      (rebuild_coming),
    .other_coming        (other_coming),
    .result_valid        (result_valid),
    .result_rebuild      (result_rebuild),
    .result_status       (result_status),
    .result_tag          (result_tag),
    .result_data         (result_data_valid ? result_p : 512'd0),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_status          (rsp_status),
    .rsp_tag             (rsp_tag),
    .rsp_data            (rsp_data)
  );

endmodule
