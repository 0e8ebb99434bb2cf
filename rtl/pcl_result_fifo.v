// ------------------------------------------------------------------------
// pcl_result_fifo.v  Result FIFO ending in the result register
// ------------------------------------------------------------------------

module pcl_result_fifo (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [163:0] push_data,
  output reg          res_valid,
  input  wire         res_ready,
  output reg  [163:0] res_data,
  output reg          credit_return
);

  // Depth counts the result register, so the storage holds one entry less.
  localparam DEPTH = 22;
  localparam STORE = DEPTH - 1;

  wire                   pop;
  wire                   output_free;
  wire                   from_store;
  wire                   to_store;
  wire                   load_output;
  wire                   output_clk;
  wire [4:0]             stored_if_free;
  wire [4:0]             stored_if_held;
  wire                   empty_if_free;
  wire                   empty_if_held;
  wire [164*STORE-1:0]   entries;
  reg  [STORE-1:0]       write_slot;
  reg  [STORE-1:0]       read_slot;
  reg  [4:0]             stored;
  reg                    store_empty;
  reg  [163:0]           head;
  integer                i;

  assign pop         = res_valid & res_ready;
  assign output_free = !res_valid | res_ready;
  assign from_store  = output_free & !store_empty;
  assign to_store    = push & !(output_free & store_empty);
  assign load_output = output_free & (push | !store_empty);

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------

  genvar e;
  generate
    for (e = 0; e < STORE; e = e + 1) begin : slot
      wire        gated_clk;
      reg [163:0] word;

      // The slot is written whenever a result arrives, also when it passes
      // straight to a free result register, so that res_ready stays off
      // the gates' enables. The write pointer then holds, and the slot
      // written is free.
      pcl_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & write_slot[e]),
        .scan_en   (scan_en),
        .clk_gated (gated_clk)
      );

      always @(posedge gated_clk)
        word <= push_data;

      assign entries[164*e +: 164] = word;
    end
  endgenerate

  // read mux on the one-hot read slot
  always @* begin
    head = 164'd0;
    for (i = 0; i < STORE; i = i + 1)
      head = head | (entries[164*i +: 164] & {164{read_slot[i]}});
  end

  // ------------------------------------------------------------------------
  // Pointers and valid
  // ------------------------------------------------------------------------

  // res_ready arrives late, so both outcomes of the fill level are formed
  // ahead and res_ready only picks one.
  assign stored_if_free = store_empty ? 5'd0 : (push ? stored : stored - 5'd1);
  assign stored_if_held = push ? stored + 5'd1 : stored;
  assign empty_if_free  = store_empty | ((stored == 5'd1) & !push);
  assign empty_if_held  = store_empty & !push;

  always @(posedge clk) begin
    if (!reset_n) begin
      res_valid     <= 1'b0;
      credit_return <= 1'b0;
      stored        <= 5'd0;
      store_empty   <= 1'b1;
      read_slot     <= {{(STORE-1){1'b0}}, 1'b1};
      write_slot    <= {{(STORE-1){1'b0}}, 1'b1};
    end else begin
      credit_return <= pop;
      res_valid     <= !output_free | push | !store_empty;
      stored        <= output_free ? stored_if_free : stored_if_held;
      store_empty   <= output_free ? empty_if_free : empty_if_held;
      if (from_store)
        read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
      if (to_store)
        write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
    end
  end

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  // An empty storage passes the incoming result straight through.
  pcl_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .clk_gated (output_clk)
  );

  always @(posedge output_clk)
    res_data <= store_empty ? push_data : head;

endmodule
