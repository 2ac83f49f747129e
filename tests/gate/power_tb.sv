`timescale 1ns / 1ps

module power_tb;

  localparam real CLK_PERIOD = 7.30;
  localparam real HCLK_PERIOD = 10.0;
  localparam integer LANES = 3;
  localparam integer MAX_WORDS = 65536;
  localparam integer MAX_BYTES = 262144;
  localparam integer MAX_SLICES = 256;
  localparam integer STALL_LIMIT = 20000;
  localparam integer AHB_LIMIT = 2000;
  localparam integer MAX_ERRORS = 10;
  localparam real WATCHDOG_NS = 2000000.0;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [31:0] haddr = 32'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;
  reg         pwr_iso_en = 1'b1;

  wire [47:0] syn_data [0:LANES-1];
  wire        syn_valid [0:LANES-1];
  wire        syn_ready [0:LANES-1];
  wire [31:0] bs_data [0:LANES-1];
  wire        bs_valid [0:LANES-1];
  wire        bs_last [0:LANES-1];
  wire [1:0]  bs_bcnt [0:LANES-1];
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        pwr_en_idle;
  wire [7:0]  scan_out;

  // case files, one region of each array per lane
  reg  [47:0] syntax [0:LANES*MAX_WORDS-1];
  reg  [7:0]  stream [0:LANES*MAX_BYTES-1];
  reg  [23:0] slice_bytes [0:LANES*MAX_SLICES-1];
  integer     slice_word [0:LANES*MAX_SLICES-1];
  integer     slice_byte [0:LANES*MAX_SLICES-1];
  reg  [1:0]  slice_set [0:LANES*MAX_SLICES-1];
  reg  [31:0] info [0:11];
  reg  [31:0] table_image [0:2047];
  integer     word_count [0:LANES-1];
  integer     slice_count [0:LANES-1];

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(WATCHDOG_NS);
    $display("POWER FAIL: watchdog at %0t", $time);
    $fflush;
    $finish;
  end

  initial begin
    #1.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // each lane is offered the words of its first `offered` slices, one slice after another
  integer offered [0:LANES-1];
  integer source [0:LANES-1];
  integer delivered [0:LANES-1];
  integer offset [0:LANES-1];
  integer words_moved [0:LANES-1];
  genvar  g;

  for (g = 0; g < LANES; g = g + 1) begin : g_source
    wire [31:0] word_end = offered[g] < slice_count[g] ? slice_word[g * MAX_SLICES + offered[g]] : word_count[g];
    assign syn_valid[g] = source[g] < word_end;
    assign syn_data[g] = syn_valid[g] ? syntax[g * MAX_WORDS + source[g]] : 48'd0;
  end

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
    .bs0_ready(1'b1),
    .bs1_data(bs_data[1]),
    .bs1_valid(bs_valid[1]),
    .bs1_last(bs_last[1]),
    .bs1_bcnt(bs_bcnt[1]),
    .bs1_ready(1'b1),
    .bs2_data(bs_data[2]),
    .bs2_valid(bs_valid[2]),
    .bs2_last(bs_last[2]),
    .bs2_bcnt(bs_bcnt[2]),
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
    .pwr_iso_en(pwr_iso_en),
    .pwr_en_idle(pwr_en_idle),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  `include "power.svh"

  integer errors = 0;
  integer stall = 0;
  integer unknown;
  integer lane;
  integer index;
  integer word;
  integer set;
  integer sets_used;
  integer tries;
  integer rail_cycles = 0;
  integer iso_slices;
  integer run_slices;
  integer down_slices;
  integer restart_slices;
  reg     checking = 1'b0;
  reg     rail_on = 1'b0;
  reg [31:0] value;
  reg [31:0] counts [0:2];
  reg        response;
  reg        restarted;
  reg        slice_numbers;
  reg [8*256-1:0] folder;

  // the run stops at the tenth error, since an unknown that escapes the clamps reports at every edge and
  // slows the simulation down
  task automatic error(input string message);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $time, message);
      $fflush;
      if (errors >= MAX_ERRORS) begin
        $display("POWER FAIL: stopped at %0d errors", errors);
        $fflush;
        $finish;
      end
    end
  endtask

  // a transfer waits at most AHB_LIMIT cycles of hclk
  task automatic wait_ready;
    integer waited;
    begin
      waited = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && waited < AHB_LIMIT) begin
        @(posedge hclk);
        waited = waited + 1;
      end
      if (hreadyout !== 1'b1) begin
        error($sformatf("hreadyout %b after %0d cycles of a transfer", hreadyout, AHB_LIMIT));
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
      wait_ready;
      #1.0;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      wait_ready;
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

  task automatic read_register(input [31:0] address, output [31:0] value);
    reg response;
    begin
      ahb_transfer(address, 1'b0, 32'd0, value, response);
      if (response !== 1'b0 || ^value === 1'bx) begin
        error($sformatf("register 0x%04h reads 0x%08h, response %b", address, value, response));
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

  // lane sources
  always @(posedge clk) begin : sources
    integer n;
    for (n = 0; n < LANES; n = n + 1) begin
      if (syn_valid[n] && syn_ready[n] === 1'b1) begin
        source[n] <= source[n] + 1;
      end
    end
  end

  // byte streams: each slice starts in a new word, and its last word carries bsN_last and bsN_bcnt
  always @(posedge clk) begin : sinks
    integer n;
    integer remaining;
    integer position;
    integer first;
    reg [31:0] expected;
    reg moved;
    moved = 1'b0;
    for (n = 0; n < LANES; n = n + 1) begin
      if (checking && bs_valid[n] !== 1'b0) begin
        moved = 1'b1;
        remaining = delivered[n] < offered[n] ? slice_bytes[n * MAX_SLICES + delivered[n]] - offset[n] : 0;
        first = delivered[n] < offered[n] ? slice_byte[n * MAX_SLICES + delivered[n]] + offset[n] : 0;
        expected = 32'd0;
        for (position = 0; position < 4; position = position + 1) begin
          if (position < remaining) begin
            expected[31 - 8 * position -: 8] = stream[n * MAX_BYTES + first + position];
          end
        end
        if (remaining == 0) begin
          error($sformatf("lane %0d: word 0x%08h valid %b after its last offered slice", n, bs_data[n], bs_valid[n]));
        end else if (bs_valid[n] !== 1'b1 || bs_data[n] !== expected || bs_last[n] !== (remaining <= 4) ||
                     bs_bcnt[n] !== (remaining <= 4 ? remaining - 1 : 3)) begin
          error($sformatf("lane %0d slice %0d byte %0d: word 0x%08h valid %b last %b bcnt %0d, expected 0x%08h last %b bcnt %0d",
                          n, delivered[n], offset[n], bs_data[n], bs_valid[n], bs_last[n], bs_bcnt[n], expected,
                          remaining <= 4, remaining <= 4 ? remaining - 1 : 3));
        end
        words_moved[n] = words_moved[n] + 1;
        if (remaining <= 4) begin
          delivered[n] = delivered[n] + 1;
          offset[n] = 0;
        end else begin
          offset[n] = offset[n] + 4;
        end
      end
    end
    stall = moved ? 0 : stall + 1;
  end

  // unknowns: every block output, every always-on state and data pin and every input pin of an always-on
  // memory. A powered region's unwritten memories may put an unknown word on a byte-stream bus that is not
  // valid, so such a bus counts only while it is valid or clamped
  always @(negedge clk) begin : unknowns
    integer n;
    if (checking) begin
      if (^{syn_ready[0], syn_ready[1], syn_ready[2], bs_valid[0], bs_valid[1], bs_valid[2], bs_last[0],
            bs_last[1], bs_last[2], bs_bcnt[0], bs_bcnt[1], bs_bcnt[2], hrdata, hreadyout, hresp, pwr_en_idle,
            scan_out} === 1'bx) begin
        error("unknown on a block output");
      end
      for (n = 0; n < LANES; n = n + 1) begin
        if (^bs_data[n] === 1'bx && (bs_valid[n] !== 1'b0 || isolation_held !== 1'b0)) begin
          error($sformatf("unknown on bs%0d_data", n));
        end
      end
      if (isolation_held === 1'b1 && {syn_ready[1], syn_ready[2], bs_data[1], bs_valid[1], bs_last[1], bs_bcnt[1],
                                      bs_data[2], bs_valid[2], bs_last[2], bs_bcnt[2]} !== 76'd0) begin
        error("lane 1 or 2 leaves its clamp value");
      end
      if (isolation_held !== 1'b1 && isolation_held !== 1'b0) begin
        error("clamp enable unknown");
      end
      unknown = 0;
      if (|always_on_unknown) begin
        check_always_on(unknown);
      end
      if (unknown != 0) begin
        error($sformatf("%0d always-on state and data pins unknown", unknown));
      end
      unknown = 0;
      if (|macro_unknown) begin
        check_macros(unknown);
      end
      if (unknown != 0) begin
        error($sformatf("%0d input pins of always-on memories unknown", unknown));
      end
      rail_cycles = rail_on ? 0 : rail_cycles + 1;
    end
  end

  always @(negedge hclk) begin
    if (checking && !rail_on && pwr_en_idle !== 1'b1) begin
      error("pwr_en_idle low while the region is unpowered");
    end
  end

  task load_case(input [8*256-1:0] folder);
    integer n;
    integer bytes;
    integer slices;
    integer words;
    integer starts;
    reg [47:0] lane_syntax [0:MAX_WORDS-1];
    reg [7:0]  lane_stream [0:MAX_BYTES-1];
    reg [23:0] lane_slices [0:MAX_SLICES-1];
    begin
      $readmemh($sformatf("%0s/info.hex", folder), info);
      $readmemh($sformatf("%0s/init.hex", folder), table_image);
      if (^info[11] === 1'bx || ^table_image[2047] === 1'bx) begin
        $display("POWER FAIL: case %0s is missing", folder);
        $fflush;
        $finish;
      end
      for (n = 0; n < LANES; n = n + 1) begin
        for (index = 0; index < MAX_WORDS; index = index + 1) lane_syntax[index] = 48'bx;
        for (index = 0; index < MAX_BYTES; index = index + 1) lane_stream[index] = 8'bx;
        for (index = 0; index < MAX_SLICES; index = index + 1) lane_slices[index] = 24'bx;
        $readmemh($sformatf("%0s/syn%0d.hex", folder, n), lane_syntax);
        $readmemh($sformatf("%0s/bs%0d.hex", folder, n), lane_stream);
        $readmemh($sformatf("%0s/slices%0d.hex", folder, n), lane_slices);
        words = info[n];
        bytes = info[3 + n];
        slices = info[6 + n];
        if (words >= MAX_WORDS || bytes >= MAX_BYTES || slices >= MAX_SLICES || ^lane_syntax[words - 1] === 1'bx ||
            ^lane_stream[bytes - 1] === 1'bx || ^lane_slices[slices - 1] === 1'bx || ^lane_syntax[words] !== 1'bx ||
            ^lane_stream[bytes] !== 1'bx || ^lane_slices[slices] !== 1'bx) begin
          $display("POWER FAIL: the files of lane %0d of case %0s do not match its info.hex", n, folder);
          $fflush;
          $finish;
        end
        word_count[n] = words;
        slice_count[n] = slices;
        for (index = 0; index < words; index = index + 1) syntax[n * MAX_WORDS + index] = lane_syntax[index];
        for (index = 0; index < bytes; index = index + 1) stream[n * MAX_BYTES + index] = lane_stream[index];
        starts = 0;
        bytes = 0;
        for (index = 0; index < words; index = index + 1) begin
          if (lane_syntax[index][47:43] == 5'h01) begin
            slice_word[n * MAX_SLICES + starts] = index;
            slice_set[n * MAX_SLICES + starts] = lane_syntax[index][8] ? 2'd0 : 2'd1 + lane_syntax[index][7:6];
            slice_bytes[n * MAX_SLICES + starts] = lane_slices[starts];
            slice_byte[n * MAX_SLICES + starts] = bytes;
            bytes = bytes + lane_slices[starts];
            starts = starts + 1;
          end
        end
        if (starts != slices || slice_word[n * MAX_SLICES] != 0) begin
          $display("POWER FAIL: lane %0d of case %0s has %0d SLICE words for %0d slices", n, folder, starts, slices);
          $fflush;
          $finish;
        end
        offered[n] = 0;
        source[n] = 0;
        delivered[n] = 0;
        offset[n] = 0;
        words_moved[n] = 0;
      end
    end
  endtask

  // waits until every lane has delivered its offered slices
  task automatic wait_lanes(input string what);
    begin
      stall = 0;
      while ((delivered[0] < offered[0] || delivered[1] < offered[1] || delivered[2] < offered[2]) &&
             stall < STALL_LIMIT) begin
        @(posedge clk);
      end
      if (delivered[0] < offered[0] || delivered[1] < offered[1] || delivered[2] < offered[2]) begin
        error($sformatf("%0s: stalled with slices %0d/%0d, %0d/%0d and %0d/%0d delivered", what, delivered[0],
                        offered[0], delivered[1], offered[1], delivered[2], offered[2]));
      end
      repeat (20) @(posedge clk);
      $display("%0s done at %0t: slices delivered %0d, %0d, %0d", what, $time, delivered[0], delivered[1],
               delivered[2]);
      $fflush;
    end
  endtask

  // the power controller's steps, each 1 ns after a clk edge
  task automatic set_isolation(input value);
    begin
      @(posedge clk);
      #1.0;
      pwr_iso_en = value;
    end
  endtask

  task automatic rail_off;
    begin
      switch_rail_off;
      rail_on = 1'b0;
      $display("VDD_EN off at %0t", $time);
      $fflush;
    end
  endtask

  // the rail is stable 10 cycles after it is switched on
  task automatic rail_up;
    integer off;
    realtime at;
    begin
      if (isolation_held !== 1'b1) begin
        error("the clamps are open before the rail is up");
      end
      off = rail_cycles;
      at = $realtime;
      switch_rail_on;
      release_switched_outputs;
      rail_on = 1'b1;
      repeat (10) @(posedge clk);
      count_switched_unknown(unknown);
      $display("VDD_EN on at %0t after %0d cycles off, outputs of u_sw released; %0d of %0d switched sequential cells hold no reset and stay unknown",
               at, off, unknown, SWITCHED_CELLS);
      $fflush;
    end
  endtask

  // the outputs of the region turn unknown 1 ps after the clamps close, so that no clamp sees its data input
  // unknown in the time step in which its enable changes
  task automatic isolate;
    integer waited;
    begin
      set_isolation(1'b1);
      waited = 0;
      while (isolation_held !== 1'b1 && waited < 8) begin
        @(posedge clk or isolation_held);
        waited = waited + 1;
      end
      if (isolation_held !== 1'b1) begin
        error("the clamps do not close after pwr_iso_en rises");
      end
      #0.001;
      force_switched_outputs;
      $display("clamps closed at %0t; %0d outputs of u_sw forced unknown", $time, SWITCHED_OUTPUTS);
      $fflush;
    end
  endtask

  task automatic expect_masked(input [31:0] address, input [31:0] expected, input [31:0] mask);
    reg [31:0] value;
    reg        response;
    begin
      ahb_transfer(address, 1'b0, 32'd0, value, response);
      if (response !== 1'b0 || ^value === 1'bx || (value & mask) !== expected) begin
        error($sformatf("register 0x%04h reads 0x%08h, response %b, expected 0x%08h under mask 0x%08h", address, value,
                        response, expected, mask));
      end
    end
  endtask

  // status: isolation, lane 2, 1 and 0 idle, core ready; a few reads allow for its synchronizers
  task automatic check_status(input [31:0] expected, input [31:0] mask);
    begin
      tries = 0;
      value = 32'd0;
      while ((value & mask) !== expected && tries < 20) begin
        ahb_transfer(32'h0008, 1'b0, 32'd0, value, response);
        tries = tries + 1;
      end
      if ((value & mask) !== expected || response !== 1'b0) begin
        error($sformatf("STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", value, expected, mask));
      end
    end
  endtask

  function automatic integer lane_bytes(input integer n, input integer first, input integer last);
    integer k;
    begin
      lane_bytes = 0;
      for (k = first; k < last; k = k + 1) begin
        lane_bytes = lane_bytes + slice_bytes[n * MAX_SLICES + k];
      end
    end
  endfunction

  // an entry of SLICE_BYTESn, whose bits 30:24 hold the slice number with +slice_numbers and are zero without it
  task automatic expect_entry(input integer lane, input integer slice, input integer number);
    reg [31:0] value;
    reg        response;
    reg [6:0]  expected;
    begin
      expected = slice_numbers ? number[6:0] : 7'd0;
      ahb_transfer(32'h001C + 32'h10 * lane, 1'b0, 32'd0, value, response);
      if (response !== 1'b0 || value[31] !== 1'b1 || value[23:0] !== slice_bytes[lane * MAX_SLICES + slice]) begin
        error($sformatf("SLICE_BYTES%0d reads 0x%08h, response %b, expected bit 31 and %0d bytes of the case's slice %0d",
                        lane, value, response, slice_bytes[lane * MAX_SLICES + slice], slice));
      end
      if (value[30:24] !== expected) begin
        error($sformatf("SLICE_BYTES%0d reads 0x%08h for the case's slice %0d: slice number %0d, expected %0d", lane,
                        value, slice, value[30:24], expected));
      end
    end
  endtask

  // an empty queue reads zero in all 32 bits with +slice_numbers; release 1.1 leaves a stale byte count in 23:0
  task automatic expect_empty(input integer lane);
    begin
      if (slice_numbers) begin
        expect_register(32'h001C + 32'h10 * lane, 32'd0);
      end else begin
        expect_masked(32'h001C + 32'h10 * lane, 32'd0, 32'h8000_0000);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("POWER FAIL: no +case");
      $fflush;
      $finish;
    end
    if (!$value$plusargs("iso_slices=%d", iso_slices)) iso_slices = 2;
    if (!$value$plusargs("run_slices=%d", run_slices)) run_slices = 1;
    if (!$value$plusargs("down_slices=%d", down_slices)) down_slices = 1;
    if (!$value$plusargs("restart_slices=%d", restart_slices)) restart_slices = 1;
    slice_numbers = $test$plusargs("slice_numbers");
    load_case(folder);
    if (iso_slices + run_slices + down_slices + restart_slices > slice_count[0] || run_slices < 1 ||
        restart_slices < 1 || run_slices + restart_slices > slice_count[1] ||
        run_slices + restart_slices > slice_count[2] || iso_slices + run_slices + down_slices + restart_slices > 8) begin
      $display("POWER FAIL: the case has too few slices for the schedule, or lane 0 more than 8");
      $fflush;
      $finish;
    end
    sets_used = 0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      for (index = 0; index < (lane == 0 ? iso_slices + run_slices + down_slices + restart_slices
                                         : run_slices + restart_slices); index = index + 1) begin
        sets_used = sets_used | 1 << slice_set[lane * MAX_SLICES + index];
      end
    end
    $display("case %0s: lane 0 codes %0d slices with VDD_EN off from power-on, %0d powered, %0d through the isolation and the rail's fall and %0d through the restart; lanes 1 and 2 code %0d before the power cycle and %0d after it; init sets 0x%0h",
             folder, iso_slices, run_slices, down_slices, restart_slices, run_slices, restart_slices, sets_used);
    $fflush;

    // VDD_EN off from power-on: the region's state and outputs are unknown before the first edge, and the
    // always-on state starts at zero, so that an unknown there can only come from the region
    #0.1;
    clear_always_on_memories;
    rail_off;
    force_switched_outputs;
    $display("netlist: %0d outputs of u_sw forced unknown, %0d switched sequential cells and the switched memories unknown, %0d always-on sequential cells and %0d always-on memories watched",
             SWITCHED_OUTPUTS, SWITCHED_CELLS, ALWAYS_ON_CELLS, ALWAYS_ON_MACROS);
    $fflush;
    #0.9;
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
    check_status(32'h0000_001F, 32'hFFFF_FFFF);
    for (set = 0; set < 4; set = set + 1) begin
      if (sets_used[set]) begin
        for (word = 0; word < 256; word = word + 1) begin
          write_register(32'h2000 + 32'h800 * set + 8 * word, table_image[512 * set + 2 * word]);
          write_register(32'h2004 + 32'h800 * set + 8 * word, table_image[512 * set + 2 * word + 1]);
        end
      end
    end
    $display("tables loaded at %0t", $time);
    $fflush;

    // part 1: lane 0 codes with the region unpowered; lanes 1 and 2 are offered their first slice, which they
    // must not take
    offered[0] = iso_slices;
    offered[1] = 1;
    offered[2] = 1;
    stall = 0;
    while (delivered[0] < offered[0] && stall < STALL_LIMIT) begin
      @(posedge clk);
    end
    if (delivered[0] < offered[0]) begin
      error($sformatf("lane 0 stalled after %0d of %0d slices", delivered[0], offered[0]));
    end
    repeat (20) @(posedge clk);
    if (source[1] != 0 || source[2] != 0) begin
      error("lane 1 or 2 took a word while unpowered");
    end
    check_status(32'h0000_001F, 32'hFFFF_FFFF);
    $display("PART 1: lane 0 done at %0t, %0d bytes in %0d slices %0s with VDD_EN off", $time,
             lane_bytes(0, 0, iso_slices), iso_slices, errors == 0 ? "bit-exact" : "NOT CHECKED CLEAN");
    $fflush;

    // power-up from unknown state, then all three lanes code
    rail_up;
    set_isolation(1'b0);
    offered[0] = offered[0] + run_slices;
    offered[1] = run_slices;
    offered[2] = run_slices;
    wait_lanes("powered run");
    for (lane = 1; lane < LANES; lane = lane + 1) begin
      expect_register(32'h0014 + 32'h10 * lane, lane_bytes(lane, 0, run_slices));
    end
    check_status(32'h0000_000F, 32'hFFFF_FFFF);

    // part 2: the power cycle in the specification's order; lane 0 codes through the isolation and the rail's
    // fall, and its next slices are offered just before the rail is up again
    stall = 0;
    while (pwr_en_idle !== 1'b1 && stall < 1000) begin
      @(posedge clk);
      stall = stall + 1;
    end
    if (pwr_en_idle !== 1'b1) begin
      error("pwr_en_idle stays low with lanes 1 and 2 idle");
    end
    offered[0] = offered[0] + down_slices;
    isolate;
    repeat (8) @(posedge clk);
    rail_off;
    offered[1] = offered[1] + restart_slices;
    offered[2] = offered[2] + restart_slices;
    check_status(32'h0000_001D, 32'hFFFF_FFFD);
    while (delivered[0] < offered[0] && stall < STALL_LIMIT) begin
      @(posedge clk);
    end
    if (delivered[0] < offered[0]) begin
      error($sformatf("lane 0 stalled after %0d of %0d slices", delivered[0], offered[0]));
    end
    if (source[1] != slice_word[MAX_SLICES + run_slices] || source[2] != slice_word[2 * MAX_SLICES + run_slices]) begin
      error("lane 1 or 2 took a word while unpowered");
    end
    offered[0] = offered[0] + restart_slices;
    rail_up;
    set_isolation(1'b0);
    wait_lanes("restart");
    check_status(32'h0000_000F, 32'hFFFF_FFFF);

    // counters: lane 0 counts every slice; lanes 1 and 2 may count both runs or only the one after the restart,
    // and their slice queues hold the slices after the restart
    expect_register(32'h0014, lane_bytes(0, 0, offered[0]));
    expect_register(32'h0018, offered[0]);
    for (index = 0; index < offered[0]; index = index + 1) begin
      expect_entry(0, index, index + 1);
    end
    expect_empty(0);
    for (lane = 1; lane < LANES; lane = lane + 1) begin
      read_register(32'h0014 + 32'h10 * lane, counts[0]);
      read_register(32'h0018 + 32'h10 * lane, counts[1]);
      restarted = counts[0] == lane_bytes(lane, run_slices, offered[lane]);
      if (counts[0] != lane_bytes(lane, restarted ? run_slices : 0, offered[lane]) ||
          counts[1] != offered[lane] - (restarted ? run_slices : 0)) begin
        error($sformatf("lane %0d counters after the power cycle: BYTES %0d SLICES 0x%08h", lane, counts[0],
                        counts[1]));
      end
      if (slice_numbers && !restarted) begin
        error($sformatf("lane %0d: SLICES%0d 0x%08h kept its count through the power cycle, so the slice numbers cannot restart at 1",
                        lane, lane, counts[1]));
      end
      for (index = run_slices; index < offered[lane]; index = index + 1) begin
        expect_entry(lane, index, index - run_slices + 1);
      end
      expect_empty(lane);
      $display("lane %0d counters %0s the power cycle", lane, restarted ? "restarted at" : "kept through");
      $fflush;
    end

    if (errors == 0 && slice_numbers) begin
      $display("SLICE NUMBERS: lane 0 numbered 1 to %0d through the power cycle, lanes 1 and 2 restarted at 1 in %0d slice(s) each after it, every empty SLICE_BYTESn read zero",
               offered[0], restart_slices);
      $fflush;
    end
    if (errors == 0) begin
      $display("PART 2: after the power cycle lanes 1 and 2 reset, initialized and coded %0d and %0d bytes in %0d slice(s) each bit-exact, lane 0 %0d bytes in all",
               lane_bytes(1, run_slices, offered[1]), lane_bytes(2, run_slices, offered[2]), restart_slices,
               lane_bytes(0, 0, offered[0]));
      $fflush;
      $display("POWER PASS: %0d switched outputs forced while unpowered, %0d always-on sequential cells, %0d always-on memories and every output known, all three streams bit-exact",
               SWITCHED_OUTPUTS, ALWAYS_ON_CELLS, ALWAYS_ON_MACROS);
      $fflush;
    end else begin
      $display("POWER FAIL: %0d errors", errors);
      $fflush;
    end
    $finish;
  end

endmodule
