// Background scrubber over the three RAMs, with the forced slot.
module scrubber (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,           // CTRL.SCRUB_EN
    input  logic [8:0]  pointer,          // voted scrub pointer
    output logic        advance,          // move the pointer at this edge
    input  logic        skip_valid,       // ERR_ADDR.VALID
    input  logic [10:0] skip_addr,        // {SOURCE, WORD} of ERR_ADDR
    input  logic        replay_pending,   // a core access is being replayed
    input  logic        dmac_in_id_ex,    // a dual MAC is in ID or EX

    output logic [2:0]  scrub_req,
    output logic        scrub_force,
    input  logic [2:0]  scrub_done,
    input  logic [2:0]  scrub_double,

    output logic        ded_valid,        // uncorrectable word found
    output logic [10:0] ded_addr          // {SOURCE, WORD}
);

    logic [2:0]  done;                    // word checked in this RAM
    logic [2:0]  skip;
    logic [15:0] waited;                  // cycles since the pointer last moved
    logic [2:0]  found;
    logic [1:0]  found_source;

    // The word in ERR_ADDR is not read again until it has been rewritten
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            skip[i] = skip_valid & (skip_addr[10:9] == 2'(i)) & (skip_addr[8:0] == pointer);
        end
    end

    assign scrub_req = {3{enable}} & ~done & ~skip;
    assign advance   = enable & (&done);

    // Forced slot
    // It stays asserted until every RAM has answered. A unit with a read in flight ignores it,
    // and one that lost the cycle to a higher-priority user takes it in a later cycle.
    assign scrub_force = enable & (&waited) & ~(&done) & ~replay_pending & ~dmac_in_id_ex;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done   <= 3'b000;
            waited <= 16'd0;
        end else if (!enable || advance) begin
            done   <= 3'b000;
            waited <= 16'd0;
        end else begin
            done   <= done | scrub_done | skip;
            waited <= waited + {15'd0, ~(&waited)};
        end
    end

    // UNCORRECTABLE WORDS
    // Two RAMs failing in the same cycle report the lower source only. The other word is
    // found again on the next pass.
    assign found = {3{enable}} & scrub_done & scrub_double;

    always_comb begin
        if (found[0]) begin
            found_source = 2'd0;
        end else if (found[1]) begin
            found_source = 2'd1;
        end else begin
            found_source = 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ded_valid <= 1'b0;
        end else begin
            ded_valid <= |found;
        end
    end

    always_ff @(posedge clk) begin
        if (|found) begin
            ded_addr <= {found_source, pointer};
        end
    end

endmodule
