// Two register stages of the neighbour's passing bus, without reset.
module passing_bus (
    input  logic         clk,
    input  logic [135:0] bus_in,
    output logic [135:0] bus_out
);

    // The stages have no reset, so the neighbour's data keeps flowing through a core reset.
    logic [135:0] first_stage;

    always_ff @(posedge clk) begin
        first_stage <= bus_in;
        bus_out    <= first_stage;
    end

endmodule
