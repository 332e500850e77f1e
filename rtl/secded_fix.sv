// Codeword with the bit that a single-bit syndrome names inverted.
module secded_fix (
    input  logic [38:0] word,      // {check[6:0], data[31:0]}
    input  logic [6:0]  syndrome,
    output logic [38:0] fixed
);

    // Data bit columns: the weight-3 values in increasing order, seven bits each, bit 31 first
    localparam logic [223:0] COLUMN = {
        7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
        7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
        7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
        7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
    };

    logic [38:0] flip;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            flip[i] = (syndrome == COLUMN[7*i +: 7]);
        end
        for (int c = 0; c < 7; c++) begin
            flip[32 + c] = (syndrome == 7'(1 << c));
        end
    end

    assign fixed = word ^ flip;

endmodule
