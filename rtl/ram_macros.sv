// One 512 x 39 single-port RAM built from a 512x32 and a 512x16 macro, with the registers at their pins.
module ram_macros (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [1:0]  fault_copy,
    input  logic [8:0]  own_addr [3],     // slot of the next edge: each copy's PC or pointer,
    input  logic [8:0]  shared_addr,      // or the address of any other request
    input  logic        own,
    input  logic [2:0]  enable_next,
    input  logic [2:0]  write_next,
    input  logic [38:0] wdata_next,       // {check[6:0], data[31:0]}
    input  logic        capture,          // the last slot read a word that is kept
    output logic [38:0] rdata,            // captured word
    output logic        mismatch
);

    logic [8:0]  data_addr;
    logic        data_enable;
    logic        data_write;
    logic        data_read;
    logic [31:0] data_din;
    logic [31:0] data_dout;
    logic        data_mismatch;
    logic [8:0]  check_addr;
    logic        check_enable;
    logic        check_write;
    logic        check_read;
    logic [6:0]  check_din;
    logic [15:0] check_dout;
    logic        check_mismatch;

    assign mismatch = data_mismatch | check_mismatch;

    // DATA BITS
    macro_port #(
        .WIDTH (32)
    ) u_data_port (
        .clk         (clk),
        .scan_en     (scan_en),
        .fault_copy  (fault_copy),
        .own_addr    (own_addr),
        .shared_addr (shared_addr),
        .own         (own),
        .enable_next (enable_next),
        .write_next  (write_next),
        .din_next    (wdata_next[31:0]),
        .capture     (capture),
        .pin_addr    (data_addr),
        .pin_enable  (data_enable),
        .pin_write   (data_write),
        .pin_read    (data_read),
        .pin_din     (data_din),
        .pin_dout    (data_dout),
        .dout        (rdata[31:0]),
        .mismatch    (data_mismatch)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist u_data (
        .A_CLK       (clk),
        .A_MEN       (data_enable),
        .A_WEN       (data_write),
        .A_REN       (data_read),
        .A_ADDR      (data_addr),
        .A_DIN       (data_din),
        .A_DLY       (1'b1),
        .A_DOUT      (data_dout),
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
    macro_port #(
        .WIDTH (7)
    ) u_check_port (
        .clk         (clk),
        .scan_en     (scan_en),
        .fault_copy  (fault_copy),
        .own_addr    (own_addr),
        .shared_addr (shared_addr),
        .own         (own),
        .enable_next (enable_next),
        .write_next  (write_next),
        .din_next    (wdata_next[38:32]),
        .capture     (capture),
        .pin_addr    (check_addr),
        .pin_enable  (check_enable),
        .pin_write   (check_write),
        .pin_read    (check_read),
        .pin_din     (check_din),
        .pin_dout    (check_dout[6:0]),
        .dout        (rdata[38:32]),
        .mismatch    (check_mismatch)
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_check (
        .A_CLK       (clk),
        .A_MEN       (check_enable),
        .A_WEN       (check_write),
        .A_REN       (check_read),
        .A_ADDR      (check_addr),
        .A_DIN       ({9'd0, check_din}),
        .A_DLY       (1'b1),
        .A_DOUT      (check_dout),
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
