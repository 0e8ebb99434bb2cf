// ------------------------------------------------------------------------
// pcl_ahb_regs.v  AHB-Lite registers, staging and commit request
// ------------------------------------------------------------------------

module pcl_ahb_regs (
  input  wire         hclk,
  input  wire         reset_n,
  input  wire         core_running,
  input  wire         scan_en,
  input  wire         hsel,
  input  wire         hready,
  input  wire         hwrite,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  output reg          hreadyout,
  output reg          hresp,
  output reg  [31:0]  hrdata,
  output reg          commit_req,
  input  wire         commit_ack,
  output wire [255:0] stage_data,
  output reg  [16:0]  stage_target
);

`include "pcl_params.vh"

  localparam [9:0] TARGET_INDEX = 10'd8;
  localparam [9:0] COMMIT_INDEX = 10'd9;
  localparam [9:0] STATUS_INDEX = 10'd10;
  localparam [9:0] INFO_INDEX   = 10'd11;
  localparam [3:0] INFO_STAGES  = HIT_STAGES[3:0];
  localparam [3:0] REVISION     = 4'd1;
  localparam [4:0] SLICES       = 5'd18;

  // ------------------------------------------------------------------------
  // Handshake state
  // ------------------------------------------------------------------------

  wire       ack_seen;
  wire       core_reset;
  wire       outstanding;
  wire       busy;
  wire       hazard;
  wire       commit_start;
  reg        core_reset_seen;
  reg  [1:0] tail;
  reg  [1:0] startup;
  reg        lost;

  pcl_sync2 u_ack_sync (
    .clk (hclk),
    .d   (commit_ack),
    .q   (ack_seen)
  );

  assign core_reset  = !core_running;
  assign outstanding = (commit_req | ack_seen | (tail != 2'd0)) & (startup == 2'd0);
  assign busy        = commit_req | ack_seen | (tail != 2'd0) | (startup != 2'd0);
  assign hazard      = commit_req & !ack_seen;

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------

  wire       address_phase;
  wire [9:0] index;
  wire       size_ok;
  wire       select_stage;
  wire       select_target;
  wire       select_commit;
  wire       select_status;
  wire       select_info;
  wire       select_mapped;
  wire       write_staging;
  wire       write_commit;
  wire       write_status;
  wire       slice_bad;
  wire       refuse;
  wire       commit_wait;
  wire       staging_wait;

  assign address_phase = hsel & hready & htrans[1] & hreadyout;
  assign index         = haddr[11:2];
  assign size_ok       = (hsize == 3'b010);
  assign select_stage  = (index[9:3] == 7'd0);
  assign select_target = (index == TARGET_INDEX);
  assign select_commit = (index == COMMIT_INDEX);
  assign select_status = (index == STATUS_INDEX);
  assign select_info   = (index == INFO_INDEX);
  assign select_mapped = select_stage | select_target | select_commit | select_status | select_info;

  assign write_staging = size_ok & hwrite & (select_stage | select_target);
  assign write_commit  = size_ok & hwrite & select_commit;
  assign write_status  = size_ok & hwrite & select_status;

  assign refuse        = !size_ok | !select_mapped | (write_commit & (core_reset | slice_bad));
  assign commit_wait   = write_commit & !refuse & busy;
  assign staging_wait  = write_staging & hazard;


  // ------------------------------------------------------------------------
  // Data phase
  // ------------------------------------------------------------------------

  wire       data_done;
  wire       stage_write;
  wire       status_write;
  reg        phase_stage;
  reg        phase_commit;
  reg        phase_status;
  reg  [3:0] phase_index;

  assign data_done    = hreadyout & !hresp;
  assign stage_write  = phase_stage & data_done;
  assign status_write = phase_status & data_done;

  // A waiting transfer holds hready low, so no address phase overlaps it.
  always @(posedge hclk) begin
    if (!reset_n) begin
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      phase_stage  <= 1'b0;
      phase_commit <= 1'b0;
      phase_status <= 1'b0;
    end else if (!hreadyout & hresp) begin
      hreadyout    <= 1'b1;
    end else if (!hreadyout) begin
      if (phase_commit & core_reset) begin
        hresp        <= 1'b1;
        phase_commit <= 1'b0;
      end else if (phase_commit & !busy) begin
        hreadyout    <= 1'b1;
        phase_commit <= 1'b0;
      end else if (phase_stage & !hazard) begin
        hreadyout    <= 1'b1;
      end
    end else if (address_phase) begin
      hreadyout    <= !refuse & !commit_wait & !staging_wait;
      hresp        <= refuse;
      phase_stage  <= write_staging;
      phase_commit <= commit_wait;
      phase_status <= write_status;
    end else begin
      hresp        <= 1'b0;
      phase_stage  <= 1'b0;
      phase_status <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (!reset_n)
      phase_index <= 4'd0;
    else if (address_phase)
      phase_index <= select_target ? 4'd8 : {1'b0, index[2:0]};
  end

  // ------------------------------------------------------------------------
  // Staging register
  // ------------------------------------------------------------------------

  wire [8:0]  word_write;
  wire        target_clk;
  wire [16:0] target_written;

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : stage
      localparam [3:0] WORD = w;
      wire       gated_clk;
      reg [31:0] word;

      assign word_write[w] = stage_write & (phase_index == WORD);

      pcl_clock_gate u_gate (
        .clk       (hclk),
        .enable    (word_write[w]),
        .scan_en   (scan_en),
        .clk_gated (gated_clk)
      );

      always @(posedge gated_clk)
        word <= hwdata;

      assign stage_data[32*w +: 32] = word;
    end
  endgenerate

  // target packed as {TABLE, PART, SLICE, ADDR}
  assign word_write[8]  = stage_write & (phase_index == 4'd8);
  assign target_written = {hwdata[25:24], hwdata[17:16], hwdata[12:8], hwdata[7:0]};

  pcl_clock_gate u_target_gate (
    .clk       (hclk),
    .enable    (word_write[8]),
    .scan_en   (scan_en),
    .clk_gated (target_clk)
  );

  always @(posedge target_clk)
    stage_target <= target_written;

  // ------------------------------------------------------------------------
  // Commit request
  // ------------------------------------------------------------------------

  wire [16:0] target_next;

  // A target write that completes in this cycle is already seen here.
  assign target_next  = word_write[8] ? target_written : stage_target;
  assign slice_bad    = (target_next[16:15] == 2'd0) & (target_next[12:8] >= SLICES);
  assign commit_start = !core_reset & !busy & ((address_phase & write_commit & !slice_bad) | (!hreadyout & !hresp & phase_commit));

  always @(posedge hclk) begin
    if (!reset_n)
      commit_req <= 1'b0;
    else if (core_reset)
      commit_req <= 1'b0;
    else if (commit_start)
      commit_req <= 1'b1;
    else if (ack_seen)
      commit_req <= 1'b0;
  end

  // The acknowledge synchronizer has no reset, so it is trusted only after
  // it has filled for two cycles.
  always @(posedge hclk) begin
    if (!reset_n) begin
      tail    <= 2'd0;
      startup <= 2'd2;
    end else begin
      if (ack_seen)
        tail <= 2'd2;
      else if (tail != 2'd0)
        tail <= tail - 2'd1;
      if (startup != 2'd0)
        startup <= startup - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  wire lost_set;
  wire lost_next;

  assign lost_set  = core_reset & !core_reset_seen & outstanding;
  assign lost_next = lost_set | (lost & !(status_write & hwdata[1]));

  always @(posedge hclk) begin
    if (!reset_n) begin
      core_reset_seen <= 1'b1;
      lost            <= 1'b0;
    end else begin
      core_reset_seen <= core_reset;
      lost            <= lost_next;
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  wire        read_load;
  wire        read_clk;
  wire        word_bypass;
  wire [31:0] word_next;
  reg  [31:0] read_view;

  // Reads see a write that completes in the same cycle.
  assign word_bypass = stage_write & (phase_index == {1'b0, index[2:0]});
  assign word_next   = word_bypass ? hwdata : stage_data[32*index[2:0] +: 32];
  assign read_load   = address_phase & size_ok & !hwrite;

  always @* begin
    read_view = 32'd0;
    if (select_stage)
      read_view = word_next;
    else if (select_target)
      read_view = {6'd0, target_next[16:15], 6'd0, target_next[14:13], 3'd0, target_next[12:8], target_next[7:0]};
    else if (select_status)
      read_view = {29'd0, core_reset, lost_next, busy};
    else if (select_info)
      read_view = {24'd0, REVISION, INFO_STAGES};
  end

  pcl_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always @(posedge read_clk)
    hrdata <= read_view;

endmodule
