// Bypass selection and register-word error flags of one EX operand.
module operand_select (
    input  logic [31:0] data,             // register word as read in ID, corrected
    input  logic        read_error,       // the register word was not a codeword
    input  logic        read_double,      // and was uncorrectable
    input  logic        direct,           // registered one-hot selects, youngest producer only
    input  logic        from_m1,
    input  logic        from_m2,
    input  logic        from_wb,
    input  logic [31:0] m1_result,
    input  logic [31:0] m2_result,
    input  logic [31:0] wb_result,
    output logic [31:0] value,
    output logic        error,            // the register word is used and is not a codeword
    output logic        uncorrectable
);

    assign value = ({32{direct}} & data)
                 | ({32{from_m1}} & m1_result)
                 | ({32{from_m2}} & m2_result)
                 | ({32{from_wb}} & wb_result);

    assign error         = direct & read_error;
    assign uncorrectable = direct & read_double;

endmodule
