// One 512 x 39 single-port RAM built from a 512x32 and a 512x16 macro.
module ram_macros (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [38:0] wdata,          // {check[6:0], data[31:0]}
    output logic [38:0] rdata           // last word read, held until the next read
);

    logic [8:0] unused_check_bits;

    // DATA BITS
    RM_IHPSG13_1P_512x32_c2_bm_bist u_data (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata[31:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata[31:0]),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // CHECK BITS
    // Bits 15:7 are never written (bit mask low) and their outputs are left unused.
    RM_IHPSG13_1P_512x16_c2_bm_bist u_check (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       ({9'd0, wdata[38:32]}),
        .A_DLY       (1'b1),
        .A_DOUT      ({unused_check_bits, rdata[38:32]}),
        .A_BM        ({9'd0, 7'h7F}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

endmodule
