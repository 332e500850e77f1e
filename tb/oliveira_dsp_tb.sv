`timescale 1ns / 1ps

module oliveira_dsp_tb;

  // SCRIPT OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ2 = 3;
  localparam int OP_POLL = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_SIN = 6;
  localparam int OP_SOUT = 7;
  localparam int OP_SMODE = 8;
  localparam int OP_SDRAIN = 9;
  localparam int OP_SFLUSH = 10;
  localparam int OP_CCOUNT = 11;
  localparam int OP_RESTARTS = 12;
  localparam int OP_UNCORR = 13;
  localparam int OP_RESET = 14;
  localparam int OP_JOIN = 15;
  localparam int OP_STORM = 16;
  localparam int OP_LAST = 17;
  localparam int OP_FIR = 18;
  localparam int OP_WAITOUT = 19;
  localparam int OP_NOTE = 20;
  localparam int OP_POLLWIN = 21;
  localparam int OP_TESTMODE = 22;
  localparam int OP_IDLE = 23;
  localparam int OP_TEXT = 24;
  localparam int OP_INFO = 25;
  localparam int OP_COST = 26;
  localparam int OP_SCAN = 27;

  localparam logic [31:0] SCRIPT_MAGIC = 32'h0D5B_0001;
  localparam int SCRIPT_ENTRIES = 32768;

  // Responses expected by WRITE and READ
  localparam int RESPONSE_NORMAL = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_EITHER = 2;
  localparam int RESPONSE_RESET = 3;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 3.7;
  localparam real WATCHDOG_NS = 6.0e6;
  localparam int APB_TIMEOUT_CYCLES = 1000;
  localparam int WAIT_LIMIT_CYCLES = 400000;
  localparam logic [13:0] ERR_CCOUNT_ADDRESS = 14'h3008;

  // Cycles per output outside the K dual MACs, from the stall table of the specification
  localparam real FIR_OVERHEAD_CYCLES = 27.5;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 8.695;
  string test = "";

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic [127:0] pass_in_data = '0;
  logic [7:0] pass_in_ctrl = '0;
  wire [127:0] pass_out_data;
  wire [7:0] pass_out_ctrl;

  logic [31:0] smp_in_data = '0;
  logic smp_in_valid = 1'b0;
  wire smp_in_ready;
  wire [31:0] smp_out_data;
  wire smp_out_valid;
  logic smp_out_ready = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire err_corrected;
  wire err_uncorrected;
  wire restart_event;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  oliveira_dsp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .pass_in_data(pass_in_data),
    .pass_in_ctrl(pass_in_ctrl),
    .pass_out_data(pass_out_data),
    .pass_out_ctrl(pass_out_ctrl),
    .smp_in_data(smp_in_data),
    .smp_in_valid(smp_in_valid),
    .smp_in_ready(smp_in_ready),
    .smp_out_data(smp_out_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_ready(smp_out_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .err_corrected(err_corrected),
    .err_uncorrected(err_uncorrected),
    .restart_event(restart_event),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  logic [159:0] script [0:SCRIPT_ENTRIES-1];
  int script_length = 0;
  int script_index = 0;
  bit started = 1'b0;
  bit powered_up = 1'b0;

  logic [31:0] input_queue [$];
  logic [31:0] output_queue [$];
  int input_valid_percent = 100;
  int output_ready_percent = 100;
  int outputs_received = 0;
  longint output_edges [$];
  bit input_offer = 1'b0;
  bit output_offer = 1'b0;
  bit input_taken = 1'b0;
  bit output_taken = 1'b0;
  logic [31:0] output_offered_data = '0;
  bit output_waiting = 1'b0;
  logic [31:0] output_waiting_data = '0;

  longint core_edges = 0;
  logic [135:0] pass_driven [0:1];
  int pass_drives = 0;

  int corrected_pulses = 0;
  int ccount_base = 0;
  int restart_pulses = 0;
  bit restart_last = 1'b0;
  int uncorrected_expect = 0;

  real core_fall_ns = -1.0;
  real core_rise_ns = -1.0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit reset_busy = 1'b0;
  bit scan_window = 1'b0;                // scan_en has risen and the resets that end it have not
  bit reset_armed = 1'b0;
  bit reset_at_done = 1'b0;
  bit reset_keeps_input = 1'b0;          // the neighbour holds its word through the next core reset
  int first_take_edge = 0;
  int armed_which = 0;
  real armed_delay_ns = 0.0;
  real armed_length_ns = 0.0;

  bit idle_fixed = 1'b0;                 // drive a fixed write between transfers
  logic [13:0] idle_address = '0;
  logic [31:0] idle_data = '0;

  string info_line = "";

  real transfer_start_ns = 0.0;
  real transfer_done_ns = 0.0;
  logic [31:0] storm_last = '0;

  // FAILURE AND WATCHDOG
  // $finish ends the run at the end of the time step, so a pass in that step must see the failure.
  bit failed = 1'b0;

  function automatic void fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s at %.1f ns, operation %0d: %s", test, $realtime, script_index, message);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // apb_clk starts at a phase that no multiple of the core period meets
  initial begin
    #(APB_PHASE_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    input_taken = input_offer && core_rst_n;
    output_taken = output_offer && core_rst_n;
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end
    else begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  // PASSING BUS
  always @(negedge core_clk) begin
    logic [159:0] next_value;
    if (pass_drives >= 2 && !scan_window && {pass_out_ctrl, pass_out_data} !== pass_driven[1]) begin
      fail($sformatf("passing bus %h, expected %h", {pass_out_ctrl, pass_out_data}, pass_driven[1]));
    end
    next_value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    pass_driven[1] = pass_driven[0];
    pass_driven[0] = next_value[135:0];
    {pass_in_ctrl, pass_in_data} = next_value[135:0];
    if (pass_drives < 2) begin
      pass_drives = pass_drives + 1;
    end
  end

  // SAMPLE STREAMS
  always @(negedge core_clk) begin
    if (started && !scan_window) begin
      stream_step();
    end
  end

  task automatic stream_step();
    bit was_taken;
    was_taken = input_taken;
    if (input_taken) begin
      if (first_take_edge == 0) begin
        first_take_edge = core_release_edges;
      end
      if (input_queue.size() != 0) begin
        void'(input_queue.pop_front());
      end
      input_taken = 1'b0;
    end
    if (!core_rst_n) begin
      output_waiting = 1'b0;
    end
    if (output_taken) begin
      if (output_queue.size() == 0) begin
        fail($sformatf("unexpected output word %h", output_offered_data));
      end
      if (output_offered_data !== output_queue[0]) begin
        fail($sformatf("output word %0d is %h, expected %h", outputs_received, output_offered_data, output_queue[0]));
      end
      void'(output_queue.pop_front());
      outputs_received = outputs_received + 1;
      output_edges.push_back(core_edges);
      output_taken = 1'b0;
    end
    else if (output_waiting && core_rst_n) begin
      if (smp_out_valid !== 1'b1 || smp_out_data !== output_waiting_data) begin
        fail("output word changed or withdrawn before it was taken");
      end
    end

    if (!core_rst_n) begin
      if (smp_in_ready !== 1'b0 || smp_out_valid !== 1'b0) begin
        fail("stream ready or valid high during core reset");
      end
    end
    else if (smp_in_ready === 1'bx || smp_out_valid === 1'bx) begin
      fail("stream ready or valid unknown");
    end

    if (!(smp_in_valid && !was_taken && input_queue.size() != 0)) begin
      if (input_queue.size() != 0 && $urandom_range(99) < input_valid_percent) begin
        smp_in_valid = 1'b1;
        smp_in_data = input_queue[0];
      end
      else begin
        smp_in_valid = 1'b0;
        smp_in_data = $urandom;
      end
    end
    smp_out_ready = $urandom_range(99) < output_ready_percent;
    input_offer = smp_in_valid && smp_in_ready === 1'b1;
    output_offer = smp_out_valid === 1'b1 && smp_out_ready;
    output_offered_data = smp_out_data;
    output_waiting = smp_out_valid === 1'b1 && !smp_out_ready;
    output_waiting_data = smp_out_data;
  endtask

  // ERROR OUTPUTS
  always @(negedge core_clk) begin
    if (started && !scan_window) begin
      if (!core_rst_n) begin
        if (core_reset_edges >= 3 && (err_corrected !== 1'b0 || err_uncorrected !== 1'b0 || restart_event !== 1'b0)) begin
          fail("error output high during core reset");
        end
        restart_last = 1'b0;
      end
      else begin
        if (err_corrected === 1'b1) begin
          corrected_pulses = corrected_pulses + 1;
        end
        else if (err_corrected !== 1'b0) begin
          fail("err_corrected unknown");
        end
        if (restart_event === 1'b1) begin
          if (restart_last) begin
            fail("restart_event high for two cycles");
          end
          restart_pulses = restart_pulses + 1;
        end
        else if (restart_event !== 1'b0) begin
          fail("restart_event unknown");
        end
        restart_last = restart_event === 1'b1;
        if (uncorrected_expect != 2 && err_uncorrected !== uncorrected_expect[0]) begin
          fail($sformatf("err_uncorrected is %b, expected %0d", err_uncorrected, uncorrected_expect));
        end
      end
    end
  end

  // RESET CHECKS
  // At power-up a synchronizer may start at 0 and give its flops no edge, so
  // the immediate checks start with the second assertion.
  always @(negedge core_rst_n) begin
    #0.01;
    if (powered_up && !scan_window && (smp_in_ready !== 1'b0 || smp_out_valid !== 1'b0)) begin
      fail("stream ready or valid did not fall at once with core_rst_n");
    end
  end

  always @(negedge apb_rst_n) begin
    #0.01;
    if (powered_up && !scan_window && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
      fail("APB outputs not cleared at once by apb_rst_n");
    end
  end

  // Sampled just after the edge, because apb_rst_n may change in the same time step.
  always @(negedge apb_clk) begin
    #0.01;
    if (started && !scan_window && !apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
      fail($sformatf("APB outputs not zero during apb_rst_n: pready %b, pslverr %b, prdata %h", apb_pready, apb_pslverr,
                     apb_prdata));
    end
  end

  // APB outputs change only with apb_pready, apart from the clear at apb_rst_n
  logic [31:0] prdata_last = '0;

  always @(negedge apb_clk) begin
    #0.01;
    if (started && !scan_window && apb_rst_n && apb_pready === 1'b0) begin
      if (apb_pslverr !== 1'b0) begin
        fail("apb_pslverr high without apb_pready");
      end
      if (apb_prdata !== prdata_last) begin
        fail($sformatf("apb_prdata changed to %h without apb_pready", apb_prdata));
      end
    end
    prdata_last = apb_prdata;
  end

  task automatic reset_pulse(input int which, input real delay_ns, input real length_ns);
    reset_busy = 1'b1;
    #(delay_ns);
    if (which[0]) begin
      core_rst_n = 1'b0;
      core_fall_ns = $realtime;
      core_rise_ns = -1.0;
      core_reset_edges = 0;
      corrected_pulses = 0;
      ccount_base = 0;
      output_waiting = 1'b0;
    end
    if (which[1]) begin
      apb_rst_n = 1'b0;
    end
    #(length_ns);
    if (which[0]) begin
      // A neighbour that saw the partition reset drops the word it offered, unless the script keeps it
      if (!reset_keeps_input) begin
        input_queue.delete();
        smp_in_valid = 1'b0;
      end
      output_queue.delete();
      input_offer = 1'b0;
      core_rst_n = 1'b1;
      core_rise_ns = $realtime;
      core_release_edges = 0;
      first_take_edge = 0;
    end
    if (which[1]) begin
      apb_rst_n = 1'b1;
    end
    if (which == 3) begin
      scan_window = 1'b0;
    end
    reset_busy = 1'b0;
    if (which[0]) begin
      check_release();
    end
  endtask

  // The synchronizers release the domain at the second core_clk edge after
  // core_rst_n rises, and smp_in_ready follows at the third. Test mode
  // bypasses the synchronizers, so there it rises at the first edge. A
  // simulation has no metastability, so the edge is exact. A word held
  // through the reset must be taken at the first edge that finds ready high.
  task automatic check_release();
    int ready_edge;
    bit kept;
    ready_edge = test_mode ? 1 : 3;
    kept = reset_keeps_input && input_queue.size() != 0;
    reset_keeps_input = 1'b0;
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        return;
      end
      if (core_release_edges > ready_edge + 1) begin
        break;
      end
      if (core_release_edges < ready_edge && smp_in_ready !== 1'b0) begin
        fail($sformatf("smp_in_ready high %0d core_clk edges after the release, expected from edge %0d",
                       core_release_edges, ready_edge));
      end
      if (core_release_edges == ready_edge && smp_in_ready !== 1'b1) begin
        fail($sformatf("smp_in_ready not high %0d core_clk edges after the release", ready_edge));
      end
      if (smp_out_valid !== 1'b0) begin
        fail("smp_out_valid high right after core reset");
      end
    end
    if (kept && first_take_edge != ready_edge + 1) begin
      fail($sformatf("word held through the reset taken at edge %0d after the release, expected %0d",
                     first_take_edge, ready_edge + 1));
    end
  endtask

  // APB HOST
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slverr, output bit abandoned);
    int cycles;
    abandoned = 1'b0;
    read_data = '0;
    slverr = 1'b0;
    @(negedge apb_clk);
    while (!apb_rst_n) begin
      @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    // Read transfers carry write data that a target must ignore
    apb_pwdata = write ? data : $urandom | 32'h5;
    transfer_start_ns = $realtime;
    if (reset_armed) begin
      reset_armed = 1'b0;
      fork
        reset_pulse(armed_which, armed_delay_ns, armed_length_ns);
      join_none
    end
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      if (!apb_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail("apb_pready unknown");
      end
      cycles = cycles + 1;
      if (cycles > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB transfer to %h never completed", address));
      end
      @(negedge apb_clk);
    end
    if (!abandoned) begin
      read_data = apb_prdata;
      slverr = apb_pslverr;
      // A reset armed for the completion falls while pready is still high
      if (reset_at_done) begin
        reset_at_done = 1'b0;
        fork
          reset_pulse(armed_which, armed_delay_ns, armed_length_ns);
        join_none
      end
      @(posedge apb_clk);
      transfer_done_ns = $realtime;
      if (!apb_rst_n) begin
        abandoned = 1'b1;
      end
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom_range(1));
    apb_paddr = 14'($urandom);
    apb_pwdata = $urandom;
    if (idle_fixed) begin
      apb_pwrite = 1'b1;
      apb_paddr = idle_address;
      apb_pwdata = idle_data;
    end
    if (!abandoned && slverr === 1'bx) begin
      fail("apb_pslverr unknown");
    end
  endtask

  // The response that a transfer must give around a core reset
  function automatic int reset_response(input real start_ns, input real done_ns);
    real quiet_ns;
    quiet_ns = core_rise_ns + 6.0 * APB_PERIOD_NS;
    if (core_fall_ns < 0.0 || done_ns < core_fall_ns || core_rise_ns >= 0.0 && start_ns > quiet_ns) begin
      return RESPONSE_NORMAL;
    end
    if (done_ns >= core_fall_ns + 5.0 * APB_PERIOD_NS && (core_rise_ns < 0.0 || done_ns <= core_rise_ns)) begin
      return RESPONSE_ERROR;
    end
    return RESPONSE_EITHER;
  endfunction

  task automatic apb_checked(input bit write, input logic [13:0] address, input logic [31:0] data,
                             input int response, output logic [31:0] read_data, output bit slverr,
                             output bit abandoned);
    int rule;
    apb_transfer(write, address, data, read_data, slverr, abandoned);
    rule = response;
    if (abandoned) begin
      if (response == RESPONSE_NORMAL || response == RESPONSE_ERROR) begin
        fail($sformatf("transfer to %h abandoned by apb_rst_n", address));
      end
      return;
    end
    if (response == RESPONSE_RESET) begin
      rule = reset_response(transfer_start_ns, transfer_done_ns);
    end
    if (rule == RESPONSE_NORMAL && slverr) begin
      fail($sformatf("%s %h ended with PSLVERR", write ? "write" : "read", address));
    end
    if (rule == RESPONSE_ERROR && !slverr) begin
      fail($sformatf("%s %h did not end with PSLVERR", write ? "write" : "read", address));
    end
    if (write && !slverr && address == ERR_CCOUNT_ADDRESS) begin
      ccount_base = int'(data[15:0]);
      corrected_pulses = 0;
    end
  endtask

  // Script text: four words of ASCII, first character in the top byte, NUL padded
  function automatic string script_text(input logic [127:0] packed_text);
    string text;
    text = "";
    for (int i = 15; i >= 0; i--) begin
      if (packed_text[8*i +: 8] != 8'd0) begin
        text = {text, string'(packed_text[8*i +: 8])};
      end
    end
    return text;
  endfunction

  // SCRIPT
  task automatic run_script();
    logic [31:0] op, a, b, c, d;
    logic [31:0] read_data;
    bit slverr, abandoned;
    int count, tries, expected;
    real bracket, empty, per_iteration, measured, predicted, kernel;
    logic [31:0] reference;
    forever begin
      if (script_index >= script_length) begin
        fail("script ends without END");
      end
      {op, a, b, c, d} = script[script_index];
      case (op)
        OP_END: begin
          if (output_queue.size() != 0) begin
            fail($sformatf("%0d expected output words never arrived", output_queue.size()));
          end
          if (reset_busy) begin
            fail("script ends during a reset");
          end
          return;
        end
        OP_WRITE: begin
          apb_checked(1'b1, a[13:0], b, int'(c), read_data, slverr, abandoned);
        end
        OP_READ: begin
          apb_checked(1'b0, a[13:0], '0, int'(d), read_data, slverr, abandoned);
          if (!abandoned && !slverr && (read_data & c) !== b) begin
            fail($sformatf("read %h gives %h, expected %h under mask %h", a[13:0], read_data, b, c));
          end
        end
        OP_READ2: begin
          apb_checked(1'b0, a[13:0], '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          if ((read_data & d) !== b && (read_data & d) !== c) begin
            fail($sformatf("read %h gives %h, expected %h or %h", a[13:0], read_data, b, c));
          end
        end
        OP_POLL: begin
          tries = 0;
          forever begin
            apb_checked(1'b0, a[13:0], '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
            if ((read_data & c) === b) begin
              break;
            end
            tries = tries + 1;
            if (tries > int'(d)) begin
              fail($sformatf("poll of %h still gives %h", a[13:0], read_data));
            end
          end
        end
        OP_POLLWIN: begin
          tries = 0;
          forever begin
            apb_checked(1'b0, a[13:0], '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
            if (((read_data - b) & 32'h1FF) < c) begin
              break;
            end
            tries = tries + 1;
            if (tries > int'(d)) begin
              fail($sformatf("%h never came within %0d of %0d", a[13:0], c, b));
            end
          end
        end
        OP_WAIT: begin
          repeat (a) @(negedge core_clk);
        end
        OP_SIN: begin
          input_queue.push_back(a);
        end
        OP_SOUT: begin
          output_queue.push_back(a);
        end
        OP_SMODE: begin
          input_valid_percent = int'(a);
          output_ready_percent = int'(b);
        end
        OP_SDRAIN: begin
          count = 0;
          while (input_queue.size() != 0 || output_queue.size() != 0) begin
            @(negedge core_clk);
            count = count + 1;
            if (count > int'(a)) begin
              fail($sformatf("streams not drained: %0d in, %0d out", input_queue.size(), output_queue.size()));
            end
          end
        end
        OP_SFLUSH: begin
          input_queue.delete();
          output_queue.delete();
          smp_in_valid = 1'b0;
          input_offer = 1'b0;
        end
        OP_CCOUNT: begin
          apb_checked(1'b0, ERR_CCOUNT_ADDRESS, '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          expected = ccount_base + corrected_pulses;
          if (expected > 65535) begin
            expected = 65535;
          end
          if (read_data !== expected) begin
            fail($sformatf("ERR_CCOUNT %0d after %0d err_corrected pulses from %0d", read_data, corrected_pulses, ccount_base));
          end
          if (read_data < a || read_data > b) begin
            fail($sformatf("ERR_CCOUNT %0d outside %0d to %0d", read_data, a, b));
          end
        end
        OP_RESTARTS: begin
          if (restart_pulses < int'(a) || restart_pulses > int'(b)) begin
            fail($sformatf("%0d restart_event pulses, expected %0d to %0d", restart_pulses, a, b));
          end
        end
        OP_UNCORR: begin
          uncorrected_expect = int'(a);
        end
        OP_RESET: begin
          if (d[31] || d[30]) begin
            reset_armed = d[31];
            reset_at_done = d[30];
            armed_which = int'(a);
            armed_delay_ns = real'(b);
            armed_length_ns = real'(c);
          end
          else begin
            reset_keeps_input = d[29];
            fork
              reset_pulse(int'(a), real'(b) + real'($urandom_range(32'(d[15:0]))), real'(c));
            join_none
            #0;
          end
        end
        OP_JOIN: begin
          count = 0;
          while (reset_busy || reset_armed || reset_at_done) begin
            @(negedge apb_clk);
            count = count + 1;
            if (count > 10000) begin
              fail("reset never finished");
            end
          end
          repeat (a) @(negedge apb_clk);
        end
        OP_STORM: begin
          count = outputs_received;
          fork
            begin
              repeat (c) @(negedge core_clk);
              input_queue.push_back(b);
            end
          join_none
          tries = 0;
          while (outputs_received == count) begin
            storm_last = d ^ (32'h9E37_79B9 * tries);
            apb_checked(1'b1, a[13:0], storm_last, RESPONSE_NORMAL, read_data, slverr, abandoned);
            tries = tries + 1;
            if (tries > 400) begin
              fail("store never echoed during the APB writes");
            end
          end
        end
        OP_LAST: begin
          apb_checked(1'b0, a[13:0], '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          if (read_data !== storm_last && read_data !== (storm_last & ~b | c)) begin
            fail($sformatf("word %h is %h after store and APB writes, expected %h or %h",
                           a[13:0], read_data, storm_last, storm_last & ~b | c));
          end
        end
        OP_FIR: begin
          apb_checked(1'b0, 14'h1000 + 14'(4 * c), '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          bracket = real'(read_data);
          apb_checked(1'b0, 14'h1000 + 14'(4 * c + 4), '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          empty = real'(read_data);
          if (output_edges.size() < 2 * int'(d)) begin
            fail("too few outputs for the kernel rate");
          end
          measured = 2.0 * real'(a) * real'(b) * 1000.0 / ((bracket - real'(b) * empty) * period_ns);
          per_iteration = real'(output_edges[2 * (d - 1)] - output_edges[2]) / real'(d - 2);
          kernel = 2.0 * real'(a) * 1000.0 / (per_iteration / 2.0 * period_ns);
          predicted = 2.0 * real'(a) * 1000.0 / ((real'(a) + FIR_OVERHEAD_CYCLES) * period_ns);
          $display("FIGURE fir_mmacs %.1f", measured);
          $display("FIGURE fir_kernel_mmacs %.1f", kernel);
          $display("fir_kernel_mmacs predicted %.1f from %0d taps at %.1f cycles per output, measured %.1f",
                   predicted, 2 * a, real'(a) + FIR_OVERHEAD_CYCLES, per_iteration / 2.0);
        end
        OP_WAITOUT: begin
          count = 0;
          while (outputs_received < int'(a) || output_queue.size() != 0) begin
            @(negedge core_clk);
            count = count + 1;
            if (count > WAIT_LIMIT_CYCLES) begin
              fail($sformatf("%0d of %0d output words arrived", outputs_received, a));
            end
          end
        end
        OP_NOTE: begin
        end
        OP_TEXT: begin
          info_line = {info_line, script_text({a, b, c, d})};
        end
        OP_INFO: begin
          $display("INFO %s%s", info_line, script_text({a, b, c, d}));
          info_line = "";
        end
        OP_COST: begin
          apb_checked(1'b0, a[13:0], '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          reference = read_data;
          apb_checked(1'b0, b[13:0], '0, RESPONSE_NORMAL, read_data, slverr, abandoned);
          $display("INFO cost of %s: %0d cycles", info_line, int'(read_data - reference));
          if (read_data - reference !== c) begin
            fail($sformatf("%s costs %0d cycles, expected %0d", info_line, int'(read_data - reference), c));
          end
          info_line = "";
        end
        OP_TESTMODE: begin
          test_mode = a[0];
        end
        OP_SCAN: begin
          // Every flip-flop shifts while scan_en is 1, so the outputs are judged again only after
          // both resets, which are asserted before scan_en falls and last b ns.
          scan_window = 1'b1;
          scan_en = 1'b1;
          repeat (a) @(negedge core_clk);
          fork
            reset_pulse(3, 0.0, real'(b));
          join_none
          repeat (4) @(negedge core_clk);
          scan_en = 1'b0;
        end
        OP_IDLE: begin
          idle_fixed = a[0];
          idle_address = b[13:0];
          idle_data = c;
        end
        default: begin
          fail($sformatf("unknown script operation %0d", op));
        end
      endcase
      script_index = script_index + 1;
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] header_op, header_magic, header_length, unused_c, unused_d;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME");
    end
    $readmemh({"tests/cases/", test, ".hex"}, script);
    {header_op, header_magic, header_length, unused_c, unused_d} = script[0];
    if (header_op != OP_NOTE || header_magic != SCRIPT_MAGIC || header_length > SCRIPT_ENTRIES) begin
      fail($sformatf("tests/cases/%s.hex is missing or has no header", test));
    end
    script_length = int'(header_length);
    script_index = 1;

    // Both resets from power-up, at the minimum length
    #1.0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_fall_ns = $realtime;
    started = 1'b1;
    #200.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    core_rise_ns = $realtime;
    core_release_edges = 0;
    powered_up = 1'b1;

    run_script();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
