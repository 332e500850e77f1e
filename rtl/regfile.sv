// Register file x1 to x31 as 39-bit codewords, two read ports and one write port.
module regfile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clear,            // start: every word to the zero codeword
    input  logic [4:0]  read_addr_1,
    input  logic [4:0]  read_addr_2,
    output logic [38:0] read_word_1,
    output logic [38:0] read_word_2,
    input  logic        write_enable,
    input  logic [4:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        fault_arm,
    input  logic [38:0] fault_mask,
    output logic        fault_taken
);

    logic [6:0]  write_check;
    logic [38:0] write_word;
    logic        clear_all;
    logic [38:0] next_word;
    logic [38:0] words [32];
    logic [31:1] word_clk;

    // WRITE PORT
    secded_encode u_encode (
        .data  (write_data),
        .check (write_check)
    );

    // Reset and start share the clear path and write every word in one cycle. A clear is not
    // a write and leaves an armed fault for the next one.
    assign clear_all   = ~rst_n | clear;
    assign next_word   = clear_all ? 39'd0 : write_word;
    assign write_word  = {write_check, write_data} ^ (fault_arm ? fault_mask : 39'd0);
    assign fault_taken = fault_arm & write_enable & ~clear_all;

    assign words[0] = 39'd0;

    for (genvar i = 1; i < 32; i++) begin : g_word
        clock_gate u_gate (
            .clk         (clk),
            .enable      (clear_all | (write_enable & (write_addr == 5'(i)))),
            .test_enable (test_enable),
            .gclk        (word_clk[i])
        );

        logic [38:0] word;

        always_ff @(posedge word_clk[i]) begin
            word <= next_word;
        end

        assign words[i] = word;
    end

    // READ PORTS
    // A word written at this edge is passed through to both read ports.
    always_comb begin
        if (write_enable && write_addr == read_addr_1 && read_addr_1 != 5'd0) begin
            read_word_1 = write_word;
        end else begin
            read_word_1 = words[read_addr_1];
        end
        if (write_enable && write_addr == read_addr_2 && read_addr_2 != 5'd0) begin
            read_word_2 = write_word;
        end else begin
            read_word_2 = words[read_addr_2];
        end
    end

endmodule
