// Address, address map, alignment check and store lanes of a load or store in EX.
module load_store (
    input  logic [31:0] base_register,    // rs1 as read in ID
    input  logic [3:0]  base_select,      // {WB, M2, M1, register}, registered one-hot
    input  logic [31:0] m1_result,
    input  logic [31:0] m2_result,
    input  logic [31:0] wb_result,
    input  logic [31:0] offset,           // immediate
    input  logic        is_load,
    input  logic        is_store,
    input  logic [2:0]  funct3,
    input  logic [31:0] store_value,
    output logic [10:0] address,          // bits 10:0 of base + offset, also the JALR target
    output logic        in_program,       // base + offset is below 0x800
    output logic        x_access,
    output logic        y_access,
    output logic        stream_in_read,
    output logic        stream_out_write,
    output logic        status_read,
    output logic        misaligned,
    output logic        unmapped,
    output logic [8:0]  word_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_mask
);

    localparam logic [31:0] STREAM_IN     = 32'h0000_3800;
    localparam logic [31:0] STREAM_OUT    = 32'h0000_3804;
    localparam logic [31:0] STREAM_STATUS = 32'h0000_3808;

    // bits 31:11 of the address
    localparam logic [20:0] PROGRAM_PAGE = 21'd0;
    localparam logic [20:0] X_PAGE       = 21'd2;
    localparam logic [20:0] Y_PAGE       = 21'd4;

    logic [31:0] base;
    logic [11:0] low_sum;
    logic access;
    logic word_size;
    logic in_x;
    logic in_y;
    logic at_stream_in;
    logic at_stream_out;
    logic at_stream_status;

    // Equality of a sum to a constant without the carry chain. Each bit must receive the carry
    // that the bit below it generates for that constant.
    function automatic logic sum_equals(input logic [31:0] a, input logic [31:0] b, input logic [31:0] k);
        logic [31:0] needed;
        logic [30:0] generated;
        needed    = a ^ b ^ k;
        generated = (a[30:0] & b[30:0]) | ((a[30:0] ^ b[30:0]) & ~k[30:0]);
        return needed == {generated, 1'b0};
    endfunction

    // The same for bits 31:11 with the carry from bits 10:0, which enters only the last term.
    function automatic logic page_equals(input logic [20:0] a, input logic [20:0] b, input logic carry,
                                         input logic [20:0] k);
        logic [20:0] needed;
        logic [19:0] generated;
        needed    = a ^ b ^ k;
        generated = (a[19:0] & b[19:0]) | ((a[19:0] ^ b[19:0]) & ~k[19:0]);
        return (needed[20:1] == generated) & (needed[0] == carry);
    endfunction

    assign access    = is_load | is_store;
    assign word_size = funct3 == 3'b010;

    // ALIGNMENT
    always_comb begin
        case (funct3[1:0])
            2'b00:   misaligned = 1'b0;
            2'b01:   misaligned = address[0];
            default: misaligned = address[1:0] != 2'b00;
        endcase
        misaligned = misaligned & access;
    end

    // The base has its own bypass multiplexer, which keeps the load of the ALU operand off the
    // request path.
    assign base = ({32{base_select[0]}} & base_register)
                | ({32{base_select[1]}} & m1_result)
                | ({32{base_select[2]}} & m2_result)
                | ({32{base_select[3]}} & wb_result);

    // ADDRESS
    // Only bits 10:0 of the sum are formed. The region decode compares the upper bits of the
    // operands with each region, so the RAM requests do not wait for a 32-bit carry.
    assign low_sum    = {1'b0, base[10:0]} + {1'b0, offset[10:0]};
    assign address    = low_sum[10:0];
    assign in_program = page_equals(base[31:11], offset[31:11], low_sum[11], PROGRAM_PAGE);

    // ADDRESS MAP
    assign in_x             = page_equals(base[31:11], offset[31:11], low_sum[11], X_PAGE);
    assign in_y             = page_equals(base[31:11], offset[31:11], low_sum[11], Y_PAGE);
    assign at_stream_in     = sum_equals(base, offset, STREAM_IN);
    assign at_stream_out    = sum_equals(base, offset, STREAM_OUT);
    assign at_stream_status = sum_equals(base, offset, STREAM_STATUS);

    assign x_access         = access & ~misaligned & in_x;
    assign y_access         = access & ~misaligned & in_y;
    assign stream_in_read   = is_load & word_size & at_stream_in;
    assign stream_out_write = is_store & word_size & at_stream_out;
    assign status_read      = is_load & word_size & at_stream_status;
    assign unmapped         = access & ~misaligned
                            & ~(in_x | in_y | stream_in_read | stream_out_write | status_read);

    assign word_address = address[10:2];

    // STORE LANES
    always_comb begin
        case (funct3[1:0])
            2'b00: begin
                write_data = {4{store_value[7:0]}};
                write_mask = 4'b0001 << address[1:0];
            end
            2'b01: begin
                write_data = {2{store_value[15:0]}};
                write_mask = address[1] ? 4'b1100 : 4'b0011;
            end
            default: begin
                write_data = store_value;
                write_mask = 4'b1111;
            end
        endcase
    end

endmodule
