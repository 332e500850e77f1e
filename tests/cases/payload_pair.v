// Two OLIVEIRA-DSP partitions as the payload processor places them, for reading back the timing views.
// The passing bus of u_west feeds u_east, and every other port of each copy is a port of this netlist.
module payload_pair (
  apb_clk,
  west_apb_penable,
  east_apb_penable,
  west_apb_pready,
  east_apb_pready,
  west_apb_psel,
  east_apb_psel,
  west_apb_pslverr,
  east_apb_pslverr,
  west_apb_pwrite,
  east_apb_pwrite,
  west_apb_rst_n,
  east_apb_rst_n,
  core_clk,
  west_core_rst_n,
  east_core_rst_n,
  west_err_corrected,
  east_err_corrected,
  west_err_uncorrected,
  east_err_uncorrected,
  west_restart_event,
  east_restart_event,
  west_scan_en,
  east_scan_en,
  west_smp_in_ready,
  east_smp_in_ready,
  west_smp_in_valid,
  east_smp_in_valid,
  west_smp_out_ready,
  east_smp_out_ready,
  west_smp_out_valid,
  east_smp_out_valid,
  west_test_mode,
  east_test_mode,
  west_apb_paddr,
  east_apb_paddr,
  west_apb_prdata,
  east_apb_prdata,
  west_apb_pwdata,
  east_apb_pwdata,
  west_pass_in_ctrl,
  west_pass_in_data,
  east_pass_out_ctrl,
  east_pass_out_data,
  west_scan_in,
  east_scan_in,
  west_scan_out,
  east_scan_out,
  west_smp_in_data,
  east_smp_in_data,
  west_smp_out_data,
  east_smp_out_data
);
  input apb_clk;
  input west_apb_penable;
  input east_apb_penable;
  output west_apb_pready;
  output east_apb_pready;
  input west_apb_psel;
  input east_apb_psel;
  output west_apb_pslverr;
  output east_apb_pslverr;
  input west_apb_pwrite;
  input east_apb_pwrite;
  input west_apb_rst_n;
  input east_apb_rst_n;
  input core_clk;
  input west_core_rst_n;
  input east_core_rst_n;
  output west_err_corrected;
  output east_err_corrected;
  output west_err_uncorrected;
  output east_err_uncorrected;
  output west_restart_event;
  output east_restart_event;
  input west_scan_en;
  input east_scan_en;
  output west_smp_in_ready;
  output east_smp_in_ready;
  input west_smp_in_valid;
  input east_smp_in_valid;
  input west_smp_out_ready;
  input east_smp_out_ready;
  output west_smp_out_valid;
  output east_smp_out_valid;
  input west_test_mode;
  input east_test_mode;
  input [13:0] west_apb_paddr;
  input [13:0] east_apb_paddr;
  output [31:0] west_apb_prdata;
  output [31:0] east_apb_prdata;
  input [31:0] west_apb_pwdata;
  input [31:0] east_apb_pwdata;
  input [7:0] west_pass_in_ctrl;
  input [127:0] west_pass_in_data;
  output [7:0] east_pass_out_ctrl;
  output [127:0] east_pass_out_data;
  input [7:0] west_scan_in;
  input [7:0] east_scan_in;
  output [7:0] west_scan_out;
  output [7:0] east_scan_out;
  input [31:0] west_smp_in_data;
  input [31:0] east_smp_in_data;
  output [31:0] west_smp_out_data;
  output [31:0] east_smp_out_data;

  wire [7:0] pass_ctrl;
  wire [127:0] pass_data;

  oliveira_dsp u_west (
    .apb_clk(apb_clk),
    .apb_penable(west_apb_penable),
    .apb_pready(west_apb_pready),
    .apb_psel(west_apb_psel),
    .apb_pslverr(west_apb_pslverr),
    .apb_pwrite(west_apb_pwrite),
    .apb_rst_n(west_apb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(west_core_rst_n),
    .err_corrected(west_err_corrected),
    .err_uncorrected(west_err_uncorrected),
    .restart_event(west_restart_event),
    .scan_en(west_scan_en),
    .smp_in_ready(west_smp_in_ready),
    .smp_in_valid(west_smp_in_valid),
    .smp_out_ready(west_smp_out_ready),
    .smp_out_valid(west_smp_out_valid),
    .test_mode(west_test_mode),
    .apb_paddr(west_apb_paddr),
    .apb_prdata(west_apb_prdata),
    .apb_pwdata(west_apb_pwdata),
    .pass_in_ctrl(west_pass_in_ctrl),
    .pass_in_data(west_pass_in_data),
    .pass_out_ctrl(pass_ctrl),
    .pass_out_data(pass_data),
    .scan_in(west_scan_in),
    .scan_out(west_scan_out),
    .smp_in_data(west_smp_in_data),
    .smp_out_data(west_smp_out_data)
  );

  oliveira_dsp u_east (
    .apb_clk(apb_clk),
    .apb_penable(east_apb_penable),
    .apb_pready(east_apb_pready),
    .apb_psel(east_apb_psel),
    .apb_pslverr(east_apb_pslverr),
    .apb_pwrite(east_apb_pwrite),
    .apb_rst_n(east_apb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(east_core_rst_n),
    .err_corrected(east_err_corrected),
    .err_uncorrected(east_err_uncorrected),
    .restart_event(east_restart_event),
    .scan_en(east_scan_en),
    .smp_in_ready(east_smp_in_ready),
    .smp_in_valid(east_smp_in_valid),
    .smp_out_ready(east_smp_out_ready),
    .smp_out_valid(east_smp_out_valid),
    .test_mode(east_test_mode),
    .apb_paddr(east_apb_paddr),
    .apb_prdata(east_apb_prdata),
    .apb_pwdata(east_apb_pwdata),
    .pass_in_ctrl(pass_ctrl),
    .pass_in_data(pass_data),
    .pass_out_ctrl(east_pass_out_ctrl),
    .pass_out_data(east_pass_out_data),
    .scan_in(east_scan_in),
    .scan_out(east_scan_out),
    .smp_in_data(east_smp_in_data),
    .smp_out_data(east_smp_out_data)
  );

endmodule
