// ------------------------------------------------------------------------
// pcl_ffc_stage.v  One find-first-and-clear stage of the hit encoder
// ------------------------------------------------------------------------

module pcl_ffc_stage (
    input  wire         clk,
    input  wire         clk_data,
    input  wire         rst_n,
    input  wire         valid_in,
    input  wire [255:0] vector_in,
    input  wire [3:0]   count_in,
    output reg          valid_out,
    output reg  [255:0] vector_out,
    output reg  [7:0]   index,
    output reg  [3:0]   count_out,
    output reg          more
);

    // ------------------------------------------------------------------------
    // Prefix OR
    // ------------------------------------------------------------------------

    // Sklansky tree. At each level the upper half of every block ORs in the
    // top bit of its lower half.
    genvar level;
    genvar block;
    generate
        for (level = 0; level < 8; level = level + 1) begin : g_level
            localparam HALF = 1 << level;

            wire [255:0] source;
            wire [255:0] result;

            if (level == 0) begin : g_input
                assign source = vector_in;
            end else begin : g_chain
                assign source = g_level[level - 1].result;
            end

            for (block = 0; block < (128 >> level); block = block + 1) begin : g_block
                localparam BASE = block << (level + 1);

                assign result[BASE + HALF - 1 : BASE]            = source[BASE + HALF - 1 : BASE];
                assign result[BASE + 2 * HALF - 1 : BASE + HALF] = source[BASE + 2 * HALF - 1 : BASE + HALF]
                                                                 | {HALF{source[BASE + HALF - 1]}};
            end
        end
    endgenerate

    wire [255:0] prefix_inclusive = g_level[7].result;
    wire [255:0] prefix_exclusive = {prefix_inclusive[254:0], 1'b0};

    // ------------------------------------------------------------------------
    // First hit and clear
    // ------------------------------------------------------------------------

    wire [255:0] first     = vector_in & ~prefix_exclusive;
    wire [255:0] remaining = vector_in & prefix_exclusive;
    wire         found     = prefix_inclusive[255];

    // ------------------------------------------------------------------------
    // Index encoder
    // ------------------------------------------------------------------------

    // Bit b is the OR of the one-hot positions that have bit b set
    wire [7:0] index_next;

    genvar index_bit;
    generate
        for (index_bit = 0; index_bit < 8; index_bit = index_bit + 1) begin : g_index
            localparam [255:0] POSITIONS = {(128 >> index_bit){{(1 << index_bit){1'b1}}, {(1 << index_bit){1'b0}}}};

            assign index_next[index_bit] = |(first & POSITIONS);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    // Valid
    always @(posedge clk) begin
        if (!rst_n)
            valid_out <= 1'b0;
        else
            valid_out <= valid_in;
    end

    // Data, on the clock gated by valid_in
    always @(posedge clk_data) begin
        vector_out <= remaining;
        index      <= index_next;
        count_out  <= count_in + {3'b000, found};
        more       <= |remaining;
    end

endmodule
