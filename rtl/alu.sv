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

    logic        subtract;
    logic [32:0] sum;
    logic [31:0] shift_right;
    logic        overflow;

    // One adder serves ADD, SUB and both compares
    assign subtract = op[3] | (op[2:1] == 2'b01);
    assign sum      = {1'b0, a} + {1'b0, subtract ? ~b : b} + {32'd0, subtract};

    assign equal         = a == b;
    assign less_unsigned = ~sum[32];
    assign overflow      = (a[31] ^ b[31]) & (a[31] ^ sum[31]);
    assign less          = sum[31] ^ overflow;

    assign shift_right = 32'($signed({op[3] & a[31], a}) >>> b[4:0]);

    always_comb begin
        case (op[2:0])
            3'b000:  result = sum[31:0];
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
