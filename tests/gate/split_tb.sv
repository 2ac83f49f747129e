`timescale 1ns / 1ps

// A flop whose data input sees every change LATE ns after the flops beside it. At each of its clock edges it
// takes the value its D had LATE ns earlier; count and value tell the bench when to write that value over the
// one the cell model has just scheduled.
module late_data #(
  parameter real LATE = 0.3
) (
  input  wire d,
  input  wire clk,
  input  wire clear,
  input  wire armed,
  output reg  value,
  output integer count,
  output integer edges
);

  wire d_late;

  assign #(LATE) d_late = d;

  initial begin
    value = 1'b0;
    count = 0;
    edges = 0;
  end

  // the #0 lets the cell schedule its own value at this edge first
  always @(posedge clk) begin
    if (armed) begin
      edges = edges + 1;
      if (clear === 1'b0 && d_late !== d) begin
        value = d_late;
        #0;
        count = count + 1;
      end
    end
  end

endmodule

module split_tb;

  localparam real CLK_PERIOD = 7.30;
  localparam real HCLK_PERIOD = 10.0;
  // spread of arrival times between two destination flops, and how long before an edge a reset lands
  localparam real LATE = 0.3;
  localparam real LEAD = 0.1;
  localparam integer WAIT_LIMIT = 2000;
  localparam integer READY_TRIES = 200;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [31:0] haddr = 32'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [31:0] hwdata = 32'd0;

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

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  incana_ec dut (
    .clk(clk),
    .rst_n(rst_n),
    .syn0_data(48'd0),
    .syn0_valid(1'b0),
    .syn0_ready(syn0_ready),
    .syn1_data(48'd0),
    .syn1_valid(1'b0),
    .syn1_ready(syn1_ready),
    .syn2_data(48'd0),
    .syn2_valid(1'b0),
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
    .pwr_iso_en(1'b0),
    .pwr_en_idle(pwr_en_idle),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // cells of the netlist, found by their register names
  `include "split.svh"

  // destination flops that see the reset's effect late
  reg arm_request = 1'b0;
  reg arm_ack = 1'b0;
  reg arm_pins = 1'b0;

  late_data #(.LATE(LATE)) late_request (
    .d(access_req_d), .clk(access_req_clk), .clear(access_req_clear), .armed(arm_request), .value(), .count(),
    .edges()
  );

  late_data #(.LATE(LATE)) late_ack (
    .d(access_ack_d), .clk(access_ack_clk), .clear(access_ack_clear), .armed(arm_ack), .value(), .count(),
    .edges()
  );

  late_data #(.LATE(LATE)) late_enable (
    .d(pin_enable_d), .clk(pin_enable_clk), .clear(pin_enable_clear), .armed(arm_pins), .value(), .count(),
    .edges()
  );

  late_data #(.LATE(LATE)) late_write (
    .d(pin_write_d), .clk(pin_write_clk), .clear(pin_write_clear), .armed(arm_pins), .value(), .count(),
    .edges()
  );

  always @(late_request.count) begin
    if (late_request.count > 0) begin
      access_req_take(late_request.value);
      $display("%0.2f ns: u_regs.access_req takes %b, its D of %0.1f ns before the hclk edge", $realtime,
               late_request.value, LATE);
    end
  end

  always @(late_ack.count) begin
    if (late_ack.count > 0) begin
      access_ack_take(late_ack.value);
      $display("%0.2f ns: u_regs.u_core.access_ack takes %b, its D of %0.1f ns before the clk edge", $realtime,
               late_ack.value, LATE);
    end
  end

  always @(late_enable.count) begin
    if (late_enable.count > 0) begin
      pin_enable_take(late_enable.value);
      $display("%0.2f ns: u_init.pin_enable[0] takes %b, its D of %0.1f ns before the clk edge", $realtime,
               late_enable.value, LATE);
    end
  end

  always @(late_write.count) begin
    if (late_write.count > 0) begin
      pin_write_take(late_write.value);
      $display("%0.2f ns: u_init.pin_write[0] takes %b, its D of %0.1f ns before the clk edge", $realtime,
               late_write.value, LATE);
    end
  end

  // bus master
  integer errors = 0;
  string  split_case = "";

  task automatic error(input string message);
    begin
      errors = errors + 1;
      $display("%0.2f ns: ERROR %0s", $realtime, message);
    end
  endtask

  // one transfer, with finished low when its data phase still waits after WAIT_LIMIT cycles
  task automatic transfer(input [31:0] address, input write, input [31:0] data, output [31:0] value,
                          output response, output finished);
    integer waits;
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
      hwrite = 1'b0;
      hwdata = data;
      waits = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      finished = hreadyout === 1'b1;
      value = hrdata;
      response = hresp;
      #1.0;
    end
  endtask

  task automatic expect_read(input [31:0] address, input [31:0] expected, input string what);
    reg [31:0] value;
    reg        response;
    reg        finished;
    begin
      transfer(address, 1'b0, 32'd0, value, response, finished);
      if (!finished) begin
        error($sformatf("%0s: read of 0x%04h still waiting after %0d hclk cycles", what, address, WAIT_LIMIT));
      end else if (response !== 1'b0 || value !== expected) begin
        error($sformatf("%0s: read of 0x%04h gives 0x%08h, response %b, expected 0x%08h", what, address, value,
                        response, expected));
      end
    end
  endtask

  task automatic write_ok(input [31:0] address, input [31:0] data);
    reg [31:0] value;
    reg        response;
    reg        finished;
    begin
      transfer(address, 1'b1, data, value, response, finished);
      if (!finished || response !== 1'b0) begin
        error($sformatf("write of 0x%08h to 0x%04h: finished %b, response %b", data, address, finished, response));
      end
    end
  endtask

  task automatic wait_core_ready;
    reg [31:0] value;
    reg        response;
    reg        finished;
    integer    tries;
    begin
      value = 32'd0;
      tries = 0;
      while (value[0] !== 1'b1 && tries < READY_TRIES) begin
        transfer(32'h0008, 1'b0, 32'd0, value, response, finished);
        tries = tries + 1;
      end
      if (value[0] !== 1'b1) begin
        error("STATUS.CORE_READY still 0");
      end
    end
  endtask

  // rst_n rises between clk edges
  task automatic release_core;
    begin
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      rst_n = 1'b1;
    end
  endtask

  task automatic release_ahb;
    begin
      @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
    end
  endtask

  task automatic bring_up;
    begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (10) @(posedge hclk);
      release_ahb;
      release_core;
      wait_core_ready;
    end
  endtask

  // A BINS0 read waits for its acknowledge and rst_n falls just before an hclk edge. access_req sees the
  // core side's ready bit fall late, after the edge, and cross_state before it. After the core reset a
  // BINS0 read must be served.
  task automatic ready_split;
    reg [31:0] value;
    reg        response;
    reg        finished;
    reg        held;
    begin
      bring_up;
      expect_read(32'h0010, 32'd0, "BINS0 before the core reset");
      fork
        transfer(32'h0010, 1'b0, 32'd0, value, response, finished);
        begin
          @(posedge access_req_q);
          arm_request = 1'b1;
          #(HCLK_PERIOD - LEAD);
          held = access_req_q;
          rst_n = 1'b0;
        end
      join
      if (held !== 1'b1) begin
        error("the BINS0 request was not raised when rst_n fell");
      end
      $display("%0.2f ns: BINS0 read during the core reset: finished %b, response %b", $realtime, finished, response);
      repeat (20) @(posedge clk);
      arm_request = 1'b0;
      $display("%0.2f ns: u_regs.access_req is %b during the core reset", $realtime, access_req_q);
      release_core;
      wait_core_ready;
      expect_read(32'h0010, 32'd0, "BINS0 after the core reset");
      if (late_request.edges == 0) begin
        error("u_regs.access_req saw no clock edge while its data came late");
      end
    end
  endtask

  // A BINS0 read reaches the core side and hresetn falls just before the clk edge where it is taken.
  // access_ack sees the synchronized request fall late, after the edge, and access_state before it. After
  // hresetn a BINS0 read must be served.
  task automatic request_split;
    reg [31:0] value;
    reg        response;
    reg        finished;
    begin
      bring_up;
      expect_read(32'h0010, 32'd0, "BINS0 before hresetn");
      fork
        transfer(32'h0010, 1'b0, 32'd0, value, response, finished);
        begin
          @(posedge request_sync_q);
          arm_ack = 1'b1;
          #(CLK_PERIOD - LEAD);
          hresetn = 1'b0;
        end
      join
      repeat (3) @(posedge hclk);
      release_ahb;
      repeat (4) @(posedge clk);
      arm_ack = 1'b0;
      $display("%0.2f ns: u_regs.u_core.access_ack is %b after hresetn", $realtime, access_ack_q);
      expect_read(32'h0010, 32'd0, "BINS0 after hresetn");
      if (late_ack.edges == 0) begin
        error("u_regs.u_core.access_ack saw no clock edge while its data came late");
      end
    end
  endtask

  // Table 0 word 5 is read last on table 0, and table 1 word 3 is the last word written, so the pins hold
  // address 5 for table 0 and that word's data. A write of table 0 word 7 is granted and rst_n falls just
  // before the edge where the pin flops take it; pin_enable[0] and pin_write[0] see the grant fall late.
  // Table 0 word 7 may keep its old value or take the new one, and no other word may change.
  task automatic pin_split;
    reg [31:0] value;
    reg        response;
    reg        finished;
    reg        granted;
    begin
      bring_up;
      write_ok(32'h2028, 32'h5555_0000);
      write_ok(32'h202C, 32'h5555_0001);
      write_ok(32'h2038, 32'h7777_0000);
      write_ok(32'h203C, 32'h7777_0001);
      write_ok(32'h2818, 32'h1313_0000);
      write_ok(32'h281C, 32'h1313_0001);
      expect_read(32'h2028, 32'h5555_0000, "table 0 word 5 before the core reset");
      write_ok(32'h2038, 32'hAAAA_0000);
      fork
        transfer(32'h203C, 1'b1, 32'hAAAA_0001, value, response, finished);
        begin
          @(posedge table_req_q);
          arm_pins = 1'b1;
          #(CLK_PERIOD - LEAD);
          granted = table_req_q;
          rst_n = 1'b0;
        end
      join
      if (granted !== 1'b1) begin
        error("the table write was not requested when rst_n fell");
      end
      $display("%0.2f ns: TABLE write during the core reset: finished %b, response %b", $realtime, finished, response);
      repeat (20) @(posedge clk);
      arm_pins = 1'b0;
      release_core;
      wait_core_ready;
      expect_read(32'h2028, 32'h5555_0000, "table 0 word 5, half 0, after the core reset");
      expect_read(32'h202C, 32'h5555_0001, "table 0 word 5, half 1, after the core reset");
      expect_read(32'h2818, 32'h1313_0000, "table 1 word 3, half 0, after the core reset");
      expect_read(32'h281C, 32'h1313_0001, "table 1 word 3, half 1, after the core reset");
      transfer(32'h2038, 1'b0, 32'd0, value, response, finished);
      if (value === 32'h7777_0000) begin
        expect_read(32'h203C, 32'h7777_0001, "table 0 word 7, half 1, kept");
        $display("table 0 word 7 kept its old value");
      end else if (value === 32'hAAAA_0000) begin
        expect_read(32'h203C, 32'hAAAA_0001, "table 0 word 7, half 1, written");
        $display("table 0 word 7 took the new value");
      end else begin
        error($sformatf("table 0 word 7, half 0, reads 0x%08h, neither old nor new", value));
      end
      if (late_enable.edges == 0 || late_write.edges == 0) begin
        error("the pin flops of table 0 saw no clock edge while their data came late");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", split_case)) begin
      split_case = "";
    end
    if (split_case == "ready_split") begin
      ready_split;
    end else if (split_case == "request_split") begin
      request_split;
    end else if (split_case == "pin_split") begin
      pin_split;
    end else begin
      error($sformatf("unknown case '%0s', expected +case=ready_split, request_split or pin_split", split_case));
    end
    $display("late data taken: access_req %0d, access_ack %0d, pin_enable[0] %0d, pin_write[0] %0d",
             late_request.count, late_ack.count, late_enable.count, late_write.count);
    if (errors == 0) begin
      $display("SPLIT PASS %0s", split_case);
    end else begin
      $display("SPLIT FAIL %0s: %0d errors", split_case, errors);
    end
    $finish;
  end

endmodule
