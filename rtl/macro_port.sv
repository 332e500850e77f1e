// Registers at one macro's pins: three voted copies of address and enables, data in, and the capture of data out.
module macro_port #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             scan_en,         // holds the macro disabled, so scan shift writes no word
    input  logic [1:0]       fault_copy,      // copy that takes its inverted next value, 0 for none
    input  logic [8:0]       own_addr [3],     // each copy's PC or pointer
    input  logic [8:0]       shared_addr,
    input  logic             own,             // the next slot takes own_addr
    input  logic [2:0]       enable_next,     // one bit per copy
    input  logic [2:0]       write_next,
    input  logic [WIDTH-1:0] din_next,
    input  logic             capture,         // a read's word is on the outputs
    output logic [8:0]       pin_addr,
    output logic             pin_enable,
    output logic             pin_write,
    output logic             pin_read,
    output logic [WIDTH-1:0] pin_din,
    input  logic [WIDTH-1:0] pin_dout,
    output logic [WIDTH-1:0] dout,            // captured word
    output logic             mismatch         // the copies disagreed in the last cycle
);

    logic [11:0] copy_pins [3];

    // VOTED COPIES
    port_copy #(
        .COPY        (2'd1)
    ) u_copy_a (
        .clk         (clk),
        .fault_copy  (fault_copy),
        .own_addr    (own_addr[0]),
        .shared_addr (shared_addr),
        .own         (own),
        .enable_next (enable_next[0]),
        .write_next  (write_next[0]),
        .addr        (copy_pins[0][8:0]),
        .enable      (copy_pins[0][9]),
        .write       (copy_pins[0][10]),
        .read        (copy_pins[0][11])
    );

    port_copy #(
        .COPY        (2'd2)
    ) u_copy_b (
        .clk         (clk),
        .fault_copy  (fault_copy),
        .own_addr    (own_addr[1]),
        .shared_addr (shared_addr),
        .own         (own),
        .enable_next (enable_next[1]),
        .write_next  (write_next[1]),
        .addr        (copy_pins[1][8:0]),
        .enable      (copy_pins[1][9]),
        .write       (copy_pins[1][10]),
        .read        (copy_pins[1][11])
    );

    port_copy #(
        .COPY        (2'd3)
    ) u_copy_c (
        .clk         (clk),
        .fault_copy  (fault_copy),
        .own_addr    (own_addr[2]),
        .shared_addr (shared_addr),
        .own         (own),
        .enable_next (enable_next[2]),
        .write_next  (write_next[2]),
        .addr        (copy_pins[2][8:0]),
        .enable      (copy_pins[2][9]),
        .write       (copy_pins[2][10]),
        .read        (copy_pins[2][11])
    );

    // PIN VOTER
    logic [11:0] voted;

    assign voted      = (copy_pins[0] & copy_pins[1]) | (copy_pins[0] & copy_pins[2]) | (copy_pins[1] & copy_pins[2]);
    assign pin_addr   = voted[8:0];
    assign pin_enable = voted[9] & ~scan_en;
    assign pin_write  = voted[10];
    assign pin_read   = voted[11];

    // The comparison is registered beside the macro, since the error counters lie across the die.
    always_ff @(posedge clk) begin
        mismatch <= |((copy_pins[0] ^ copy_pins[1]) | (copy_pins[0] ^ copy_pins[2]));
    end

    // DATA
    always_ff @(posedge clk) begin
        pin_din <= din_next;
        if (capture) begin
            dout <= pin_dout;
        end
    end

endmodule
