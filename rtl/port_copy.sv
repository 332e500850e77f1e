// One voted copy of a macro's address and enable pins.

// Kept as its own module in synthesis, so the three copies are never merged.
(* keep_hierarchy *)
module port_copy #(
    parameter logic [1:0] COPY = 2'd1     // 1, 2 or 3, as FAULT.COPY names it
) (
    input  logic       clk,
    input  logic [1:0] fault_copy,        // this copy takes its inverted next value when it names COPY
    input  logic [8:0] own_addr,          // this copy's PC or pointer
    input  logic [8:0] shared_addr,
    input  logic       own,               // the next slot takes own_addr
    input  logic       enable_next,
    input  logic       write_next,
    output logic [8:0] addr,
    output logic       enable,
    output logic       write,
    output logic       read
);

    logic [8:0] addr_next;
    logic       invert;

    assign addr_next = own ? own_addr : shared_addr;
    assign invert    = fault_copy == COPY;

    always_ff @(posedge clk) begin
        addr   <= invert ? ~addr_next : addr_next;
        enable <= invert ? ~enable_next : enable_next;
        write  <= invert ? ~write_next : write_next;
        read   <= invert ? write_next : ~write_next;
    end

endmodule
