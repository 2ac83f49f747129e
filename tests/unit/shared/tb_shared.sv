`timescale 1ps / 1ps

module tb_shared;

  localparam int AHB_HALF = 5000;

  // scan chains in the switched region: scan_out[7:3] of the top level
  localparam int EN_CHAINS = 5;

  // +core_half=N runs the core clock at another ratio to the ahb clock
  int core_half = 3650;

  localparam logic [31:0] ID = 32'h0000;
  localparam logic [31:0] CTRL = 32'h0004;
  localparam logic [31:0] STATUS = 32'h0008;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0][47:0] syn_data;
  logic [2:0]  syn_valid;
  logic [2:0]  syn_ready;
  logic [2:0][31:0] bs_data;
  logic [2:0]  bs_valid;
  logic [2:0]  bs_last;
  logic [2:0][1:0] bs_bcnt;
  logic [2:0]  bs_ready;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [31:0] haddr = 32'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        pwr_iso_en = 1'b1;
  logic        pwr_en_idle;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  int errors = 0;

  incana_ec dut (
    .clk(clk),
    .rst_n(rst_n),
    .syn0_data(syn_data[0]),
    .syn0_valid(syn_valid[0]),
    .syn0_ready(syn_ready[0]),
    .syn1_data(syn_data[1]),
    .syn1_valid(syn_valid[1]),
    .syn1_ready(syn_ready[1]),
    .syn2_data(syn_data[2]),
    .syn2_valid(syn_valid[2]),
    .syn2_ready(syn_ready[2]),
    .bs0_data(bs_data[0]),
    .bs0_valid(bs_valid[0]),
    .bs0_last(bs_last[0]),
    .bs0_bcnt(bs_bcnt[0]),
    .bs0_ready(bs_ready[0]),
    .bs1_data(bs_data[1]),
    .bs1_valid(bs_valid[1]),
    .bs1_last(bs_last[1]),
    .bs1_bcnt(bs_bcnt[1]),
    .bs1_ready(bs_ready[1]),
    .bs2_data(bs_data[2]),
    .bs2_valid(bs_valid[2]),
    .bs2_last(bs_last[2]),
    .bs2_bcnt(bs_bcnt[2]),
    .bs2_ready(bs_ready[2]),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'd0),
    .hprot(4'd3),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .pwr_iso_en(pwr_iso_en),
    .pwr_en_idle(pwr_en_idle),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("core_half=%d", core_half));
    forever #(core_half) clk = !clk;
  end

  initial begin
    #1234;
    forever #(AHB_HALF) hclk = !hclk;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      fail(what);
    end
  endtask

  // ahb master, one transfer at a time
  task automatic ahb(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do @(posedge hclk); while (!hreadyout);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    do @(posedge hclk); while (!hreadyout);
    rdata = hrdata;
    resp = hresp;
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        resp;
    ahb(1'b1, addr, data, 3'd2, rdata, resp);
    if (resp != expect_error) begin
      fail($sformatf("write 0x%04h: response %0d, expected %0d", addr, resp, expect_error));
    end
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, input logic expect_error = 1'b0);
    logic resp;
    ahb(1'b0, addr, 32'd0, 3'd2, data, resp);
    if (resp != expect_error) begin
      fail($sformatf("read 0x%04h: response %0d, expected %0d", addr, resp, expect_error));
    end
  endtask

  task automatic ahb_expect(input logic [31:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", addr, data, expected));
    end
  endtask

  // error response takes two cycles, low ready then high ready, both with hresp
  task automatic ahb_error_shape(input logic [31:0] addr, input logic [2:0] size);
    int low_cycles = 0;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = size;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout) begin
      check(hresp, "hresp low in the first error cycle");
      low_cycles++;
      @(posedge hclk);
      #1;
    end
    check(hresp, "hresp low in the last error cycle");
    check(low_cycles == 1, $sformatf("error response with %0d wait cycles", low_cycles));
    @(posedge hclk);
    #1;
    check(!hresp && hreadyout, "bus not idle after error");
  endtask

  // tables
  logic [3:0][255:0][63:0] table_image;

  function automatic logic [31:0] table_addr(input int set, input int word, input int half);
    return 32'h2000 + 32'h800 * set + 8 * word + 4 * half;
  endfunction

  task automatic table_write(input int set, input int word, input logic [63:0] value);
    ahb_write(table_addr(set, word, 0), value[31:0]);
    ahb_write(table_addr(set, word, 1), value[63:32]);
    table_image[set][word] = value;
  endtask

  task automatic table_check(input int set, input int word);
    ahb_expect(table_addr(set, word, 0), table_image[set][word][31:0]);
    ahb_expect(table_addr(set, word, 1), table_image[set][word][63:32]);
  endtask

  // H.264 9.3.1.1 with the store packing of the specification
  function automatic logic [31:0] context_reference(input logic [63:0] word, input int qp);
    logic [31:0] result;
    int          slice_qp;
    slice_qp = qp > 51 ? 51 : qp;
    for (int k = 0; k < 4; k++) begin
      int m;
      int n;
      int pre;
      m = int'($signed(word[16*k+8 +: 8]));
      n = int'($signed(word[16*k +: 8])) + 16;
      pre = ((m * slice_qp) >>> 4) + n;
      pre = pre < 1 ? 1 : (pre > 126 ? 126 : pre);
      if (pre <= 63) begin
        result[8*k +: 8] = {1'b0, 1'b0, 6'(63 - pre)};
      end else begin
        result[8*k +: 8] = {1'b0, 1'b1, 6'(pre - 64)};
      end
    end
    return result;
  endfunction

  // syntax words
  function automatic logic [47:0] slice_word(input int qp, input int idc, input logic intra);
    return {5'h01, 11'd0, 23'd0, intra, 2'(idc), 6'(qp)};
  endfunction

  function automatic logic [47:0] plain_word(input logic [31:0] value);
    return {5'h08, 11'd0, value};
  endfunction

  localparam logic [47:0] END_WORD = {5'h04, 43'd0};

  task automatic send(input int lane, input logic [47:0] word);
    @(posedge clk);
    #1;
    syn_data[lane] = word;
    syn_valid[lane] = 1'b1;
    do @(posedge clk); while (!syn_ready[lane]);
    #1;
    syn_valid[lane] = 1'b0;
  endtask

  // byte stream order against what was sent
  logic [31:0] expected0 [$];
  logic [31:0] expected1 [$];
  logic [31:0] expected2 [$];

  // one queue per lane: verilator loses pushes into an array of queues
  task automatic expect_word(input int lane, input logic [31:0] value);
    case (lane)
      0: expected0.push_back(value);
      1: expected1.push_back(value);
      default: expected2.push_back(value);
    endcase
  endtask

  function automatic int expected_count(input int lane);
    case (lane)
      0: return expected0.size();
      1: return expected1.size();
      default: return expected2.size();
    endcase
  endfunction

  function automatic logic [31:0] next_expected(input int lane);
    case (lane)
      0: return expected0.pop_front();
      1: return expected1.pop_front();
      default: return expected2.pop_front();
    endcase
  endfunction

  task automatic forget_expected(input int lane);
    case (lane)
      0: expected0.delete();
      1: expected1.delete();
      default: expected2.delete();
    endcase
  endtask

  logic [2:0]  stream_check = 3'b000;
  int          words_out [3];

  always @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (bs_valid[l] && bs_ready[l]) begin
        words_out[l]++;
        if (stream_check[l]) begin
          if (expected_count(l) == 0) begin
            fail($sformatf("lane %0d: unexpected word 0x%08h", l, bs_data[l]));
          end else begin
            logic [31:0] expected;
            expected = next_expected(l);
            if (bs_data[l] !== expected) begin
              fail($sformatf("lane %0d: word 0x%08h, expected 0x%08h", l, bs_data[l], expected));
            end
          end
        end
      end
    end
  end

  task automatic send_checked(input int lane, input logic [47:0] word);
    expect_word(lane, word[31:0]);
    send(lane, word);
  endtask

  // initialization timing
  int init_start [3];
  int init_cycles [3];
  int core_cycle = 0;
  logic [2:0] init_req_seen;

  always @(posedge clk) begin
    core_cycle++;
  end

  logic [2:0] init_done_seen;

  assign init_req_seen = {dut.u_sw.u_lane2.init_req, dut.u_sw.u_lane1.init_req, dut.u_lane0.init_req};

  // each lane's own initialization datapath ends its request
  assign init_done_seen = {dut.u_sw.u_lane2.u_init_mac.init_done, dut.u_sw.u_lane1.u_init_mac.init_done,
                           dut.u_lane0.u_init_mac.init_done};

  always @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (init_done_seen[l]) begin
        init_cycles[l] = core_cycle - init_start[l];
      end
    end
  end

  always @(posedge init_req_seen[0]) init_start[0] = core_cycle;
  always @(posedge init_req_seen[1]) init_start[1] = core_cycle;
  always @(posedge init_req_seen[2]) init_start[2] = core_cycle;

  function automatic logic [31:0] lane_context(input int lane, input int word);
    case (lane)
      0: return dut.u_lane0.context_word[word];
      1: return dut.u_sw.u_lane1.context_word[word];
      default: return dut.u_sw.u_lane2.context_word[word];
    endcase
  endfunction

  task automatic wait_core_ready();
    logic [31:0] status;
    int          tries = 0;
    do begin
      ahb_read(STATUS, status);
      tries++;
    end while (!status[0] && tries < 100);
    check(status[0], "core never ready");
  endtask

  task automatic run_init(input int qp0, input int set0, input int qp1, input int set1, input int qp2, input int set2);
    int qp [3];
    int set [3];
    qp = '{qp0, qp1, qp2};
    set = '{set0, set1, set2};
    fork
      send(0, slice_word(qp0, set0 == 0 ? 0 : set0 - 1, set0 == 0));
      send(1, slice_word(qp1, set1 == 0 ? 0 : set1 - 1, set1 == 0));
      send(2, slice_word(qp2, set2 == 0 ? 0 : set2 - 1, set2 == 0));
    join
    repeat (400) @(posedge clk);
    for (int l = 0; l < 3; l++) begin
      int bad = 0;
      check(!init_req_seen[l], $sformatf("lane %0d still initializing", l));
      check(init_cycles[l] < 300, $sformatf("lane %0d initialized in %0d cycles", l, init_cycles[l]));
      for (int w = 0; w < 256; w++) begin
        logic [31:0] expected;
        expected = context_reference(table_image[set[l]][w], qp[l]);
        if (lane_context(l, w) !== expected) begin
          if (bad < 4) begin
            fail($sformatf("lane %0d set %0d qp %0d word %0d: 0x%08h, expected 0x%08h",
                           l, set[l], qp[l], w, lane_context(l, w), expected));
          end
          bad++;
        end
      end
      check(bad == 0, $sformatf("lane %0d: %0d wrong context words", l, bad));
      $display("lane %0d set %0d qp %0d: initialized in %0d cycles", l, set[l], qp[l], init_cycles[l]);
    end
    // the stand-in lane echoes the slice word, which is not part of this check
    for (int l = 0; l < 3; l++) begin
      forget_expected(l);
    end
  endtask

  // traffic in the background
  logic [2:0] traffic = 3'b000;
  int         traffic_words [3];

  for (genvar l = 0; l < 3; l++) begin : g_traffic
    initial begin
      forever begin
        @(posedge clk);
        if (traffic[l]) begin
          send(l, plain_word(32'(traffic_words[l])));
          traffic_words[l]++;
        end
      end
    end
  end

  // clamps
  task automatic check_clamped(input string when);
    check(bs_valid[1] === 1'b0 && bs_valid[2] === 1'b0, {"bs valid not clamped ", when});
    check(bs_data[1] === 32'd0 && bs_data[2] === 32'd0, {"bs data not clamped ", when});
    check(bs_last[1] === 1'b0 && bs_last[2] === 1'b0, {"bs last not clamped ", when});
    check(bs_bcnt[1] === 2'd0 && bs_bcnt[2] === 2'd0, {"bs bcnt not clamped ", when});
    check(syn_ready[1] === 1'b0 && syn_ready[2] === 1'b0, {"syn ready not low ", when});
    check(dut.init_req[2:1] === 2'b00, {"init requests not clamped ", when});
    check(dut.cnt_bins[1] === 32'd0 && dut.cnt_bins[2] === 32'd0, {"counters not clamped ", when});
    check(dut.sq_valid[2:1] === 2'b00, {"slice queue not clamped ", when});
    check(dut.lane_idle[2:1] === 2'b11, {"idle not clamped to 1 ", when});
    check(scan_out[7:8-EN_CHAINS] === '0, {"switched scan outputs not clamped ", when});
  endtask

  task automatic force_switched(input logic value);
    force dut.sw1_bs_valid = value;
    force dut.sw2_bs_valid = value;
    force dut.sw1_bs_data = {32{value}};
    force dut.sw2_bs_data = {32{value}};
    force dut.sw1_bs_last = value;
    force dut.sw2_bs_last = value;
    force dut.sw1_bs_bcnt = {2{value}};
    force dut.sw2_bs_bcnt = {2{value}};
    force dut.sw1_syn_ready = value;
    force dut.sw2_syn_ready = value;
    force dut.sw1_init_req = value;
    force dut.sw2_init_req = value;
    force dut.sw1_cnt_bins = {32{value}};
    force dut.sw2_cnt_bins = {32{value}};
    force dut.sw1_sq_valid = value;
    force dut.sw2_sq_valid = value;
    force dut.sw1_idle = !value;
    force dut.sw2_idle = !value;
    force dut.sw_scan_out = {EN_CHAINS{value}};
  endtask

  task automatic release_switched();
    release dut.sw1_bs_valid;
    release dut.sw2_bs_valid;
    release dut.sw1_bs_data;
    release dut.sw2_bs_data;
    release dut.sw1_bs_last;
    release dut.sw2_bs_last;
    release dut.sw1_bs_bcnt;
    release dut.sw2_bs_bcnt;
    release dut.sw1_syn_ready;
    release dut.sw2_syn_ready;
    release dut.sw1_init_req;
    release dut.sw2_init_req;
    release dut.sw1_cnt_bins;
    release dut.sw2_cnt_bins;
    release dut.sw1_sq_valid;
    release dut.sw2_sq_valid;
    release dut.sw1_idle;
    release dut.sw2_idle;
    release dut.sw_scan_out;
  endtask

  // variant 0: request seen by the core only, 1: acknowledge raised, 2: table access waiting for the engine,
  // 3 and up: the engine frees the table at different points around the reset
  task automatic ahb_reset_in_flight(input int variant);
    fork
      begin
        if (variant >= 2) begin
          send(0, slice_word(21, 2, 1'b0));
        end
      end
      begin
        if (variant >= 2) begin
          wait (dut.u_init.running[0]);
        end
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        haddr = table_addr(3, 100, 1);
        htrans = 2'b10;
        hwrite = 1'b0;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        case (variant)
          0: wait (dut.u_regs.u_core.access_req_sync);
          1: wait (dut.u_regs.access_ack);
          2: begin
            wait (dut.u_regs.u_core.access_state == 2'd2);
            repeat (20) @(posedge clk);
          end
          default: begin
            wait (dut.u_init.read_count[0] == 8'(240 + 2 * variant));
          end
        endcase
        // the shortest reset leaves the old acknowledge standing longest
        #1;
        hresetn = 1'b0;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        hsel = 1'b1;
        haddr = table_addr(3, 101, 0);
        htrans = 2'b10;
        hwrite = 1'b0;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        do @(posedge hclk); while (!hreadyout);
        check(!hresp && hrdata == table_image[3][101][31:0],
              $sformatf("variant %0d: first read after the reset 0x%08h, expected 0x%08h", variant, hrdata, table_image[3][101][31:0]));
        table_check(3, 100);
      end
    join
    forget_expected(0);
    repeat (300) @(posedge clk);
    check(dut.u_regs.u_core.access_state == 2'd1, $sformatf("core side of the crossing stuck after variant %0d", variant));
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] count_before;
    logic        resp;

    void'($urandom(7));
    syn_data = '0;
    syn_valid = 3'b000;
    bs_ready = 3'b111;

    check($bits(dut.sw_scan_out) == EN_CHAINS, $sformatf("%0d switched scan chains, the test expects %0d",
                                                         $bits(dut.sw_scan_out), EN_CHAINS));

    // power-on: both resets, region isolated
    repeat (5) @(posedge clk);
    check_clamped("at reset");
    check(syn_ready === 3'b000, "syntax ready during reset");
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    pwr_iso_en = 1'b0;

    $display("-- registers");
    wait_core_ready();
    ahb_expect(ID, 32'h1EC0_0100);
    ahb_expect(CTRL, 32'h0000_0107);
    ahb_expect(STATUS, 32'h0000_000F);
    ahb_write(CTRL, 32'hFFFF_FEF5);
    ahb_expect(CTRL, 32'h0000_0005);
    ahb_write(CTRL, 32'h0000_0107);
    ahb_expect(32'h000C, 32'd0);
    ahb_write(32'h0100, 32'hDEAD_BEEF);
    ahb_expect(32'h0100, 32'd0);
    ahb_expect(32'h4000, 32'd0);
    ahb_write(32'h0010, 32'h1234_5678);
    ahb_expect(32'h0010, 32'd0);

    $display("-- back-to-back write and read of ctrl");
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hwdata = 32'h0000_0103;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (!hreadyout);
    check(hrdata == 32'h0000_0103, $sformatf("ctrl read behind its write: 0x%08h", hrdata));
    ahb_write(CTRL, 32'h0000_0107);

    $display("-- unsupported transfers");
    ahb_error_shape(CTRL, 3'd1);
    ahb_error_shape(32'h0006, 3'd2);
    ahb_error_shape(32'h2000, 3'd0);
    ahb(1'b1, CTRL, 32'h0, 3'd1, data, resp);
    check(resp == 1'b1, "halfword write accepted");
    ahb_expect(CTRL, 32'h0000_0107);

    $display("-- table window");
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 256; w++) begin
        logic [63:0] value;
        value = {$urandom(), $urandom()};
        // even words stay in the range of the standard's tables, so most states fall inside the clip
        if (w % 2 == 0) begin
          for (int k = 0; k < 4; k++) begin
            value[16*k+8 +: 8] = 8'($urandom_range(0, 100) - 50);
            value[16*k +: 8] = 8'($urandom_range(0, 140) - 31);
          end
        end
        if (w == 0) begin
          value = 64'h7F7F_8080_7F80_807F;
        end else if (w == 1) begin
          value = 64'h0040_00C0_FF01_01FF;
        end
        table_write(t, w, value);
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 256; w += 37) begin
        table_check(t, w);
      end
      table_check(t, 255);
    end

    $display("-- initialization");
    run_init(26, 0, 35, 2, 51, 2);
    run_init(0, 1, 63, 2, 12, 3);
    run_init(40, 3, 40, 3, 40, 3);
    // a lane that starts while another lane is halfway through the same table
    fork
      send(0, slice_word(30, 1, 1'b0));
      begin
        repeat (120) @(posedge clk);
        send(1, slice_word(20, 1, 1'b0));
      end
    join
    repeat (450) @(posedge clk);
    for (int w = 0; w < 256; w++) begin
      check(lane_context(0, w) === context_reference(table_image[2][w], 30), $sformatf("lane 0 late-join word %0d", w));
      check(lane_context(1, w) === context_reference(table_image[2][w], 20), $sformatf("lane 1 late-join word %0d", w));
    end
    check(init_cycles[1] < 300, $sformatf("joining lane took %0d cycles", init_cycles[1]));
    for (int l = 0; l < 3; l++) begin
      forget_expected(l);
    end

    $display("-- table access during initialization");
    fork
      send(2, slice_word(10, 0, 1'b1));
      begin
        logic [63:0] original;
        original = table_image[0][77];
        repeat (30) @(posedge clk);
        check(dut.u_init.running[2], "lane 2 not initializing");
        check(pwr_en_idle == 1'b0, "pwr_en_idle high while lane 2 initializes");
        table_write(0, 77, 64'h0102_0304_0506_0708);
        check(!dut.u_init.running[2], "table written while the engine reads it");
        table_check(0, 77);
        table_write(0, 77, original);
      end
    join
    repeat (300) @(posedge clk);
    for (int w = 0; w < 256; w++) begin
      check(lane_context(2, w) === context_reference(table_image[0][w], 10), $sformatf("lane 2 word %0d after a window access", w));
    end
    forget_expected(2);

    $display("-- streams and counters");
    stream_check = 3'b111;
    for (int l = 0; l < 3; l++) begin
      words_out[l] = 0;
    end
    fork
      for (int i = 0; i < 40; i++) send_checked(0, plain_word(32'h0A00_0000 + i));
      for (int i = 0; i < 40; i++) send_checked(1, plain_word(32'h1B00_0000 + i));
      for (int i = 0; i < 40; i++) send_checked(2, plain_word(32'h2C00_0000 + i));
    join
    for (int l = 0; l < 3; l++) begin
      send_checked(l, END_WORD);
      send_checked(l, END_WORD);
    end
    repeat (20) @(posedge clk);
    for (int l = 0; l < 3; l++) begin
      check(expected_count(l) == 0, $sformatf("lane %0d: %0d words missing", l, expected_count(l)));
    end
    stream_check = 3'b000;
    for (int l = 0; l < 3; l++) begin
      logic [31:0] bin_count;
      bin_count = dut.cnt_bins[l];
      ahb_expect(32'h0010 + 32'h10 * l, bin_count);
      ahb_expect(32'h0014 + 32'h10 * l, dut.cnt_bytes[l]);
      ahb_expect(32'h0018 + 32'h10 * l, {16'd0, dut.cnt_slices[l]});
      ahb_expect(32'h001C + 32'h10 * l, {1'b1, 7'd0, dut.sq_bytes[l]});
      ahb_expect(32'h001C + 32'h10 * l, 32'h8000_0001);
      ahb_expect(32'h001C + 32'h10 * l, 32'h0000_0000);
    end

    $display("-- live counter reads");
    traffic = 3'b111;
    repeat (50) @(posedge clk);
    for (int i = 0; i < 20; i++) begin
      logic [31:0] low;
      logic [31:0] high;
      low = dut.cnt_bins[1];
      ahb_read(32'h0020, data);
      high = dut.cnt_bins[1];
      check(data >= low && data <= high, $sformatf("live count 0x%08h outside 0x%08h..0x%08h", data, low, high));
    end

    $display("-- core reset alone, mid-traffic");
    ahb_write(CTRL, 32'h0000_0007);
    repeat (20) @(posedge clk);
    check(dut.cfg_epb == 1'b0, "epb not delivered");
    count_before = dut.cnt_bins[0];
    #3000;
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    ahb_write(table_addr(1, 5, 0), 32'h1111_1111, 1'b1);
    ahb_write(table_addr(1, 5, 1), 32'h2222_2222, 1'b1);
    ahb_read(table_addr(1, 5, 0), data, 1'b1);
    ahb_read(32'h0010, data, 1'b1);
    ahb_read(32'h001C, data, 1'b1);
    ahb_expect(CTRL, 32'h0000_0007);
    ahb_expect(STATUS, 32'h0000_001E);
    check(syn_ready === 3'b000, "syntax accepted during core reset");
    check(dut.cfg_epb == 1'b0 && dut.cfg_lane_enable == 3'b000, "lanes configured during core reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_core_ready();
    check(dut.cfg_epb == 1'b0 && dut.cfg_lane_enable == 3'b111, "configuration not fetched again after core reset");
    repeat (30) @(posedge clk);
    check(dut.cnt_bins[0] < count_before, "lane 0 counter not cleared by core reset");
    check(dut.cnt_bins[0] > 0, "lane 0 stopped after core reset");
    table_check(1, 5);
    table_check(3, 200);

    $display("-- core reset while a table access waits for the engine");
    traffic = 3'b000;
    repeat (20) @(posedge clk);
    fork
      send(1, slice_word(33, 0, 1'b0));
      begin
        wait (dut.u_init.running[1]);
        ahb_read(table_addr(1, 40, 0), data, 1'b1);
      end
      begin
        wait (dut.u_init.running[1]);
        repeat (60) @(posedge clk);
        check(dut.u_regs.u_core.access_state == 2'd2, "table read not waiting for the engine");
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    forget_expected(1);
    wait_core_ready();
    table_check(1, 40);

    // the shortest core reset leaves the aborted request standing longest
    fork
      send(1, slice_word(33, 0, 1'b0));
      begin
        wait (dut.u_init.running[1]);
        ahb_write(table_addr(1, 41, 0), 32'h5555_5555);
        ahb_write(table_addr(1, 41, 1), 32'h6666_6666, 1'b1);
      end
      begin
        wait (dut.u_init.running[1]);
        wait (dut.u_regs.u_core.access_state == 2'd2);
        repeat (10) @(posedge clk);
        @(posedge hclk);
        #1;
        rst_n = 1'b0;
        #2000;
        rst_n = 1'b1;
      end
    join
    forget_expected(1);
    wait_core_ready();
    repeat (300) @(posedge clk);
    table_check(1, 41);
    traffic = 3'b111;

    $display("-- first transfer after a core reset");
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    count_before = dut.cnt_bytes[0];
    ahb_read(32'h0014, data);
    check(data >= count_before && data <= dut.cnt_bytes[0], "bytes read after core reset");

    $display("-- ahb reset alone, mid-traffic, with a core read in flight");
    ahb_write(CTRL, 32'h0000_0006);
    repeat (20) @(posedge clk);
    check(dut.cfg_lane_enable == 3'b110, "lane enables not delivered");
    ahb_write(CTRL, 32'h0000_0007);
    repeat (20) @(posedge clk);
    count_before = dut.cnt_bins[2];
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = table_addr(2, 9, 1);
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #2000;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    check(hreadyout && !hresp, "ahb outputs not at reset values");
    check(dut.cfg_epb == 1'b0, "core configuration changed while the ahb side is in reset");
    // release synchronous to hclk, with a write in the first cycle after it
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0105;
    do @(posedge hclk); while (!hreadyout);
    check(!hresp, "first write after ahb reset got an error");
    ahb_expect(CTRL, 32'h0000_0105);
    repeat (30) @(posedge clk);
    check(dut.cfg_epb == 1'b1 && dut.cfg_lane_enable == 3'b101, "new ctrl did not reach the core");
    check(dut.u_regs.u_core.access_state == 2'd1, "core side of the crossing not idle after ahb reset");
    check(dut.cnt_bins[2] > count_before, "lanes stopped during ahb reset");
    table_check(2, 9);
    ahb_write(CTRL, 32'h0000_0107);

    $display("-- ahb reset with the request seen by the core but not yet acknowledged");
    traffic = 3'b000;
    repeat (20) @(posedge clk);
    for (int variant = 0; variant < 8; variant++) begin
      ahb_reset_in_flight(variant);
    end
    traffic = 3'b111;

    $display("-- core access in the first cycle after an ahb reset");
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = table_addr(3, 17, 1);
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hCAFE_F00D;
    do @(posedge hclk); while (!hreadyout);
    check(!hresp, "first table write after ahb reset got an error");
    table_image[3][17][63:32] = 32'hCAFE_F00D;
    table_image[3][17][31:0] = dut.u_regs.hold_half0;
    table_check(3, 17);
    ahb_expect(CTRL, 32'h0000_0107);

    $display("-- isolation");
    traffic = 3'b000;
    repeat (40) @(posedge clk);
    check(pwr_en_idle == 1'b1, "enhancement lanes not idle");
    pwr_iso_en = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check_clamped("while isolated");
    check(dut.u_sw.u_lane1.rst_n == 1'b0, "lane 1 not in reset while isolated");
    force_switched(1'b1);
    #1;
    check_clamped("with the region's outputs forced high");
    force_switched(1'b0);
    #1;
    check_clamped("with the region's outputs forced low");
    force_switched(1'b1);
    test_mode = 1'b1;
    #1;
    check(bs_valid[1] === 1'b1 && scan_out[7:8-EN_CHAINS] === '1, "test mode does not open the clamps");
    test_mode = 1'b0;
    release_switched();
    ahb_expect(STATUS, 32'h0000_001F);
    ahb_expect(32'h0020, 32'd0);
    stream_check = 3'b001;
    for (int i = 0; i < 10; i++) send_checked(0, plain_word(32'h0F00_0000 + i));
    repeat (10) @(posedge clk);
    check(expected_count(0) == 0, "lane 0 stalled during isolation");
    stream_check = 3'b000;

    $display("-- ahb reset with isolation on");
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    check(dut.iso == 1'b1, "isolation dropped by the ahb reset");
    check_clamped("during ahb reset");
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (5) @(posedge hclk);

    $display("-- power up");
    pwr_iso_en = 1'b0;
    wait (dut.iso == 1'b0);
    @(posedge clk);
    #1;
    check(dut.u_sw.u_lane1.rst_n == 1'b0, "lane 1 released 1 cycle after the isolation");
    @(posedge clk);
    #1;
    check(dut.u_sw.u_lane1.rst_n == 1'b1, "lane 1 not released 2 cycles after the isolation");
    stream_check = 3'b110;
    for (int i = 0; i < 10; i++) send_checked(1, plain_word(32'h1D00_0000 + i));
    for (int i = 0; i < 10; i++) send_checked(2, plain_word(32'h2D00_0000 + i));
    repeat (10) @(posedge clk);
    check(expected_count(1) == 0 && expected_count(2) == 0, "lanes 1 and 2 dead after power up");
    stream_check = 3'b000;

    if (errors == 0) begin
      $display("PASS tb_shared");
    end else begin
      $display("FAIL tb_shared: %0d errors", errors);
      $fatal(1, "tb_shared failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_shared: timeout");
    $fatal(1, "tb_shared timed out");
  end

endmodule
