// ============================================================================
// stripe_match_tb.sv
// Stripe match of the ingress on every address bit
// ============================================================================

`timescale 1ns/1ps

module stripe_match_tb #(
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
  // in the next cycle. A read is ready READ_LATENCY cycles after its command
  // and returns in any order with the other ready reads, one per cycle. The
  // reads of an address in release_limit return only while fewer than that
  // many of them have returned, so the bench holds a stripe's slot live for
  // as long as it needs.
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
  int       release_limit [bit [31:0]];
  int       returned      [bit [31:0]];
  int       credits_owed   [8];
  int       engine_credits [8];
  int       return_credits;
  int       controller_edge;

  initial begin
    ch_credit    = 8'h00;
    ch_ret_valid = 1'b0;
    ch_ret_chan  = 3'd0;
    ch_ret_slot  = 6'd0;
    ch_ret_data  = '0;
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

  function automatic bit may_return(bit [31:0] addr);
    if (!release_limit.exists(addr))
      return 1'b1;
    if (!returned.exists(addr))
      return release_limit[addr] > 0;
    return returned[addr] < release_limit[addr];
  endfunction

  always @(posedge core_clk) begin
    command_t sent;
    int       pick;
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

      // One return per cycle, the oldest ready read that may return
      pick = -1;
      if (return_credits > 0)
        foreach (reads[i])
          if (pick < 0 && reads[i].ready_cycle <= cycle && may_return(reads[i].addr))
            pick = i;
      if (pick >= 0) begin
        sent.cycle = cycle + 1;
        sent.write = 1'b0;
        sent.chan  = reads[pick].chan;
        sent.addr  = reads[pick].addr;
        sent.slot  = reads[pick].slot;
        returns.push_back(sent);
        if (returned.exists(reads[pick].addr))
          returned[reads[pick].addr]++;
        else
          returned[reads[pick].addr] = 1;
        return_credits--;
        ch_ret_valid <= 1'b1;
        ch_ret_chan  <= 3'(reads[pick].chan);
        ch_ret_slot  <= reads[pick].slot;
        ch_ret_data  <= default_line(reads[pick].addr, reads[pick].chan);
        reads.delete(pick);
      end else begin
        ch_ret_valid <= 1'b0;
        ch_ret_data  <= '0;
      end
    end
  end

  function automatic int reads_issued(bit [31:0] addr);
    int count;
    count = 0;
    foreach (commands[i])
      if (!commands[i].write && commands[i].addr == addr)
        count++;
    return count;
  endfunction

  // Cycle of the n-th read of an address (from 0), -1 if none
  function automatic longint read_cycle(bit [31:0] addr, int n);
    int count;
    count = 0;
    foreach (commands[i])
      if (!commands[i].write && commands[i].addr == addr) begin
        if (count == n)
          return commands[i].cycle;
        count++;
      end
    return -1;
  endfunction

  task automatic wait_reads(bit [31:0] addr, int count, int max_cycles);
    for (int k = 0; k < max_cycles && reads_issued(addr) < count; k++)
      @(posedge core_clk);
  endtask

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
  int        response_count;

  initial begin
    req_valid      = 1'b0;
    req_op         = 2'd0;
    req_tag        = 8'd0;
    req_addr       = 32'd0;
    req_index      = 3'd0;
    response_count = 0;
  end

  always @(posedge core_clk) begin
    response_t response;
    if (core_rst_n && rsp_valid) begin
      response.cycle  = cycle;
      response.tag    = rsp_tag;
      response.status = rsp_status;
      response.data   = rsp_data;
      responses.push_back(response);
      response_count++;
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

  task automatic send_scrub(bit [7:0] tag, bit [31:0] addr);
    longint taken;
    send_request(OP_SCRUB, tag, addr, 3'd0, taken);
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

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Ordering of the specification's request contract: a scrub waits at the
  // north port while a live slot holds the same stripe, and only then. Each
  // case holds the returns of stripe a so that its slot stays live, and asks
  // whether a scrub of stripe b waits. The two stripes of a case differ in
  // one address bit, so a stripe address compared without that bit shows as
  // a wait that should not happen or a start that should not.
  localparam bit [7:0] TAG_FIRST  = 8'h01;
  localparam bit [7:0] TAG_SECOND = 8'h02;
  localparam bit [7:0] TAG_THIRD  = 8'h03;
  localparam bit [7:0] TAG_FOURTH = 8'h04;
  localparam int       SCRUB_READS = 8;
  localparam int       WAIT_CYCLES = 60;
  localparam int       ANSWER_CYCLES = 150;

  string case_name;
  int    cases;

  // Every case begins with no slot live and no read outstanding
  task automatic start_case(string name);
    case_name = name;
    cases++;
    check(reads.size() == 0, $sformatf("%s: %0d reads outstanding at the start", name, reads.size()));
    responses.delete();
    commands.delete();
    returns.delete();
    release_limit.delete();
    returned.delete();
  endtask

  function automatic void check_ok(bit [7:0] tag, string what);
    int k;
    k = find_response(tag);
    checks++;
    if (k < 0)
      fail($sformatf("%s: %s got no response", case_name, what));
    else if (responses[k].status != STATUS_OK)
      fail($sformatf("%s: %s answered %s, expected OK", case_name, what, status_name(responses[k].status)));
  endfunction

  function automatic void check_after(bit [7:0] earlier, bit [7:0] later, string what);
    int i;
    int j;
    i = find_response(earlier);
    j = find_response(later);
    check(i >= 0 && j >= 0 && i < j, $sformatf("%s: %s", case_name, what));
  endfunction

  // A scrub of a with its returns held, then after gap cycles a scrub of b
  task automatic pair_case(bit [31:0] a, bit [31:0] b, int gap);
    longint release_cycle;
    start_case($sformatf("pair %08h then %08h, gap %0d", a, b, gap));
    release_limit[a] = 0;
    send_scrub(TAG_FIRST, a);
    wait_reads(a, SCRUB_READS, 100);
    check(reads_issued(a) == SCRUB_READS,
          $sformatf("%s: first scrub issued %0d reads, expected %0d", case_name, reads_issued(a), SCRUB_READS));
    repeat (gap) @(posedge core_clk);
    send_scrub(TAG_SECOND, b);
    if (a == b) begin
      repeat (WAIT_CYCLES) @(posedge core_clk);
      check(reads_issued(a) == SCRUB_READS,
            $sformatf("%s: second scrub of the same stripe issued %0d reads while the first was live",
                      case_name, reads_issued(a) - SCRUB_READS));
      check(find_response(TAG_SECOND) < 0,
            $sformatf("%s: second scrub of the same stripe answered while the first was live", case_name));
    end else begin
      wait_response(TAG_SECOND, ANSWER_CYCLES);
      check(find_response(TAG_SECOND) >= 0,
            $sformatf("%s: scrub of another stripe waited %0d cycles behind a live slot",
                      case_name, ANSWER_CYCLES));
      check(find_response(TAG_FIRST) < 0,
            $sformatf("%s: first scrub answered while its returns were held", case_name));
    end
    release_cycle = cycle;
    release_limit.delete(a);
    wait_response(TAG_FIRST, ANSWER_CYCLES);
    wait_response(TAG_SECOND, ANSWER_CYCLES);
    check_ok(TAG_FIRST, "first scrub");
    check_ok(TAG_SECOND, "second scrub");
    if (a == b) begin
      check_after(TAG_FIRST, TAG_SECOND, "second scrub of the same stripe answered first");
      check(read_cycle(a, SCRUB_READS) > release_cycle,
            $sformatf("%s: second scrub's first read at cycle %0d, returns released at cycle %0d",
                      case_name, read_cycle(a, SCRUB_READS), release_cycle));
    end else begin
      check_after(TAG_SECOND, TAG_FIRST, "first scrub answered before the scrub of another stripe");
    end
    repeat (10) @(posedge core_clk);
  endtask

  // A scrub of a, a second scrub of a that waits at the head, and a scrub of
  // b behind it. When the first's returns come, the second takes a slot and
  // its own returns are held; the scrub of b then waits only if b is a.
  task automatic behind_case(bit [31:0] a, bit [31:0] b);
    longint release_cycle;
    start_case($sformatf("behind the head: %08h, %08h, then %08h", a, a, b));
    release_limit[a] = 0;
    send_scrub(TAG_FIRST, a);
    wait_reads(a, SCRUB_READS, 100);
    send_scrub(TAG_SECOND, a);
    send_scrub(TAG_THIRD, b);
    repeat (WAIT_CYCLES) @(posedge core_clk);
    check(reads_issued(a) == SCRUB_READS && reads_issued(b) == (a == b ? SCRUB_READS : 0),
          $sformatf("%s: reads issued behind the waiting head", case_name));
    check(responses.size() == 0, $sformatf("%s: %0d responses while the first scrub was live",
                                           case_name, responses.size()));

    // The first's reads return, the second's are held
    release_limit[a] = SCRUB_READS;
    wait_response(TAG_FIRST, ANSWER_CYCLES);
    check_ok(TAG_FIRST, "first scrub");
    wait_reads(a, 2 * SCRUB_READS, ANSWER_CYCLES);
    check(reads_issued(a) == 2 * SCRUB_READS,
          $sformatf("%s: second scrub issued %0d reads after the first was answered",
                    case_name, reads_issued(a) - SCRUB_READS));
    if (a == b) begin
      repeat (WAIT_CYCLES) @(posedge core_clk);
      check(reads_issued(a) == 2 * SCRUB_READS,
            $sformatf("%s: third scrub of the same stripe issued reads while the second was live", case_name));
      check(find_response(TAG_THIRD) < 0,
            $sformatf("%s: third scrub of the same stripe answered while the second was live", case_name));
    end else begin
      wait_response(TAG_THIRD, ANSWER_CYCLES);
      check(find_response(TAG_THIRD) >= 0,
            $sformatf("%s: scrub of another stripe waited %0d cycles behind a live slot",
                      case_name, ANSWER_CYCLES));
      check(find_response(TAG_SECOND) < 0,
            $sformatf("%s: second scrub answered while its returns were held", case_name));
    end
    release_cycle = cycle;
    release_limit.delete(a);
    wait_response(TAG_SECOND, ANSWER_CYCLES);
    wait_response(TAG_THIRD, ANSWER_CYCLES);
    check_ok(TAG_SECOND, "second scrub");
    check_ok(TAG_THIRD, "third scrub");
    check_after(TAG_FIRST, TAG_SECOND, "second scrub answered before the first");
    if (a == b)
      check(read_cycle(a, 2 * SCRUB_READS) > release_cycle,
            $sformatf("%s: third scrub's first read at cycle %0d, returns released at cycle %0d",
                      case_name, read_cycle(a, 2 * SCRUB_READS), release_cycle));
    repeat (10) @(posedge core_clk);
  endtask

  // A scrub of a with its returns held and, gap cycles after it is taken, a
  // scrub of b, without waiting for a's reads: b arrives while a waits at
  // the head, or in the cycle in which a leaves it, or after
  task automatic stream_case(bit [31:0] a, bit [31:0] b, int gap);
    longint release_cycle;
    start_case($sformatf("stream %08h then %08h, gap %0d", a, b, gap));
    release_limit[a] = 0;
    send_scrub(TAG_FIRST, a);
    repeat (gap) @(posedge core_clk);
    send_scrub(TAG_SECOND, b);
    if (a == b) begin
      repeat (WAIT_CYCLES) @(posedge core_clk);
      check(reads_issued(a) == SCRUB_READS,
            $sformatf("%s: %0d reads of the stripe while the first scrub was live, expected %0d",
                      case_name, reads_issued(a), SCRUB_READS));
      check(find_response(TAG_SECOND) < 0,
            $sformatf("%s: second scrub of the same stripe answered while the first was live", case_name));
    end else begin
      wait_response(TAG_SECOND, ANSWER_CYCLES);
      check(find_response(TAG_SECOND) >= 0,
            $sformatf("%s: scrub of another stripe waited %0d cycles behind a live slot",
                      case_name, ANSWER_CYCLES));
      check(reads_issued(a) == SCRUB_READS,
            $sformatf("%s: first scrub issued %0d reads, expected %0d", case_name, reads_issued(a), SCRUB_READS));
    end
    release_cycle = cycle;
    release_limit.delete(a);
    wait_response(TAG_FIRST, ANSWER_CYCLES);
    wait_response(TAG_SECOND, ANSWER_CYCLES);
    check_ok(TAG_FIRST, "first scrub");
    check_ok(TAG_SECOND, "second scrub");
    if (a == b) begin
      check_after(TAG_FIRST, TAG_SECOND, "second scrub of the same stripe answered first");
      check(read_cycle(a, SCRUB_READS) > release_cycle,
            $sformatf("%s: second scrub's first read at cycle %0d, returns released at cycle %0d",
                      case_name, read_cycle(a, SCRUB_READS), release_cycle));
    end else begin
      check_after(TAG_SECOND, TAG_FIRST, "first scrub answered before the scrub of another stripe");
    end
    repeat (10) @(posedge core_clk);
  endtask

  // As behind_case with the ingress full: a waiting scrub of a at the head,
  // a scrub of c (a stripe of its own) and a scrub of b behind it. When the
  // head leaves, b is the entry two behind it.
  task automatic deep_case(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    start_case($sformatf("ingress full: %08h, %08h, %08h, then %08h", a, a, c, b));
    release_limit[a] = 0;
    send_scrub(TAG_FIRST, a);
    wait_reads(a, SCRUB_READS, 100);
    send_scrub(TAG_SECOND, a);
    send_scrub(TAG_THIRD, c);
    send_scrub(TAG_FOURTH, b);
    repeat (WAIT_CYCLES) @(posedge core_clk);
    check(reads_issued(a) == SCRUB_READS && reads_issued(b) == (a == b ? SCRUB_READS : 0)
          && reads_issued(c) == 0,
          $sformatf("%s: reads issued behind the waiting head", case_name));
    check(responses.size() == 0, $sformatf("%s: %0d responses while the first scrub was live",
                                           case_name, responses.size()));

    // The first's reads return, the second's are held
    release_limit[a] = SCRUB_READS;
    wait_response(TAG_FIRST, ANSWER_CYCLES);
    check_ok(TAG_FIRST, "first scrub");
    wait_response(TAG_THIRD, ANSWER_CYCLES);
    check_ok(TAG_THIRD, "scrub of the third stripe");
    check(reads_issued(a) == 2 * SCRUB_READS,
          $sformatf("%s: second scrub issued %0d reads after the first was answered",
                    case_name, reads_issued(a) - SCRUB_READS));
    if (a == b) begin
      repeat (WAIT_CYCLES) @(posedge core_clk);
      check(reads_issued(a) == 2 * SCRUB_READS,
            $sformatf("%s: fourth scrub of the same stripe issued reads while the second was live", case_name));
      check(find_response(TAG_FOURTH) < 0,
            $sformatf("%s: fourth scrub of the same stripe answered while the second was live", case_name));
    end else begin
      wait_response(TAG_FOURTH, ANSWER_CYCLES);
      check(find_response(TAG_FOURTH) >= 0,
            $sformatf("%s: scrub of another stripe waited %0d cycles behind a live slot",
                      case_name, ANSWER_CYCLES));
      check(find_response(TAG_SECOND) < 0,
            $sformatf("%s: second scrub answered while its returns were held", case_name));
    end
    release_limit.delete(a);
    wait_response(TAG_SECOND, ANSWER_CYCLES);
    wait_response(TAG_FOURTH, ANSWER_CYCLES);
    check_ok(TAG_SECOND, "second scrub");
    check_ok(TAG_FOURTH, "fourth scrub");
    check_after(TAG_FIRST, TAG_SECOND, "second scrub answered before the first");
    if (a == b)
      check_after(TAG_SECOND, TAG_FOURTH, "fourth scrub of the same stripe answered before the second");
    repeat (10) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bit [31:0] id;
    bit [31:0] base;
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] stripes [2];
    int        count_at_bit;

    cases        = 0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    // Bring-up with no failed channel
    u_ahb.wait_release_edge(4);
    register_access(1'b0, ADDR_ID, 32'h0, id);
    check(id == {24'h4543_01, 8'(LANES)}, $sformatf("ID reads %08h at %0d lanes", id, LANES));
    write_register(ADDR_FT_CLEAR, 32'h0);
    write_register(ADDR_COEF_PAIR, 32'h0000_0201);
    write_register(ADDR_COEF_LO, 32'h0000_7AF5);
    write_register(ADDR_COEF_HI, 32'h0000_7AF4);
    write_register(ADDR_CTRL, 32'h0000_0001);
    wait_engine_ready();

    // For each address bit k, stripe x has the bit set and stripe y has it
    // clear; the other bits come from a base that changes with k
    for (int k = 0; k < 32; k++) begin
      count_at_bit = failures;
      base       = mix32(32'(k) + 32'h5A00) ^ {k[0] ? 16'hFFFF : 16'h0000, 16'h0000};
      x          = base | (32'h1 << k);
      y          = base & ~(32'h1 << k);
      stripes[0] = x;
      stripes[1] = y;
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++) begin
          for (int gap = 0; gap < 5; gap++)
            pair_case(stripes[i], stripes[j], gap);
          for (int gap = 0; gap < 5; gap++)
            stream_case(stripes[i], stripes[j], gap);
          behind_case(stripes[i], stripes[j]);
          deep_case(stripes[i], stripes[j], base ^ 32'h00F0_0F00);
        end
      if (failures != count_at_bit)
        $display("stripe_match_tb: address bit %0d: %0d checks failed", k, failures - count_at_bit);
    end

    $display("stripe_match_tb: LANES %0d, %0d cases, %0d responses, %0d checks",
             LANES, cases, response_count, checks);
    if (failures == 0)
      $display("PASS: every scrub waited for a live slot of its stripe and for no other");
    else
      $display("FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
