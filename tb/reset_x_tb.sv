`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real WATCH_NS = 4000.0;
  localparam int CONTROLS = 7;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  wire smp_in_ready;
  wire smp_out_valid;
  wire apb_pready;
  wire apb_pslverr;
  wire err_corrected;
  wire err_uncorrected;
  wire restart_event;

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
    .smp_in_ready    (smp_in_ready),
    .smp_out_data    (),
    .smp_out_valid   (smp_out_valid),
    .smp_out_ready   (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .err_corrected   (err_corrected),
    .err_uncorrected (err_uncorrected),
    .restart_event   (restart_event),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  wire [CONTROLS-1:0] controls = {smp_in_ready, smp_out_valid, apb_pready, apb_pslverr, err_corrected,
                                  err_uncorrected, restart_event};
  string names [CONTROLS] = '{"smp_in_ready", "smp_out_valid", "apb_pready", "apb_pslverr", "err_corrected",
                              "err_uncorrected", "restart_event"};

  // RESET
  // With +skip_reset both resets stay released, which must leave outputs unknown.
  initial begin
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  end

  // WATCH
  // Outputs are sampled at every falling edge of either clock, from the end of the reset's minimum length.
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int samples = 0;
  logic watching = 1'b0;

  task automatic sample();
    if (!watching) begin
      return;
    end
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      // Icarus 13 finds every variable bit-select unknown, so the bit is copied first.
      logic value;
      value = controls[CONTROLS-1-index];
      if ($isunknown(value)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge apb_clk) sample();

  initial begin
    int failed;

    #(RESET_NS - 1.0);
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.1f ns", names[index], unknown[index], samples,
                 first_unknown[index]);
        failed++;
      end else begin
        $display("PASS %s known in %0d samples", names[index], samples);
      end
    end
    if (failed != 0 || samples < 100) begin
      $display("RESET X FAIL");
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
