`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 512;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  oliveira_dsp dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .apb_clk         (clk),
    .apb_rst_n       (1'b1),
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
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .err_corrected   (),
    .err_uncorrected (),
    .restart_event   (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // SHIFT
  // Bits are driven and sampled at the falling edge, so a bit driven at falling edge n must be on
  // scan_out at falling edge n + length and never one edge earlier or later.
  logic [CHAINS-1:0] sent [];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int cycles;
    int failed;

    #1;
    cycles = longest + CHECKED_BITS;
    sent = new[cycles];
    void'($urandom(32'h5CA7_0001));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d: bit %0d sent %b, got %b after %0d clocks", chain, cycle - length[chain],
                       sent[cycle - length[chain]][chain], scan_out[chain], length[chain]);
            end
          end
        end
      end
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains do not shift", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
