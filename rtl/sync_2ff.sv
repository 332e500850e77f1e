// Two-flop synchronizer for one level signal.
module sync_2ff (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage_0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_0 <= 1'b0;
            q       <= 1'b0;
        end else begin
            stage_0 <= d;
            q       <= stage_0;
        end
    end

endmodule
