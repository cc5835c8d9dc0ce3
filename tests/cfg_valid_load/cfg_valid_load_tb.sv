// ============================================================================
// cfg_valid_load_tb.sv
// Coefficient load sent by setting CFG_VALID
// ============================================================================

`timescale 1ns/1ps

module cfg_valid_load_tb #(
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

  localparam int        RESULT_OKAY     = 0;
  localparam int        RESULT_ERROR    = 1;
  localparam int        RESULT_PROTOCOL = 2;

  typedef struct {
    bit         write;
    bit [11:0]  addr;
    bit [31:0]  data;
  } transfer_t;

  typedef struct {
    int         result;
    int         wait_states;
    bit [31:0]  data;
    longint     end_cycle;
  } outcome_t;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 12'h000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = 32'h0;
  end

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string result_name(int result);
    case (result)
      RESULT_OKAY:  return "OKAY";
      RESULT_ERROR: return "ERROR";
      default:      return "protocol error";
    endcase
  endfunction

  // Transfers back to back, each address phase in the data phase of the one
  // before. The bus is sampled at each fabric edge and driven 0.1 ns later.
  task automatic run_transfers(input transfer_t list [$], output outcome_t outcome [$]);
    int        next_address;
    int        in_data;
    bit        error_first;
    bit        sampled_ready;
    bit        sampled_resp;
    bit [31:0] sampled_data;
    outcome_t  blank;

    blank       = '{RESULT_OKAY, 0, 32'h0, 0};
    outcome     = {};
    foreach (list[i])
      outcome.push_back(blank);
    next_address = 0;
    in_data      = -1;
    error_first  = 0;

    @(posedge fabric_clk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = list[0].addr;
    ahb_hwrite = list[0].write;
    forever begin
      @(posedge fabric_clk);
      sampled_ready = ahb_hreadyout;
      sampled_resp  = ahb_hresp;
      sampled_data  = ahb_hrdata;
      #0.1;
      if (!sampled_ready) begin
        if (in_data >= 0) begin
          outcome[in_data].wait_states++;
          if (sampled_resp)
            error_first = 1;
        end
        continue;
      end

      // Data phase ends
      if (in_data >= 0) begin
        outcome[in_data].data      = sampled_data;
        outcome[in_data].end_cycle = cycle;
        if (error_first != sampled_resp)
          outcome[in_data].result = RESULT_PROTOCOL;
        else
          outcome[in_data].result = sampled_resp ? RESULT_ERROR : RESULT_OKAY;
        error_first = 0;
      end
      if (next_address == list.size())
        break;

      // Address phase taken at this edge
      in_data = next_address;
      next_address++;
      ahb_hwdata = list[in_data].write ? list[in_data].data : 32'h0;
      if (next_address < list.size()) begin
        ahb_haddr  = list[next_address].addr;
        ahb_hwrite = list[next_address].write;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
  endtask

  task automatic register_access(bit write, bit [11:0] addr, bit [31:0] write_data,
                                 output outcome_t result);
    transfer_t list [$];
    outcome_t  outcome [$];
    list.push_back('{write, addr, write_data});
    run_transfers(list, outcome);
    result = outcome[0];
    check(result.result == RESULT_OKAY, $sformatf("%s of %03h answered %s, expected OKAY",
                                                  access_name(write), addr, result_name(result.result)));
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    outcome_t unused;
    register_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected);
    outcome_t result;
    register_access(1'b0, addr, 32'h0, result);
    check(result.data == expected, $sformatf("register %03h reads %08h, expected %08h", addr,
                                             result.data, expected));
  endtask

  task automatic wait_engine_ready(bit value);
    outcome_t result;
    for (int k = 0; k < 400; k++) begin
      register_access(1'b0, ADDR_STATUS, 32'h0, result);
      if (result.data[0] == value)
        return;
    end
    fail($sformatf("STATUS.ENGINE_READY did not become %0d", value));
  endtask

  task automatic write_fault(int chan, int bank, bit failed);
    write_register(ADDR_FAULT + 12'(4 * (chan * 32 + bank)), failed ? FAILED : 32'h0);
  endtask

  // ==========================================================================
  // Memory controllers
  // ==========================================================================

  // Every command leaves its controller queue at once and returns its credit
  // in the next cycle. Reads return in order after READ_LATENCY cycles.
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

  always @(posedge core_clk) begin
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
      if (return_credits > 0 && reads.size() > 0 && reads[0].ready_cycle <= cycle) begin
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

  // Reads of one stripe from a given cycle on
  function automatic bit [7:0] channels_read(bit [31:0] addr, longint from_cycle);
    bit [7:0] mask;
    mask = '0;
    foreach (commands[i])
      if (!commands[i].write && commands[i].addr == addr && commands[i].cycle >= from_cycle)
        mask[commands[i].chan] = 1'b1;
    return mask;
  endfunction

  function automatic int reads_issued(bit [31:0] addr, longint from_cycle);
    int count;
    count = 0;
    foreach (commands[i])
      if (!commands[i].write && commands[i].addr == addr && commands[i].cycle >= from_cycle)
        count++;
    return count;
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
      $display("cfg_valid_load_tb: %s answered OK with line %0d at cycle %0d", name, r, responses[k].cycle);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // req_ready as seen from the step that unconfigures the engine
  bit     watch_ready;
  longint ready_rise_cycle;

  initial
    watch_ready = 0;

  always @(posedge core_clk)
    if (watch_ready && ready_rise_cycle < 0 && req_ready)
      ready_rise_cycle = cycle;

  bit [7:0] next_tag;

  initial
    next_tag = 8'h01;

  task automatic rebuild(string name, bit [31:0] addr, int r);
    bit [7:0] tag;
    longint   taken;
    tag      = next_tag;
    next_tag = next_tag + 8'h01;
    send_request(OP_REBUILD, tag, addr, 3'(r), taken);
    wait_response(tag, 400);
    check_rebuild(name, tag, addr, r);
  endtask

  // Bank 0 with channels 1 and 2 failed, rows of {1,2} active
  task automatic configure_first_pair(bit [31:0] addr, bit cfg_valid);
    write_fault(2, 0, 1'b1);
    write_fault(3, 0, 1'b0);
    write_register(ADDR_COEF_PAIR, 32'h0000_0201);
    write_register(ADDR_COEF_LO, 32'h0000_7AF5);
    write_register(ADDR_COEF_HI, 32'h0000_7AF4);
    write_register(cfg_valid ? ADDR_COEF_LOAD : ADDR_CTRL, cfg_valid ? 32'h0 : 32'h1);
    wait_engine_ready(1'b1);
    rebuild("REBUILD r = 2 on {1,2} before the step", addr, 2);
  endtask

  localparam int STEP_CTRL_ZERO    = 0;
  localparam int STEP_FABRIC_RESET = 1;

  task automatic run_case(int index, int step, bit pipelined);
    bit [31:0] addr;
    string     name;
    bit [7:0]  tag;
    longint    taken;
    transfer_t list [$];
    outcome_t  outcome [$];
    outcome_t  status_read;
    longint    ctrl_end;
    int        k;

    addr = 32'h0000_1000 + 32'(index) * 32'h100;
    if (step == STEP_CTRL_ZERO)
      name = "CTRL written 0";
    else
      name = "fabric reset";
    if (pipelined)
      name = {name, ", CTRL write with writes behind it"};
    else
      name = {name, ", CTRL write alone"};
    $display("cfg_valid_load_tb: case %0d, %s", index, name);
    configure_first_pair(addr, 1'b1);

    // Engine unconfigured, coefficient registers kept or reset
    if (step == STEP_CTRL_ZERO) begin
      write_register(ADDR_CTRL, 32'h0);
      wait_engine_ready(1'b0);
    end else begin
      @(posedge fabric_clk);
      #0.5;
      fabric_rst_n = 1'b0;
      #(RESET_NS);
      fabric_rst_n = 1'b1;
      repeat (8) @(posedge fabric_clk);
    end
    ready_rise_cycle = -1;
    watch_ready      = 1;

    // Channel 2 back, channel 3 failed, rows of {1,3} in the registers
    write_fault(2, 0, 1'b0);
    write_fault(3, 0, 1'b1);
    write_register(ADDR_COEF_PAIR, 32'h0000_0301);
    write_register(ADDR_COEF_LO, 32'h0000_DDA6);
    write_register(ADDR_COEF_HI, 32'h0000_DDA7);

    // REBUILD r = 3 held at the port, then CFG_VALID set
    tag      = next_tag;
    next_tag = next_tag + 8'h01;
    fork
      send_request(OP_REBUILD, tag, addr, 3'd3, taken);
    join_none
    repeat (4) @(posedge core_clk);
    list.push_back('{1'b1, ADDR_CTRL, 32'h1});
    if (pipelined) begin
      list.push_back('{1'b1, ADDR_COEF_PAIR, 32'h0000_0201});
      list.push_back('{1'b1, ADDR_COEF_LO, 32'h0000_7AF5});
    end
    run_transfers(list, outcome);
    ctrl_end = outcome[0].end_cycle;
    foreach (outcome[i])
      check(outcome[i].result == RESULT_OKAY,
            $sformatf("transfer %0d (%03h) after setting CFG_VALID answered %s, expected OKAY", i,
                      list[i].addr, result_name(outcome[i].result)));
    if (pipelined) begin
      $display("cfg_valid_load_tb: wait states of the writes behind CTRL: %0d, %0d",
               outcome[1].wait_states, outcome[2].wait_states);
      check(outcome[1].wait_states > 0,
            "COEF_PAIR write right behind the CTRL write had no wait state during the load");
      expect_register(ADDR_COEF_PAIR, 32'h0000_0201);
      expect_register(ADDR_COEF_LO, 32'h0000_7AF5);
      expect_register(ADDR_COEF_HI, 32'h0000_DDA7);
    end else begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status_read);
      $display("cfg_valid_load_tb: STATUS read after the CTRL write had %0d wait states",
               status_read.wait_states);
      check(status_read.wait_states > 0, "STATUS read after the CTRL write had no wait state during the load");
    end
    wait_engine_ready(1'b1);

    // req_ready rises after the CTRL write, and the REBUILD taken then sees {1,3}
    for (k = 0; k < 200 && ready_rise_cycle < 0; k++)
      @(posedge core_clk);
    watch_ready = 0;
    if (ready_rise_cycle < 0) begin
      fail("req_ready did not rise after CFG_VALID was set");
    end else begin
      $display("cfg_valid_load_tb: req_ready seen high at core edge %0d after the CTRL write ended",
               ready_rise_cycle + 1 - ctrl_end);
      check(ready_rise_cycle + 1 > ctrl_end,
            $sformatf("req_ready high at cycle %0d, before the CTRL write ended at cycle %0d",
                      ready_rise_cycle, ctrl_end));
    end
    wait_response(tag, 400);
    check_rebuild($sformatf("REBUILD r = 3 held over the CTRL write (%s)", name), tag, addr, 3);
    check(reads_issued(addr, ready_rise_cycle) == 6 && channels_read(addr, ready_rise_cycle) == 8'hF5,
          $sformatf("REBUILD r = 3 issued %0d reads on channels %08b, expected 6 on 11110101",
                    reads_issued(addr, ready_rise_cycle), channels_read(addr, ready_rise_cycle)));

    // The lower row of the active set, which the registers no longer hold when pipelined
    rebuild($sformatf("REBUILD r = 1 after the CTRL write (%s)", name), addr, 1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    outcome_t id;

    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    // Bring-up with pair {1,2}
    repeat (3) @(posedge fabric_clk);
    register_access(1'b0, ADDR_ID, 32'h0, id);
    check(id.data == {24'h4543_01, 8'(LANES)}, $sformatf("ID reads %08h at %0d lanes", id.data, LANES));
    write_register(ADDR_FT_CLEAR, 32'h0);
    write_fault(1, 0, 1'b1);
    configure_first_pair(32'h0000_0F00, 1'b0);

    run_case(0, STEP_CTRL_ZERO, 1'b0);
    run_case(1, STEP_CTRL_ZERO, 1'b1);
    run_case(2, STEP_FABRIC_RESET, 1'b0);
    run_case(3, STEP_FABRIC_RESET, 1'b1);

    $display("cfg_valid_load_tb: LANES %0d, %0d checks", LANES, checks);
    if (failures == 0)
      $display("PASS: CFG_VALID sends the set before the engine is configured");
    else
      $display("FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #60000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
