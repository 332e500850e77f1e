// Post-increment of one AGU pointer with circular wrap.
module agu_step (
    input  logic [8:0] pointer,
    input  logic [9:0] step,       // signed
    input  logic [8:0] base,
    input  logic [9:0] length,     // 0 = linear
    output logic [8:0] next_pointer
);

    // The pointer feeds back through the voter every cycle, and a chain of adders (sum, offset from BASE, compare
    // with LENGTH) missed the period. Each wrap test and each candidate pointer is therefore one carry-save sum of
    // the inputs, reduced to a single carry-propagate adder, and all five are formed side by side.
    // Subtraction adds the inverted operand, and the two carries in go into the free bit 0 of the carry words.
    logic [11:0] pointer_wide;
    logic [11:0] step_wide;
    logic [11:0] base_inverted;
    logic [11:0] length_inverted;

    assign pointer_wide    = {3'b000, pointer};
    assign step_wide       = {{2{step[9]}}, step};
    assign base_inverted   = ~{3'b000, base};
    assign length_inverted = ~{2'b00, length};

    // OFFSET = pointer + step - base
    logic [11:0] offset_sum;
    logic [11:0] offset_carry;
    logic [11:0] offset;

    assign offset_sum   = pointer_wide ^ step_wide ^ base_inverted;
    assign offset_carry = {(pointer_wide[10:0] & step_wide[10:0]) | (pointer_wide[10:0] & base_inverted[10:0])
                           | (step_wide[10:0] & base_inverted[10:0]), 1'b1};
    assign offset       = offset_sum + offset_carry;

    // BEYOND = offset - length
    logic [11:0] beyond_sum;
    logic [11:0] beyond_carry;
    logic [11:0] beyond;

    assign beyond_sum   = offset_sum ^ offset_carry ^ length_inverted;
    assign beyond_carry = {(offset_sum[10:0] & offset_carry[10:0]) | (offset_sum[10:0] & length_inverted[10:0])
                           | (offset_carry[10:0] & length_inverted[10:0]), 1'b1};
    assign beyond       = beyond_sum + beyond_carry;

    // CANDIDATE POINTERS, modulo 512
    logic [8:0] stepped;
    logic [8:0] down_sum;
    logic [8:0] down_carry;
    logic [8:0] wrapped_down;
    logic [8:0] up_sum;
    logic [8:0] up_carry;
    logic [8:0] wrapped_up;

    assign stepped      = pointer + step[8:0];
    assign down_sum     = pointer ^ step[8:0] ^ ~length[8:0];
    assign down_carry   = {(pointer[7:0] & step[7:0]) | (pointer[7:0] & ~length[7:0]) | (step[7:0] & ~length[7:0]), 1'b1};
    assign wrapped_down = down_sum + down_carry;
    assign up_sum       = pointer ^ step[8:0] ^ length[8:0];
    assign up_carry     = {(pointer[7:0] & step[7:0]) | (pointer[7:0] & length[7:0]) | (step[7:0] & length[7:0]), 1'b0};
    assign wrapped_up   = up_sum + up_carry;

    // SELECT
    logic circular;

    assign circular = length != 10'd0;

    always_comb begin
        if (circular && !beyond[11]) begin
            next_pointer = wrapped_down;
        end else if (circular && offset[11]) begin
            next_pointer = wrapped_up;
        end else begin
            next_pointer = stepped;
        end
    end

endmodule
