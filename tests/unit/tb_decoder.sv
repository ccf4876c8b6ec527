// Decoder smoke test: channel streams in, released beats and status words against the model
module tb_decoder;

  localparam int STREAM_MAX = 20000;
  localparam int EXPECT_MAX = 8 * 257;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [3:0][7:0] ch_tdata;
  logic [3:0] ch_tvalid;
  logic [3:0] ch_tlast;
  logic [3:0] ch_tready;
  logic [63:0] rel_tdata;
  logic rel_tvalid;
  logic rel_tlast;
  logic [1:0] rel_tid;
  logic rel_tready;
  logic [15:0] sts_tdata;
  logic sts_tvalid;
  logic sts_tready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [7:0] scan_out;

  logic [15:0] stream [4*STREAM_MAX];
  logic [63:0] expect_words [4*EXPECT_MAX];
  logic [7:0] sector_total [4];
  int position [4];
  int sector_index [4];
  int beat_index [4];
  int current;
  logic in_sector;
  int errors;
  int sectors_seen;
  int sectors_wanted;
  int cycle;
  int first_beat_cycle;
  int last_byte_cycle [4];
  int gap_percent;
  int ready_percent;

  bch_decoder dut (
    .clk, .rst_n, .hclk, .hresetn, .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out,
    .ch0_tdata(ch_tdata[0]), .ch0_tvalid(ch_tvalid[0]), .ch0_tlast(ch_tlast[0]), .ch0_tready(ch_tready[0]),
    .ch1_tdata(ch_tdata[1]), .ch1_tvalid(ch_tvalid[1]), .ch1_tlast(ch_tlast[1]), .ch1_tready(ch_tready[1]),
    .ch2_tdata(ch_tdata[2]), .ch2_tvalid(ch_tvalid[2]), .ch2_tlast(ch_tlast[2]), .ch2_tready(ch_tready[2]),
    .ch3_tdata(ch_tdata[3]), .ch3_tvalid(ch_tvalid[3]), .ch3_tlast(ch_tlast[3]), .ch3_tready(ch_tready[3]),
    .rel_tdata, .rel_tvalid, .rel_tlast, .rel_tid, .rel_tready,
    .sts_tdata, .sts_tvalid, .sts_tready,
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hrdata, .ahb_hreadyout, .ahb_hresp, .irq
  );

  always #4 clk = !clk;
  always #9 hclk = !hclk;

  initial begin
    string name;
    for (int c = 0; c < 4; c++) begin
      name = $sformatf("decoder_stream%0d.hex", c);
      $readmemh(name, stream, c * STREAM_MAX, c * STREAM_MAX + STREAM_MAX - 1);
      name = $sformatf("decoder_expect%0d.hex", c);
      $readmemh(name, expect_words, c * EXPECT_MAX, c * EXPECT_MAX + EXPECT_MAX - 1);
    end
    $readmemh("decoder_counts.hex", sector_total);
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
  end

  // channel sources
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        position[c] <= 0;
        ch_tvalid[c] <= 1'b0;
        ch_tlast[c] <= 1'b0;
        ch_tdata[c] <= '0;
      end else begin
        int next;
        next = position[c];
        if (ch_tvalid[c] && ch_tready[c]) begin
          next = next + 1;
          if (ch_tlast[c]) last_byte_cycle[c] <= cycle;
        end
        position[c] <= next;
        if (!ch_tvalid[c] || ch_tready[c]) begin
          if (stream[c * STREAM_MAX + next] != 16'h1ff0 && ($urandom % 100 >= gap_percent)) begin
            ch_tvalid[c] <= 1'b1;
            ch_tdata[c] <= stream[c * STREAM_MAX + next][7:0];
            ch_tlast[c] <= stream[c * STREAM_MAX + next][8];
          end else begin
            ch_tvalid[c] <= 1'b0;
          end
        end
      end
    end
  end

  // release and status receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_tready <= 1'b0;
      sts_tready <= 1'b0;
      in_sector <= 1'b0;
    end else begin
      rel_tready <= ($urandom % 100) < ready_percent;
      sts_tready <= ($urandom % 100) < ready_percent;
      if (rel_tvalid && rel_tready) begin
        int c;
        int k;
        c = rel_tid;
        k = sector_index[c] * 257 + 1 + beat_index[c];
        if (beat_index[c] == 0) begin
          first_beat_cycle <= cycle;
          if (in_sector) begin
            $display("beat 0 of channel %0d before the status of the sector before", c);
            errors++;
          end
          in_sector <= 1'b1;
          current = c;
        end else if (c != current) begin
          $display("rel_tid changed inside a sector");
          errors++;
        end
        if (rel_tdata !== expect_words[c * EXPECT_MAX + k]) begin
          if (errors < 20) $display("channel %0d sector %0d beat %0d: %h expected %h", c,
                                    sector_index[c], beat_index[c], rel_tdata, expect_words[c * EXPECT_MAX + k]);
          errors++;
        end
        if (rel_tlast !== (beat_index[c] == 255)) begin
          $display("channel %0d beat %0d: tlast %b", c, beat_index[c], rel_tlast);
          errors++;
        end
        beat_index[c] <= beat_index[c] + 1;
      end
      if (sts_tvalid && sts_tready) begin
        int c;
        c = sts_tdata[9:8];
        if (!in_sector || c != current || beat_index[c] != 256) begin
          $display("status %h out of order", sts_tdata);
          errors++;
        end
        if (sts_tdata !== expect_words[c * EXPECT_MAX + sector_index[c] * 257][15:0]) begin
          $display("channel %0d sector %0d: status %h expected %h", c, sector_index[c],
                   sts_tdata, expect_words[c * EXPECT_MAX + sector_index[c] * 257][15:0]);
          errors++;
        end else begin
          $display("channel %0d sector %0d: status %h, last byte at %0d, first beat at %0d, status at %0d",
                   c, sector_index[c], sts_tdata, last_byte_cycle[c], first_beat_cycle, cycle);
        end
        sector_index[c] <= sector_index[c] + 1;
        beat_index[c] <= 0;
        in_sector <= 1'b0;
        sectors_seen++;
      end
    end
  end

  always_ff @(posedge clk) cycle <= cycle + 1;

  initial begin
    errors = 0;
    sectors_seen = 0;
    cycle = 0;
    for (int c = 0; c < 4; c++) begin
      sector_index[c] = 0;
      beat_index[c] = 0;
    end
    // The reset synchronizers must see a falling edge after a few clocks, or the registers
    // behind gated clocks would keep their start values in simulation.
    repeat (4) @(posedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(posedge clk);
    sectors_wanted = sector_total[0] + sector_total[1] + sector_total[2] + sector_total[3];
    while (sectors_seen < sectors_wanted && cycle < 200000) @(posedge clk);
    repeat (300) @(posedge clk);
    if (sectors_seen != sectors_wanted) begin
      $display("%0d of %0d sectors released", sectors_seen, sectors_wanted);
      errors++;
    end
    $display("sectors %0d, errors %0d, cycles %0d", sectors_seen, errors, cycle);
    if (errors == 0) $display("PASS tb_decoder");
    else $display("FAIL tb_decoder");
    $finish;
  end

endmodule
