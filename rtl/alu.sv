// RV32I arithmetic, logic, shift and compare, with the branch comparisons.
module alu (
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [3:0]  op,               // {funct7[5], funct3}
    output logic [31:0] result,
    output logic        equal,
    output logic        less,
    output logic        less_unsigned
);

    logic [31:0] sum;
    logic [31:0] shift_right;
    logic        low_less;                // bits 30:0 of a below those of b
    logic        same_sign;

    // The adder serves ADD and SUB only
    assign sum = a + (op[3] ? ~b : b) + {31'd0, op[3]};

    // COMPARE
    // A tree of bit-group compares, so the branch decision does not wait for a carry chain.
    function automatic logic below(input logic [30:0] x, input logic [30:0] y);
        logic [31:0] lower;
        logic [31:0] higher;
        lower  = {1'b0, ~x & y};
        higher = {1'b0, x & ~y};
        for (int span = 1; span < 32; span = span * 2) begin
            for (int i = 0; i + span < 32; i = i + 2 * span) begin
                lower[i]  = lower[i + span] | (~higher[i + span] & lower[i]);
                higher[i] = higher[i + span] | (~lower[i + span] & higher[i]);
            end
        end
        return lower[0];
    endfunction

    assign equal         = a == b;
    assign low_less      = below(a[30:0], b[30:0]);
    assign same_sign     = a[31] == b[31];
    assign less_unsigned = (~a[31] & b[31]) | (same_sign & low_less);
    assign less          = (a[31] & ~b[31]) | (same_sign & low_less);

    assign shift_right = 32'($signed({op[3] & a[31], a}) >>> b[4:0]);

    always_comb begin
        case (op[2:0])
            3'b000:  result = sum;
            3'b001:  result = a << b[4:0];
            3'b010:  result = {31'd0, less};
            3'b011:  result = {31'd0, less_unsigned};
            3'b100:  result = a ^ b;
            3'b101:  result = shift_right;
            3'b110:  result = a | b;
            default: result = a & b;
        endcase
    end

endmodule
