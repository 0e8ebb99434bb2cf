// ------------------------------------------------------------------------
// pcl_input_stage.v  Key input register, credits and bubble insertion
// ------------------------------------------------------------------------

module pcl_input_stage (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         key_valid,
  output reg          key_ready,
  input  wire [107:0] key_data,
  input  wire [15:0]  key_tag,
  input  wire         bubble_request,
  input  wire         credit_return,
  output reg          stage_valid,
  output reg          stage_token,
  output reg  [107:0] stage_key,
  output reg  [15:0]  stage_tag
);

  localparam [4:0] CREDITS = 5'd22;

  wire       accept;
  wire       last_credit;
  wire       key_clk;
  reg  [4:0] credits;
  reg        bubble;

  assign accept = key_valid & key_ready;

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset_n)
      credits <= CREDITS;
    else if (accept & !credit_return)
      credits <= credits - 5'd1;
    else if (credit_return & !accept)
      credits <= credits + 5'd1;
  end

  // No credit is left after this edge unless one comes back with it.
  assign last_credit = (credits == 5'd0) | ((credits == 5'd1) & accept);

  // ------------------------------------------------------------------------
  // Ready and bubble
  // ------------------------------------------------------------------------

  // The bubble slot takes no credit, so a commit never waits for results.
  always @(posedge clk) begin
    if (!reset_n) begin
      key_ready <= 1'b0;
      bubble    <= 1'b0;
    end else begin
      key_ready <= !bubble_request & (credit_return | !last_credit);
      bubble    <= bubble_request;
    end
  end

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_token <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_token <= bubble;
    end
  end

  pcl_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .clk_gated (key_clk)
  );

  always @(posedge key_clk) begin
    stage_key <= key_data;
    stage_tag <= key_tag;
  end

endmodule
