// No control output of the decoder is unknown once reset has been asserted
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real HCLK_PERIOD_NS = 16.666;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [3:0] ch_tready;
  logic [63:0] rel_tdata;
  logic rel_tvalid;
  logic rel_tlast;
  logic [1:0] rel_tid;
  logic [15:0] sts_tdata;
  logic sts_tvalid;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [7:0] scan_out;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;

  bch_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch0_tdata(8'd0),
    .ch0_tvalid(1'b0),
    .ch0_tlast(1'b0),
    .ch0_tready(ch_tready[0]),
    .ch1_tdata(8'd0),
    .ch1_tvalid(1'b0),
    .ch1_tlast(1'b0),
    .ch1_tready(ch_tready[1]),
    .ch2_tdata(8'd0),
    .ch2_tvalid(1'b0),
    .ch2_tlast(1'b0),
    .ch2_tready(ch_tready[2]),
    .ch3_tdata(8'd0),
    .ch3_tvalid(1'b0),
    .ch3_tlast(1'b0),
    .ch3_tready(ch_tready[3]),
    .rel_tdata(rel_tdata),
    .rel_tvalid(rel_tvalid),
    .rel_tlast(rel_tlast),
    .rel_tid(rel_tid),
    .rel_tready(1'b1),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Offset so that the two clocks' edges do not line up
  initial begin
    #1.1;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Checks
  // Data outputs may be unknown while their valid is low. Read data is judged only in the data
  // phase of our own read, so hrdata_due marks that phase.
  bit reset_seen = 1'b0;
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  bit hrdata_due = 1'b0;
  int samples = 0;
  int unknowns = 0;

  function automatic void expect_known(string name, bit unknown, string shown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("XCHECK %s is %s at %0.3f ns", name, shown, $realtime);
      end
    end
  endfunction

  task automatic check_outputs();
    samples++;
    if (core_armed) begin
      for (int channel = 0; channel < 4; channel++) begin
        expect_known($sformatf("ch%0d_tready", channel), $isunknown(ch_tready[channel]),
                     $sformatf("%b", ch_tready[channel]));
      end
      expect_known("rel_tvalid", $isunknown(rel_tvalid), $sformatf("%b", rel_tvalid));
      expect_known("rel_tlast", $isunknown(rel_tlast), $sformatf("%b", rel_tlast));
      expect_known("rel_tid", $isunknown(rel_tid), $sformatf("%b", rel_tid));
      expect_known("sts_tvalid", $isunknown(sts_tvalid), $sformatf("%b", sts_tvalid));
      expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (rel_tvalid === 1'b1) begin
        expect_known("rel_tdata", $isunknown(rel_tdata), $sformatf("%h", rel_tdata));
      end
      if (sts_tvalid === 1'b1) begin
        expect_known("sts_tdata", $isunknown(sts_tdata), $sformatf("%b", sts_tdata));
      end
    end
    if (fabric_armed) begin
      expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      expect_known("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
      expect_known("irq", $isunknown(irq), $sformatf("%b", irq));
      if (hrdata_due && ahb_hreadyout === 1'b1) begin
        expect_known("ahb_hrdata", $isunknown(ahb_hrdata), $sformatf("%h", ahb_hrdata));
      end
    end
  endtask

  // Sample shortly after every edge of either clock, each output from the first rising edge of
  // its own clock once reset is asserted
  always @(clk or hclk) begin
    if (core_armed || fabric_armed) begin
      #0.2;
      check_outputs();
    end
  end

  always @(posedge clk) begin
    core_armed <= reset_seen;
  end

  always @(posedge hclk) begin
    fabric_armed <= reset_seen;
  end

  // Stimulus
  initial begin
    #2.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_seen = 1'b1;

    repeat (RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    // One read of PARAMS, so that the bus outputs move
    repeat (20) @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h010;
    ahb_htrans = 2'd2;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    hrdata_due = 1'b1;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    #1.0;
    hrdata_due = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    #1.0;
    if (unknowns == 0) begin
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", samples);
    end else begin
      $error("XCHECK FAIL: %0d unknown values in %0d samples", unknowns, samples);
    end
    $finish;
  end

endmodule
