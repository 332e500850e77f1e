// Register that synthesis keeps apart from its equals, to share out the load of a busy field.
(* keep_hierarchy *)
module register_copy #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
