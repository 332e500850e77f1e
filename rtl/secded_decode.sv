// Syndrome, single-bit correction and uncorrectable-error flag of one codeword.
module secded_decode (
    input  logic [38:0] word,      // {check[6:0], data[31:0]}
    output logic [31:0] data,      // corrected data
    output logic        single,    // one bit corrected
    output logic        double,    // uncorrectable
    output logic [6:0]  syndrome
);

    logic [38:0] fixed;

    // verilator lint_off PINCONNECTEMPTY
    secded_check u_flags (
        .word     (word),
        .single   (single),
        .double   (double),
        .error    (),
        .syndrome (syndrome)
    );
    // verilator lint_on PINCONNECTEMPTY

    secded_fix u_fix (
        .word     (word),
        .syndrome (syndrome),
        .fixed    (fixed)
    );

    assign data = fixed[31:0];

endmodule
