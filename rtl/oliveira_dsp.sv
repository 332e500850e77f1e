// OLIVEIRA-DSP partition: RV32I core with dual MAC, protected RAMs, voted control and APB port.
module oliveira_dsp #(
    parameter int ACCUMULATORS = 1
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         apb_clk,
    input  logic         apb_rst_n,

    // passing bus
    input  logic [127:0] pass_in_data,
    input  logic [7:0]   pass_in_ctrl,
    output logic [127:0] pass_out_data,
    output logic [7:0]   pass_out_ctrl,

    // sample streams
    input  logic [31:0]  smp_in_data,
    input  logic         smp_in_valid,
    output logic         smp_in_ready,
    output logic [31:0]  smp_out_data,
    output logic         smp_out_valid,
    input  logic         smp_out_ready,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [13:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // error and restart
    output logic         err_corrected,
    output logic         err_uncorrected,
    output logic         restart_event,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int PRAM = 0;
    localparam int XRAM = 1;
    localparam int YRAM = 2;

    logic        rst_sync_n;
    logic        test_enable;

    // control block
    logic        pc_hold;
    logic        pc_redirect;
    logic [8:0]  pc_target;
    logic        running;
    logic        start;
    logic        halt_valid;
    logic [3:0]  halt_cause;
    logic [8:0]  halt_pc;
    logic        ded_valid;
    logic [10:0] ded_addr;
    logic        corr_valid;
    logic        csr_valid;
    logic [4:0]  csr_index;
    logic        csr_write;
    logic [31:0] csr_wdata;
    logic [31:0] csr_rdata;
    logic        agu_advance;
    logic        agu_ahead;
    logic        x_port_now;
    logic        y_port_now;
    logic [8:0]  port_pc [3];             // each copy's next PC and pointers, for the port copies
    logic [8:0]  port_x [3];
    logic [8:0]  port_y [3];
    logic [1:0]  fault_copy;
    logic        clear_active;
    logic [8:0]  clear_addr;
    logic        clear_busy;
    logic        scrub_enable;
    logic        scrub_advance;
    logic [8:0]  scrub_ptr;
    logic        err_addr_valid;
    logic [10:0] err_addr;
    logic [2:0]  fault_target;
    logic [38:0] fault_mask;
    logic        fault_taken;

    // core events
    logic        core_copy_mismatch;
    logic        core_corr_valid;
    logic        core_fault_taken;
    logic        replay_pending;
    logic        dmac_in_id_ex;

    // APB request in the core domain
    logic        apb_req_valid;
    logic [13:0] apb_req_addr;
    logic [2:0]  apb_req_write;
    logic [31:0] apb_req_wdata;
    logic        apb_resp_valid;
    logic [31:0] apb_resp_rdata;
    logic        apb_resp_err;
    logic [2:0]  apb_ram_req_copies [3];  // index copy, bit RAM
    logic [2:0]  apb_ram_write;           // one bit per copy
    logic [8:0]  apb_ram_addr;
    logic [31:0] apb_ram_wdata;
    logic [6:0]  apb_ram_wcheck;
    logic [2:0]  apb_ram_done;
    logic [31:0] apb_ram_rdata [3];
    logic [2:0]  apb_ram_err;
    logic        apb_csr_valid;
    logic [4:0]  apb_csr_index;
    logic        apb_csr_write;
    logic [31:0] apb_csr_wdata;
    logic [31:0] apb_csr_rdata;
    logic        apb_csr_err;

    // RAM core ports, index as above
    logic [2:0]  ram_req;
    logic [2:0]  ram_write [3];           // one bit per copy
    logic [8:0]  ram_addr [3];
    logic [2:0]  ram_own;
    logic [2:0]  ram_cancel;
    logic [2:0]  ram_slot;
    logic [2:0]  ram_busy;
    logic [2:0]  ram_room;
    logic [2:0]  ram_advance;
    logic [2:0]  ram_flush;
    logic [2:0]  ram_valid;
    logic [31:0] ram_rdata [3];
    logic [8:0]  ram_word_addr [3];
    logic [2:0]  ram_tag;
    logic [2:0]  ram_single;
    logic [2:0]  ram_drop;
    logic [2:0]  ram_single_next;
    logic [2:0]  ram_may_ask;
    logic [2:0]  ram_may_write;
    logic [2:0]  ram_double;
    logic [31:0] ram_fixed [3];
    logic [8:0]  ram_fixed_addr [3];
    logic [2:0]  ram_fixed_tag;
    logic [2:0]  ram_store_double;
    logic [8:0]  ram_store_addr [3];
    logic [31:0] ram_wdata [3];
    logic [6:0]  ram_wcheck [3];
    logic [3:0]  ram_wmask [3];
    logic [2:0]  ram_port_mismatch;
    logic [31:0] data_wdata;
    logic [6:0]  data_wcheck;
    logic [3:0]  data_wmask;
    logic        data_flush;

    // RAM side ports and events
    logic [2:0]  scrub_req;
    logic        scrub_force;
    logic [2:0]  scrub_done;
    logic [2:0]  scrub_double;
    logic        scrub_ded_valid;
    logic [10:0] scrub_ded_addr;
    logic [2:0]  ram_fault_arm;
    logic [2:0]  ram_fault_taken;
    logic [2:0]  ram_corr_event;
    logic [2:0]  ram_wr_valid;
    logic [8:0]  ram_wr_addr [3];

    // dual MAC
    logic        mac_issue;
    logic [1:0]  mac_issue_acc;
    logic        mac_issue_load;
    logic        mac_issue_sub;
    logic        mac_redo_x;
    logic        mac_redo_y;
    logic        mac_cancel;
    logic        mac_busy;
    logic [1:0]  mac_acc;
    logic        mac_clear;
    logic        mac_clear_all;
    logic        mac_combine;
    logic        mac_read_mac;
    logic        mac_read_pack;
    logic [31:0] mac_read_data;

    assign test_enable = test_mode | scan_en;

    // The flow stitches the scan chains after synthesis.
    assign scan_out = 8'd0;

    // CONTROL
    ctrl_tmr u_ctrl (
        .clk             (core_clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .rst_sync_n      (rst_sync_n),
        .pc_hold         (pc_hold),
        .pc_redirect     (pc_redirect),
        .pc_target       (pc_target),
        .running         (running),
        .start           (start),
        .halt_valid      (halt_valid),
        .halt_cause      (halt_cause),
        .halt_pc         (halt_pc),
        .ded_valid       (ded_valid),
        .ded_addr        (ded_addr),
        .corr_valid      (corr_valid),
        .err_corrected   (err_corrected),
        .err_uncorrected (err_uncorrected),
        .restart_event   (restart_event),
        .csr_valid       (csr_valid),
        .csr_index       (csr_index),
        .csr_write       (csr_write),
        .csr_wdata       (csr_wdata),
        .csr_rdata       (csr_rdata),
        .apb_csr_valid   (apb_csr_valid),
        .apb_csr_index   (apb_csr_index),
        .apb_csr_write   (apb_csr_write),
        .apb_csr_wdata   (apb_csr_wdata),
        .apb_csr_rdata   (apb_csr_rdata),
        .apb_csr_err     (apb_csr_err),
        .agu_advance     (agu_advance),
        .agu_ahead       (agu_ahead),
        .x_port_now      (x_port_now),
        .y_port_now      (y_port_now),
        .port_pc         (port_pc),
        .port_x          (port_x),
        .port_y          (port_y),
        .port_mismatch   ((|ram_port_mismatch) | core_copy_mismatch),
        .clear_active    (clear_active),
        .clear_addr      (clear_addr),
        .clear_busy      (clear_busy),
        .scrub_enable    (scrub_enable),
        .scrub_advance   (scrub_advance),
        .scrub_ptr       (scrub_ptr),
        .err_addr_valid  (err_addr_valid),
        .err_addr        (err_addr),
        .ram_wr_valid    (ram_wr_valid),
        .ram_wr_addr     (ram_wr_addr),
        .fault_copy      (fault_copy),
        .fault_target    (fault_target),
        .fault_mask      (fault_mask),
        .fault_taken     (fault_taken)
    );

    assign corr_valid  = core_corr_valid | (|ram_corr_event);
    assign fault_taken = core_fault_taken | (|ram_fault_taken);

    // APB
    apb_bridge u_apb_bridge (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_rst_sync_n (rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .psel            (apb_psel),
        .penable         (apb_penable),
        .pwrite          (apb_pwrite),
        .paddr           (apb_paddr),
        .pwdata          (apb_pwdata),
        .prdata          (apb_prdata),
        .pready          (apb_pready),
        .pslverr         (apb_pslverr),
        .req_valid       (apb_req_valid),
        .req_addr        (apb_req_addr),
        .req_write       (apb_req_write),
        .req_wdata       (apb_req_wdata),
        .resp_valid      (apb_resp_valid),
        .resp_rdata      (apb_resp_rdata),
        .resp_err        (apb_resp_err)
    );

    apb_dispatch u_apb_dispatch (
        .clk            (core_clk),
        .rst_n          (rst_sync_n),
        .req_valid      (apb_req_valid),
        .req_addr       (apb_req_addr),
        .req_write      (apb_req_write),
        .req_wdata      (apb_req_wdata),
        .resp_valid     (apb_resp_valid),
        .resp_rdata     (apb_resp_rdata),
        .resp_err       (apb_resp_err),
        .ram_req_copies (apb_ram_req_copies),
        .ram_write      (apb_ram_write),
        .ram_addr       (apb_ram_addr),
        .ram_wdata      (apb_ram_wdata),
        .ram_wcheck     (apb_ram_wcheck),
        .ram_done       (apb_ram_done),
        .ram_rdata      (apb_ram_rdata),
        .ram_err        (apb_ram_err),
        .csr_valid      (apb_csr_valid),
        .csr_index      (apb_csr_index),
        .csr_write      (apb_csr_write),
        .csr_wdata      (apb_csr_wdata),
        .csr_rdata      (apb_csr_rdata),
        .csr_err        (apb_csr_err),
        .clear_busy     (clear_busy)
    );

    // CORE PIPELINE
    core #(
        .ACCUMULATORS (ACCUMULATORS)
    ) u_core (
        .clk             (core_clk),
        .rst_n           (rst_sync_n),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .test_enable     (test_enable),
        .running         (running),
        .start           (start),
        .pc_hold         (pc_hold),
        .pc_redirect     (pc_redirect),
        .pc_target       (pc_target),
        .halt_valid      (halt_valid),
        .halt_cause      (halt_cause),
        .halt_pc         (halt_pc),
        .scrub_ded_valid (scrub_ded_valid),
        .scrub_ded_addr  (scrub_ded_addr),
        .ded_valid       (ded_valid),
        .ded_addr        (ded_addr),
        .corr_valid      (core_corr_valid),
        .csr_valid       (csr_valid),
        .csr_index       (csr_index),
        .csr_write       (csr_write),
        .csr_wdata       (csr_wdata),
        .csr_rdata       (csr_rdata),
        .agu_advance     (agu_advance),
        .agu_ahead       (agu_ahead),
        .x_port_now      (x_port_now),
        .y_port_now      (y_port_now),
        .fault_copy      (fault_copy),
        .copy_mismatch   (core_copy_mismatch),
        .fault_arm       (fault_target == 3'd4),
        .fault_mask      (fault_mask),
        .fault_taken     (core_fault_taken),
        .fetch_req        (ram_req[PRAM]),
        .fetch_slot       (ram_slot[PRAM]),
        .fetch_room       (ram_room[PRAM]),
        .fetch_advance    (ram_advance[PRAM]),
        .fetch_flush      (ram_flush[PRAM]),
        .fetch_valid      (ram_valid[PRAM]),
        .fetch_rdata      (ram_rdata[PRAM]),
        .fetch_word_addr  (ram_word_addr[PRAM]),
        .fetch_dmac       (ram_tag[PRAM]),
        .fetch_drop       (ram_drop[PRAM]),
        .fetch_single     (ram_single[PRAM]),
        .fetch_single_next (ram_single_next[PRAM]),
        .fetch_double     (ram_double[PRAM]),
        .fetch_fixed      (ram_fixed[PRAM]),
        .fetch_fixed_addr (ram_fixed_addr[PRAM]),
        .fetch_fixed_dmac (ram_fixed_tag[PRAM]),
        .data_wdata       (data_wdata),
        .data_wcheck      (data_wcheck),
        .data_wmask       (data_wmask),
        .data_flush       (data_flush),
        .x_req            (ram_req[XRAM]),
        .x_write          (ram_write[XRAM]),
        .x_addr           (ram_addr[XRAM]),
        .x_own            (ram_own[XRAM]),
        .x_may_ask        (ram_may_ask[XRAM]),
        .x_may_write      (ram_may_write[XRAM]),
        .x_cancel         (ram_cancel[XRAM]),
        .x_slot           (ram_slot[XRAM]),
        .x_busy           (ram_busy[XRAM]),
        .x_advance        (ram_advance[XRAM]),
        .x_valid          (ram_valid[XRAM]),
        .x_rdata          (ram_rdata[XRAM]),
        .x_single         (ram_single[XRAM]),
        .x_double         (ram_double[XRAM]),
        .x_fixed          (ram_fixed[XRAM]),
        .x_fixed_addr     (ram_fixed_addr[XRAM]),
        .x_store_double   (ram_store_double[XRAM]),
        .x_store_addr     (ram_store_addr[XRAM]),
        .y_req            (ram_req[YRAM]),
        .y_write          (ram_write[YRAM]),
        .y_addr           (ram_addr[YRAM]),
        .y_own            (ram_own[YRAM]),
        .y_may_ask        (ram_may_ask[YRAM]),
        .y_may_write      (ram_may_write[YRAM]),
        .y_cancel         (ram_cancel[YRAM]),
        .y_slot           (ram_slot[YRAM]),
        .y_busy           (ram_busy[YRAM]),
        .y_advance        (ram_advance[YRAM]),
        .y_valid          (ram_valid[YRAM]),
        .y_rdata          (ram_rdata[YRAM]),
        .y_single         (ram_single[YRAM]),
        .y_double         (ram_double[YRAM]),
        .y_fixed          (ram_fixed[YRAM]),
        .y_fixed_addr     (ram_fixed_addr[YRAM]),
        .y_store_double   (ram_store_double[YRAM]),
        .y_store_addr     (ram_store_addr[YRAM]),
        .mac_issue       (mac_issue),
        .mac_issue_acc   (mac_issue_acc),
        .mac_issue_load  (mac_issue_load),
        .mac_issue_sub   (mac_issue_sub),
        .mac_redo_x      (mac_redo_x),
        .mac_redo_y      (mac_redo_y),
        .mac_cancel      (mac_cancel),
        .mac_busy        (mac_busy),
        .mac_acc         (mac_acc),
        .mac_clear       (mac_clear),
        .mac_clear_all   (mac_clear_all),
        .mac_combine     (mac_combine),
        .mac_read_mac    (mac_read_mac),
        .mac_read_pack   (mac_read_pack),
        .mac_read_data   (mac_read_data),
        .smp_in_data     (smp_in_data),
        .smp_in_valid    (smp_in_valid),
        .smp_in_ready    (smp_in_ready),
        .smp_out_data    (smp_out_data),
        .smp_out_valid   (smp_out_valid),
        .smp_out_ready   (smp_out_ready),
        .replay_pending  (replay_pending),
        .dmac_in_id_ex   (dmac_in_id_ex)
    );

    dual_mac #(
        .ACCUMULATORS (ACCUMULATORS)
    ) u_dual_mac (
        .clk          (core_clk),
        .rst_n        (rst_sync_n),
        .test_enable  (test_enable),
        .clear_all    (start),
        .issue        (mac_issue),
        .issue_acc    (mac_issue_acc),
        .issue_load   (mac_issue_load),
        .issue_sub    (mac_issue_sub),
        .x_word       (ram_rdata[XRAM]),
        .y_word       (ram_rdata[YRAM]),
        .redo_x       (mac_redo_x),
        .redo_y       (mac_redo_y),
        .redo_x_word  (ram_fixed[XRAM]),
        .redo_y_word  (ram_fixed[YRAM]),
        .cancel       (mac_cancel),
        .busy         (mac_busy),
        .ex_acc       (mac_acc),
        .ex_clear     (mac_clear),
        .ex_clear_all (mac_clear_all),
        .ex_combine   (mac_combine),
        .ex_read_mac  (mac_read_mac),
        .ex_read_pack (mac_read_pack),
        .ex_read_data (mac_read_data)
    );

    // MEMORIES
    // The program RAM is read-only to the core. Its port copies take the PC copies' next state.
    assign ram_addr[PRAM]   = 9'd0;
    assign ram_own[PRAM]    = 1'b1;
    assign ram_write[PRAM]  = 3'b000;
    assign ram_cancel[PRAM] = 1'b0;
    assign ram_may_ask[PRAM]   = 1'b0;
    assign ram_may_write[PRAM] = 1'b0;
    assign ram_wdata[PRAM]  = 32'd0;
    assign ram_wdata[XRAM]  = data_wdata;
    assign ram_wdata[YRAM]  = data_wdata;
    assign ram_wcheck[PRAM] = 7'd0;
    assign ram_wcheck[XRAM] = data_wcheck;
    assign ram_wcheck[YRAM] = data_wcheck;
    assign ram_wmask[PRAM]  = 4'b1111;
    assign ram_wmask[XRAM]  = data_wmask;
    assign ram_wmask[YRAM]  = data_wmask;
    assign ram_flush[XRAM]  = data_flush;
    assign ram_drop[XRAM]   = 1'b0;
    assign ram_drop[YRAM]   = 1'b0;
    assign ram_flush[YRAM]  = data_flush;

    for (genvar r = 0; r < 3; r++) begin : g_ram
        logic [8:0] own [3];

        assign ram_fault_arm[r] = fault_target == 3'(r + 1);

        for (genvar c = 0; c < 3; c++) begin : g_own
            assign own[c] = (r == PRAM) ? port_pc[c] : (r == XRAM) ? port_x[c] : port_y[c];
        end

        // The program RAM flags a dual-MAC encoding of its queued words, which keeps the decode
        // out of the forced-slot path. The core checks the accumulator index.
        ram_unit #(
            .TAG_MASK    (r == PRAM ? 32'hf9cf_ffff : 32'd0),
            .TAG_VALUE   (r == PRAM ? 32'h0000_000b : 32'd0),
            .HOLDS       (r == PRAM ? 4 : 3),
            .CORE_WRITES (r != PRAM)
        ) u_ram (
            .clk            (core_clk),
            .rst_n          (rst_sync_n),
            .scan_en        (scan_en),
            .fault_copy     (fault_copy),
            .core_req       (ram_req[r]),
            .core_write     (ram_write[r]),
            .core_addr      (ram_addr[r]),
            .core_own       (ram_own[r]),
            .own_addr       (own),
            .core_wdata     (ram_wdata[r]),
            .core_wcheck    (ram_wcheck[r]),
            .core_wmask     (ram_wmask[r]),
            .core_cancel    (ram_cancel[r]),
            .core_may_ask   (ram_may_ask[r]),
            .core_may_write (ram_may_write[r]),
            .core_slot      (ram_slot[r]),
            .core_busy      (ram_busy[r]),
            .core_room      (ram_room[r]),
            .advance        (ram_advance[r]),
            .flush          (ram_flush[r]),
            .drop           (ram_drop[r]),
            .core_valid     (ram_valid[r]),
            .core_rdata     (ram_rdata[r]),
            .core_word_addr (ram_word_addr[r]),
            .core_tag       (ram_tag[r]),
            .flag_single    (ram_single[r]),
            .flag_single_next (ram_single_next[r]),
            .flag_double    (ram_double[r]),
            .fixed_data     (ram_fixed[r]),
            .fixed_addr     (ram_fixed_addr[r]),
            .fixed_tag      (ram_fixed_tag[r]),
            .store_double   (ram_store_double[r]),
            .store_addr     (ram_store_addr[r]),
            .apb_req        ({apb_ram_req_copies[2][r], apb_ram_req_copies[1][r], apb_ram_req_copies[0][r]}),
            .apb_write      (apb_ram_write),
            .apb_addr       (apb_ram_addr),
            .apb_wdata      (apb_ram_wdata),
            .apb_wcheck     (apb_ram_wcheck),
            .apb_done       (apb_ram_done[r]),
            .apb_rdata      (apb_ram_rdata[r]),
            .apb_err        (apb_ram_err[r]),
            .scrub_req      (scrub_req[r]),
            .scrub_force    (scrub_force),
            .scrub_addr     (scrub_ptr),
            .scrub_done     (scrub_done[r]),
            .scrub_double   (scrub_double[r]),
            .clear_active   (clear_active),
            .clear_addr     (clear_addr),
            .fault_arm      (ram_fault_arm[r]),
            .fault_mask     (fault_mask),
            .fault_taken    (ram_fault_taken[r]),
            .corr_event     (ram_corr_event[r]),
            .wr_valid       (ram_wr_valid[r]),
            .wr_addr        (ram_wr_addr[r]),
            .port_mismatch  (ram_port_mismatch[r])
        );
    end

    scrubber u_scrubber (
        .clk            (core_clk),
        .rst_n          (rst_sync_n),
        .enable         (scrub_enable),
        .pointer        (scrub_ptr),
        .advance        (scrub_advance),
        .skip_valid     (err_addr_valid),
        .skip_addr      (err_addr),
        .replay_pending (replay_pending),
        .dmac_in_id_ex  (dmac_in_id_ex),
        .scrub_req      (scrub_req),
        .scrub_force    (scrub_force),
        .scrub_done     (scrub_done),
        .scrub_double   (scrub_double),
        .ded_valid      (scrub_ded_valid),
        .ded_addr       (scrub_ded_addr)
    );

    // PASSING BUS
    passing_bus u_passing_bus (
        .clk     (core_clk),
        .bus_in  ({pass_in_ctrl, pass_in_data}),
        .bus_out ({pass_out_ctrl, pass_out_data})
    );

endmodule
