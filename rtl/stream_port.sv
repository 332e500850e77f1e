// Sample input and output registers behind STREAM_IN, STREAM_OUT and STREAM_STATUS.
module stream_port (
    input  logic        clk,
    input  logic        rst_n,            // voted core reset, synchronous use
    input  logic        core_rst_n,       // raw port
    input  logic        test_mode,
    input  logic        test_enable,

    input  logic [31:0] smp_in_data,
    input  logic        smp_in_valid,
    output logic        smp_in_ready,
    output logic [31:0] smp_out_data,
    output logic        smp_out_valid,
    input  logic        smp_out_ready,

    input  logic        pop,              // a load from STREAM_IN leaves EX
    input  logic        push,             // a store to STREAM_OUT leaves EX
    input  logic [31:0] push_data,
    output logic [31:0] in_word,
    output logic        in_full,
    output logic        out_full
);

    logic port_rst_n;
    logic in_empty;
    logic in_empty_next;
    logic in_take;
    logic in_clk;
    logic out_full_next;
    logic out_take;

    // HANDSHAKE RESET
    // The port's own synchronizer clears ready and valid as soon as core_rst_n falls, and sits next to
    // them, so the voted reset and its fanout tree stay off the output paths.
    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (port_rst_n)
    );

    // INPUT REGISTER
    assign in_take = smp_in_valid & smp_in_ready;
    assign in_full = ~in_empty;

    always_comb begin
        if (!rst_n) begin
            in_empty_next = 1'b1;
        end else if (in_take) begin
            in_empty_next = 1'b0;
        end else if (pop) begin
            in_empty_next = 1'b1;
        end else begin
            in_empty_next = in_empty;
        end
    end

    always_ff @(posedge clk) begin
        in_empty <= in_empty_next;
    end

    // Ready is a copy of in_empty that also waits for the voted reset, so it rises one cycle after the release.
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            smp_in_ready <= 1'b0;
        end else begin
            smp_in_ready <= in_empty_next & rst_n;
        end
    end

    clock_gate u_in_gate (
        .clk         (clk),
        .enable      (in_take),
        .test_enable (test_enable),
        .gclk        (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_word <= smp_in_data;
    end

    // OUTPUT REGISTER
    assign out_take = smp_out_valid & smp_out_ready;

    always_comb begin
        if (!rst_n) begin
            out_full_next = 1'b0;
        end else if (push) begin
            out_full_next = 1'b1;
        end else if (out_take) begin
            out_full_next = 1'b0;
        end else begin
            out_full_next = out_full;
        end
    end

    always_ff @(posedge clk) begin
        out_full <= out_full_next;
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            smp_out_valid <= 1'b0;
        end else begin
            smp_out_valid <= out_full_next;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            smp_out_data <= push_data;
        end
    end

endmodule
