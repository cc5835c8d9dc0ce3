// ============================================================================
// coef_pending_tb.sv
// REBUILD waiting for a pending coefficient set
// ============================================================================

`timescale 1ns/1ps

module coef_pending_tb #(
  parameter int LANES = 32
);

  import dumaguete_ec_reference::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_HIGH_NS    = 0.416;
  localparam real CORE_LOW_NS     = 0.417;
  localparam real FABRIC_HALF_NS  = 1.0;
  localparam real FABRIC_PHASE_NS = 0.37;
  localparam real RESET_NS        = 32.0;

  logic   core_clk;
  logic   fabric_clk;
  logic   core_rst_n;
  logic   fabric_rst_n;
  longint cycle;

  initial begin
    core_clk = 1'b0;
    cycle    = 0;
    forever begin
      #(CORE_LOW_NS) core_clk = 1'b1;
      #(CORE_HIGH_NS) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_op;
  logic [7:0]   req_tag;
  logic [31:0]  req_addr;
  logic [2:0]   req_index;
  logic         rsp_valid;
  logic [1:0]   rsp_status;
  logic [7:0]   rsp_tag;
  logic [511:0] rsp_data;
  logic         ch_dat_valid;
  logic         ch_dat_write;
  logic [2:0]   ch_dat_chan;
  logic [31:0]  ch_dat_addr;
  logic [5:0]   ch_dat_slot;
  logic [511:0] ch_dat_data;
  logic         ch_par_valid;
  logic         ch_par_write;
  logic [2:0]   ch_par_chan;
  logic [31:0]  ch_par_addr;
  logic [5:0]   ch_par_slot;
  logic [511:0] ch_par_data;
  logic [7:0]   ch_credit;
  logic         ch_ret_credit;
  logic         ch_ret_valid;
  logic [2:0]   ch_ret_chan;
  logic [5:0]   ch_ret_slot;
  logic [511:0] ch_ret_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  scan_out;

  dumaguete_ec #(.LANES(LANES)) dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_tag       (req_tag),
    .req_addr      (req_addr),
    .req_index     (req_index),
    .req_data      (512'd0),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (1'b1),
    .rsp_status    (rsp_status),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .ch_dat_valid  (ch_dat_valid),
    .ch_dat_write  (ch_dat_write),
    .ch_dat_chan   (ch_dat_chan),
    .ch_dat_addr   (ch_dat_addr),
    .ch_dat_slot   (ch_dat_slot),
    .ch_dat_data   (ch_dat_data),
    .ch_par_valid  (ch_par_valid),
    .ch_par_write  (ch_par_write),
    .ch_par_chan   (ch_par_chan),
    .ch_par_addr   (ch_par_addr),
    .ch_par_slot   (ch_par_slot),
    .ch_par_data   (ch_par_data),
    .ch_credit     (ch_credit),
    .ch_ret_credit (ch_ret_credit),
    .ch_ret_valid  (ch_ret_valid),
    .ch_ret_chan   (ch_ret_chan),
    .ch_ret_slot   (ch_ret_slot),
    .ch_ret_data   (ch_ret_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures;
  int checks;

  initial begin
    failures = 0;
    checks   = 0;
  end

  function automatic void fail(string reason);
    failures++;
    $display("FAIL: %s (cycle %0d, %0t ps)", reason, cycle, $time);
  endfunction

  function automatic void check(bit condition, string reason);
    checks++;
    if (!condition)
      fail(reason);
  endfunction

  // ==========================================================================
  // Firmware
  // ==========================================================================

  localparam bit [11:0] ADDR_ID        = 12'h000;
  localparam bit [11:0] ADDR_CTRL      = 12'h004;
  localparam bit [11:0] ADDR_STATUS    = 12'h008;
  localparam bit [11:0] ADDR_COEF_PAIR = 12'h010;
  localparam bit [11:0] ADDR_COEF_LO   = 12'h014;
  localparam bit [11:0] ADDR_COEF_HI   = 12'h018;
  localparam bit [11:0] ADDR_COEF_LOAD = 12'h01C;
  localparam bit [11:0] ADDR_FT_CLEAR  = 12'h020;
  localparam bit [11:0] ADDR_FAULT     = 12'h400;
  localparam bit [31:0] FAILED         = 32'h8000_0000;

  ahb_master u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic register_access(bit write, bit [11:0] addr, bit [31:0] write_data,
                                 output bit [31:0] read_data);
    int result;
    int wait_states;
    @(posedge fabric_clk);
    u_ahb.access(write, addr, write_data, 3'd2, read_data, result, wait_states);
    check(result == 0, $sformatf("%s of %03h ended with result %0d, expected OKAY",
                                 access_name(write), addr, result));
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    register_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected);
    bit [31:0] data;
    register_access(1'b0, addr, 32'h0, data);
    check(data == expected, $sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
  endtask

  task automatic wait_engine_ready();
    bit [31:0] status;
    for (int k = 0; k < 400; k++) begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status);
      if (status[0])
        return;
    end
    fail("STATUS.ENGINE_READY did not rise");
  endtask

  // ==========================================================================
  // Memory controllers
  // ==========================================================================

  // Every command leaves its controller queue at once and returns its credit
  // in the next cycle. Reads return in order after READ_LATENCY cycles, or
  // later while hold_returns is set.
  localparam int QUEUE_DEPTH  = 4;
  localparam int READ_LATENCY = 4;

  typedef struct {
    longint     cycle;
    bit         write;
    int         chan;
    bit [31:0]  addr;
    bit [5:0]   slot;
  } command_t;

  typedef struct {
    longint     ready_cycle;
    int         chan;
    bit [31:0]  addr;
    bit [5:0]   slot;
  } read_t;

  command_t commands [$];
  read_t    reads    [$];
  command_t returns  [$];
  int       credits_owed   [8];
  int       engine_credits [8];
  int       return_credits;
  int       controller_edge;
  bit       hold_returns;

  initial begin
    ch_credit    = 8'h00;
    ch_ret_valid = 1'b0;
    ch_ret_chan  = 3'd0;
    ch_ret_slot  = 6'd0;
    ch_ret_data  = '0;
    hold_returns = 0;
  end

  function automatic void take_command(bit write, bit [2:0] chan, bit [31:0] addr, bit [5:0] slot);
    command_t command;
    read_t    entry;
    if (engine_credits[chan] == 0)
      fail($sformatf("command on channel %0d without a credit", chan));
    else
      engine_credits[chan]--;
    command.cycle = cycle;
    command.write = write;
    command.chan  = int'(chan);
    command.addr  = addr;
    command.slot  = slot;
    commands.push_back(command);
    if (write) begin
      fail($sformatf("write to channel %0d at %08h, none expected", chan, addr));
    end else begin
      entry.ready_cycle = cycle + longint'(READ_LATENCY);
      entry.chan        = int'(chan);
      entry.addr        = addr;
      entry.slot        = slot;
      reads.push_back(entry);
    end
    credits_owed[chan]++;
  endfunction

  always @(posedge core_clk) begin
    command_t sent;
    if (!core_rst_n) begin
      for (int ch = 0; ch < 8; ch++) begin
        credits_owed[ch]   = 0;
        engine_credits[ch] = 0;
      end
      reads.delete();
      return_credits  = 0;
      controller_edge = 0;
      ch_credit    <= 8'h00;
      ch_ret_valid <= 1'b0;
    end else begin
      controller_edge++;

      // Commands and return credits
      if (controller_edge >= 4 && ch_ret_credit)
        return_credits++;
      if (ch_dat_valid)
        take_command(ch_dat_write, ch_dat_chan, ch_dat_addr, ch_dat_slot);
      if (ch_par_valid)
        take_command(ch_par_write, ch_par_chan, ch_par_addr, ch_par_slot);

      // Command credits, the full depth from edge 8
      if (controller_edge == 8)
        for (int ch = 0; ch < 8; ch++)
          credits_owed[ch] += QUEUE_DEPTH;
      for (int ch = 0; ch < 8; ch++) begin
        if (controller_edge >= 8 && credits_owed[ch] > 0) begin
          ch_credit[ch] <= 1'b1;
          credits_owed[ch]--;
          engine_credits[ch]++;
        end else begin
          ch_credit[ch] <= 1'b0;
        end
      end

      // One return per cycle
      if (!hold_returns && return_credits > 0 && reads.size() > 0 && reads[0].ready_cycle <= cycle) begin
        sent.cycle = cycle + 1;
        sent.write = 1'b0;
        sent.chan  = reads[0].chan;
        sent.addr  = reads[0].addr;
        sent.slot  = reads[0].slot;
        returns.push_back(sent);
        return_credits--;
        ch_ret_valid <= 1'b1;
        ch_ret_chan  <= 3'(reads[0].chan);
        ch_ret_slot  <= reads[0].slot;
        ch_ret_data  <= default_line(reads[0].addr, reads[0].chan);
        void'(reads.pop_front());
      end else begin
        ch_ret_valid <= 1'b0;
        ch_ret_data  <= '0;
      end
    end
  end

  // Commands and returns of one stripe
  function automatic bit [7:0] channels_read(bit [31:0] addr);
    bit [7:0] mask;
    mask = '0;
    foreach (commands[i])
      if (!commands[i].write && commands[i].addr == addr)
        mask[commands[i].chan] = 1'b1;
    return mask;
  endfunction

  function automatic int reads_issued(bit [31:0] addr);
    int count;
    count = 0;
    foreach (commands[i])
      if (!commands[i].write && commands[i].addr == addr)
        count++;
    return count;
  endfunction

  function automatic longint first_command_cycle(bit [31:0] addr);
    foreach (commands[i])
      if (commands[i].addr == addr)
        return commands[i].cycle;
    return -1;
  endfunction

  function automatic longint last_return_cycle(bit [31:0] addr);
    longint last;
    last = -1;
    foreach (returns[i])
      if (returns[i].addr == addr)
        last = returns[i].cycle;
    return last;
  endfunction

  // ==========================================================================
  // Home agent
  // ==========================================================================

  typedef struct {
    longint     cycle;
    bit [7:0]   tag;
    bit [1:0]   status;
    bit [511:0] data;
  } response_t;

  response_t responses [$];

  initial begin
    req_valid = 1'b0;
    req_op    = 2'd0;
    req_tag   = 8'd0;
    req_addr  = 32'd0;
    req_index = 3'd0;
  end

  always @(posedge core_clk) begin
    response_t response;
    if (core_rst_n && rsp_valid) begin
      response.cycle  = cycle;
      response.tag    = rsp_tag;
      response.status = rsp_status;
      response.data   = rsp_data;
      responses.push_back(response);
    end
  end

  // Held until req_ready is seen at an edge, as the protocol requires
  task automatic send_request(bit [1:0] op, bit [7:0] tag, bit [31:0] addr, bit [2:0] index,
                              output longint taken_cycle);
    @(posedge core_clk);
    #0.1;
    req_valid = 1'b1;
    req_op    = op;
    req_tag   = tag;
    req_addr  = addr;
    req_index = index;
    do
      @(posedge core_clk);
    while (!req_ready);
    taken_cycle = cycle;
    #0.1;
    req_valid = 1'b0;
  endtask

  function automatic int find_response(bit [7:0] tag);
    foreach (responses[i])
      if (responses[i].tag == tag)
        return i;
    return -1;
  endfunction

  task automatic wait_response(bit [7:0] tag, int max_cycles);
    for (int k = 0; k < max_cycles && find_response(tag) < 0; k++)
      @(posedge core_clk);
  endtask

  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_OK:       return "OK";
      STATUS_MISMATCH: return "MISMATCH";
      STATUS_ERROR:    return "ERROR";
      default:         return "unused";
    endcase
  endfunction

  // Status OK and the line of a consistent stripe
  function automatic void check_rebuild(string name, bit [7:0] tag, bit [31:0] addr, int r);
    int         k;
    bit [511:0] expected;
    int         byte_index;
    k = find_response(tag);
    checks++;
    if (k < 0) begin
      fail($sformatf("%s got no response", name));
      return;
    end
    expected   = default_line(addr, r);
    byte_index = first_byte_difference(responses[k].data, expected);
    if (responses[k].status != STATUS_OK)
      fail($sformatf("%s answered %s at cycle %0d, expected OK", name, status_name(responses[k].status),
                     responses[k].cycle));
    else if (byte_index >= 0)
      fail($sformatf("%s line differs from byte %0d: %02h, expected %02h", name, byte_index,
                     responses[k].data[8*byte_index +: 8], expected[8*byte_index +: 8]));
    else
      $display("coef_pending_tb: %s answered OK with line %0d at cycle %0d", name, r, responses[k].cycle);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  // Bank 8 has channels 1 and 2 failed, bank 9 channels 3 and 4
  localparam bit [31:0] ADDR_FIRST  = 32'h0001_2348;
  localparam bit [31:0] ADDR_SECOND = 32'h0002_4569;
  localparam bit [7:0]  TAG_FIRST   = 8'h11;
  localparam bit [7:0]  TAG_SECOND  = 8'h22;
  localparam int        HOLD_CYCLES = 200;

  initial begin
    bit [31:0] id;
    longint    first_taken;
    longint    second_taken;
    longint    load_end;
    longint    release_cycle;
    longint    first_done;
    int        k;

    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    // Bring-up with pair {1,2}
    u_ahb.wait_release_edge(4);
    register_access(1'b0, ADDR_ID, 32'h0, id);
    check(id == {24'h4543_01, 8'(LANES)}, $sformatf("ID reads %08h at %0d lanes", id, LANES));
    write_register(ADDR_FT_CLEAR, 32'h0);
    write_register(ADDR_FAULT + 12'(4 * (1 * 32 + 8)), FAILED);
    write_register(ADDR_FAULT + 12'(4 * (2 * 32 + 8)), FAILED);
    write_register(ADDR_FAULT + 12'(4 * (3 * 32 + 9)), FAILED);
    write_register(ADDR_FAULT + 12'(4 * (4 * 32 + 9)), FAILED);
    write_register(ADDR_COEF_PAIR, 32'h0000_0201);
    write_register(ADDR_COEF_LO, 32'h0000_7AF5);
    write_register(ADDR_COEF_HI, 32'h0000_7AF4);
    write_register(ADDR_CTRL, 32'h0000_0001);
    wait_engine_ready();

    // First REBUILD, pair mode on {1,2}, its returns held
    hold_returns = 1;
    send_request(OP_REBUILD, TAG_FIRST, ADDR_FIRST, 3'd1, first_taken);
    for (k = 0; k < 100 && reads_issued(ADDR_FIRST) < 6; k++)
      @(posedge core_clk);
    check(reads_issued(ADDR_FIRST) == 6 && channels_read(ADDR_FIRST) == 8'hF9,
          $sformatf("first REBUILD issued %0d reads on channels %08b, expected 6 on 11111001",
                    reads_issued(ADDR_FIRST), channels_read(ADDR_FIRST)));

    // Set {3,4} sent while the first rebuild context is live
    write_register(ADDR_COEF_PAIR, 32'h0000_0403);
    write_register(ADDR_COEF_LO, 32'h0000_90F5);
    write_register(ADDR_COEF_HI, 32'h0000_90F4);
    write_register(ADDR_COEF_LOAD, 32'h0);
    load_end = cycle;

    // Second REBUILD needs the pending set
    send_request(OP_REBUILD, TAG_SECOND, ADDR_SECOND, 3'd3, second_taken);
    $display("coef_pending_tb: COEF_LOAD ended at cycle %0d, second REBUILD taken at cycle %0d",
             load_end, second_taken);
    repeat (HOLD_CYCLES) @(posedge core_clk);
    k = find_response(TAG_SECOND);
    if (k >= 0)
      fail($sformatf("second REBUILD answered %s at cycle %0d while the first was live",
                     status_name(responses[k].status), responses[k].cycle));
    check(first_command_cycle(ADDR_SECOND) < 0,
          $sformatf("second REBUILD read a channel at cycle %0d while the first was live",
                    first_command_cycle(ADDR_SECOND)));
    check(find_response(TAG_FIRST) < 0, "first REBUILD answered before its returns");

    // Returns released
    release_cycle = cycle;
    hold_returns  = 0;
    wait_response(TAG_FIRST, 200);
    wait_response(TAG_SECOND, 400);
    repeat (20) @(posedge core_clk);

    first_done = last_return_cycle(ADDR_FIRST);
    $display("coef_pending_tb: returns released at cycle %0d, last return of the first REBUILD at cycle %0d",
             release_cycle, first_done);
    check_rebuild("first REBUILD (bank 8, r = 1)", TAG_FIRST, ADDR_FIRST, 1);
    check_rebuild("second REBUILD (bank 9, r = 3)", TAG_SECOND, ADDR_SECOND, 3);
    check(first_command_cycle(ADDR_SECOND) > first_done,
          $sformatf("second REBUILD first read at cycle %0d, expected after the first's last return at cycle %0d",
                    first_command_cycle(ADDR_SECOND), first_done));
    check(reads_issued(ADDR_SECOND) == 6 && channels_read(ADDR_SECOND) == 8'hE7,
          $sformatf("second REBUILD issued %0d reads on channels %08b, expected 6 on 11100111",
                    reads_issued(ADDR_SECOND), channels_read(ADDR_SECOND)));
    check(responses.size() == 2, $sformatf("%0d responses, expected 2", responses.size()));

    // Rebuilt-line counts of channel r and the stripe's bank
    expect_register(ADDR_FAULT + 12'(4 * (1 * 32 + 8)), FAILED | 32'd1);
    expect_register(ADDR_FAULT + 12'(4 * (3 * 32 + 9)), FAILED | 32'd1);

    $display("coef_pending_tb: LANES %0d, %0d checks", LANES, checks);
    if (failures == 0)
      $display("PASS: REBUILD waited for the pending coefficient set");
    else
      $display("FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
