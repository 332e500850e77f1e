// Single-bit and uncorrectable-error flags of one codeword, without the correction.
module secded_check (
    input  logic [38:0] word,      // {check[6:0], data[31:0]}
    output logic        single,
    output logic        double,
    output logic        error,     // not a codeword, ahead of the single and double flags
    output logic [6:0]  syndrome
);

    // Data bit columns: the weight-3 values in increasing order, seven bits each, bit 31 first
    localparam logic [223:0] COLUMN = {
        7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
        7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
        7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
        7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
    };

    function automatic logic [127:0] correctable_set();
        logic [127:0] set = '0;
        for (int i = 0; i < 32; i++) begin
            set[COLUMN[7*i +: 7]] = 1'b1;
        end
        for (int j = 0; j < 7; j++) begin
            set[1 << j] = 1'b1;
        end
        return set;
    endfunction

    localparam logic [127:0] CORRECTABLE = correctable_set();

    logic [6:0] recomputed;

    secded_encode u_recompute (
        .data  (word[31:0]),
        .check (recomputed)
    );

    assign syndrome = word[38:32] ^ recomputed;
    assign single   = CORRECTABLE[syndrome];
    assign error    = |syndrome;
    assign double   = error & ~single;

endmodule
