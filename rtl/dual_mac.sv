// Two 16 x 16 signed MACs with ACCUMULATORS 40-bit accumulators each, and their read-out.
module dual_mac #(
    parameter int ACCUMULATORS = 2
) (
    input  logic        clk,
    input  logic        rst_n,            // voted core reset, synchronous
    input  logic        test_enable,      // clock-gate test enable
    input  logic        clear_all,        // start or restart: every accumulator to 0

    // a dual MAC leaves M2 at this edge with its corrected words
    input  logic        issue,
    input  logic [1:0]  issue_acc,
    input  logic        issue_load,       // L: start from 0
    input  logic        issue_sub,        // S: subtract
    input  logic [31:0] x_word,
    input  logic [31:0] y_word,

    // flags of the last issue's words, a cycle after it
    input  logic        redo_x,           // multiply again with the corrected X word
    input  logic        redo_y,
    input  logic [31:0] redo_x_word,
    input  logic [31:0] redo_y_word,
    input  logic        cancel,           // uncorrectable word: drop the product
    output logic        busy,             // a dual MAC is in MUL or ACC

    // operations executed at the edge that ends EX
    input  logic [1:0]  ex_acc,
    input  logic        ex_clear,         // ACLR
    input  logic        ex_clear_all,     // ACLR with A = 1
    input  logic        ex_combine,       // ACOMB
    input  logic        ex_read_mac,      // ARD M
    input  logic        ex_read_pack,     // ARD P
    output logic [31:0] ex_read_data      // ARD result, combinational in EX
);

    localparam logic signed [39:0] ACC_MAX = {1'b0, {39{1'b1}}};
    localparam logic signed [39:0] ACC_MIN = {1'b1, {39{1'b0}}};

    // MUL stage
    logic                mul_valid;
    logic                mul_clk;
    logic [31:0]         mul_x;
    logic [31:0]         mul_y;
    logic [1:0]          mul_acc;
    logic                mul_load;
    logic                mul_sub;
    logic signed [15:0]  factor_x [2];
    logic signed [15:0]  factor_y [2];

    // ACC stage
    logic                acc_valid;
    logic                acc_clk;
    logic signed [31:0]  product [2];
    logic                acc_sub;
    logic [ACCUMULATORS-1:0] acc_target;  // accumulator written
    logic [ACCUMULATORS-1:0] acc_select;  // accumulator added to, none for L

    // accumulators, [mac][index]
    logic signed [39:0]  accumulator [2][ACCUMULATORS];
    logic                accumulator_clk [2][ACCUMULATORS];
    logic                accumulator_write [2][ACCUMULATORS];
    logic                accumulator_clear [ACCUMULATORS];
    logic signed [39:0]  base [2];
    logic signed [39:0]  addend [2];
    logic signed [40:0]  sum [2];
    logic signed [39:0]  saturated [2];
    logic signed [39:0]  ex_selected [2];  // accumulator ex_acc of each MAC
    logic signed [40:0]  combine_sum;
    logic signed [39:0]  combined;
    logic [15:0]         read_out [2];

    assign busy = mul_valid | acc_valid;

    // STAGE VALID BITS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mul_valid <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            mul_valid <= (issue | redo_x | redo_y) & ~clear_all;
            acc_valid <= mul_valid & ~redo_x & ~redo_y & ~cancel & ~clear_all;
        end
    end

    // OPERAND REGISTERS
    clock_gate u_mul_gate (
        .clk         (clk),
        .enable      (issue | redo_x | redo_y),
        .test_enable (test_enable),
        .gclk        (mul_clk)
    );

    // A redo keeps the operation and reloads the flagged operand.
    always_ff @(posedge mul_clk) begin
        if (issue) begin
            mul_x    <= x_word;
            mul_y    <= y_word;
            mul_acc  <= issue_acc;
            mul_load <= issue_load;
            mul_sub  <= issue_sub;
        end else begin
            if (redo_x) begin
                mul_x <= redo_x_word;
            end
            if (redo_y) begin
                mul_y <= redo_y_word;
            end
        end
    end

    // PRODUCT REGISTERS
    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (mul_valid),
        .test_enable (test_enable),
        .gclk        (acc_clk)
    );

    assign factor_x[0] = mul_x[15:0];
    assign factor_x[1] = mul_x[31:16];
    assign factor_y[0] = mul_y[15:0];
    assign factor_y[1] = mul_y[31:16];

    always_ff @(posedge acc_clk) begin
        product[0] <= factor_x[0] * factor_y[0];
        product[1] <= factor_x[1] * factor_y[1];
        acc_sub    <= mul_sub;
        for (int a = 0; a < ACCUMULATORS; a++) begin
            acc_target[a] <= (mul_acc == 2'(a));
            acc_select[a] <= (mul_acc == 2'(a)) & ~mul_load;
        end
    end

    // ACCUMULATE
    // The select is a registered one-hot, so only an AND-OR lies between the accumulators
    // and the adder.
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            base[m] = '0;
            for (int a = 0; a < ACCUMULATORS; a++) begin
                base[m] = base[m] | (accumulator[m][a] & {40{acc_select[a]}});
            end
            addend[m] = acc_sub ? ~40'(product[m]) : 40'(product[m]);
            sum[m]    = 41'(base[m]) + 41'(addend[m]) + 41'(acc_sub);
        end
    end

    // EX select for ACOMB and ARD
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            ex_selected[m] = '0;
            for (int a = 0; a < ACCUMULATORS; a++) begin
                if (ex_acc == 2'(a)) begin
                    ex_selected[m] = accumulator[m][a];
                end
            end
        end
    end

    // ACOMB has its own adder to keep the operand mux out of the accumulate loop
    assign combine_sum = 41'(ex_selected[0]) + 41'(ex_selected[1]);

    // Saturation
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            if (sum[m][40] == sum[m][39]) begin
                saturated[m] = sum[m][39:0];
            end else if (sum[m][40]) begin
                saturated[m] = ACC_MIN;
            end else begin
                saturated[m] = ACC_MAX;
            end
        end
        if (combine_sum[40] == combine_sum[39]) begin
            combined = combine_sum[39:0];
        end else if (combine_sum[40]) begin
            combined = ACC_MIN;
        end else begin
            combined = ACC_MAX;
        end
    end

    // Write enables
    always_comb begin
        for (int a = 0; a < ACCUMULATORS; a++) begin
            accumulator_clear[a]    = ~rst_n | clear_all | ex_clear_all | (ex_clear & (ex_acc == 2'(a)));
            accumulator_write[0][a] = accumulator_clear[a]
                                    | (acc_valid & acc_target[a])
                                    | (ex_combine & (ex_acc == 2'(a)));
            accumulator_write[1][a] = accumulator_clear[a]
                                    | (acc_valid & acc_target[a]);
        end
    end

    // ACCUMULATOR REGISTERS
    for (genvar m = 0; m < 2; m++) begin : g_mac
        for (genvar a = 0; a < ACCUMULATORS; a++) begin : g_acc
            clock_gate u_gate (
                .clk         (clk),
                .enable      (accumulator_write[m][a]),
                .test_enable (test_enable),
                .gclk        (accumulator_clk[m][a])
            );

            logic signed [39:0] value;

            always_ff @(posedge accumulator_clk[m][a]) begin
                if (accumulator_clear[a]) begin
                    value <= '0;
                end else if (m == 0 && ex_combine) begin
                    value <= combined;
                end else begin
                    value <= saturated[m];
                end
            end

            assign accumulator[m][a] = value;
        end
    end

    // READ-OUT
    // Divide by 2^15, round half to even, saturate to 16 bits.
    for (genvar m = 0; m < 2; m++) begin : g_read
        logic signed [24:0] quotient;
        logic               round_up;
        logic signed [25:0] rounded;

        assign quotient = ex_selected[m][39:15];
        assign round_up = ex_selected[m][14] & ((|ex_selected[m][13:0]) | ex_selected[m][15]);
        assign rounded  = 26'(quotient) + 26'(round_up);

        always_comb begin
            if (rounded > 26'sd32767) begin
                read_out[m] = 16'h7FFF;
            end else if (rounded < -26'sd32768) begin
                read_out[m] = 16'h8000;
            end else begin
                read_out[m] = rounded[15:0];
            end
        end
    end

    always_comb begin
        if (ex_read_pack) begin
            ex_read_data = {read_out[1], read_out[0]};
        end else if (ex_read_mac) begin
            ex_read_data = {{16{read_out[1][15]}}, read_out[1]};
        end else begin
            ex_read_data = {{16{read_out[0][15]}}, read_out[0]};
        end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!((ex_clear || ex_clear_all || ex_combine) && busy));
        end
    end

endmodule
