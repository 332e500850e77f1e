`timescale 1ns / 1ps

// Copies that a strike reaches; +copies=2 strikes the second as well
`define HS_A dut.u_apb_bridge.u_hs_a
`define HS_B dut.u_apb_bridge.u_hs_b
`define DISPATCH_A dut.u_apb_dispatch.u_copy_a
`define DISPATCH_B dut.u_apb_dispatch.u_copy_b

// A strike writes the flip-flop's variable between two edges, and the next edge loads the flip-flop as usual. A force
// is not used, because after its release this simulator leaves the fanout at the forced value until the next change.
`define STRIKE(FIRST, SECOND, VALUE) \
  FIRST = type(FIRST)'(VALUE); \
  if (copies > 1) SECOND = type(SECOND)'(VALUE);

// Waits for a condition at the falling edges of CLOCK, so that the strike that follows falls between two edges
`define WAIT_FOR(CONDITION, CLOCK) \
  begin \
    int waited; \
    waited = 0; \
    do begin \
      @(negedge CLOCK); \
      waited = waited + 1; \
    end while (!(CONDITION) && waited < WAIT_LIMIT_CYCLES); \
    if (!(CONDITION)) begin \
      fail("the state to strike was never reached"); \
    end \
    #1.0; \
  end

module apb_upset_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.7;
  localparam real SAMPLE_LEAD_NS = 1.0;
  localparam real RESET_NS = 200.0;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int WAIT_LIMIT_CYCLES = 2000;
  localparam int CYCLE_TOLERANCE = 1;

  localparam logic [13:0] CTRL = 14'h3000;
  localparam logic [13:0] CYCLE = 14'h3014;
  localparam logic [13:0] Y_PTR = 14'h3030;
  localparam logic [13:0] XRAM = 14'h1000;

  // state codes of the bridge
  localparam logic [1:0] APB_WAIT_ACK = 2'd1;
  localparam logic [1:0] CORE_BUSY = 2'd1;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 8.695;
  int copies = 1;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  oliveira_dsp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .pass_in_data('0),
    .pass_in_ctrl('0),
    .pass_out_data(),
    .pass_out_ctrl(),
    .smp_in_data('0),
    .smp_in_valid(1'b0),
    .smp_in_ready(),
    .smp_out_data(),
    .smp_out_valid(),
    .smp_out_ready(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .err_corrected(),
    .err_uncorrected(),
    .restart_event(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // The host and the monitors sample a little ahead of each rising edge, where the flip-flops' inputs are settled.
  event apb_sample;
  event core_sample;

  always @(negedge apb_clk) begin
    #(APB_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
    ->apb_sample;
  end

  always @(negedge core_clk) begin
    #(period_ns / 2.0 - SAMPLE_LEAD_NS);
    ->core_sample;
  end

  // RESULTS
  string case_name = "";
  int case_failures = 0;
  int failed_cases = 0;
  string failed_names = "";

  function automatic void fail(input string message);
    case_failures = case_failures + 1;
    $display("FAIL %s at %.1f ns: %s", case_name, $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog in %s", case_name);
    $display("UPSET APB FAIL");
    $finish;
  end

  // CORE-SIDE ACCESSES
  // Counted on the ports of the bridge and the dispatch, which every version of the design has.
  longint core_edges = 0;
  int requests = 0;
  int ram_accesses = 0;
  int csr_accesses = 0;
  bit cycle_write_armed = 1'b0;
  bit cycle_read_armed = 1'b0;
  longint cycle_write_edge = 0;
  longint cycle_read_edge = 0;

  always @(core_sample) begin
    core_edges = core_edges + 1;
    if (core_rst_n) begin
      if (dut.u_apb_bridge.req_valid) begin
        requests = requests + 1;
      end
      ram_accesses = ram_accesses + $countones(dut.u_apb_dispatch.ram_req & dut.u_apb_dispatch.ram_done);
      if (dut.u_apb_dispatch.csr_valid) begin
        csr_accesses = csr_accesses + 1;
        if (dut.u_apb_dispatch.csr_index == 5'd5 && dut.u_apb_dispatch.csr_write && cycle_write_armed) begin
          cycle_write_armed = 1'b0;
          cycle_write_edge = core_edges;
        end
        if (dut.u_apb_dispatch.csr_index == 5'd5 && !dut.u_apb_dispatch.csr_write && cycle_read_armed) begin
          cycle_read_armed = 1'b0;
          cycle_read_edge = core_edges;
        end
      end
    end
  end

  // APB OUTPUTS
  // PREADY rises only in the access phase of a transfer, and PRDATA and PSLVERR change only with it.
  logic [31:0] prdata_held = '0;

  always @(apb_sample) begin
    if (apb_rst_n) begin
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
        fail($sformatf("pready high with psel %b and penable %b", apb_psel, apb_penable));
      end
      if (apb_pready !== 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata !== prdata_held)) begin
        fail($sformatf("prdata %h and pslverr %b changed without pready", apb_prdata, apb_pslverr));
      end
    end
    prdata_held = apb_prdata;
  end

  // APB HOST
  int transfers = 0;
  int ram_transfers = 0;
  int csr_transfers = 0;
  bit hung = 1'b0;

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slverr);
    int cycles;
    string kind;
    kind = write ? "write" : "read";
    read_data = '0;
    slverr = 1'b0;
    if (hung) begin
      return;
    end
    transfers = transfers + 1;
    if (address[13:12] == 2'b11) begin
      csr_transfers = csr_transfers + 1;
    end
    else begin
      ram_transfers = ram_transfers + 1;
    end
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hDEAD_0000 | 32'(address);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(apb_sample);
      if (apb_pready === 1'b1) begin
        break;
      end
      cycles = cycles + 1;
      if (cycles >= TIMEOUT_CYCLES) begin
        fail($sformatf("%s of %h got no pready in %0d apb_clk cycles", kind, address, cycles));
        hung = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!hung && slverr) begin
      fail($sformatf("%s of %h ended with PSLVERR", kind, address));
    end
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slverr;
    apb_transfer(1'b1, address, data, read_data, slverr);
  endtask

  task automatic apb_read(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit slverr;
    apb_transfer(1'b0, address, '0, read_data, slverr);
    if (!hung && !slverr && read_data !== expected) begin
      fail($sformatf("read of %h gives %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  // CYCLE counts core_clk edges from the edge that wrote it.
  task automatic write_cycle();
    cycle_write_armed = 1'b1;
    apb_write(CYCLE, 32'd0);
  endtask

  task automatic check_cycle();
    logic [31:0] read_data;
    bit slverr;
    longint expected;
    cycle_read_armed = 1'b1;
    apb_transfer(1'b0, CYCLE, '0, read_data, slverr);
    expected = cycle_read_edge - cycle_write_edge - 1;
    if (!hung && (longint'(read_data) < expected - CYCLE_TOLERANCE || longint'(read_data) > expected + CYCLE_TOLERANCE)) begin
      fail($sformatf("CYCLE reads %0d, expected %0d", read_data, expected));
    end
  endtask

  // CASES
  task automatic start_case(input string name);
    case_name = name;
    case_failures = 0;
    hung = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    idle(10);
    transfers = 0;
    ram_transfers = 0;
    csr_transfers = 0;
    requests = 0;
    ram_accesses = 0;
    csr_accesses = 0;
  endtask

  // Every transfer reaches the core side once, and nothing else does.
  task automatic end_case();
    if (!hung) begin
      idle(20);
      if (requests != transfers) begin
        fail($sformatf("%0d core-side requests for %0d transfers", requests, transfers));
      end
      if (ram_accesses != ram_transfers) begin
        fail($sformatf("%0d RAM accesses for %0d RAM transfers", ram_accesses, ram_transfers));
      end
      if (csr_accesses != csr_transfers) begin
        fail($sformatf("%0d CSR accesses for %0d CSR transfers", csr_accesses, csr_transfers));
      end
    end
    if (case_failures == 0) begin
      $display("PASS %s", case_name);
    end
    else begin
      failed_cases = failed_cases + 1;
      failed_names = {failed_names, " ", case_name};
    end
  endtask

  // An idle target must not start a transfer of its own.
  task automatic case_apb_state();
    start_case("apb_state");
    write_cycle();
    idle(20);
    `WAIT_FOR(1'b1, apb_clk)
    `STRIKE(`HS_A.apb_state, `HS_B.apb_state, APB_WAIT_ACK)
    idle(200);
    check_cycle();
    end_case();
  endtask

  task automatic case_core_idle();
    start_case("core_state_idle");
    apb_write(XRAM + 14'h00C, 32'hA5A5_0003);
    idle(20);
    `WAIT_FOR(1'b1, core_clk)
    `STRIKE(`HS_A.core_state, `HS_B.core_state, CORE_BUSY)
    idle(20);
    apb_read(XRAM + 14'h00C, 32'hA5A5_0003);
    apb_read(XRAM + 14'h00C, 32'hA5A5_0003);
    end_case();
  endtask

  task automatic case_core_busy();
    start_case("core_state_busy");
    apb_write(XRAM + 14'h010, 32'h5A5A_0004);
    fork
      apb_read(XRAM + 14'h010, 32'h5A5A_0004);
      begin
        `WAIT_FOR(`HS_A.core_state == CORE_BUSY, core_clk)
        `STRIKE(`HS_A.core_state, `HS_B.core_state, 2'b11)
      end
    join
    apb_read(XRAM + 14'h010, 32'h5A5A_0004);
    end_case();
  endtask

  task automatic case_abandoned();
    start_case("abandoned");
    fork
      apb_write(XRAM + 14'h014, 32'h0F0F_0005);
      begin
        `WAIT_FOR(`HS_A.core_state == CORE_BUSY, core_clk)
        `STRIKE(`HS_A.abandoned, `HS_B.abandoned, 1'b1)
      end
    join
    apb_read(XRAM + 14'h014, 32'h0F0F_0005);
    end_case();
  endtask

  // The Y_PTR write leaves word 12, write and its data in the dispatch's request registers.
  task automatic case_ram_req();
    start_case("ram_req");
    apb_write(XRAM + 14'h030, 32'h1234_5678);
    apb_write(Y_PTR, 32'h0000_00AB);
    idle(10);
    `WAIT_FOR(1'b1, core_clk)
    `STRIKE(`DISPATCH_A.ram_req, `DISPATCH_B.ram_req, 3'b010)
    idle(20);
    apb_read(XRAM + 14'h030, 32'h1234_5678);
    end_case();
  endtask

  task automatic case_csr_q();
    start_case("csr_q");
    write_cycle();
    idle(20);
    `WAIT_FOR(1'b1, core_clk)
    `STRIKE(`DISPATCH_A.csr_q, `DISPATCH_B.csr_q, 1'b1)
    idle(200);
    check_cycle();
    end_case();
  endtask

  task automatic case_clear_wait();
    start_case("clear_wait_q");
    apb_write(XRAM + 14'h018, 32'h3C3C_0006);
    fork
      apb_write(CTRL, 32'h0000_0004);
      begin
        `WAIT_FOR(`DISPATCH_A.clear_wait_q, core_clk)
        `STRIKE(`DISPATCH_A.clear_wait_q, `DISPATCH_B.clear_wait_q, 1'b0)
      end
    join
    apb_read(XRAM + 14'h018, 32'h0000_0000);
    end_case();
  endtask

  task automatic case_error_q();
    start_case("error_q");
    apb_write(XRAM + 14'h01C, 32'hC3C3_0007);
    fork
      apb_read(XRAM + 14'h01C, 32'hC3C3_0007);
      begin
        `WAIT_FOR(dut.u_apb_dispatch.ram_req != 3'b000, core_clk)
        `STRIKE(`DISPATCH_A.error_q, `DISPATCH_B.error_q, 1'b1)
      end
    join
    end_case();
  endtask

  task automatic case_pready();
    start_case("pready");
    apb_write(XRAM + 14'h020, 32'h6969_0008);
    fork
      apb_read(XRAM + 14'h020, 32'h6969_0008);
      begin
        `WAIT_FOR(apb_penable && `HS_A.apb_state == APB_WAIT_ACK, apb_clk)
        `STRIKE(`HS_A.pready, `HS_B.pready, 1'b1)
      end
    join
    idle(200);
    apb_read(XRAM + 14'h020, 32'h6969_0008);
    end_case();
  endtask

  task automatic case_core_ready();
    start_case("core_ready");
    apb_write(XRAM + 14'h024, 32'h9696_0009);
    fork
      apb_read(XRAM + 14'h024, 32'h9696_0009);
      begin
        `WAIT_FOR(apb_penable && `HS_A.apb_state == APB_WAIT_ACK, apb_clk)
        `STRIKE(`HS_A.core_ready, `HS_B.core_ready, 1'b0)
      end
    join
    end_case();
  endtask

  // The strike falls after the core side has taken the write, while the host still waits for it.
  task automatic case_apb_reset();
    start_case("apb_reset_sync");
    fork
      apb_write(XRAM + 14'h028, 32'h7E7E_000A);
      begin
        `WAIT_FOR(`HS_A.core_state == CORE_BUSY, core_clk)
        `WAIT_FOR(1'b1, apb_clk)
        `STRIKE(`HS_A.u_apb_reset_sync.stage_1, `HS_B.u_apb_reset_sync.stage_1, 1'b0)
      end
    join
    apb_read(XRAM + 14'h028, 32'h7E7E_000A);
    end_case();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("copies=%d", copies)) begin
      copies = 1;
    end
    $display("striking %0d copies at once", copies);
    case_apb_state();
    case_core_idle();
    case_core_busy();
    case_abandoned();
    case_ram_req();
    case_csr_q();
    case_clear_wait();
    case_error_q();
    case_pready();
    case_core_ready();
    case_apb_reset();
    if (failed_cases == 0) begin
      $display("UPSET APB PASS");
    end
    else begin
      $display("cases failed:%s", failed_names);
      $display("UPSET APB FAIL");
    end
    $finish;
  end

endmodule
