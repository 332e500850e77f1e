`timescale 1ns / 1ps

// Units whose copies a strike reaches
`define BRIDGE dut.u_apb_bridge
`define DISPATCH dut.u_apb_dispatch
`define X_UNIT dut.g_ram[1].u_ram
`define P_UNIT dut.g_ram[0].u_ram
`define CORE dut.u_core

// Waits for a condition at the falling edges of core_clk, so that the strike that follows falls between two edges
`define WAIT_FOR(CONDITION) \
  begin \
    int waited; \
    waited = 0; \
    do begin \
      @(negedge core_clk); \
      waited = waited + 1; \
    end while (!(CONDITION) && waited < WAIT_LIMIT_CYCLES); \
    if (!(CONDITION)) begin \
      fail("the state to strike was never reached"); \
    end \
    #1.0; \
  end

// A strike writes the flip-flop's variable in copy A between two edges, and the next edge loads the flip-flop as
// usual. +copies=2 strikes copy B as well, which outvotes copy C. With +no_strike the case runs unchanged apart from
// the strike.
`define STRIKE(UNIT, REGISTER, VALUE) \
  if (strike) begin \
    UNIT.u_copy_a.REGISTER = VALUE; \
    if (copies > 1) UNIT.u_copy_b.REGISTER = VALUE; \
  end

