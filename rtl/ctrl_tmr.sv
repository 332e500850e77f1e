// Voted control: three copies of the PC, core state, CSRs, clear counter and scrub pointer.
module ctrl_tmr (
    input  logic        clk,
    input  logic        core_rst_n,       // raw port
    input  logic        test_mode,
    output logic        rst_sync_n,       // vote of the three reset synchronizers, for the rest of the domain

    // PC
    input  logic        pc_hold,          // fetch stalled this cycle
    input  logic        pc_redirect,      // taken branch or jump in EX
    input  logic [8:0]  pc_target,

    // core state
    output logic        running,          // CTRL.RUN
    output logic        start,            // one-cycle pulse: flush, clear register file and accumulators, PC to 0
    input  logic        halt_valid,       // a halting instruction leaves EX
    input  logic [3:0]  halt_cause,
    input  logic [8:0]  halt_pc,
    input  logic        ded_valid,        // an uncorrectable error this cycle (core or scrubber)
    input  logic [10:0] ded_addr,         // {SOURCE, WORD}
    input  logic        corr_valid,       // a corrected error this cycle
    output logic        err_corrected,    // port, registered
    output logic        err_uncorrected,  // port, registered
    output logic        restart_event,    // port, registered

    // core CSR access at the edge that ends EX
    input  logic        csr_valid,
    input  logic [4:0]  csr_index,
    input  logic        csr_write,
    input  logic [31:0] csr_wdata,        // whole new value
    output logic [31:0] csr_rdata,        // combinational, for csr_index

    // APB CSR access
    input  logic        apb_csr_valid,
    input  logic [4:0]  apb_csr_index,
    input  logic        apb_csr_write,
    input  logic [31:0] apb_csr_wdata,
    output logic [31:0] apb_csr_rdata,    // combinational, for apb_csr_index
    output logic        apb_csr_err,      // combinational: CLEAR while RUN

    // AGUs
    input  logic        agu_advance,      // a dual MAC leaves EX
    input  logic        agu_ahead,        // a dual MAC is in EX
    input  logic        x_port_now,       // the X port takes the pointer itself
    input  logic        y_port_now,

    // core addresses of the RAM port copies, one per copy
    output logic [8:0]  port_pc [3],
    output logic [8:0]  port_x [3],
    output logic [8:0]  port_y [3],
    input  logic        port_mismatch,    // the copies of a RAM port disagree

    // clear command
    output logic        clear_active,
    output logic [8:0]  clear_addr,
    output logic        clear_busy,

    // scrubber
    output logic        scrub_enable,
    input  logic        scrub_advance,
    output logic [8:0]  scrub_ptr,
    output logic        err_addr_valid,
    output logic [10:0] err_addr,

    // RAM writes, for ERR_ADDR.VALID
    input  logic [2:0]  ram_wr_valid,
    input  logic [8:0]  ram_wr_addr [3],

    // fault injection
    output logic [1:0]  fault_copy,
    output logic [2:0]  fault_target,
    output logic [38:0] fault_mask,       // {CHECK_MASK, FAULT_MASK}
    input  logic        fault_taken
);

    // CSR WRITE DECODE
    // The decode reads shared inputs only, so one instance serves all three copies.
    localparam logic [17:0] APB_WRITABLE  = 18'b00_1111_1111_1110_1111;
    localparam logic [17:0] CORE_WRITABLE = 18'b00_1111_1111_1100_1100;

    // bits that a write can change
    function automatic logic [31:0] writable_bits(input int index);
        case (index)
            0:       return 32'h0000_0007;         // CTRL
            1:       return 32'h0000_0700;         // STATUS, write one to clear
            2:       return 32'h0000_ffff;
            3:       return 32'h0000_ffff;
            5:       return 32'hffff_ffff;
            6:       return 32'h007f_001f;         // FAULT
            7:       return 32'hffff_ffff;
            8:       return 32'h0000_01ff;
            9:       return 32'h0000_03ff;
            10:      return 32'h0000_01ff;
            11:      return 32'h0000_03ff;
            12:      return 32'h0000_01ff;
            13:      return 32'h0000_03ff;
            14:      return 32'h0000_01ff;
            15:      return 32'h0000_03ff;
            default: return 32'h0000_0000;
        endcase
    endfunction

    logic [17:0] apb_hit;
    logic [17:0] core_hit;
    logic [17:0] write_enable;
    logic [31:0] write_data [18];

    always_comb begin
        for (int i = 0; i < 18; i++) begin
            apb_hit[i]      = apb_csr_valid & apb_csr_write & (apb_csr_index == 5'(i)) & APB_WRITABLE[i];
            core_hit[i]     = csr_valid & csr_write & (csr_index == 5'(i)) & CORE_WRITABLE[i];
            write_enable[i] = apb_hit[i] | core_hit[i];
            write_data[i]   = (apb_hit[i] ? apb_csr_wdata : csr_wdata) & writable_bits(i);
        end
    end

    // COPIES
    logic [242:0] state_a;
    logic [242:0] state_b;
    logic [242:0] state_c;
    logic         rst_n_a;
    logic         rst_n_b;
    logic         rst_n_c;
    logic         restart;
    logic         mismatch;
    logic         count_event;
    logic [8:0]   x_ptr;
    logic [8:0]   y_ptr;
    logic [3:0]   status_cause;
    logic         err_uncorr;
    logic         tmr_mismatch;
    logic         restarted;
    logic [15:0]  err_ccount;
    logic [15:0]  err_ucount;
    logic [31:0]  cycle;
    logic [9:0]   x_step;
    logic [8:0]   x_base;
    logic [9:0]   x_len;
    logic [9:0]   y_step;
    logic [8:0]   y_base;
    logic [9:0]   y_len;
    logic [8:0]   epc;

    // verilator lint_off PINCONNECTEMPTY
    ctrl_copy u_copy_a (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .copy_id         (2'd1),
        .rst_n_out       (rst_n_a),
        .own_state       (state_a),
        .peer_state_0    (state_b),
        .peer_state_1    (state_c),
        .pc_hold         (pc_hold),
        .pc_redirect     (pc_redirect),
        .pc_target       (pc_target),
        .halt_valid      (halt_valid),
        .halt_cause      (halt_cause),
        .halt_pc         (halt_pc),
        .ded_valid       (ded_valid),
        .ded_addr        (ded_addr),
        .count_event     (count_event),
        .mismatch        (mismatch),
        .agu_advance     (agu_advance),
        .agu_ahead       (agu_ahead),
        .x_port_now      (x_port_now),
        .y_port_now      (y_port_now),
        .scrub_advance   (scrub_advance),
        .ram_wr_valid    (ram_wr_valid),
        .ram_wr_addr     (ram_wr_addr),
        .fault_taken     (fault_taken),
        .write_enable    (write_enable),
        .write_data      (write_data),
        .pc              (),
        .running         (running),
        .start           (start),
        .restart         (restart),
        .scrub_enable    (scrub_enable),
        .clear_busy      (clear_busy),
        .clear_addr      (clear_addr),
        .status_cause    (status_cause),
        .err_uncorr      (err_uncorr),
        .tmr_mismatch    (tmr_mismatch),
        .restarted       (restarted),
        .err_ccount      (err_ccount),
        .err_ucount      (err_ucount),
        .err_addr_valid  (err_addr_valid),
        .err_addr        (err_addr),
        .cycle           (cycle),
        .fault_copy      (fault_copy),
        .fault_target    (fault_target),
        .fault_mask      (fault_mask),
        .x_ptr           (x_ptr),
        .x_step          (x_step),
        .x_base          (x_base),
        .x_len           (x_len),
        .y_ptr           (y_ptr),
        .y_step          (y_step),
        .y_base          (y_base),
        .y_len           (y_len),
        .scrub_ptr       (scrub_ptr),
        .epc             (epc),
        .port_pc         (port_pc[0]),
        .port_x          (port_x[0]),
        .port_y          (port_y[0])
    );

    // Copies B and C vote for themselves only, so their voted view stays open.
    ctrl_copy u_copy_b (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .copy_id         (2'd2),
        .rst_n_out       (rst_n_b),
        .own_state       (state_b),
        .peer_state_0    (state_a),
        .peer_state_1    (state_c),
        .pc_hold         (pc_hold),
        .pc_redirect     (pc_redirect),
        .pc_target       (pc_target),
        .halt_valid      (halt_valid),
        .halt_cause      (halt_cause),
        .halt_pc         (halt_pc),
        .ded_valid       (ded_valid),
        .ded_addr        (ded_addr),
        .count_event     (count_event),
        .mismatch        (mismatch),
        .agu_advance     (agu_advance),
        .agu_ahead       (agu_ahead),
        .x_port_now      (x_port_now),
        .y_port_now      (y_port_now),
        .scrub_advance   (scrub_advance),
        .ram_wr_valid    (ram_wr_valid),
        .ram_wr_addr     (ram_wr_addr),
        .fault_taken     (fault_taken),
        .write_enable    (write_enable),
        .write_data      (write_data),
        .pc              (),
        .running         (),
        .start           (),
        .restart         (),
        .scrub_enable    (),
        .clear_busy      (),
        .clear_addr      (),
        .status_cause    (),
        .err_uncorr      (),
        .tmr_mismatch    (),
        .restarted       (),
        .err_ccount      (),
        .err_ucount      (),
        .err_addr_valid  (),
        .err_addr        (),
        .cycle           (),
        .fault_copy      (),
        .fault_target    (),
        .fault_mask      (),
        .x_ptr           (),
        .x_step          (),
        .x_base          (),
        .x_len           (),
        .y_ptr           (),
        .y_step          (),
        .y_base          (),
        .y_len           (),
        .scrub_ptr       (),
        .epc             (),
        .port_pc         (port_pc[1]),
        .port_x          (port_x[1]),
        .port_y          (port_y[1])
    );

    ctrl_copy u_copy_c (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .copy_id         (2'd3),
        .rst_n_out       (rst_n_c),
        .own_state       (state_c),
        .peer_state_0    (state_a),
        .peer_state_1    (state_b),
        .pc_hold         (pc_hold),
        .pc_redirect     (pc_redirect),
        .pc_target       (pc_target),
        .halt_valid      (halt_valid),
        .halt_cause      (halt_cause),
        .halt_pc         (halt_pc),
        .ded_valid       (ded_valid),
        .ded_addr        (ded_addr),
        .count_event     (count_event),
        .mismatch        (mismatch),
        .agu_advance     (agu_advance),
        .agu_ahead       (agu_ahead),
        .x_port_now      (x_port_now),
        .y_port_now      (y_port_now),
        .scrub_advance   (scrub_advance),
        .ram_wr_valid    (ram_wr_valid),
        .ram_wr_addr     (ram_wr_addr),
        .fault_taken     (fault_taken),
        .write_enable    (write_enable),
        .write_data      (write_data),
        .pc              (),
        .running         (),
        .start           (),
        .restart         (),
        .scrub_enable    (),
        .clear_busy      (),
        .clear_addr      (),
        .status_cause    (),
        .err_uncorr      (),
        .tmr_mismatch    (),
        .restarted       (),
        .err_ccount      (),
        .err_ucount      (),
        .err_addr_valid  (),
        .err_addr        (),
        .cycle           (),
        .fault_copy      (),
        .fault_target    (),
        .fault_mask      (),
        .x_ptr           (),
        .x_step          (),
        .x_base          (),
        .x_len           (),
        .y_ptr           (),
        .y_step          (),
        .y_base          (),
        .y_len           (),
        .scrub_ptr       (),
        .epc             (),
        .port_pc         (port_pc[2]),
        .port_x          (port_x[2]),
        .port_y          (port_y[2])
    );
    // verilator lint_on PINCONNECTEMPTY

    // CSR VIEW
    logic [31:0] csr_view [18];

    assign csr_view[0]  = {29'd0, clear_busy, scrub_enable, running};
    assign csr_view[1]  = {20'd0, clear_busy, restarted, tmr_mismatch, err_uncorr, 3'd0, running, status_cause};
    assign csr_view[2]  = {16'd0, err_ccount};
    assign csr_view[3]  = {16'd0, err_ucount};
    assign csr_view[4]  = {15'd0, err_addr_valid, 5'd0, err_addr};
    assign csr_view[5]  = cycle;
    assign csr_view[6]  = {9'd0, fault_mask[38:32], 11'd0, fault_target, fault_copy};
    assign csr_view[7]  = fault_mask[31:0];
    assign csr_view[8]  = {23'd0, x_ptr};
    assign csr_view[9]  = {22'd0, x_step};
    assign csr_view[10] = {23'd0, x_base};
    assign csr_view[11] = {22'd0, x_len};
    assign csr_view[12] = {23'd0, y_ptr};
    assign csr_view[13] = {22'd0, y_step};
    assign csr_view[14] = {23'd0, y_base};
    assign csr_view[15] = {22'd0, y_len};
    assign csr_view[16] = {23'd0, scrub_ptr};
    assign csr_view[17] = {23'd0, epc};

    // VOTED RESET
    assign rst_sync_n = (rst_n_a & rst_n_b) | (rst_n_a & rst_n_c) | (rst_n_b & rst_n_c);

    // COPY COMPARISON
    // Compare only from the third cycle after release, because the three synchronizers may release a
    // cycle apart. The comparison is registered like the port copies' own, which arrives a cycle late.
    logic [2:0] settle;
    logic       state_differ;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            settle <= 3'b000;
        end else begin
            settle <= {settle[1:0], 1'b1};
        end
        state_differ <= |((state_a ^ state_b) | (state_a ^ state_c));
    end

    assign mismatch    = settle[2] & (state_differ | port_mismatch);
    assign count_event = corr_valid | mismatch;

    // CSR READS
    assign csr_rdata     = (csr_index < 5'd18) ? csr_view[csr_index] : 32'd0;
    assign apb_csr_rdata = (apb_csr_index < 5'd18) ? csr_view[apb_csr_index] : 32'd0;
    assign apb_csr_err   = apb_csr_valid & apb_csr_write & (apb_csr_index == 5'd0) & apb_csr_wdata[2] & running;

    assign clear_active = clear_busy;

    // ERROR AND RESTART PORTS
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            err_corrected   <= 1'b0;
            err_uncorrected <= 1'b0;
            restart_event   <= 1'b0;
        end else begin
            err_corrected   <= count_event;
            err_uncorrected <= err_uncorr;
            restart_event   <= restart;
        end
    end

endmodule
