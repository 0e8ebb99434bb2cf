// ------------------------------------------------------------------------
// pcl_sync2.v  Two-flop synchronizer without reset
// ------------------------------------------------------------------------

module pcl_sync2 (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first  <= d;
    second <= first;
  end

  assign q = second;

endmodule
