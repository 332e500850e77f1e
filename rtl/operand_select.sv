// Bypass selection and register-word check of one EX operand.
module operand_select (
    input  logic [38:0] word,             // codeword read in ID
    input  logic        plain,            // word[31:0] holds a checked value captured during a hold
    input  logic        from_m1,          // registered bypass selects, youngest producer only
    input  logic        from_m2,
    input  logic        from_wb,
    input  logic [31:0] m1_result,
    input  logic [31:0] m2_result,
    input  logic [31:0] wb_result,
    output logic [31:0] value,            // for the ALU, wrong only while error is set
    output logic [31:0] checked,          // corrected, for the capture and the write-back
    output logic        error,            // the register word is used and is not a codeword
    output logic        uncorrectable
);

    logic        forwarded;
    logic [31:0] bypass;
    logic [31:0] corrected;
    logic        single;
    logic        double;

    assign forwarded = from_m1 | from_m2 | from_wb;

    always_comb begin
        if (from_m1) begin
            bypass = m1_result;
        end else if (from_m2) begin
            bypass = m2_result;
        end else begin
            bypass = wb_result;
        end
    end

    // The ALU takes the stored bits without waiting for the correction. An error holds the
    // pipeline, and the corrected value is captured for the next cycle.
    secded_decode u_check (
        .word   (word),
        .data   (corrected),
        .single (single),
        .double (double)
    );

    assign value         = forwarded ? bypass : word[31:0];
    assign checked       = forwarded ? bypass : (plain ? word[31:0] : corrected);
    assign error         = ~forwarded & ~plain & (single | double);
    assign uncorrectable = ~forwarded & ~plain & double;

endmodule