module residual_upset_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.7;
  localparam real RESET_NS = 200.0;
  localparam real WATCHDOG_NS = 5.0e6;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int WAIT_LIMIT_CYCLES = 2000;
  localparam int POLL_LIMIT = 100;

  // APB addresses
  localparam logic [13:0] PRAM_BASE = 14'h0000;
  localparam logic [13:0] XRAM_BASE = 14'h1000;
  localparam logic [13:0] CTRL = 14'h3000;
  localparam logic [13:0] STATUS = 14'h3004;
  localparam logic [13:0] FAULT = 14'h3018;
  localparam logic [13:0] FAULT_MASK = 14'h301C;

  localparam logic [31:0] CTRL_RUN = 32'h0000_0001;
  localparam logic [31:0] CTRL_CLEAR = 32'h0000_0004;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0010;
  localparam logic [31:0] TARGET_PRAM = 32'd1 << 2;
  localparam logic [31:0] TARGET_XRAM = 32'd2 << 2;
  localparam logic [31:0] DOUBLE_MASK = 32'h0000_0003;
  localparam logic [31:0] SINGLE_MASK = 32'h0000_0100;

  // Three rounds of a sample to STREAM_OUT and the same value to the next X word, then EBREAK
  localparam int PROGRAM_WORDS = 12;
  localparam logic [31:0] PROGRAM [PROGRAM_WORDS] = '{
    32'h0000_15b7,    // 0   lui  a1, 0x1
    32'h0000_46b7,    // 1   lui  a3, 0x4
    32'h0110_0613,    // 2   addi a2, zero, 0x11
    32'h80c6_a223,    // 3   sw   a2, -2044(a3)
    32'h00c5_a023,    // 4   sw   a2, 0(a1)
    32'h0116_0613,    // 5   addi a2, a2, 0x11
    32'h80c6_a223,    // 6   sw   a2, -2044(a3)
    32'h00c5_a223,    // 7   sw   a2, 4(a1)
    32'h0116_0613,    // 8   addi a2, a2, 0x11
    32'h80c6_a223,    // 9   sw   a2, -2044(a3)
    32'h00c5_a423,    // 10  sw   a2, 8(a1)
    32'h0010_0073     // 11  ebreak
  };
  localparam int SAMPLE_WORD = 6;
  localparam int STORE_WORD = 7;
  localparam int PRAM_HOLDS = 4;
  localparam int RESULTS = 3;
  localparam logic [31:0] RESULT [RESULTS] = '{32'h0000_0011, 32'h0000_0022, 32'h0000_0033};

  // the X unit's APB registers
  localparam int SLOT_APB_READ = 0;
  localparam int SLOT_APB_WRITE = 1;
  localparam int PINS_APB = 2;
  localparam int FRESH_APB = 3;
  localparam int SIDE_APB = 4;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 8.695;
  bit strike = 1'b1;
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
  wire [31:0] smp_out_data;
  wire smp_out_valid;

  oliveira_dsp dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .pass_in_data    ('0),
    .pass_in_ctrl    ('0),
    .pass_out_data   (),
    .pass_out_ctrl   (),
    .smp_in_data     ('0),
    .smp_in_valid    (1'b0),
    .smp_in_ready    (),
    .smp_out_data    (smp_out_data),
    .smp_out_valid   (smp_out_valid),
    .smp_out_ready   (1'b1),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .err_corrected   (),
    .err_uncorrected (),
    .restart_event   (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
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

  // RESULTS
  string case_name = "";
  string seen = "";
  int case_failures = 0;
  int cases = 0;
  int failed_cases = 0;
  string failed_names = "";

  // A problem of the case itself, reported ahead of what was seen
  function automatic void fail(input string message);
    case_failures = case_failures + 1;
    seen = {seen, message, "; "};
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %s: watchdog", case_name);
    $display("RESIDUAL UPSET FAIL");
    $finish;
  end

  // X RAM ACCESSES AND SAMPLES
  // Counted at the 512x32 macro's voted pins, which hold the access that the macro takes at this edge
  int x_writes [512];
  int x_reads [512];
  logic [31:0] samples [$];

  always @(posedge core_clk) begin
    if (`X_UNIT.u_macros.data_enable) begin
      if (`X_UNIT.u_macros.data_write) begin
        x_writes[`X_UNIT.u_macros.data_addr]++;
      end
      else begin
        x_reads[`X_UNIT.u_macros.data_addr]++;
      end
    end
    if (smp_out_valid) begin
      samples.push_back(smp_out_data);
    end
  end

  // APB HOST
  // PWDATA keeps the last written word through a read, as many hosts leave it.
  bit hung = 1'b0;

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slverr);
    int cycles;
    read_data = '0;
    slverr = 1'b0;
    if (hung) begin
      return;
    end
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    if (write) begin
      apb_pwdata = data;
    end
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles = cycles + 1;
    end while (apb_pready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no APB response at %h", address));
      hung = 1'b1;
    end
    read_data = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Set-up transfers must end without an error
  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slverr;
    apb_transfer(1'b1, address, data, read_data, slverr);
    if (slverr) begin
      fail($sformatf("PSLVERR on the set-up write of %h", address));
    end
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    bit slverr;
    apb_transfer(1'b0, address, '0, data, slverr);
    if (slverr) begin
      fail($sformatf("PSLVERR on the check read of %h", address));
    end
  endtask

  function automatic logic [13:0] pram(input int word);
    return PRAM_BASE + 14'(4 * word);
  endfunction

  function automatic logic [13:0] xram(input int word);
    return XRAM_BASE + 14'(4 * word);
  endfunction

  function automatic string response(input logic [31:0] data, input bit slverr, input bit write);
    if (slverr) begin
      return "PSLVERR";
    end
    return write ? "OKAY" : $sformatf("%h OKAY", data);
  endfunction

  // CASES
  task automatic start_case(input string name);
    case_name = name;
    case_failures = 0;
    seen = "";
    hung = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(negedge apb_clk);
    cases = cases + 1;
    $display("- %s", name);
  endtask

  task automatic end_case(input bit harmed, input string observed);
    seen = {seen, observed};
    if (!harmed && case_failures == 0) begin
      $display("PASS %s: %s", case_name, seen);
    end
    else begin
      $display("FAIL %s: %s", case_name, seen);
      failed_cases = failed_cases + 1;
      failed_names = {failed_names, " ", case_name};
    end
  endtask

  function automatic void clear_counts();
    for (int word = 0; word < 512; word++) begin
      x_writes[word] = 0;
      x_reads[word] = 0;
    end
    samples.delete();
  endfunction

  // APB BRIDGE
  // A read of X word 6 is captured with PWDATA still driven, and one copy of the holding direction is set before
  // the core side takes the request. The read must not write the bus data into the word.
  task automatic case_hold_write_set();
    logic [31:0] data;
    logic [31:0] after;
    bit slverr;
    start_case("hold_write_set");
    apb_write(xram(6), 32'h0000_AAAA);
    clear_counts();
    apb_pwdata = 32'h5555_AAAA;
    fork
      apb_transfer(1'b0, xram(6), '0, data, slverr);
      begin
        `WAIT_FOR(`BRIDGE.u_hs_a.req_q && !`BRIDGE.u_hs_a.req_vote)
        if (strike) begin
          `BRIDGE.u_hs_a.write_hold = 1'b1;
          if (copies > 1) `BRIDGE.u_hs_b.write_hold = 1'b1;
        end
      end
    join
    apb_read(xram(6), after);
    end_case(data !== 32'h0000_AAAA || slverr || after !== 32'h0000_AAAA || x_writes[6] != 0,
             $sformatf("read of X word 6 gave %s, X word 6 then read %h after %0d writes",
                       response(data, slverr, 1'b0), after, x_writes[6]));
  endtask

  // APB DISPATCH
  // While a read of X word 12 waits for its slot, the dispatch's direction register is set. The read must not
  // write the data that the bus still holds from the write before.
  task automatic case_write_q_set();
    logic [31:0] data;
    logic [31:0] after;
    bit slverr;
    start_case("write_q_set");
    apb_write(xram(12), 32'h1212_1212);
    apb_write(xram(13), 32'hCAFE_0013);
    clear_counts();
    fork
      apb_transfer(1'b0, xram(12), '0, data, slverr);
      begin
        `WAIT_FOR(`DISPATCH.ram_req[1] && !`X_UNIT.slot_apb_read && !`X_UNIT.slot_apb_write)
        `STRIKE(`DISPATCH, write_q, 1'b1)
      end
    join
    apb_read(xram(12), after);
    end_case(data !== 32'h1212_1212 || slverr || after !== 32'h1212_1212 || x_writes[12] != 0,
             $sformatf("read of X word 12 gave %s, X word 12 then read %h after %0d writes",
                       response(data, slverr, 1'b0), after, x_writes[12]));
  endtask

  // An APB write of X word 18 whose direction register is cleared while it waits must still write.
  task automatic case_write_q_clear();
    logic [31:0] data;
    logic [31:0] after;
    bit slverr;
    start_case("write_q_clear");
    apb_write(xram(18), 32'h1818_0000);
    clear_counts();
    fork
      apb_transfer(1'b1, xram(18), 32'h1818_1818, data, slverr);
      begin
        `WAIT_FOR(`DISPATCH.ram_req[1] && !`X_UNIT.slot_apb_read && !`X_UNIT.slot_apb_write)
        `STRIKE(`DISPATCH, write_q, 1'b0)
      end
    join
    apb_read(xram(18), after);
    end_case(slverr || after !== 32'h1818_1818 || x_writes[18] != 1,
             $sformatf("write of X word 18 ended %s, X word 18 then read %h after %0d writes",
                       response(data, slverr, 1'b1), after, x_writes[18]));
  endtask

  // An APB write of X word 29 whose word register is changed to 28 while it waits must write word 29 alone.
  task automatic case_word_q_flip();
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] neighbour;
    bit slverr;
    start_case("word_q_flip");
    apb_write(xram(28), 32'h2828_2828);
    apb_write(xram(29), 32'h2929_0000);
    clear_counts();
    fork
      apb_transfer(1'b1, xram(29), 32'h2929_2929, data, slverr);
      begin
        `WAIT_FOR(`DISPATCH.ram_req[1] && !`X_UNIT.slot_apb_read && !`X_UNIT.slot_apb_write)
        `STRIKE(`DISPATCH, word_q, 9'd28)
      end
    join
    apb_read(xram(29), after);
    apb_read(xram(28), neighbour);
    end_case(slverr || after !== 32'h2929_2929 || neighbour !== 32'h2828_2828
             || x_writes[29] != 1 || x_writes[28] != 0,
             $sformatf("write of X word 29 ended %s, X words 29 and 28 then read %h and %h after %0d and %0d writes",
                       response(data, slverr, 1'b1), after, neighbour, x_writes[29], x_writes[28]));
  endtask

  // X RAM UNIT: APB SLOT, PINS, FRESH AND SIDE REGISTERS
  task automatic strike_apb(input int target, input bit value);
    case (target)
      SLOT_APB_READ: `STRIKE(`X_UNIT, state_q.slot_apb_read, value)
      SLOT_APB_WRITE: `STRIKE(`X_UNIT, state_q.slot_apb_write, value)
      PINS_APB: `STRIKE(`X_UNIT, state_q.pins_apb, value)
      FRESH_APB: `STRIKE(`X_UNIT, state_q.fresh_apb, value)
      default: `STRIKE(`X_UNIT, state_q.side_apb, value)
    endcase
  endtask

  function automatic bit apb_register(input int target);
    case (target)
      SLOT_APB_READ: return `X_UNIT.slot_apb_read;
      SLOT_APB_WRITE: return `X_UNIT.slot_apb_write;
      PINS_APB: return `X_UNIT.pins_apb;
      FRESH_APB: return `X_UNIT.fresh_apb;
      default: return `X_UNIT.side_apb;
    endcase
  endfunction

  // The register is set in the cycle in which an APB write of the word first asks for its slot. The write must
  // still reach the word.
  task automatic case_write_kept(input string name, input int target, input int word);
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] value;
    bit slverr;
    start_case(name);
    value = {16'(word), 16'(word)};
    apb_write(xram(word), value & 32'hFFFF_0000);
    clear_counts();
    fork
      apb_transfer(1'b1, xram(word), value, data, slverr);
      begin
        `WAIT_FOR(`DISPATCH.ram_req[1] && !`X_UNIT.slot_apb_write && !`X_UNIT.apb_done)
        strike_apb(target, 1'b1);
      end
    join
    apb_read(xram(word), after);
    end_case(slverr || after !== value || x_writes[word] != 1,
             $sformatf("write of X word %0d ended %s, X word %0d then read %h after %0d writes",
                       word, response(data, slverr, 1'b1), word, after, x_writes[word]));
  endtask

  // The register is cleared in the cycle in which it is set for an APB read of the word. The read must return the
  // word with OKAY and write nothing. A repeated read changes neither, so the macro reads are only reported, except
  // where reads must stay at one.
  task automatic case_read_kept(input string name, input int target, input int word, input bit one_read);
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] value;
    bit slverr;
    int reads;
    int writes;
    start_case(name);
    value = {16'(word), 16'(word)};
    apb_write(xram(word), value);
    clear_counts();
    fork
      apb_transfer(1'b0, xram(word), '0, data, slverr);
      begin
        `WAIT_FOR(apb_register(target))
        strike_apb(target, 1'b0);
      end
    join
    reads = x_reads[word];
    writes = x_writes[word];
    apb_read(xram(word), after);
    end_case(slverr || data !== value || after !== value || writes != 0 || (one_read && reads != 1),
             $sformatf("read of X word %0d gave %s after %0d macro reads and %0d writes, then read %h",
                       word, response(data, slverr, 1'b0), reads, writes, after));
  endtask

  // A double-bit error is injected into the APB write of X word 15, and slot_apb_write is cleared in the write's
  // slot. The injected word must stay, so the read of it ends with PSLVERR.
  task automatic case_slot_apb_write_clear();
    logic [31:0] data;
    logic [31:0] read_data;
    bit slverr;
    bit read_error;
    start_case("slot_apb_write_clear");
    apb_write(xram(15), 32'h1515_0000);
    apb_write(FAULT_MASK, DOUBLE_MASK);
    apb_write(FAULT, TARGET_XRAM);
    clear_counts();
    fork
      apb_transfer(1'b1, xram(15), 32'h1515_1515, data, slverr);
      begin
        `WAIT_FOR(`X_UNIT.slot_apb_write)
        `STRIKE(`X_UNIT, state_q.slot_apb_write, 1'b0)
      end
    join
    apb_transfer(1'b0, xram(15), '0, read_data, read_error);
    end_case(slverr || !read_error || x_writes[15] != 1,
             $sformatf("write of X word 15 with a double-bit injection ended %s after %0d writes, its read %s",
                       response(data, slverr, 1'b1), x_writes[15], response(read_data, read_error, 1'b0)));
  endtask

  // X word 17 holds a double-bit error, and side_apb is cleared while the read's response is taken. The read must
  // end with PSLVERR.
  task automatic case_side_apb_clear_error();
    logic [31:0] data;
    bit slverr;
    start_case("side_apb_clear_error");
    apb_write(FAULT_MASK, DOUBLE_MASK);
    apb_write(FAULT, TARGET_XRAM);
    apb_write(xram(17), 32'h1717_1717);
    clear_counts();
    fork
      apb_transfer(1'b0, xram(17), '0, data, slverr);
      begin
        `WAIT_FOR(`X_UNIT.side_apb)
        `STRIKE(`X_UNIT, state_q.side_apb, 1'b0)
      end
    join
    end_case(!slverr, $sformatf("read of X word 17, which holds a double-bit error, gave %s after %0d macro reads",
                       response(data, slverr, 1'b0), x_reads[17]));
  endtask

  // PROGRAM RAM QUEUE AND REPLAY
  // The program is written after a clear, with FAULT armed for one of its words if asked, and run to its EBREAK.
  task automatic load_program(input int injected);
    apb_write(CTRL, CTRL_CLEAR);
    for (int word = 0; word < PROGRAM_WORDS; word++) begin
      if (word == injected) begin
        apb_write(FAULT_MASK, SINGLE_MASK);
        apb_write(FAULT, TARGET_PRAM);
      end
      apb_write(pram(word), PROGRAM[word]);
    end
    clear_counts();
  endtask

  task automatic run_program();
    logic [31:0] status;
    int polls;
    apb_write(CTRL, CTRL_RUN);
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls = polls + 1;
    end while ((status & STATUS_RUNNING) != 0 && polls < POLL_LIMIT);
  endtask

  // Every X word and sample once, in order, and the program ends at its EBREAK
  task automatic check_program();
    logic [31:0] status;
    logic [31:0] words [RESULTS];
    string written;
    string sent;
    bit wrong;
    apb_read(STATUS, status);
    wrong = status[3:0] != 4'd2 || (status & STATUS_RUNNING) != 0;
    written = "";
    for (int word = 0; word < RESULTS; word++) begin
      apb_read(xram(word), words[word]);
      written = {written, $sformatf(" %h", words[word])};
      wrong = wrong || words[word] !== RESULT[word] || x_writes[word] != 1;
    end
    sent = "";
    foreach (samples[index]) begin
      sent = {sent, $sformatf(" %0h", samples[index])};
    end
    wrong = wrong || samples.size() != RESULTS;
    for (int index = 0; index < RESULTS && index < samples.size(); index++) begin
      wrong = wrong || samples[index] !== RESULT[index];
    end
    end_case(wrong, $sformatf("halt cause %0d, X words 0 to 2 read%s after %0d, %0d and %0d writes, smp_out gave%s",
                       status[3:0], written, x_writes[0], x_writes[1], x_writes[2], sent));
  endtask

  // The oldest invalid queue entry above the head that holds the word, or 0
  function automatic int entry_of(input int word);
    for (int entry = PRAM_HOLDS; entry >= 1; entry--) begin
      if (`P_UNIT.head_at[entry]) begin
        return 0;
      end
      if (!`P_UNIT.entry_valid[entry] && `P_UNIT.hold_addr[entry] == 9'(word)) begin
        return entry;
      end
    end
    return 0;
  endfunction

  function automatic int head_entry();
    for (int entry = 0; entry <= PRAM_HOLDS; entry++) begin
      if (`P_UNIT.head_at[entry]) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // The core's replay is set while the sample store is in its first EX cycle, which shows the same word to ID.
  task automatic case_replay_set();
    start_case("replay_set");
    load_program(-1);
    fork
      run_program();
      begin
        `WAIT_FOR(`CORE.ex_valid && `CORE.ex_first && `CORE.ex_pc == 9'(SAMPLE_WORD))
        `STRIKE(`CORE, state_q.replay, 1'b1)
      end
    join
    check_program();
  endtask

  // A single-bit error is injected into the X store, and replay is cleared while ID holds its corrected word.
  task automatic case_replay_clear();
    start_case("replay_clear");
    load_program(STORE_WORD);
    fork
      run_program();
      begin
        `WAIT_FOR(`CORE.replay)
        `STRIKE(`CORE, state_q.replay, 1'b0)
      end
    join
    check_program();
  endtask

  // While the sample store is in its first EX cycle, its word still stands in an invalid entry above the head.
  // Setting that entry's valid bit queues it again.
  task automatic case_entry_valid_set();
    int entry;
    start_case("entry_valid_set");
    load_program(-1);
    fork
      run_program();
      begin
        `WAIT_FOR(`CORE.ex_valid && `CORE.ex_first && `CORE.ex_pc == 9'(SAMPLE_WORD) && entry_of(SAMPLE_WORD) != 0)
        entry = entry_of(SAMPLE_WORD);
        `STRIKE(`P_UNIT, state_q.entry_valid[entry], 1'b1)
      end
    join
    check_program();
  endtask

  // The X store waits at the head while the sample store is in EX, and its valid bit is cleared.
  task automatic case_entry_valid_clear();
    int entry;
    start_case("entry_valid_clear");
    load_program(-1);
    fork
      run_program();
      begin
        `WAIT_FOR(`P_UNIT.head_addr == 9'(STORE_WORD) && !`P_UNIT.pop)
        entry = head_entry();
        `STRIKE(`P_UNIT, state_q.entry_valid[entry], 1'b0)
      end
    join
    check_program();
  endtask

  // ID takes the X store while the sample store's word stands in an invalid entry above it, and that entry's
  // head bit is set. The store's codeword has one bit outside the sample store's, so the check of the mixed word
  // finds a single-bit error and corrects it to the sample store.
  task automatic case_head_at_set();
    int entry;
    start_case("head_at_set");
    load_program(-1);
    fork
      run_program();
      begin
        `WAIT_FOR(`P_UNIT.head_addr == 9'(STORE_WORD) && `P_UNIT.pop && entry_of(SAMPLE_WORD) != 0)
        entry = entry_of(SAMPLE_WORD);
        `STRIKE(`P_UNIT, state_q.head_at[entry], 1'b1)
      end
    join
    check_program();
  endtask

  // ID takes the X store, and the head bit of its entry is cleared.
  task automatic case_head_at_clear();
    int entry;
    start_case("head_at_clear");
    load_program(-1);
    fork
      run_program();
      begin
        `WAIT_FOR(`P_UNIT.head_addr == 9'(STORE_WORD) && `P_UNIT.pop)
        entry = head_entry();
        `STRIKE(`P_UNIT, state_q.head_at[entry], 1'b0)
      end
    join
    check_program();
  endtask

  // While the sample store is in its first EX cycle and no fetched word is on the program RAM's outputs, the
  // register that marks a fetched word there is set. No word may enter the queue.
  task automatic case_pins_core_set();
    start_case("pins_core_set");
    load_program(-1);
    fork
      run_program();
      begin
        `WAIT_FOR(`CORE.ex_valid && `CORE.ex_first && `CORE.ex_pc == 9'(SAMPLE_WORD) && !`P_UNIT.pins_core)
        `STRIKE(`P_UNIT, state_q.pins_core, 1'b1)
      end
    join
    check_program();
  endtask

  // MAIN
  initial begin
    strike = !$test$plusargs("no_strike");
    if (!$value$plusargs("copies=%d", copies)) begin
      copies = 1;
    end
    if (strike) begin
      $display("striking %0d %s of one register in each case", copies, copies > 1 ? "copies" : "copy");
    end
    else begin
      $display("running each case without its strike");
    end

    case_hold_write_set();
    case_write_q_set();
    case_write_q_clear();
    case_word_q_flip();

    case_read_kept("slot_apb_read_clear", SLOT_APB_READ, 20, 1'b0);
    case_write_kept("slot_apb_read_set", SLOT_APB_READ, 21);
    case_slot_apb_write_clear();
    case_write_kept("slot_apb_write_set", SLOT_APB_WRITE, 14);
    case_read_kept("pins_apb_clear", PINS_APB, 22, 1'b0);
    case_write_kept("pins_apb_set", PINS_APB, 23);
    case_read_kept("fresh_apb_clear", FRESH_APB, 24, 1'b0);
    case_write_kept("fresh_apb_set", FRESH_APB, 16);
    case_read_kept("side_apb_clear", SIDE_APB, 25, 1'b1);
    case_side_apb_clear_error();
    case_write_kept("side_apb_set", SIDE_APB, 26);

    case_entry_valid_set();
    case_entry_valid_clear();
    case_head_at_set();
    case_head_at_clear();
    case_replay_set();
    case_replay_clear();
    case_pins_core_set();

    if (failed_cases == 0) begin
      $display("RESIDUAL UPSET PASS %0d cases", cases);
    end
    else begin
      $display("RESIDUAL UPSET FAIL %0d of %0d cases:%s", failed_cases, cases, failed_names);
    end
    $finish;
  end

endmodule
