// ------------------------------------------------------------------------
// pcl_merge_stage.v  One step of the running hit merge
// ------------------------------------------------------------------------

module pcl_merge_stage #(
  parameter [1:0] PARTITION = 2'd0,
  parameter       SLOTS     = 8
) (
  input  wire               clk,
  input  wire               reset_n,
  input  wire               scan_en,
  input  wire               in_valid,
  input  wire               in_token,
  input  wire [15:0]        in_tag,
  input  wire [3:0]         in_count,
  input  wire               in_stop,
  input  wire [79:0]        in_rules,
  input  wire [3:0]         hit_count,
  input  wire               hit_more,
  input  wire [8*SLOTS-1:0] hit_rule,
  output reg                out_valid,
  output reg                out_token,
  output reg  [15:0]        out_tag,
  output reg  [3:0]         out_count,
  output reg                out_stop,
  output reg  [79:0]        out_rules
);

  wire                append;
  wire [4:0]          total;
  wire [3:0]          merged_count;
  wire                list_clk;
  reg  [8:0]          at_count;
  reg  [10*SLOTS-1:0] found;
  reg  [9:0]          slot;
  reg  [79:0]         merged;
  integer             j;
  integer             k;

  // Nothing is appended after a partition that had more matches than slots.
  assign append = !in_stop;

  // ------------------------------------------------------------------------
  // Count
  // ------------------------------------------------------------------------

  assign total        = {1'b0, in_count} + (append ? {1'b0, hit_count} : 5'd0);
  assign merged_count = (total > 5'd8) ? 4'd8 : total[3:0];

  // ------------------------------------------------------------------------
  // Shift the hits behind the list
  // ------------------------------------------------------------------------

  always @* begin
    for (j = 0; j < 9; j = j + 1)
      at_count[j] = (in_count == j[3:0]);

    for (j = 0; j < SLOTS; j = j + 1)
      found[10*j +: 10] = {PARTITION, hit_rule[8*j +: 8]} & {10{append & (hit_count > j[3:0])}};

    for (k = 0; k < 8; k = k + 1) begin
      slot = in_rules[10*k +: 10];
      for (j = 0; j < SLOTS; j = j + 1)
        if (j <= k)
          slot = slot | (found[10*j +: 10] & {10{at_count[k-j]}});
      merged[10*k +: 10] = slot;
    end
  end

  // ------------------------------------------------------------------------
  // Stage registers
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_token <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_token <= in_token;
    end
  end

  pcl_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (list_clk)
  );

  always @(posedge list_clk) begin
    out_tag   <= in_tag;
    out_count <= merged_count;
    out_stop  <= in_stop | hit_more;
    out_rules <= merged;
  end

endmodule
