`timescale 1ns / 1ps

module iso_tb;

  localparam real CLK_PERIOD = 7.30;
  localparam real HCLK_PERIOD = 10.0;
  localparam integer MAX_WORDS = 65536;
  localparam integer MAX_BYTES = 262144;
  localparam integer MAX_SLICES = 256;
  localparam integer STALL_LIMIT = 20000;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [31:0] haddr = 32'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;
  reg         syntax_run = 1'b0;
  integer     syntax_index = 0;
  integer     word_count = 0;

  wire [47:0] syn0_data;
  wire        syn0_valid;
  wire        syn0_ready;
  wire        syn1_ready;
  wire        syn2_ready;
  wire [31:0] bs0_data;
  wire        bs0_valid;
  wire        bs0_last;
  wire [1:0]  bs0_bcnt;
  wire [31:0] bs1_data;
  wire        bs1_valid;
  wire        bs1_last;
  wire [1:0]  bs1_bcnt;
  wire [31:0] bs2_data;
  wire        bs2_valid;
  wire        bs2_last;
  wire [1:0]  bs2_bcnt;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        pwr_en_idle;
  wire [7:0]  scan_out;

  reg  [47:0] syntax [0:MAX_WORDS-1];
  reg  [7:0]  stream [0:MAX_BYTES-1];
  reg  [23:0] slice_bytes [0:MAX_SLICES-1];
  reg  [31:0] info [0:11];
  reg  [31:0] table_image [0:2047];

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  assign syn0_valid = syntax_run && syntax_index < word_count;
  assign syn0_data = syn0_valid ? syntax[syntax_index] : 48'd0;

  // lanes 1 and 2 are offered a slice start the whole time, which they must never take
  incana_ec dut (
    .clk(clk),
    .rst_n(rst_n),
    .syn0_data(syn0_data),
    .syn0_valid(syn0_valid),
    .syn0_ready(syn0_ready),
    .syn1_data(syntax[0]),
    .syn1_valid(1'b1),
    .syn1_ready(syn1_ready),
    .syn2_data(syntax[0]),
    .syn2_valid(1'b1),
    .syn2_ready(syn2_ready),
    .bs0_data(bs0_data),
    .bs0_valid(bs0_valid),
    .bs0_last(bs0_last),
    .bs0_bcnt(bs0_bcnt),
    .bs0_ready(1'b1),
    .bs1_data(bs1_data),
    .bs1_valid(bs1_valid),
    .bs1_last(bs1_last),
    .bs1_bcnt(bs1_bcnt),
    .bs1_ready(1'b1),
    .bs2_data(bs2_data),
    .bs2_valid(bs2_valid),
    .bs2_last(bs2_last),
    .bs2_bcnt(bs2_bcnt),
    .bs2_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'd3),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .pwr_iso_en(1'b1),
    .pwr_en_idle(pwr_en_idle),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  `include "isolation.svh"

  integer errors = 0;
  integer byte_count = 0;
  integer slice_count = 0;
  integer bin_count = 0;
  integer byte_index = 0;
  integer slice_index = 0;
  integer slice_offset = 0;
  integer words_moved = 0;
  integer stall = 0;
  integer unknown;
  integer sets_used;
  integer set;
  integer word;
  integer tries;
  integer lane;
  reg     checking = 1'b0;
  reg [31:0] value;
  reg        response;
  reg        slice_numbers;
  reg [8*256-1:0] folder;

  task automatic error(input string message);
    begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR %0t: %0s", $time, message);
      end
    end
  endtask

  // single AHB transfers, driven 1 ns after a rising edge of hclk
  task automatic ahb_transfer(input [31:0] address, input write, input [31:0] data, output [31:0] read_data,
                              output response);
    begin
      @(posedge hclk);
      #1.0;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      @(posedge hclk);
      while (hreadyout !== 1'b1) begin
        @(posedge hclk);
      end
      #1.0;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      @(posedge hclk);
      while (hreadyout !== 1'b1) begin
        @(posedge hclk);
      end
      read_data = hrdata;
      response = hresp;
    end
  endtask

  task automatic write_register(input [31:0] address, input [31:0] data);
    reg [31:0] ignored;
    reg        response;
    begin
      ahb_transfer(address, 1'b1, data, ignored, response);
      if (response !== 1'b0) begin
        error($sformatf("write of 0x%04h ended in ERROR", address));
      end
    end
  endtask

  task automatic expect_register(input [31:0] address, input [31:0] expected);
    reg [31:0] value;
    reg        response;
    begin
      ahb_transfer(address, 1'b0, 32'd0, value, response);
      if (response !== 1'b0 || value !== expected) begin
        error($sformatf("register 0x%04h reads 0x%08h, response %b, expected 0x%08h", address, value, response,
                        expected));
      end
    end
  endtask

  // lane 0 syntax
  always @(posedge clk) begin
    if (syn0_valid && syn0_ready === 1'b1) begin
      syntax_index <= syntax_index + 1;
    end
  end

  // lane 0 byte stream: each slice starts in a new word, and its last word carries bsN_last and bsN_bcnt
  always @(posedge clk) begin : sink
    integer remaining;
    integer position;
    reg [31:0] expected;
    if (checking && bs0_valid !== 1'b0) begin
      remaining = slice_index < slice_count ? slice_bytes[slice_index] - slice_offset : 0;
      expected = 32'd0;
      for (position = 0; position < 4; position = position + 1) begin
        if (position < remaining) begin
          expected[31 - 8 * position -: 8] = stream[byte_index + position];
        end
      end
      if (remaining == 0) begin
        error($sformatf("word 0x%08h after the last slice", bs0_data));
      end else if (bs0_valid !== 1'b1 || bs0_data !== expected || bs0_last !== (remaining <= 4) ||
                   bs0_bcnt !== (remaining <= 4 ? remaining - 1 : 3)) begin
        error($sformatf("slice %0d byte %0d: word 0x%08h last %b bcnt %0d, expected 0x%08h last %b bcnt %0d",
                        slice_index, slice_offset, bs0_data, bs0_last, bs0_bcnt, expected, remaining <= 4,
                        remaining <= 4 ? remaining - 1 : 3));
      end
      words_moved = words_moved + 1;
      stall = 0;
      if (remaining <= 4) begin
        byte_index = byte_index + remaining;
        slice_index = slice_index + 1;
        slice_offset = 0;
      end else begin
        byte_index = byte_index + 4;
        slice_offset = slice_offset + 4;
      end
    end else begin
      stall = stall + 1;
    end
  end

  // isolated lanes, unknowns and pwr_en_idle
  always @(negedge clk) begin
    if (checking) begin
      if (^{syn0_ready, syn1_ready, syn2_ready, bs0_data, bs0_valid, bs0_last, bs0_bcnt, bs1_data, bs1_valid, bs1_last,
            bs1_bcnt, bs2_data, bs2_valid, bs2_last, bs2_bcnt, hrdata, hreadyout, hresp, pwr_en_idle,
            scan_out} === 1'bx) begin
        error("unknown on a block output");
      end
      if ({syn1_ready, syn2_ready, bs1_data, bs1_valid, bs1_last, bs1_bcnt, bs2_data, bs2_valid, bs2_last,
           bs2_bcnt} !== 76'd0) begin
        error("lane 1 or 2 leaves its clamp value");
      end
      unknown = 0;
      if (|always_on_unknown) begin
        check_always_on(unknown);
      end
      if (unknown != 0) begin
        error($sformatf("%0d always-on state and data pins unknown", unknown));
      end
    end
  end

  always @(negedge hclk) begin
    if (checking && pwr_en_idle !== 1'b1) begin
      error("pwr_en_idle low while isolated");
    end
  end

  // case files; a run may take only the first slices of lane 0
  task automatic load_case(input [8*256-1:0] folder);
    integer index;
    integer slices;
    integer starts;
    begin
      $readmemh($sformatf("%0s/info.hex", folder), info);
      $readmemh($sformatf("%0s/syn0.hex", folder), syntax);
      $readmemh($sformatf("%0s/bs0.hex", folder), stream);
      $readmemh($sformatf("%0s/slices0.hex", folder), slice_bytes);
      $readmemh($sformatf("%0s/init.hex", folder), table_image);
      word_count = info[0];
      byte_count = info[3];
      slice_count = info[6];
      bin_count = info[9];
      if (^{info[0], info[3], info[6], info[9]} === 1'bx || word_count >= MAX_WORDS || byte_count >= MAX_BYTES ||
          slice_count >= MAX_SLICES) begin
        $display("ISOLATION FAIL: case %0s is missing or too large", folder);
        $finish;
      end
      if (^table_image[2047] === 1'bx || ^syntax[word_count - 1] === 1'bx || ^stream[byte_count - 1] === 1'bx ||
          ^slice_bytes[slice_count - 1] === 1'bx || ^syntax[word_count] !== 1'bx ||
          ^stream[byte_count] !== 1'bx || ^slice_bytes[slice_count] !== 1'bx) begin
        $display("ISOLATION FAIL: the files of case %0s do not match its info.hex", folder);
        $finish;
      end

      if ($value$plusargs("slices=%d", slices) && slices < slice_count) begin
        starts = 0;
        for (index = 0; index < word_count && starts <= slices; index = index + 1) begin
          if (syntax[index][47:43] == 5'h01) begin
            starts = starts + 1;
            if (starts == slices + 1) begin
              word_count = index;
            end
          end
        end
        byte_count = 0;
        for (index = 0; index < slices; index = index + 1) begin
          byte_count = byte_count + slice_bytes[index];
        end
        slice_count = slices;
        bin_count = -1;
      end

      // set 0 for I slices, 1 + cabac_init_idc for P slices
      sets_used = 0;
      for (index = 0; index < word_count; index = index + 1) begin
        if (syntax[index][47:43] == 5'h01) begin
          sets_used = sets_used | (syntax[index][8] ? 1 : 2 << syntax[index][7:6]);
        end
      end
      $display("case %0s: %0d words, %0d bytes, %0d slices of lane 0, init sets 0x%0h", folder, word_count,
               byte_count, slice_count, sets_used);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("ISOLATION FAIL: no +case");
      $finish;
    end
    load_case(folder);
    slice_numbers = $test$plusargs("slice_numbers");

    // isolated and unpowered from the start
    clear_memories;
    force_switched_outputs;
    #1.0;
    checking = 1'b1;

    // resets
    repeat (10) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    tries = 0;
    value = 32'd0;
    while (value[0] !== 1'b1 && tries < 100) begin
      ahb_transfer(32'h0008, 1'b0, 32'd0, value, response);
      tries = tries + 1;
    end
    if (value[0] !== 1'b1) begin
      error("core never ready");
    end
    expect_register(32'h0000, 32'h1EC0_0100);
    expect_register(32'h0008, 32'h0000_001F);

    // tables of the sets that lane 0 uses
    for (set = 0; set < 4; set = set + 1) begin
      if (sets_used[set]) begin
        for (word = 0; word < 256; word = word + 1) begin
          write_register(32'h2000 + 32'h800 * set + 8 * word, table_image[512 * set + 2 * word]);
          write_register(32'h2004 + 32'h800 * set + 8 * word, table_image[512 * set + 2 * word + 1]);
        end
      end
    end
    $display("tables loaded at %0t", $time);

    // lane 0 codes
    stall = 0;
    syntax_run = 1'b1;
    while (slice_index < slice_count && stall < STALL_LIMIT) begin
      @(posedge clk);
    end
    if (slice_index < slice_count) begin
      error($sformatf("lane 0 stalled after %0d of %0d bytes", byte_index, byte_count));
    end
    repeat (20) @(posedge clk);
    $display("lane 0 done at %0t: %0d words", $time, words_moved);

    // counters and status; lanes 1 and 2 read as zero while isolated
    if (bin_count >= 0) begin
      expect_register(32'h0010, bin_count);
    end
    expect_register(32'h0014, byte_count);
    expect_register(32'h0018, slice_count | (slice_count > 8 ? 32'h8000_0000 : 32'd0));
    // with +slice_numbers an entry carries its slice number in 30:24, and the empty queue reads zero
    for (word = 0; word < slice_count && word < 8; word = word + 1) begin
      expect_register(32'h001C, 32'h8000_0000 | (slice_numbers ? word + 1 : 0) << 24 | slice_bytes[word]);
    end
    if (slice_numbers) begin
      expect_register(32'h001C, 32'd0);
    end
    for (lane = 1; lane < 3; lane = lane + 1) begin
      for (word = 0; word < 4; word = word + 1) begin
        expect_register(32'h0010 + 32'h10 * lane + 4 * word, 32'd0);
      end
    end
    expect_register(32'h0004, 32'h0000_0107);
    expect_register(32'h0008, 32'h0000_001F);

    if (errors == 0) begin
      $display("ISOLATION PASS: %0d bytes of lane 0 bit-exact, %0d always-on sequential cells and every output known",
               byte_index, ALWAYS_ON_CELLS);
    end else begin
      $display("ISOLATION FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
