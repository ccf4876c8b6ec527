// Four-channel BCH decoder for 2 KB NAND sectors. Each channel has its own syndrome unit and
// ping-pong sector buffer, and sectors with errors share one solver, one Chien array and one
// correction unit. A single release unit sends the sectors with their status words, and an
// AHB-Lite register bank on the fabric clock holds the enables, counters and interrupt.
module bch_decoder
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [7:0]  ch0_tdata,
  input  logic        ch0_tvalid,
  input  logic        ch0_tlast,
  output logic        ch0_tready,
  input  logic [7:0]  ch1_tdata,
  input  logic        ch1_tvalid,
  input  logic        ch1_tlast,
  output logic        ch1_tready,
  input  logic [7:0]  ch2_tdata,
  input  logic        ch2_tvalid,
  input  logic        ch2_tlast,
  output logic        ch2_tready,
  input  logic [7:0]  ch3_tdata,
  input  logic        ch3_tvalid,
  input  logic        ch3_tlast,
  output logic        ch3_tready,

  output logic [63:0] rel_tdata,
  output logic        rel_tvalid,
  output logic        rel_tlast,
  output logic [1:0]  rel_tid,
  input  logic        rel_tready,

  output logic [15:0] sts_tdata,
  output logic        sts_tvalid,
  input  logic        sts_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq
);

  logic core_rst_n;
  logic fabric_rst_n;

  logic [3:0]       channel_enable;
  logic [3:0]       cfg_enable;

  logic [3:0][7:0]  s_tdata;
  logic [3:0]       s_tvalid;
  logic [3:0]       s_tlast;
  logic [3:0]       s_tready;

  logic [3:0]       half_free;
  logic [3:0]       fill_start;
  logic [3:0]       wr_valid;
  logic [3:0][8:0]  wr_addr;
  logic [3:0][63:0] wr_data;
  logic [3:0]       sector_end;
  logic [3:0]       sector_half;
  logic [3:0]       sector_clean;
  logic [3:0]       sector_framing;

  logic [3:0]       syn_pending;
  logic [3:0]       syn_half;
  logic [3:0][59:0] syn_chunk;
  logic [3:0]       syn_shift;

  logic             loc_valid;
  logic             loc_ready;
  logic [254:0]     loc_sigma;
  logic [5:0]       loc_degree;
  logic [1:0]       loc_channel;
  logic             loc_half;

  logic             res_valid;
  logic             res_ready;
  logic             res_list;
  logic [4:0]       res_entries;
  logic [4:0]       res_count;
  logic             res_uncorrectable;
  logic [1:0]       res_channel;
  logic             res_half;
  logic             rd_list;
  logic [3:0]       rd_index;
  logic [13:0]      rd_bit;
  logic [CHIEN_PAR-1:0] rd_mask;
  logic [1:0]       list_free;

  logic [3:0]       cor_req;
  logic             cor_we;
  logic [8:0]       cor_addr;
  logic [63:0]      cor_wdata;
  logic [3:0]       cor_gnt;
  logic [3:0]       cor_done;
  logic             cor_half;
  logic [4:0]       cor_count;
  logic             cor_uncorrectable;

  logic [3:0]       rel_req;
  logic [8:0]       rel_addr;
  logic [3:0]       rel_gnt;
  logic [3:0][63:0] rd_data;
  logic [3:0]       rd_valid_cor;
  logic [3:0]       rd_valid_rel;
  logic [3:0]       head_ready;
  logic [3:0]       head_half;
  logic [3:0][4:0]  head_count;
  logic [3:0]       head_uncorrectable;
  logic [3:0]       head_framing;
  logic [3:0]       head_done;

  logic             evt_valid;
  logic [1:0]       evt_channel;
  logic [4:0]       evt_count;
  logic             evt_uncorrectable;
  logic             evt_framing;
  logic             fab_evt_valid;
  logic [1:0]       fab_evt_channel;
  logic [4:0]       fab_evt_count;
  logic             fab_evt_uncorrectable;
  logic             fab_evt_framing;

  // the chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  bch_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  bch_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // channel ports
  assign s_tdata = {ch3_tdata, ch2_tdata, ch1_tdata, ch0_tdata};
  assign s_tvalid = {ch3_tvalid, ch2_tvalid, ch1_tvalid, ch0_tvalid};
  assign s_tlast = {ch3_tlast, ch2_tlast, ch1_tlast, ch0_tlast};
  assign ch0_tready = s_tready[0];
  assign ch1_tready = s_tready[1];
  assign ch2_tready = s_tready[2];
  assign ch3_tready = s_tready[3];

  // channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    bch_syndrome u_syndrome (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(channel_enable[c]),
      .s_tdata(s_tdata[c]),
      .s_tvalid(s_tvalid[c]),
      .s_tlast(s_tlast[c]),
      .s_tready(s_tready[c]),
      .half_free(half_free[c]),
      .fill_start(fill_start[c]),
      .wr_valid(wr_valid[c]),
      .wr_addr(wr_addr[c]),
      .wr_data(wr_data[c]),
      .sector_end(sector_end[c]),
      .sector_half(sector_half[c]),
      .sector_clean(sector_clean[c]),
      .sector_framing(sector_framing[c]),
      .syn_pending(syn_pending[c]),
      .syn_half(syn_half[c]),
      .syn_chunk(syn_chunk[c]),
      .syn_shift(syn_shift[c])
    );

    bch_buffer u_buffer (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .half_free(half_free[c]),
      .fill_start(fill_start[c]),
      .wr_valid(wr_valid[c]),
      .wr_addr(wr_addr[c]),
      .wr_data(wr_data[c]),
      .sector_end(sector_end[c]),
      .sector_half(sector_half[c]),
      .sector_clean(sector_clean[c]),
      .sector_framing(sector_framing[c]),
      .cor_req(cor_req[c]),
      .cor_we(cor_we),
      .cor_addr(cor_addr),
      .cor_wdata(cor_wdata),
      .cor_gnt(cor_gnt[c]),
      .cor_done(cor_done[c]),
      .cor_half(cor_half),
      .cor_count(cor_count),
      .cor_uncorrectable(cor_uncorrectable),
      .rel_req(rel_req[c]),
      .rel_addr(rel_addr),
      .rel_gnt(rel_gnt[c]),
      .rd_data(rd_data[c]),
      .rd_valid_cor(rd_valid_cor[c]),
      .rd_valid_rel(rd_valid_rel[c]),
      .head_ready(head_ready[c]),
      .head_half(head_half[c]),
      .head_count(head_count[c]),
      .head_uncorrectable(head_uncorrectable[c]),
      .head_framing(head_framing[c]),
      .head_done(head_done[c])
    );
  end

  // decoding
  bch_solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .syn_pending(syn_pending),
    .syn_half(syn_half),
    .syn_chunk(syn_chunk),
    .syn_shift(syn_shift),
    .loc_valid(loc_valid),
    .loc_ready(loc_ready),
    .loc_sigma(loc_sigma),
    .loc_degree(loc_degree),
    .loc_channel(loc_channel),
    .loc_half(loc_half)
  );

  bch_chien u_chien (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .loc_valid(loc_valid),
    .loc_ready(loc_ready),
    .loc_sigma(loc_sigma),
    .loc_degree(loc_degree),
    .loc_channel(loc_channel),
    .loc_half(loc_half),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_list(res_list),
    .res_entries(res_entries),
    .res_count(res_count),
    .res_uncorrectable(res_uncorrectable),
    .res_channel(res_channel),
    .res_half(res_half),
    .rd_list(rd_list),
    .rd_index(rd_index),
    .rd_bit(rd_bit),
    .rd_mask(rd_mask),
    .list_free(list_free)
  );

  bch_correct u_correct (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_list(res_list),
    .res_entries(res_entries),
    .res_count(res_count),
    .res_uncorrectable(res_uncorrectable),
    .res_channel(res_channel),
    .res_half(res_half),
    .rd_list(rd_list),
    .rd_index(rd_index),
    .rd_bit(rd_bit),
    .rd_mask(rd_mask),
    .list_free(list_free),
    .cor_req(cor_req),
    .cor_we(cor_we),
    .cor_addr(cor_addr),
    .cor_wdata(cor_wdata),
    .cor_gnt(cor_gnt),
    .rd_valid_cor(rd_valid_cor),
    .rd_data(rd_data),
    .cor_done(cor_done),
    .cor_half(cor_half),
    .cor_count(cor_count),
    .cor_uncorrectable(cor_uncorrectable)
  );

  // release
  bch_release u_release (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_ready(head_ready),
    .head_half(head_half),
    .head_count(head_count),
    .head_uncorrectable(head_uncorrectable),
    .head_framing(head_framing),
    .head_done(head_done),
    .rel_req(rel_req),
    .rel_addr(rel_addr),
    .rel_gnt(rel_gnt),
    .rd_valid_rel(rd_valid_rel),
    .rd_data(rd_data),
    .rel_tdata(rel_tdata),
    .rel_tvalid(rel_tvalid),
    .rel_tlast(rel_tlast),
    .rel_tid(rel_tid),
    .rel_tready(rel_tready),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tready(sts_tready),
    .evt_valid(evt_valid),
    .evt_channel(evt_channel),
    .evt_count(evt_count),
    .evt_uncorrectable(evt_uncorrectable),
    .evt_framing(evt_framing)
  );

  // fabric side
  bch_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst_n(fabric_rst_n),
    .scan_en(scan_en),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .irq(irq),
    .cfg_enable(cfg_enable),
    .fab_evt_valid(fab_evt_valid),
    .fab_evt_channel(fab_evt_channel),
    .fab_evt_count(fab_evt_count),
    .fab_evt_uncorrectable(fab_evt_uncorrectable),
    .fab_evt_framing(fab_evt_framing)
  );

  bch_cdc_config u_cdc_config (
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .cfg_enable_in(cfg_enable),
    .clk(clk),
    .rst_n(core_rst_n),
    .enable_out(channel_enable)
  );

  bch_cdc_event u_cdc_event (
    .clk(clk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .evt_valid(evt_valid),
    .evt_channel(evt_channel),
    .evt_count(evt_count),
    .evt_uncorrectable(evt_uncorrectable),
    .evt_framing(evt_framing),
    .hclk(hclk),
    .hrst_n(fabric_rst_n),
    .fab_evt_valid(fab_evt_valid),
    .fab_evt_channel(fab_evt_channel),
    .fab_evt_count(fab_evt_count),
    .fab_evt_uncorrectable(fab_evt_uncorrectable),
    .fab_evt_framing(fab_evt_framing)
  );

endmodule
