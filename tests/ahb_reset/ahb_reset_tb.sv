// ============================================================================
// ahb_reset_tb.sv
// AHB-Lite slave in and after a fabric reset
// ============================================================================

`timescale 1ns/1ps

module ahb_reset_tb #(
  parameter int LANES = 32
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_HIGH_NS    = 0.416;
  localparam real CORE_LOW_NS     = 0.417;
  localparam real FABRIC_HALF_NS  = 1.0;
  localparam real FABRIC_PHASE_NS = 0.37;
  localparam real RESET_NS        = 32.0;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  initial begin
    core_clk = 1'b0;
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

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         req_ready;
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
  logic         ch_ret_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  scan_out;

  dumaguete_ec #(.LANES(LANES)) dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_op        (2'd0),
    .req_tag       (8'd0),
    .req_addr      (32'd0),
    .req_index     (3'd0),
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
    .ch_credit     (8'h00),
    .ch_ret_credit (ch_ret_credit),
    .ch_ret_valid  (1'b0),
    .ch_ret_chan   (3'd0),
    .ch_ret_slot   (6'd0),
    .ch_ret_data   (512'd0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bus
  // ==========================================================================

  // The interconnect gives HREADY high outside this slave's data phases, so
  // a transfer presented after edge 3 is taken at edge 4 whatever the slave
  // drives. This is the case that the reset rule of AHB protects.
  logic data_phase;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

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
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  localparam bit [11:0] ADDR_ID        = 12'h000;
  localparam bit [11:0] ADDR_FT_CLEAR  = 12'h020;
  localparam bit [11:0] ADDR_FAULT     = 12'h400;
  localparam bit [31:0] ID_VALUE       = {24'h4543_01, 8'(LANES)};

  localparam int        RESULT_OKAY    = 0;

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
    $display("FAIL: %s (%0t ps)", reason, $time);
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string result_name(int result);
    case (result)
      0:       return "OKAY";
      1:       return "ERROR";
      2:       return "abandoned";
      default: return "protocol error";
    endcase
  endfunction

  // Edges are counted from each change of fabric_rst_n
  int        reset_edge;
  int        release_edge;
  int        taken_edge;
  int        reset_check_from;
  bit [63:0] low_in_reset;
  bit [63:0] low_when_idle;

  initial begin
    reset_edge       = 0;
    release_edge     = 0;
    taken_edge       = -1;
    reset_check_from = 1;
    low_in_reset     = '0;
    low_when_idle    = '0;
    data_phase       = 1'b0;
  end

  // HREADYOUT is checked at every edge of a reset and at every idle edge
  // after it, and the edges where it is not 1 are reported once per reset
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      reset_edge++;
      release_edge = 0;
      data_phase <= 1'b0;
      if (reset_edge >= reset_check_from && reset_edge < 64) begin
        checks++;
        if (ahb_hreadyout !== 1'b1)
          low_in_reset[reset_edge] = 1'b1;
      end
    end else begin
      release_edge++;
      reset_edge = 0;
      if (!data_phase && release_edge < 64) begin
        checks++;
        if (ahb_hreadyout !== 1'b1)
          low_when_idle[release_edge] = 1'b1;
      end
      if (ahb_hready) begin
        if (ahb_hsel && ahb_htrans[1])
          taken_edge = release_edge;
        data_phase <= ahb_hsel & ahb_htrans[1];
      end
    end
  end

  function automatic string edge_list(bit [63:0] edges);
    string text;
    int    first;
    text  = "";
    first = -1;
    for (int e = 0; e <= 64; e++) begin
      if (e < 64 && edges[e] && first < 0)
        first = e;
      if ((e == 64 || !edges[e]) && first >= 0) begin
        text  = {text, text == "" ? "" : ", ",
                 (e - 1 == first) ? $sformatf("%0d", first) : $sformatf("%0d to %0d", first, e - 1)};
        first = -1;
      end
    end
    return text;
  endfunction

  // Called once the access after a reset has ended
  function automatic void report_ready(string after);
    if (low_in_reset != '0)
      fail($sformatf("ahb_hreadyout not 1 at edges %s of %s", edge_list(low_in_reset), after));
    if (low_when_idle != '0)
      fail($sformatf("ahb_hreadyout not 1 at idle edges %s after %s", edge_list(low_when_idle), after));
    low_in_reset  = '0;
    low_when_idle = '0;
  endfunction

  // ==========================================================================
  // Accesses
  // ==========================================================================

  task automatic access(bit write, bit [11:0] addr, bit [31:0] write_data, output bit [31:0] read_data,
                        output int result, output int wait_states);
    @(posedge fabric_clk);
    u_ahb.access(write, addr, write_data, 3'd2, read_data, result, wait_states);
  endtask

  task automatic expect_okay(bit write, bit [11:0] addr, bit [31:0] write_data,
                             output bit [31:0] read_data);
    int result;
    int wait_states;
    access(write, addr, write_data, read_data, result, wait_states);
    checks++;
    if (result != RESULT_OKAY)
      fail($sformatf("%s of %03h answered %s, expected OKAY", access_name(write), addr,
                     result_name(result)));
  endtask

  // Presented after edge 3 of the next release, so taken at edge 4
  task automatic access_at_edge_four(bit write, bit [11:0] addr, bit [31:0] write_data,
                                     output bit [31:0] read_data, output int result,
                                     output int wait_states);
    taken_edge = -1;
    wait (!fabric_rst_n);
    u_ahb.wait_release_edge(4);
    u_ahb.access(write, addr, write_data, 3'd2, read_data, result, wait_states);
    checks++;
    if (taken_edge != 4)
      fail($sformatf("the %s of %03h was taken at edge %0d, expected edge 4", access_name(write),
                     addr, taken_edge));
  endtask

  // The pin falls half a nanosecond after a fabric edge, never on one
  task automatic fabric_reset();
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    fabric_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic read_id_at_edge_four(string after);
    bit [31:0] data;
    int        result;
    int        wait_states;
    access_at_edge_four(1'b0, ADDR_ID, 32'h0, data, result, wait_states);
    checks++;
    if (result != RESULT_OKAY || wait_states != 0 || data != ID_VALUE)
      fail($sformatf("ID read at edge 4 after %s: %s, %0d wait states, %08h; expected OKAY, 0, %08h",
                     after, result_name(result), wait_states, data, ID_VALUE));
    else
      $display("ahb_reset_tb: ID read at edge 4 after %s: OKAY, no wait state, %08h", after, data);
    report_ready(after);
  endtask

  task automatic fault_at_edge_four(bit write, int n, bit [31:0] value);
    bit [31:0] data;
    int        result;
    int        wait_states;
    bit [11:0] addr;
    addr = ADDR_FAULT + 12'(4 * n);
    access_at_edge_four(write, addr, value, data, result, wait_states);
    checks++;
    if (result != RESULT_OKAY || (!write && data != value))
      fail($sformatf("FAULT[%0d] %s at edge 4 after a fabric reset: %s, %0d wait states, %08h; expected OKAY%s",
                     n, access_name(write), result_name(result), wait_states, data,
                     write ? "" : $sformatf(", %08h", value)));
    else
      $display("ahb_reset_tb: FAULT[%0d] %s at edge 4 after a fabric reset: OKAY after %0d wait states",
               n, access_name(write), wait_states);
    report_ready($sformatf("the fabric reset before the FAULT[%0d] %s", n, access_name(write)));
  endtask

  task automatic expect_fault(int n, bit [31:0] value);
    bit [31:0] data;
    expect_okay(1'b0, ADDR_FAULT + 12'(4 * n), 32'h0, data);
    checks++;
    if (data != value)
      fail($sformatf("FAULT[%0d] reads %08h, expected %08h", n, data, value));
  endtask

  localparam int        WORD_READ   = 200;
  localparam int        WORD_WRITE  = 201;
  localparam bit [31:0] VALUE_READ  = 32'h8A00_0000;
  localparam bit [31:0] VALUE_WRITE = 32'h8B00_0000;

  initial begin
    bit [31:0] data;

    // Power-up, both pins low for the minimum length. Flops are known from
    // edge 4, when the synchronizer has asserted the reset.
    core_rst_n       = 1'b0;
    fabric_rst_n     = 1'b0;
    reset_check_from = 4;
    fork
      begin
        #(RESET_NS);
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
      end
      read_id_at_edge_four("power-up");
    join

    // Fault table known, one word written before the resets
    expect_okay(1'b1, ADDR_FT_CLEAR, 32'h0, data);
    expect_okay(1'b1, ADDR_FAULT + 12'(4 * WORD_READ), VALUE_READ, data);
    expect_fault(WORD_READ, VALUE_READ);
    expect_fault(WORD_WRITE, 32'h0);

    // Fabric reset alone, idle before, so HREADYOUT is checked at every edge
    reset_check_from = 1;
    fork
      fabric_reset();
      read_id_at_edge_four("a fabric reset");
    join

    fork
      fabric_reset();
      fault_at_edge_four(1'b0, WORD_READ, VALUE_READ);
    join

    fork
      fabric_reset();
      fault_at_edge_four(1'b1, WORD_WRITE, VALUE_WRITE);
    join
    expect_fault(WORD_WRITE, VALUE_WRITE);
    expect_fault(WORD_READ, VALUE_READ);

    repeat (4) @(posedge fabric_clk);
    report_ready("the last fabric reset");
    $display("ahb_reset_tb: LANES %0d, %0d checks", LANES, checks);
    if (failures == 0)
      $display("PASS: AHB-Lite slave ready in and after each reset");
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
