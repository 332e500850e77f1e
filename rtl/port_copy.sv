// One voted copy of a macro's address and enable pins.

// Kept as its own module in synthesis, so the three copies are never merged.
(* keep_hierarchy *)
module port_copy (
    input  logic       clk,
    input  logic       invert,            // fault injection: take the inverted next value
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

    assign addr_next = own ? own_addr : shared_addr;

    always_ff @(posedge clk) begin
        addr   <= invert ? ~addr_next : addr_next;
        enable <= invert ? ~enable_next : enable_next;
        write  <= invert ? ~write_next : write_next;
        read   <= invert ? write_next : ~write_next;
    end

endmodule
