`timescale 1ns / 1ps

module ram_upset_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int APB_TIMEOUT_CYCLES = 2000;
  localparam int SETTLE_CYCLES = 12;

  // APB addresses
  localparam logic [13:0] PRAM_BASE = 14'h0000;
  localparam logic [13:0] XRAM_BASE = 14'h1000;
  localparam logic [13:0] CTRL = 14'h3000;
  localparam logic [13:0] STATUS = 14'h3004;
  localparam logic [13:0] ERR_CCOUNT = 14'h3008;
  localparam logic [13:0] FAULT = 14'h3018;
  localparam logic [13:0] FAULT_MASK = 14'h301C;

  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0010;
  localparam logic [31:0] STATUS_TMR_MISMATCH = 32'h0000_0200;
  localparam logic [31:0] TARGET_XRAM = 32'd2 << 2;

  // Y store of a marker to word 40 (the core request), X byte store to word 30 (the merge), X load of word 20
  // (the write-back), then EBREAK
  localparam int PROGRAM_WORDS = 9;
  localparam logic [31:0] PROGRAM [PROGRAM_WORDS] = '{
    32'h0000_1537,    // lui  x10, 0x1
    32'h0000_25b7,    // lui  x11, 0x2
    32'h0bad_c637,    // lui  x12, 0x0badc
    32'h0de6_0613,    // addi x12, x12, 0x0de
    32'h0550_0113,    // addi x2, x0, 0x55
    32'h0ac5_a023,    // sw   x12, 160(x11)
    32'h0625_0c23,    // sb   x2, 120(x10)
    32'h0505_2083,    // lw   x1, 80(x10)
    32'h0010_0073     // ebreak
  };
  localparam int STORE_WORD = 40;
  localparam int BYTE_WORD = 30;
  localparam int LOAD_WORD = 20;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire err_corrected;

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
    .smp_out_data    (),
    .smp_out_valid   (),
    .smp_out_ready   (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .err_corrected   (err_corrected),
    .err_uncorrected (),
    .restart_event   (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // CHECKS
  string case_name = "reset";
  int failures = 0;
  int cases = 0;

  function automatic void fail(input string message);
    failures++;
    $display("UPSET FAIL %s at %.1f ns: %s", case_name, $realtime, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("UPSET FAIL %s: watchdog", case_name);
    $finish;
  end

  // Writes of the X RAM, counted at the 512x32 macro's voted pins
  int x_writes = 0;

  always @(posedge core_clk) begin
    if (dut.g_ram[1].u_ram.u_macros.data_enable && dut.g_ram[1].u_ram.u_macros.data_write) begin
      x_writes++;
    end
  end

  // APB MASTER
  task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_CYCLES);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no APB response at %h", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("PSLVERR on the write of %h", address));
    end
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("PSLVERR on the read of %h", address));
    end
  endtask

  task automatic expect_word(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read %h from %h, expected %h", data, address, expected));
    end
  endtask

  function automatic logic [13:0] xram(input int word);
    return XRAM_BASE + 14'(4 * word);
  endfunction

  // +copies=2 strikes copy B with copy A, which outvotes copy C, so every case must fail
  bit two_copies;

  initial begin
    two_copies = $test$plusargs("copies=2");
  end

  // UPSET WINDOW
  // An upset is a state bit written after the falling edge, which the register keeps until the next rising edge
  // reloads it, as a struck flip-flop does. No write is chosen in the window, so every X write counted in it is
  // one that the upset made.
  int writes_before;
  logic [31:0] count_before;

  task automatic open_window();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    writes_before = x_writes;
  endtask

  // An upset in a voted copy is reported as one copy mismatch.
  task automatic expect_mismatch();
    logic [31:0] status;
    logic [31:0] count;
    apb_read(STATUS, status);
    apb_read(ERR_CCOUNT, count);
    if ((status & STATUS_TMR_MISMATCH) == 0 || count != count_before + 1) begin
      fail($sformatf("the upset was not counted as one copy mismatch (STATUS %h, ERR_CCOUNT %0d to %0d)",
                     status, count_before, count));
    end
    apb_write(STATUS, STATUS_TMR_MISMATCH);
  endtask

  task automatic close_window(input bit counted);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (x_writes != writes_before) begin
      fail($sformatf("the X RAM wrote %0d times with no write chosen", x_writes - writes_before));
    end
    if (counted) begin
      expect_mismatch();
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    cases++;
    $display("- %s", name);
  endtask

  // CASES
  // The APB correction of word 5 is queued and then overwritten by an APB write. Setting the queued
  // write-back's valid bit must not write the old corrected word back.
  task automatic deferred_writeback();
    begin_case("deferred_writeback");
    apb_write(FAULT_MASK, 32'h0000_0001);
    apb_write(FAULT, TARGET_XRAM);
    apb_write(xram(5), 32'h1111_1110);
    expect_word(xram(5), 32'h1111_1110);
    apb_write(xram(5), 32'h2222_2222);
    expect_word(xram(5), 32'h2222_2222);
    apb_read(ERR_CCOUNT, count_before);
    open_window();
    if (dut.g_ram[1].u_ram.deferred_valid !== 1'b0) begin
      fail("a write-back is still queued");
    end
    dut.g_ram[1].u_ram.u_copy_a.state_q.deferred_valid = 1'b1;
    if (two_copies) begin
      dut.g_ram[1].u_ram.u_copy_b.state_q.deferred_valid = 1'b1;
    end
    close_window(1'b1);
    expect_word(xram(5), 32'h2222_2222);
  endtask

  // The program's load of word 20 left its word in the held register. Setting the core write-back's flag
  // must not write it again.
  task automatic core_writeback();
    begin_case("core_writeback");
    apb_read(ERR_CCOUNT, count_before);
    open_window();
    if (dut.g_ram[1].u_ram.flag_single !== 1'b0) begin
      fail("a core write-back is pending");
    end
    dut.g_ram[1].u_ram.u_copy_a.state_q.flag_single = 1'b1;
    if (two_copies) begin
      dut.g_ram[1].u_ram.u_copy_b.state_q.flag_single = 1'b1;
    end
    close_window(1'b1);
    expect_word(xram(LOAD_WORD), 32'h2020_2020);
  endtask

  // The program's byte store left 0x55 in byte 0 of the store register, and an APB read of word 31 leaves
  // that word in the side register. Setting the side word's store bit must not merge the two into word 31.
  task automatic subword_merge();
    begin_case("subword_merge");
    apb_read(ERR_CCOUNT, count_before);
    apb_write(xram(31), 32'haaaa_aaaa);
    expect_word(xram(31), 32'haaaa_aaaa);
    open_window();
    dut.g_ram[1].u_ram.u_copy_a.state_q.side_store = 1'b1;
    if (two_copies) begin
      dut.g_ram[1].u_ram.u_copy_b.state_q.side_store = 1'b1;
    end
    close_window(1'b1);
    expect_word(xram(31), 32'haaaa_aaaa);
  endtask

  // The dispatch keeps the word, data and direction of its last access, here a write of 0x12345 to
  // FAULT_MASK (word 7). A request to the X RAM on one copy alone must not write them to X word 7. The copy
  // is a net, so it is forced over one rising edge.
  task automatic apb_request();
    begin_case("apb_request");
    apb_write(xram(7), 32'h0707_0707);
    apb_write(FAULT_MASK, 32'h0001_2345);
    open_window();
    force dut.apb_ram_req_copies[0][1] = 1'b1;
    if (two_copies) begin
      force dut.apb_ram_req_copies[1][1] = 1'b1;
    end
    @(posedge core_clk);
    #0.5 release dut.apb_ram_req_copies[0][1];
    release dut.apb_ram_req_copies[1][1];
    close_window(1'b0);
    expect_word(xram(7), 32'h0707_0707);
  endtask

  // Asking for the X slot in the second EX cycle of the Y store must not write its marker to X word 40.
  bit store_upset = 1'b0;

  always @(negedge core_clk) begin
    if (store_upset && dut.u_core.ex_valid && dut.u_core.ex_store && dut.u_core.ex_sent
        && dut.u_core.ex_need_y) begin
      store_upset = 1'b0;
      writes_before = x_writes;
      dut.u_core.u_copy_a.state_q.ex_need_x = 1'b1;
      if (two_copies) begin
        dut.u_core.u_copy_b.state_q.ex_need_x = 1'b1;
      end
    end
  end

  // BOOT, PROGRAM AND CASES
  initial begin
    logic [31:0] status;
    int waited;

    repeat (30) @(posedge core_clk);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    case_name = "boot";
    apb_write(CTRL, 32'h0000_0004);
    for (int word = 0; word < PROGRAM_WORDS; word++) begin
      apb_write(PRAM_BASE + 14'(4 * word), PROGRAM[word]);
    end
    apb_write(xram(LOAD_WORD), 32'h2020_2020);
    apb_write(xram(BYTE_WORD), 32'h3030_3030);
    apb_write(xram(STORE_WORD), 32'h4040_4040);
    apb_write(STATUS, STATUS_TMR_MISMATCH);

    begin_case("core_store");
    apb_read(ERR_CCOUNT, count_before);
    store_upset = 1'b1;
    apb_write(CTRL, 32'h0000_0001);
    waited = 0;
    do begin
      apb_read(STATUS, status);
      waited++;
    end while ((status & STATUS_RUNNING) != 0 && waited < 100);
    if (status[3:0] != 4'd2 || (status & STATUS_RUNNING) != 0) begin
      fail($sformatf("the program did not end at its EBREAK (STATUS %h)", status));
    end
    if (store_upset) begin
      fail("the Y store never reached its second EX cycle");
    end
    if (x_writes != writes_before + 1) begin
      fail($sformatf("the X RAM wrote %0d times after the Y store, expected once for the byte store",
                     x_writes - writes_before));
    end
    expect_mismatch();
    expect_word(xram(STORE_WORD), 32'h4040_4040);
    expect_word(xram(BYTE_WORD), 32'h3030_3055);

    core_writeback();
    subword_merge();
    apb_request();
    deferred_writeback();

    if (failures == 0) begin
      $display("UPSET PASS %0d cases", cases);
    end
    else begin
      $display("UPSET FAIL %0d failures in %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
