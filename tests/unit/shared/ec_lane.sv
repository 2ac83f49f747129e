// Stand-in for the lane ec_lane of the RTL, with the same parameters and ports. It keeps the real lane's
// initialization path: SliceQP and the init set taken from the slice word, the request to u_init held until
// init_done, and the lane's own initialization datapath u_init_mac (module ec_init_mac), which writes the context
// store. The context store is a plain array here, so that the test can read every word; the rest of the lane is
// replaced by an echo of each syntax word as one stream word.
module ec_lane #(
  parameter bit ENHANCED = 1'b0,
  parameter int SYNQ_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] syn_data,
  input  logic        syn_valid,
  output logic        syn_ready,

  output logic [31:0] bs_data,
  output logic        bs_valid,
  output logic        bs_last,
  output logic [1:0]  bs_bcnt,
  input  logic        bs_ready,

  input  logic        cfg_epb,

  output logic        init_req,
  output logic [1:0]  init_set,
  input  logic        init_valid,
  input  logic        init_last,
  input  logic [7:0]  init_addr,
  input  logic [63:0] init_word,

  output logic [31:0] cnt_bins,
  output logic [31:0] cnt_bytes,
  output logic [15:0] cnt_slices,
  output logic        sq_valid,
  output logic [23:0] sq_bytes,
  output logic        sq_overflow,
  input  logic        sq_pop,

  output logic        idle
);

  localparam logic [4:0] KIND_SLICE = 5'h01;
  localparam logic [4:0] KIND_END = 5'h04;

  logic [31:0] context_word [256];
  logic [31:0] init_writes;

  // own initialization datapath, as in the real lane
  logic [5:0]  init_qp;
  logic        init_we;
  logic [7:0]  init_store_addr;
  logic [31:0] init_data;
  logic        init_done;
  logic        epb_seen;

  logic [7:0][23:0] queue;
  logic [3:0]       queue_count;
  logic [23:0]      slice_words;

  logic        take;
  logic        emit;

  assign take = syn_valid && syn_ready;
  assign emit = bs_valid && bs_ready;
  assign sq_valid = queue_count != 4'd0;
  assign sq_bytes = queue[0];
  assign bs_bcnt = 2'd3;
  assign idle = !syn_valid && syn_ready && !bs_valid && !init_req;

  ec_init_mac u_init_mac (
    .clk(clk),
    .rst_n(rst_n),
    .cancel(!init_req),
    .valid(init_valid),
    .last(init_last),
    .addr(init_addr),
    .qp(init_qp),
    .word(init_word),
    .init_we(init_we),
    .init_addr(init_store_addr),
    .init_data(init_data),
    .init_done(init_done)
  );

  always_ff @(posedge clk) begin
    if (init_we) begin
      context_word[init_store_addr] <= init_data;
    end
  end

  // stand-in behaviour: each syntax value is echoed as one stream word, counted as one bin,
  // and a SLICE word asks for initialization; a word is taken only while the output word is free
  logic bs_valid_next;
  logic init_req_next;

  always_comb begin
    bs_valid_next = bs_valid;
    init_req_next = init_req;
    if (emit) begin
      bs_valid_next = 1'b0;
    end
    if (take) begin
      bs_valid_next = 1'b1;
    end
    if (init_done) begin
      init_req_next = 1'b0;
    end
    if (take && syn_data[47:43] == KIND_SLICE) begin
      init_req_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_ready <= 1'b0;
      bs_valid <= 1'b0;
      bs_last <= 1'b0;
      bs_data <= 32'd0;
      init_req <= 1'b0;
      init_set <= 2'd0;
      init_qp <= 6'd0;
      init_writes <= 32'd0;
      cnt_bins <= 32'd0;
      cnt_bytes <= 32'd0;
      cnt_slices <= 16'd0;
      sq_overflow <= 1'b0;
      queue <= '0;
      queue_count <= 4'd0;
      slice_words <= 24'd0;
      epb_seen <= 1'b0;
    end else begin
      epb_seen <= cfg_epb;
      syn_ready <= !init_req_next && !bs_valid_next && !take;
      bs_valid <= bs_valid_next;
      init_req <= init_req_next;
      if (init_we) begin
        init_writes <= init_writes + 32'd1;
      end
      if (emit) begin
        cnt_bytes <= cnt_bytes + 32'd4;
      end
      if (take) begin
        cnt_bins <= cnt_bins + 32'd1;
        bs_data <= syn_data[31:0];
        bs_last <= syn_data[47:43] == KIND_END;
        slice_words <= slice_words + 24'd1;
        if (syn_data[47:43] == KIND_SLICE) begin
          init_set <= syn_data[8] ? 2'd0 : 2'd1 + syn_data[7:6];
          init_qp <= syn_data[5:0];
          slice_words <= 24'd1;
        end
      end
      if (sq_pop && queue_count != 4'd0) begin
        queue <= {24'd0, queue[7:1]};
        queue_count <= queue_count - 4'd1;
      end
      if (take && syn_data[47:43] == KIND_END) begin
        cnt_slices <= cnt_slices + 16'd1;
        slice_words <= 24'd0;
        if (queue_count == 4'd8 && !sq_pop) begin
          sq_overflow <= 1'b1;
        end else if (sq_pop && queue_count != 4'd0) begin
          queue[queue_count - 4'd1] <= slice_words + 24'd1;
        end else begin
          queue[queue_count] <= slice_words + 24'd1;
          queue_count <= queue_count + 4'd1;
        end
      end
    end
  end

endmodule
