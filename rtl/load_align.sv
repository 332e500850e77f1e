// Byte and halfword selection and extension of a loaded word.
module load_align (
    input  logic [31:0] word,
    input  logic [1:0]  offset,
    input  logic [2:0]  funct3,
    output logic [31:0] value
);

    logic [7:0]  byte_lane;
    logic [15:0] half_lane;

    assign byte_lane = word[8*offset +: 8];
    assign half_lane = offset[1] ? word[31:16] : word[15:0];

    always_comb begin
        case (funct3)
            3'b000:  value = {{24{byte_lane[7]}}, byte_lane};
            3'b001:  value = {{16{half_lane[15]}}, half_lane};
            3'b100:  value = {24'd0, byte_lane};
            3'b101:  value = {16'd0, half_lane};
            default: value = word;
        endcase
    end

endmodule
