// Register file x1 to x31 as 39-bit codewords, two checked read ports and one write port.
module regfile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clear,            // start: every word to the zero codeword
    input  logic [4:0]  read_addr_1 [4],  // equal copies, each selects a quarter of the word
    input  logic [4:0]  read_addr_2 [4],
    output logic [31:0] read_data_1,      // as stored, corrected in EX
    output logic [31:0] read_data_2,
    output logic [6:0]  read_syndrome_1,
    output logic [6:0]  read_syndrome_2,
    output logic        read_error_1,     // the word is not a codeword
    output logic        read_error_2,
    output logic        read_double_1,    // uncorrectable
    output logic        read_double_2,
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

    // READ CHECK
    // Every stored word is checked where it is stored, and the read ports select its data,
    // syndrome and flags, which are registered for EX. The check thus starts at the storage
    // flip-flops rather than behind the read multiplexer, and an upset in a word is seen by the
    // next read of it. The correction waits for EX, which stalls for it anyway, so the syndrome
    // decode stays off the read path.
    logic [40:0] entries [32];    // {double, single, syndrome, data} of each word

    assign entries[0] = 41'd0;

    for (genvar i = 1; i < 32; i++) begin : g_check
        logic [6:0] syndrome;
        logic       single;
        logic       double;

        // verilator lint_off PINCONNECTEMPTY
        secded_check u_check (
            .word     (words[i]),
            .single   (single),
            .double   (double),
            .error    (),
            .syndrome (syndrome)
        );
        // verilator lint_on PINCONNECTEMPTY

        assign entries[i] = {double, single, syndrome, words[i][31:0]};
    end

    logic [40:0] read_entry_1;
    logic [40:0] read_entry_2;

    always_comb begin
        for (int b = 0; b < 41; b++) begin
            read_entry_1[b] = entries[read_addr_1[b / 11]][b];
            read_entry_2[b] = entries[read_addr_2[b / 11]][b];
        end
    end

    logic [6:0]  stored_syndrome_1;
    logic [6:0]  stored_syndrome_2;
    logic        stored_single_1;
    logic        stored_single_2;
    logic        stored_double_1;
    logic        stored_double_2;

    assign {stored_double_1, stored_single_1, stored_syndrome_1} = read_entry_1[40:32];
    assign {stored_double_2, stored_single_2, stored_syndrome_2} = read_entry_2[40:32];

    // Pass-through of the word written at this edge. The code is linear, so that word has the
    // syndrome of the injected mask alone.
    logic [6:0]  mask_syndrome;
    logic        mask_single;
    logic        mask_double;
    logic [31:0] through_data;
    logic [6:0]  through_syndrome;
    logic        through_error;
    logic        through_double;
    logic        through_1;
    logic        through_2;

    // verilator lint_off PINCONNECTEMPTY
    secded_check u_mask_check (
        .word     (fault_mask),
        .single   (mask_single),
        .double   (mask_double),
        .error    (),
        .syndrome (mask_syndrome)
    );
    // verilator lint_on PINCONNECTEMPTY

    assign through_data     = write_word[31:0];
    assign through_syndrome = fault_arm ? mask_syndrome : 7'd0;
    assign through_error    = fault_arm & (mask_single | mask_double);
    assign through_double   = fault_arm & mask_double;
    assign through_1        = write_enable & (write_addr == read_addr_1[0]) & (read_addr_1[0] != 5'd0);
    assign through_2        = write_enable & (write_addr == read_addr_2[0]) & (read_addr_2[0] != 5'd0);

    // READ PORTS
    assign read_data_1     = through_1 ? through_data : read_entry_1[31:0];
    assign read_syndrome_1 = through_1 ? through_syndrome : stored_syndrome_1;
    assign read_error_1    = through_1 ? through_error : (stored_single_1 | stored_double_1);
    assign read_double_1   = through_1 ? through_double : stored_double_1;
    assign read_data_2     = through_2 ? through_data : read_entry_2[31:0];
    assign read_syndrome_2 = through_2 ? through_syndrome : stored_syndrome_2;
    assign read_error_2    = through_2 ? through_error : (stored_single_2 | stored_double_2);
    assign read_double_2   = through_2 ? through_double : stored_double_2;

endmodule
