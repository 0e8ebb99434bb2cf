// ------------------------------------------------------------------------
// fakeram_256x64.v  Simulation model of the 256 x 64 SRAM macro
// ------------------------------------------------------------------------

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    localparam WORDS = 256;

    reg [63:0] memory [0:WORDS-1];

    integer word;

    // ------------------------------------------------------------------------
    // Write
    // ------------------------------------------------------------------------

    // A write replaces the whole word. A write that may happen at an unknown
    // address corrupts every word, and one with an unknown enable corrupts
    // the word addressed.
    always @(posedge clk) begin
        if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            if (^addr_in === 1'bx) begin
                for (word = 0; word < WORDS; word = word + 1)
                    memory[word] <= {64{1'bx}};
            end else if (ce_in === 1'b1 && we_in === 1'b1) begin
                memory[addr_in] <= wd_in;
            end else begin
                memory[addr_in] <= {64{1'bx}};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    // A write also reads, and returns the old word. Without a read, or with
    // any control unknown, the output is unknown.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx)
            rd_out <= memory[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

endmodule
