// ------------------------------------------------------------------------
// pcl_part.v  Classifier partition: match tables and hit encoder
// ------------------------------------------------------------------------

module pcl_part (
    clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    kin_valid,
    kin_key,
    gen,
    kout_valid,
    kout_key,
    wr_en,
    wr_mem,
    wr_addr,
    wr_data,
    hit_valid,
    hit_count,
    hit_more,
    hit_rule
);

    `include "pcl_params.vh"

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    input  wire                    clk;
    input  wire                    rst_n;
    input  wire                    scan_en;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]              scan_in;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]              scan_out;

    input  wire                    kin_valid;
    input  wire [107:0]            kin_key;
    input  wire [7:0]              gen;
    output wire                    kout_valid;
    output wire [107:0]            kout_key;

    input  wire                    wr_en;
    input  wire [4:0]              wr_mem;
    input  wire [5:0]              wr_addr;
    input  wire [255:0]            wr_data;

    output wire                    hit_valid;
    output wire [3:0]              hit_count;
    output wire                    hit_more;
    output wire [8*HIT_STAGES-1:0] hit_rule;

    // Chains are stitched after placement
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Key input register
    // ------------------------------------------------------------------------

    reg         kin_valid_q;
    reg [107:0] kin_key_q;
    reg [7:0]   gen_q;

    always @(posedge clk) begin
        if (!rst_q)
            kin_valid_q <= 1'b0;
        else
            kin_valid_q <= kin_valid;
    end

    wire clk_kin;

    pcl_clock_gate u_gate_kin (
        .clk       (clk),
        .enable    (kin_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_kin)
    );

    always @(posedge clk_kin) begin
        kin_key_q <= kin_key;
        gen_q     <= gen;
    end

    // Key out to the next partition
    assign kout_valid = kin_valid_q;
    assign kout_key   = kin_key_q;

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    reg         wr_en_q;
    reg [4:0]   wr_mem_q;
    reg [5:0]   wr_addr_q;
    reg [255:0] wr_data_q;

    always @(posedge clk) begin
        if (!rst_q)
            wr_en_q <= 1'b0;
        else
            wr_en_q <= wr_en;
    end

    wire clk_write;

    pcl_clock_gate u_gate_write (
        .clk       (clk),
        .enable    (wr_en),
        .scan_en   (scan_en),
        .clk_gated (clk_write)
    );

    always @(posedge clk_write) begin
        wr_mem_q  <= wr_mem;
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
    end

    // ------------------------------------------------------------------------
    // Match tables
    // ------------------------------------------------------------------------

    // Reads are skipped when no group of the key is enabled
    wire read_enable = kin_valid_q & (|gen_q);

    wire [4607:0] reads;

    genvar slice;
    generate
        for (slice = 0; slice < 18; slice = slice + 1) begin : g_slice
            localparam [4:0] NUMBER = slice;

            wire       write_enable = wr_en_q & (wr_mem_q == NUMBER);
            wire [5:0] address      = wr_en_q ? wr_addr_q : kin_key_q[6 * slice + 5 : 6 * slice];

            pcl_sram_match u_sram (
                .clk          (clk),
                .enable       (read_enable | write_enable),
                .write_enable (write_enable),
                .address      (address),
                .write_data   (wr_data_q),
                .read_data    (reads[256 * slice + 255 : 256 * slice])
            );
        end
    endgenerate

    // Read stage
    reg       read_valid_q;
    reg [7:0] read_gen_q;

    always @(posedge clk) begin
        if (!rst_q)
            read_valid_q <= 1'b0;
        else
            read_valid_q <= kin_valid_q;
    end

    wire clk_read;

    pcl_clock_gate u_gate_read (
        .clk       (clk),
        .enable    (kin_valid_q),
        .scan_en   (scan_en),
        .clk_gated (clk_read)
    );

    always @(posedge clk_read) begin
        read_gen_q <= gen_q;
    end

    // ------------------------------------------------------------------------
    // Match vector
    // ------------------------------------------------------------------------

    // One AND per channel, slices 0 to 8 and 9 to 17
    wire [255:0] match_lower;
    wire [255:0] match_upper;

    pcl_match_and u_and_lower (
        .reads (reads[2303:0]),
        .match (match_lower)
    );

    pcl_match_and u_and_upper (
        .reads (reads[4607:2304]),
        .match (match_upper)
    );

    // Group mask, also masking the unknown reads of a skipped lookup
    wire [255:0] group_mask = {{32{read_gen_q[7]}},
                               {32{read_gen_q[6]}},
                               {32{read_gen_q[5]}},
                               {32{read_gen_q[4]}},
                               {32{read_gen_q[3]}},
                               {32{read_gen_q[2]}},
                               {32{read_gen_q[1]}},
                               {32{read_gen_q[0]}}};

    // Match register
    reg         match_valid_q;
    reg [255:0] match_q;

    always @(posedge clk) begin
        if (!rst_q)
            match_valid_q <= 1'b0;
        else
            match_valid_q <= read_valid_q;
    end

    wire clk_match;

    pcl_clock_gate u_gate_match (
        .clk       (clk),
        .enable    (read_valid_q),
        .scan_en   (scan_en),
        .clk_gated (clk_match)
    );

    always @(posedge clk_match) begin
        match_q <= match_lower & match_upper & group_mask;
    end

    // ------------------------------------------------------------------------
    // Find-first-and-clear chain
    // ------------------------------------------------------------------------

    wire [HIT_STAGES:0]               stage_valid;
    wire [4*HIT_STAGES+3:0]           stage_count;
    wire [8*HIT_STAGES-1:0]           stage_index;
    wire [HIT_STAGES-1:0]             stage_clock;

    // The last vector and all but the last more flag have no reader, and
    // synthesis removes them
    /* verilator lint_off UNUSEDSIGNAL */
    wire [256*HIT_STAGES+255:0]       stage_vector;
    wire [HIT_STAGES-1:0]             stage_more;
    /* verilator lint_on UNUSEDSIGNAL */

    assign stage_valid[0]      = match_valid_q;
    assign stage_vector[255:0] = match_q;
    assign stage_count[3:0]    = 4'd0;

    genvar stage;
    generate
        for (stage = 0; stage < HIT_STAGES; stage = stage + 1) begin : g_stage
            pcl_clock_gate u_gate (
                .clk       (clk),
                .enable    (stage_valid[stage]),
                .scan_en   (scan_en),
                .clk_gated (stage_clock[stage])
            );

            pcl_ffc_stage u_stage (
                .clk        (clk),
                .clk_data   (stage_clock[stage]),
                .rst_n      (rst_q),
                .valid_in   (stage_valid[stage]),
                .vector_in  (stage_vector[256 * stage +: 256]),
                .count_in   (stage_count[4 * stage +: 4]),
                .valid_out  (stage_valid[stage + 1]),
                .vector_out (stage_vector[256 * (stage + 1) +: 256]),
                .index      (stage_index[8 * stage +: 8]),
                .count_out  (stage_count[4 * (stage + 1) +: 4]),
                .more       (stage_more[stage])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Earlier hits
    // ------------------------------------------------------------------------

    // Level k holds the hits of stages 0 to k-1 beside stage k
    generate
        for (stage = 1; stage < HIT_STAGES; stage = stage + 1) begin : g_list
            reg [8*stage-1:0] hits_q;

            if (stage == 1) begin : g_head
                always @(posedge stage_clock[stage]) begin
                    hits_q <= stage_index[7:0];
                end
            end else begin : g_tail
                always @(posedge stage_clock[stage]) begin
                    hits_q <= {stage_index[8 * stage - 1 -: 8], g_list[stage - 1].hits_q};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Hit outputs
    // ------------------------------------------------------------------------

    assign hit_valid = stage_valid[HIT_STAGES];
    assign hit_count = stage_count[4 * HIT_STAGES +: 4];
    assign hit_more  = stage_more[HIT_STAGES - 1];
    assign hit_rule  = {stage_index[8 * HIT_STAGES - 1 -: 8], g_list[HIT_STAGES - 1].hits_q};

endmodule
