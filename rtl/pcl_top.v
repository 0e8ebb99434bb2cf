// ------------------------------------------------------------------------
// pcl_top.v  Sanicle-PCL multi-match packet classifier, top level
// ------------------------------------------------------------------------

module pcl_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         key_valid,
  output wire         key_ready,
  input  wire [107:0] key_data,
  input  wire [15:0]  key_tag,
  output wire         res_valid,
  input  wire         res_ready,
  output wire [163:0] res_data,
  input  wire         hsel,
  input  wire         hready,
  input  wire         hwrite,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire [2:0]   hsize,
  input  wire [2:0]   hburst,
  input  wire [3:0]   hprot,
  input  wire [31:0]  hwdata,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,
  input  wire         scan_en,
  input  wire [10:0]  scan_in,
  output wire [10:0]  scan_out
);

`include "pcl_params.vh"

  // partition 0's hits are registered this many edges after the accept edge
  localparam LINE_LAST = 5 + HIT_STAGES;
  localparam RULE_BITS = 8 * HIT_STAGES;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  wire reset_n;
  wire hreset_n;
  wire core_running;
  wire core_reset_pin_n;
  wire core_ready;
  reg  core_release;

  // rst_n enters through the hclk synchronizer alone, and the clk side
  // takes its reset from core_release, so the core enters reset only after
  // the register block refuses a COMMIT. core_release falls with the pin
  // and rises only once the clk side is seen in reset, so a short pulse
  // always reaches the clk side. A COMMIT is taken again only once the clk
  // side's release has come back through u_core_ready_sync.
  pcl_sync2 u_core_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_reset_pin_n)
  );

  always @(posedge hclk) begin
    if (!core_reset_pin_n)
      core_release <= 1'b0;
    else if (!core_ready)
      core_release <= 1'b1;
  end

  pcl_sync2 u_reset_sync (
    .clk (clk),
    .d   (core_release),
    .q   (reset_n)
  );

  pcl_sync2 u_core_ready_sync (
    .clk (hclk),
    .d   (reset_n),
    .q   (core_ready)
  );

  assign core_running = core_reset_pin_n & core_release & core_ready;

  pcl_sync2 u_hreset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hreset_n)
  );

  // ------------------------------------------------------------------------
  // Register port and commit
  // ------------------------------------------------------------------------

  wire         commit_req;
  wire         commit_ack;
  wire [255:0] stage_data;
  wire [16:0]  stage_target;
  wire         token_done;
  wire         bubble_request;
  wire [255:0] write_data;
  wire [7:0]   write_addr;
  wire [4:0]   write_slice;
  wire [1:0]   write_part;
  wire [1:0]   write_table;

  pcl_ahb_regs u_ahb_regs (
    .hclk         (hclk),
    .reset_n      (hreset_n),
    .core_running (core_running),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .hready       (hready),
    .hwrite       (hwrite),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .commit_req   (commit_req),
    .commit_ack   (commit_ack),
    .stage_data   (stage_data),
    .stage_target (stage_target)
  );

  pcl_commit_ctrl u_commit_ctrl (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .stage_data     (stage_data),
    .stage_target   (stage_target),
    .token_done     (token_done),
    .bubble_request (bubble_request),
    .write_data     (write_data),
    .write_addr     (write_addr),
    .write_slice    (write_slice),
    .write_part     (write_part),
    .write_table    (write_table)
  );

  // ------------------------------------------------------------------------
  // Key input
  // ------------------------------------------------------------------------

  wire         credit_return;
  wire         input_valid;
  wire         input_token;
  wire [107:0] input_key;
  wire [15:0]  input_tag;

  pcl_input_stage u_input_stage (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .key_tag        (key_tag),
    .bubble_request (bubble_request),
    .credit_return  (credit_return),
    .stage_valid    (input_valid),
    .stage_token    (input_token),
    .stage_key      (input_key),
    .stage_tag      (input_tag)
  );

  // ------------------------------------------------------------------------
  // Group select
  // ------------------------------------------------------------------------

  wire         select_load;
  wire         select_clk;
  wire [127:0] key_padded;
  wire [7:0]   select_address;
  wire         gsel_write;
  wire [31:0]  gsel_read;
  reg  [55:0]  key_select;

  // key-bit selection, loaded as the token leaves the input register
  assign select_load = input_token & (write_table == 2'd3);

  pcl_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .scan_en   (scan_en),
    .clk_gated (select_clk)
  );

  always @(posedge select_clk) begin
    key_select[6:0]   <= write_data[6:0];
    key_select[13:7]  <= write_data[14:8];
    key_select[20:14] <= write_data[22:16];
    key_select[27:21] <= write_data[30:24];
    key_select[34:28] <= write_data[38:32];
    key_select[41:35] <= write_data[46:40];
    key_select[48:42] <= write_data[54:48];
    key_select[55:49] <= write_data[62:56];
  end

  // Indices 108 to 127 land on the zero padding.
  assign key_padded = {20'd0, input_key};

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : select_bit
      assign select_address[b] = key_padded[key_select[7*b +: 7]];
    end
  endgenerate

  assign gsel_write = input_token & (write_table == 2'd1);

  pcl_sram_gsel u_gsel (
    .clk        (clk),
    .enable     (input_valid | gsel_write),
    .write      (gsel_write),
    .address    (input_token ? write_addr : select_address),
    .write_data (write_data[31:0]),
    .read_data  (gsel_read)
  );

  // ------------------------------------------------------------------------
  // Key stages to partition 0
  // ------------------------------------------------------------------------

  wire         key1_clk;
  wire         key2_clk;
  reg          key1_valid;
  reg          key1_token;
  reg  [107:0] key1_key;
  reg  [15:0]  key1_tag;
  reg          key2_valid;
  reg          key2_token;
  reg  [107:0] key2_key;
  reg  [15:0]  key2_tag;
  reg  [31:0]  group_enable;

  always @(posedge clk) begin
    if (!reset_n) begin
      key1_valid <= 1'b0;
      key1_token <= 1'b0;
      key2_valid <= 1'b0;
      key2_token <= 1'b0;
    end else begin
      key1_valid <= input_valid;
      key1_token <= input_token;
      key2_valid <= key1_valid;
      key2_token <= key1_token;
    end
  end

  pcl_clock_gate u_key1_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .clk_gated (key1_clk)
  );

  always @(posedge key1_clk) begin
    key1_key <= input_key;
    key1_tag <= input_tag;
  end

  pcl_clock_gate u_key2_gate (
    .clk       (clk),
    .enable    (key1_valid),
    .scan_en   (scan_en),
    .clk_gated (key2_clk)
  );

  always @(posedge key2_clk) begin
    key2_key     <= key1_key;
    key2_tag     <= key1_tag;
    group_enable <= gsel_read;
  end

  // ------------------------------------------------------------------------
  // Delay lines to the merge
  // ------------------------------------------------------------------------

  wire [LINE_LAST:2]        valid_at;
  wire [LINE_LAST:1]        token_at;
  wire [16*LINE_LAST+15:32] tag_at;
  wire [5:3]                hop_clk;

  assign valid_at[2]    = key2_valid;
  assign token_at[2:1]  = {key2_token, key1_token};
  assign tag_at[47:32]  = key2_tag;

  genvar k;
  generate
    for (k = 3; k <= LINE_LAST; k = k + 1) begin : line
      wire       gated_clk;
      reg        valid;
      reg        token;
      reg [15:0] tag;

      always @(posedge clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
          token <= 1'b0;
        end else begin
          valid <= valid_at[k-1];
          token <= token_at[k-1];
        end
      end

      pcl_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid_at[k-1]),
        .scan_en   (scan_en),
        .clk_gated (gated_clk)
      );

      always @(posedge gated_clk)
        tag <= tag_at[16*(k-1) +: 16];

      assign valid_at[k]        = valid;
      assign token_at[k]        = token;
      assign tag_at[16*k +: 16] = tag;

      if (k <= 5) begin : hop
        assign hop_clk[k] = gated_clk;
      end
    end
  endgenerate

  // group enables of partitions 1 to 3 wait one cycle per hop
  reg [23:0] enable_hop1;
  reg [15:0] enable_hop2;
  reg [7:0]  enable_hop3;

  always @(posedge hop_clk[3])
    enable_hop1 <= group_enable[31:8];

  always @(posedge hop_clk[4])
    enable_hop2 <= enable_hop1[23:8];

  always @(posedge hop_clk[5])
    enable_hop3 <= enable_hop2[15:8];

  // match-table write enables, one per partition, timed like its kin port
  reg [3:0] part_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      part_write <= 4'd0;
    end else begin
      part_write[0] <= token_at[1] & (write_table == 2'd0) & (write_part == 2'd0);
      part_write[1] <= token_at[2] & (write_table == 2'd0) & (write_part == 2'd1);
      part_write[2] <= token_at[3] & (write_table == 2'd0) & (write_part == 2'd2);
      part_write[3] <= token_at[4] & (write_table == 2'd0) & (write_part == 2'd3);
    end
  end

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------

  wire [3:0]           hop_valid;
  wire [4*108-1:0]     hop_key;
  wire [3:0]           part_hit_valid;
  wire [15:0]          part_hit_count;
  wire [3:0]           part_hit_more;
  wire [4*RULE_BITS-1:0] part_hit_rule;

  pcl_part u_part0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .kin_valid  (key2_valid),
    .kin_key    (key2_key),
    .gen        (group_enable[7:0]),
    .kout_valid (hop_valid[0]),
    .kout_key   (hop_key[0 +: 108]),
    .wr_en      (part_write[0]),
    .wr_mem     (write_slice),
    .wr_addr    (write_addr[5:0]),
    .wr_data    (write_data),
    .hit_valid  (part_hit_valid[0]),
    .hit_count  (part_hit_count[0 +: 4]),
    .hit_more   (part_hit_more[0]),
    .hit_rule   (part_hit_rule[0 +: RULE_BITS])
  );

  pcl_part u_part1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .kin_valid  (hop_valid[0]),
    .kin_key    (hop_key[0 +: 108]),
    .gen        (enable_hop1[7:0]),
    .kout_valid (hop_valid[1]),
    .kout_key   (hop_key[108 +: 108]),
    .wr_en      (part_write[1]),
    .wr_mem     (write_slice),
    .wr_addr    (write_addr[5:0]),
    .wr_data    (write_data),
    .hit_valid  (part_hit_valid[1]),
    .hit_count  (part_hit_count[4 +: 4]),
    .hit_more   (part_hit_more[1]),
    .hit_rule   (part_hit_rule[RULE_BITS +: RULE_BITS])
  );

  pcl_part u_part2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .kin_valid  (hop_valid[1]),
    .kin_key    (hop_key[108 +: 108]),
    .gen        (enable_hop2[7:0]),
    .kout_valid (hop_valid[2]),
    .kout_key   (hop_key[216 +: 108]),
    .wr_en      (part_write[2]),
    .wr_mem     (write_slice),
    .wr_addr    (write_addr[5:0]),
    .wr_data    (write_data),
    .hit_valid  (part_hit_valid[2]),
    .hit_count  (part_hit_count[8 +: 4]),
    .hit_more   (part_hit_more[2]),
    .hit_rule   (part_hit_rule[2*RULE_BITS +: RULE_BITS])
  );

  pcl_part u_part3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .kin_valid  (hop_valid[2]),
    .kin_key    (hop_key[216 +: 108]),
    .gen        (enable_hop3),
    .kout_valid (hop_valid[3]),
    .kout_key   (hop_key[324 +: 108]),
    .wr_en      (part_write[3]),
    .wr_mem     (write_slice),
    .wr_addr    (write_addr[5:0]),
    .wr_data    (write_data),
    .hit_valid  (part_hit_valid[3]),
    .hit_count  (part_hit_count[12 +: 4]),
    .hit_more   (part_hit_more[3]),
    .hit_rule   (part_hit_rule[3*RULE_BITS +: RULE_BITS])
  );

  // ------------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------------

  wire [4:0]   list_valid;
  wire [4:0]   list_token;
  wire [79:0]  list_tag;
  wire [19:0]  list_count;
  wire [4:0]   list_stop;
  wire [399:0] list_rules;

  assign list_valid[0]     = valid_at[LINE_LAST];
  assign list_token[0]     = token_at[LINE_LAST];
  assign list_tag[15:0]    = tag_at[16*LINE_LAST +: 16];
  assign list_count[3:0]   = 4'd0;
  assign list_stop[0]      = 1'b0;
  assign list_rules[79:0]  = 80'd0;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : merge
      pcl_merge_stage #(
        .PARTITION (m),
        .SLOTS     (HIT_STAGES)
      ) u_merge (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (list_valid[m]),
        .in_token  (list_token[m]),
        .in_tag    (list_tag[16*m +: 16]),
        .in_count  (list_count[4*m +: 4]),
        .in_stop   (list_stop[m]),
        .in_rules  (list_rules[80*m +: 80]),
        .hit_count (part_hit_count[4*m +: 4]),
        .hit_more  (part_hit_more[m]),
        .hit_rule  (part_hit_rule[RULE_BITS*m +: RULE_BITS]),
        .out_valid (list_valid[m+1]),
        .out_token (list_token[m+1]),
        .out_tag   (list_tag[16*(m+1) +: 16]),
        .out_count (list_count[4*(m+1) +: 4]),
        .out_stop  (list_stop[m+1]),
        .out_rules (list_rules[80*(m+1) +: 80])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Action lookup
  // ------------------------------------------------------------------------

  wire         final_valid;
  wire         final_token;
  wire [15:0]  final_tag;
  wire [3:0]   final_count;
  wire [79:0]  final_rules;
  wire         action_write;
  wire [7:0]   action_address;
  wire [3:0]   action_read;
  wire [255:0] action_data;
  wire         action_clk;
  reg          action_valid;
  reg          action_token;
  reg  [15:0]  action_tag;
  reg  [3:0]   action_count;
  reg  [79:0]  action_rules;
  reg  [3:0]   action_select;
  reg  [63:0]  action;
  integer      p;

  assign final_valid    = list_valid[4];
  assign final_token    = list_token[4];
  assign final_tag      = list_tag[64 +: 16];
  assign final_count    = list_count[16 +: 4];
  assign final_rules    = list_rules[320 +: 80];
  assign action_write   = final_token & (write_table == 2'd2);
  assign action_address = final_token ? write_addr : final_rules[7:0];

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : action_table
      localparam [1:0] PART = t;
      wire table_write;

      assign action_read[t] = (final_count != 4'd0) & (final_rules[9:8] == PART);
      assign table_write    = action_write & (write_part == PART);

      pcl_sram_action u_action (
        .clk        (clk),
        .enable     ((final_valid & action_read[t]) | table_write),
        .write      (table_write),
        .address    (action_address),
        .write_data (write_data[63:0]),
        .read_data  (action_data[64*t +: 64])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      action_valid <= 1'b0;
      action_token <= 1'b0;
    end else begin
      action_valid <= final_valid;
      action_token <= final_token;
    end
  end

  pcl_clock_gate u_action_gate (
    .clk       (clk),
    .enable    (final_valid),
    .scan_en   (scan_en),
    .clk_gated (action_clk)
  );

  always @(posedge action_clk) begin
    action_tag    <= final_tag;
    action_count  <= final_count;
    action_rules  <= final_rules;
    action_select <= action_read;
  end

  // Tables that were not read drive undefined data, so only the one read
  // passes, and none when the list is empty.
  always @* begin
    action = 64'd0;
    for (p = 0; p < 4; p = p + 1)
      action = action | (action_data[64*p +: 64] & {64{action_select[p]}});
  end

  assign token_done = action_token;

  // ------------------------------------------------------------------------
  // Result FIFO
  // ------------------------------------------------------------------------

  pcl_result_fifo u_result_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push          (action_valid),
    .push_data     ({action_tag, action_count, action_rules, action}),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .credit_return (credit_return)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The top's own chains are stitched after placement.
  assign scan_out[10:8] = 3'b000;

endmodule
