// ------------------------------------------------------------------------
// pcl_commit_ctrl.v  Core-clock side of the table commit
// ------------------------------------------------------------------------

module pcl_commit_ctrl (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         commit_req,
  output reg          commit_ack,
  input  wire [255:0] stage_data,
  input  wire [16:0]  stage_target,
  input  wire         token_done,
  output reg          bubble_request,
  output reg  [255:0] write_data,
  output wire [7:0]   write_addr,
  output wire [4:0]   write_slice,
  output wire [1:0]   write_part,
  output wire [1:0]   write_table
);

  wire        request_seen;
  wire        capture;
  wire        write_clk;
  reg         token_pending;
  reg  [16:0] write_target;

  pcl_sync2 u_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (request_seen)
  );

  assign capture = request_seen & !commit_ack;

  // ------------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------------

  // Staging data crosses from hclk here. The handshake holds it stable, so
  // the path stays a plain register to register copy under a gated clock.
  pcl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .clk_gated (write_clk)
  );

  always @(posedge write_clk) begin
    write_data   <= stage_data;
    write_target <= stage_target;
  end

  assign write_addr  = write_target[7:0];
  assign write_slice = write_target[12:8];
  assign write_part  = write_target[14:13];
  assign write_table = write_target[16:15];

  // ------------------------------------------------------------------------
  // Acknowledge and bubble
  // ------------------------------------------------------------------------

  // The acknowledge stays high until the token has passed the action table
  // and the request is low, so the write register holds for the whole walk.
  always @(posedge clk) begin
    if (!reset_n) begin
      commit_ack     <= 1'b0;
      token_pending  <= 1'b0;
      bubble_request <= 1'b0;
    end else begin
      bubble_request <= capture;
      if (capture) begin
        commit_ack    <= 1'b1;
        token_pending <= 1'b1;
      end else if (token_done) begin
        token_pending <= 1'b0;
      end else if (!token_pending & !request_seen) begin
        commit_ack    <= 1'b0;
      end
    end
  end

endmodule
