// Unit testbench of the configuration and event crossings and of the reset synchronizer
`timescale 1ps/1ps
module tb_bch_cdc;

  typedef struct {
    logic [8:0] tag;
    longint     sent;
    bit         droppable;
  } event_t;

  int          clk_half = 4166;
  int          hclk_half = 8333;
  int          jitter = 0;
  int          rounds = 30;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        core_rst_n;
  logic        hrst_n;

  logic [3:0]  cfg_enable_in = 4'hf;
  logic [3:0]  enable_out;

  logic        evt_valid = 1'b0;
  logic [1:0]  evt_channel = '0;
  logic [4:0]  evt_count = '0;
  logic        evt_uncorrectable = 1'b0;
  logic        evt_framing = 1'b0;
  logic        fab_evt_valid;
  logic [1:0]  fab_evt_channel;
  logic [4:0]  fab_evt_count;
  logic        fab_evt_uncorrectable;
  logic        fab_evt_framing;

  // clocks with optional jitter on every half period
  initial begin
    #(1234);
    forever begin
      clk = ~clk;
      #(clk_half + ((jitter != 0) ? $urandom_range(0, clk_half / 5) : 0));
    end
  end

  initial begin
    #(777);
    forever begin
      hclk = ~hclk;
      #(hclk_half + ((jitter != 0) ? $urandom_range(0, hclk_half / 5) : 0));
    end
  end

  bch_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  bch_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(hrst_n)
  );

  bch_cdc_config u_config (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .cfg_enable_in(cfg_enable_in),
    .clk(clk),
    .rst_n(core_rst_n),
    .enable_out(enable_out)
  );

  bch_cdc_event u_event (
    .clk(clk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .evt_valid(evt_valid),
    .evt_channel(evt_channel),
    .evt_count(evt_count),
    .evt_uncorrectable(evt_uncorrectable),
    .evt_framing(evt_framing),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .fab_evt_valid(fab_evt_valid),
    .fab_evt_channel(fab_evt_channel),
    .fab_evt_count(fab_evt_count),
    .fab_evt_uncorrectable(fab_evt_uncorrectable),
    .fab_evt_framing(fab_evt_framing)
  );

  int          errors = 0;
  longint      config_stable = 0;
  longint      config_worst = 0;
  longint      event_worst = 0;
  longint      hresetn_rise = 0;
  event_t      sent [$];
  int          events_sent = 0;
  int          events_delivered = 0;
  int          events_dropped = 0;
  logic [8:0]  next_tag = 0;
  bit          generate_events = 0;
  int          event_gap = 257;
  logic [3:0]  programmed = 4'hf;
  bit          previous_fab_evt_valid = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // the fabric registers: CTRL returns to its reset value in a fabric reset
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_enable_in <= 4'hf;
    end else begin
      cfg_enable_in <= programmed;
    end
  end

  // configuration: the core must follow a stable CTRL within the bound
  always @(posedge rst_n) config_stable = $time;
  always @(posedge hresetn) config_stable = $time;

  always @(posedge clk) begin
    static logic [3:0] last_cfg = 4'hf;
    longint waited;
    if (cfg_enable_in !== last_cfg) config_stable = $time;
    last_cfg = cfg_enable_in;
    waited = $time - config_stable;
    if (rst_n && core_rst_n && hresetn && enable_out !== cfg_enable_in) begin
      if (waited > config_worst) config_worst = waited;
      if (waited > 24 * hclk_half + 8 * clk_half + 6 * clk_half) fail($sformatf("enables %h against %h for %0d ps", enable_out, cfg_enable_in, waited));
    end
    if (!core_rst_n && enable_out !== 4'h0) fail("enables during a core reset");
  end

  // hold registers change only while the other side cannot be capturing them
  always @(u_config.hold) begin
    if (u_config.request_core || u_config.u_request_sync.meta) fail("configuration hold changed under a capture");
  end

  always @(u_event.hold_channel or u_event.hold_count or u_event.hold_uncorrectable or u_event.hold_framing) begin
    if (u_event.request_fabric || u_event.u_request_sync.meta) fail("event hold changed under a capture");
  end

  // events from the core, spaced as the release stream spaces them
  always @(posedge hresetn) hresetn_rise = $time;

  always @(negedge hresetn) begin
    foreach (sent[i]) sent[i].droppable = 1;
  end

  always @(posedge clk or negedge core_rst_n) begin
    static int countdown = 0;
    event_t e;
    if (!core_rst_n) begin
      evt_valid <= 0;
      countdown = event_gap;
    end else begin
      // an event counts from the edge that takes it, since a core reset can cut the pulse
      if (evt_valid) begin
        e.tag = {evt_channel, evt_count, evt_uncorrectable, evt_framing};
        e.sent = $time;
        e.droppable = !hresetn || ($time - hresetn_rise < 6 * clk_half);
        sent.push_back(e);
        events_sent++;
      end
      evt_valid <= 0;
      if (countdown > 0) begin
        countdown--;
      end else if (generate_events) begin
        evt_valid <= 1;
        {evt_channel, evt_count, evt_uncorrectable, evt_framing} <= next_tag;
        next_tag++;
        countdown = event_gap + $urandom_range(0, 40);
      end
    end
  end

  // events at the fabric: in order, once, and none lost but those of a fabric reset
  always @(posedge hclk) begin
    logic [8:0] tag;
    bit found;
    if (fab_evt_valid && previous_fab_evt_valid) fail("fab_evt_valid longer than one cycle");
    previous_fab_evt_valid = fab_evt_valid;
    if (fab_evt_valid) begin
      tag = {fab_evt_channel, fab_evt_count, fab_evt_uncorrectable, fab_evt_framing};
      found = 0;
      while (sent.size() > 0 && !found) begin
        if (sent[0].tag == tag) begin
          found = 1;
          if ($time - sent[0].sent > event_worst) event_worst = $time - sent[0].sent;
          events_delivered++;
        end else if (sent[0].droppable) begin
          events_dropped++;
        end else begin
          fail($sformatf("event %0d lost, %0d arrived", sent[0].tag, tag));
        end
        void'(sent.pop_front());
      end
      if (!found) fail($sformatf("event %0d not sent or repeated", tag));
    end
  end

  task automatic check_all_delivered();
    while (sent.size() > 0) begin
      if (!sent[0].droppable) fail($sformatf("event %0d never arrived", sent[0].tag));
      else events_dropped++;
      void'(sent.pop_front());
    end
  endtask

  // reset synchronizer alone
  logic probe_rst_n = 1'b1;
  logic probe_test_mode = 1'b0;
  logic probe_out;

  bch_reset_sync u_probe (
    .clk(clk),
    .rst_n_in(probe_rst_n),
    .test_mode(probe_test_mode),
    .rst_n_out(probe_out)
  );

  task automatic check_reset_sync();
    @(negedge clk);
    #(clk_half / 3);
    probe_rst_n = 0;
    #1;
    if (probe_out !== 1'b0) fail("reset not asserted at once");
    @(negedge clk);
    probe_rst_n = 1;
    @(posedge clk);
    #1;
    if (probe_out !== 1'b0) fail("reset released after one edge");
    @(posedge clk);
    #1;
    if (probe_out !== 1'b1) fail("reset not released after two edges");
    probe_test_mode = 1;
    probe_rst_n = 0;
    #1;
    if (probe_out !== 1'b0) fail("test mode reset");
    probe_rst_n = 1;
    #1;
    if (probe_out !== 1'b1) fail("test mode does not pass the reset through");
    probe_test_mode = 0;
  endtask

  initial begin
    void'($value$plusargs("clk_half=%d", clk_half));
    void'($value$plusargs("hclk_half=%d", hclk_half));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("rounds=%d", rounds));
    $display("clock periods %0d ps and %0d ps, jitter %0d", 2 * clk_half, 2 * hclk_half, jitter);

    #(100);
    rst_n = 0;
    hresetn = 0;
    #(50000);
    rst_n = 1;
    #(13000);
    hresetn = 1;
    check_reset_sync();
    repeat (40) @(posedge hclk);
    generate_events = 1;

    for (int round = 0; round < rounds; round++) begin
      // configuration changes
      repeat (20) begin
        repeat ($urandom_range(1, 40)) @(posedge hclk);
        #($urandom_range(0, 2 * hclk_half));
        programmed = 4'($urandom);
      end

      // core reset alone in mid-transfer, once right after an event
      @(posedge evt_valid);
      @(posedge clk);
      #($urandom_range(1, 2 * clk_half - 1));
      rst_n = 0;
      #($urandom_range(1, 30 * clk_half));
      rst_n = 1;
      repeat ($urandom_range(1, 300)) @(posedge clk);
      #($urandom_range(0, 2 * clk_half));
      rst_n = 0;
      #($urandom_range(1, 10 * clk_half));
      rst_n = 1;

      // fabric reset alone, short and across several events
      repeat ($urandom_range(1, 400)) @(posedge clk);
      #($urandom_range(0, 2 * hclk_half));
      hresetn = 0;
      #($urandom_range(1, 4 * hclk_half));
      hresetn = 1;
      repeat ($urandom_range(20, 600)) @(posedge clk);
      programmed = 4'($urandom);
      @(posedge evt_valid);
      #($urandom_range(0, 20 * clk_half));
      hresetn = 0;
      repeat (3 * 300) @(posedge clk);
      #($urandom_range(0, 2 * hclk_half));
      hresetn = 1;

      // both at once
      repeat ($urandom_range(100, 900)) @(posedge clk);
      #($urandom_range(0, 2 * clk_half));
      rst_n = 0;
      #($urandom_range(0, 4 * clk_half));
      hresetn = 0;
      #($urandom_range(1, 40 * clk_half));
      hresetn = 1;
      #($urandom_range(0, 40 * clk_half));
      rst_n = 1;
      repeat (300) @(posedge clk);
    end

    generate_events = 0;
    repeat (600) @(posedge clk);
    check_all_delivered();

    $display("events sent %0d, delivered %0d, dropped in fabric resets %0d", events_sent, events_delivered, events_dropped);
    $display("longest configuration mismatch %0d ps (%0.1f fabric cycles), longest event crossing %0d ps (%0.1f fabric cycles)", config_worst, real'(config_worst) / (2 * hclk_half), event_worst, real'(event_worst) / (2 * hclk_half));
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
