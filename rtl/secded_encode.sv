// Check bits of the (39,32) Hsiao code for one data word.
module secded_encode (
    input  logic [31:0] data,
    output logic [6:0]  check
);

    // Each mask holds the data bits whose column has that check bit set
    assign check[0] = ^(data & 32'h44B12CB7);
    assign check[1] = ^(data & 32'h8952555B);
    assign check[2] = ^(data & 32'h12649A6D);
    assign check[3] = ^(data & 32'h2388E38E);
    assign check[4] = ^(data & 32'h3C0F03F0);
    assign check[5] = ^(data & 32'hC00FFC00);
    assign check[6] = ^(data & 32'hFFF00000);

endmodule
