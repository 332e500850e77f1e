// Post-increment of one AGU pointer with circular wrap.
module agu_step (
    input  logic [8:0] pointer,
    input  logic [9:0] step,       // signed
    input  logic [8:0] base,
    input  logic [9:0] length,     // 0 = linear
    output logic [8:0] next_pointer
);

    // 11 signed bits hold the sum and its offset from BASE exactly, and the result is taken modulo 512
    logic signed [10:0] sum;
    logic signed [10:0] offset;
    logic               wrap_down;
    logic               wrap_up;

    assign sum       = {2'b00, pointer} + {step[9], step};
    assign offset    = sum - {2'b00, base};
    assign wrap_down = (length != 10'd0) & ~offset[10] & (offset[9:0] >= length);
    assign wrap_up   = (length != 10'd0) & offset[10];

    always_comb begin
        if (wrap_down) begin
            next_pointer = sum[8:0] - length[8:0];
        end else if (wrap_up) begin
            next_pointer = sum[8:0] + length[8:0];
        end else begin
            next_pointer = sum[8:0];
        end
    end

endmodule
