// Sample input and output registers behind STREAM_IN, STREAM_OUT and STREAM_STATUS.
module stream_port (
    input  logic        clk,
    input  logic        rst_n,            // voted core reset, asserted asynchronously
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

    logic in_empty;
    logic in_take;
    logic in_clk;

    // The handshake outputs fall with the reset itself, before any clock edge.
    assign smp_in_ready  = in_empty & rst_n;
    assign smp_out_valid = out_full & rst_n;

    // INPUT REGISTER
    assign in_take = smp_in_valid & smp_in_ready;
    assign in_full = ~in_empty;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_empty <= 1'b1;
        end else if (in_take) begin
            in_empty <= 1'b0;
        end else if (pop) begin
            in_empty <= 1'b1;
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
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_full <= 1'b0;
        end else if (push) begin
            out_full <= 1'b1;
        end else if (smp_out_valid && smp_out_ready) begin
            out_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            smp_out_data <= push_data;
        end
    end

endmodule
