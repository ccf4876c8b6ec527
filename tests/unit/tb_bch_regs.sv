// Unit testbench of the AHB-Lite register bank, checked against a cycle model
`timescale 1ps/1ps
module tb_bch_regs;
  import bch_pkg::*;

  typedef struct {
    int          id;
    bit          ours;
    bit          transfer;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
    bit          event_valid;
    logic [1:0]  event_channel;
    logic [4:0]  event_count;
    bit          event_uncorrectable;
    bit          event_framing;
  } transfer_t;

  typedef struct {
    logic [3:0]  ctrl;
    logic [4:0]  threshold;
    logic [2:0]  status;
    logic [2:0]  enable;
    logic [31:0] sectors [4];
    logic [31:0] corrected [4];
    logic [31:0] uncorrectable [4];
  } model_t;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hrst_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [3:0]  cfg_enable;
  logic        fab_evt_valid = 1'b0;
  logic [1:0]  fab_evt_channel = '0;
  logic [4:0]  fab_evt_count = '0;
  logic        fab_evt_uncorrectable = 1'b0;
  logic        fab_evt_framing = 1'b0;

  always #8333 hclk = ~hclk;

  bch_reset_sync u_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(hrst_n)
  );

  bch_regs dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst_n(hrst_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .cfg_enable(cfg_enable),
    .fab_evt_valid(fab_evt_valid),
    .fab_evt_channel(fab_evt_channel),
    .fab_evt_count(fab_evt_count),
    .fab_evt_uncorrectable(fab_evt_uncorrectable),
    .fab_evt_framing(fab_evt_framing)
  );

  // bus state seen by the testbench
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          data_active = 0;
  int          data_cycles = 0;
  bit          other_active = 0;
  int          other_wait = 0;
  bit          taken = 1;
  transfer_t   queue [$];
  bit          random_traffic = 0;
  int          random_event_percent = 0;
  int          next_id = 1;
  logic [31:0] results [int];
  bit          done [int];
  bit          responses [int];
  model_t      model;
  logic [31:0] expected_read;
  bit          irq_predicted = 0;
  bit          previous_hrst_n = 0;
  int          errors = 0;
  int          checks = 0;
  int          max_wait = 0;
  int          reads_checked = 0;
  int          writes_done = 0;
  int          events_seen = 0;
  int          error_responses = 0;
  bit          reset_seen = 0;

  always @(negedge hresetn) reset_seen = 1;

  assign hready = data_active ? hreadyout : (other_active ? (other_wait == 0) : 1'b1);

  function automatic model_t model_reset();
    model_t m;
    m.ctrl = 4'hf;
    m.threshold = 5'd16;
    m.status = 3'b000;
    m.enable = 3'b000;
    for (int n = 0; n < 4; n++) begin
      m.sectors[n] = 0;
      m.corrected[n] = 0;
      m.uncorrectable[n] = 0;
    end
    return m;
  endfunction

  function automatic logic [31:0] model_read(model_t m, logic [11:0] addr);
    logic [9:0] index;
    index = addr[11:2];
    if (index == 0) return {28'd0, m.ctrl};
    if (index == 1) return {27'd0, m.threshold};
    if (index == 2) return {29'd0, m.status};
    if (index == 3) return {29'd0, m.enable};
    if (index == 4) return 32'(CHIEN_PAR) | (32'(T_CORR) << 8) | (32'(CHANNELS) << 16);
    if (index >= 8 && index < 12) return m.sectors[index - 8];
    if (index >= 12 && index < 16) return m.corrected[index - 12];
    if (index >= 16 && index < 20) return m.uncorrectable[index - 16];
    return 32'd0;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // response, model and completion
  always @(posedge hclk) begin
    bit          write_valid;
    logic [9:0]  write_index;
    logic [31:0] write_data;
    bit          completed;
    model_t      current;
    write_valid = 0;
    write_index = 0;
    write_data = 0;
    completed = 0;
    current = model;

    if (!hresetn || reset_seen) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("response during reset");
      data_active = 0;
      other_active = 0;
      taken = 1;
    end else begin
      // response of a data phase of ours
      if (data_active) begin
        checks++;
        if (data_phase.size != 3'b010) begin
          if (data_cycles == 0 && !(hreadyout === 1'b0 && hresp === 1'b1)) fail("first ERROR cycle");
          if (data_cycles == 1 && !(hreadyout === 1'b1 && hresp === 1'b1)) fail("second ERROR cycle");
          completed = hreadyout;
          if (completed) error_responses++;
        end else begin
          if (hresp !== 1'b0) fail("hresp on a word transfer");
          if (hreadyout !== previous_hrst_n) fail("hreadyout against the register reset");
          if (hreadyout === 1'b1 && hrst_n !== 1'b1) fail("completion while the registers are in reset");
          if (data_cycles > max_wait) max_wait = data_cycles;
          completed = hreadyout;
          if (completed && !data_phase.write) begin
            reads_checked++;
            if (hrdata !== expected_read) fail($sformatf("read %03h gave %08h, expected %08h", data_phase.addr, hrdata, expected_read));
            results[data_phase.id] = hrdata;
          end
          if (completed && data_phase.write) begin
            writes_done++;
            write_valid = 1;
            write_index = data_phase.addr[11:2];
            write_data = hwdata;
          end
        end
        if (completed) begin
          done[data_phase.id] = 1;
          responses[data_phase.id] = hresp;
          data_active = 0;
        end else begin
          data_cycles++;
        end
      end else begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("response outside a data phase");
      end

      if (other_active) begin
        if (other_wait == 0) other_active = 0;
        else other_wait--;
      end
    end

    // registers
    if (hrst_n !== 1'b1) begin
      model = model_reset();
    end else begin
      if (write_valid) begin
        case (write_index)
          0: model.ctrl = write_data[3:0];
          1: model.threshold = write_data[4:0];
          2: model.status = model.status & ~write_data[2:0];
          3: model.enable = write_data[2:0];
          default: begin
            if (write_index >= 8 && write_index < 12) model.sectors[write_index - 8] = 0;
            if (write_index >= 12 && write_index < 16) model.corrected[write_index - 12] = 0;
            if (write_index >= 16 && write_index < 20) model.uncorrectable[write_index - 16] = 0;
          end
        endcase
      end
      if (fab_evt_valid) begin
        events_seen++;
        model.sectors[fab_evt_channel] += 1;
        model.corrected[fab_evt_channel] += 32'(fab_evt_count);
        if (fab_evt_uncorrectable) model.uncorrectable[fab_evt_channel] += 1;
        if (fab_evt_uncorrectable) model.status[0] = 1'b1;
        if (current.threshold != 0 && fab_evt_count >= current.threshold) model.status[1] = 1'b1;
        if (fab_evt_framing) model.status[2] = 1'b1;
      end
    end

    // interrupt, one cycle behind the registers
    if (hrst_n !== 1'b1) irq_predicted = 0;
    if (irq !== irq_predicted) fail("irq");
    irq_predicted = (hrst_n === 1'b1) && ((current.status & current.enable) != 0);
    if (cfg_enable !== current.ctrl && hrst_n === 1'b1) fail("cfg_enable");

    // waited read: the value at the start of the completing cycle
    if (data_active && !data_phase.write && data_phase.size == 3'b010) begin
      expected_read = model_read(model, data_phase.addr);
    end

    // address phase
    if (hresetn) begin
      taken = hready;
      if (hready && address_phase.transfer) begin
        if (address_phase.ours) begin
          data_phase = address_phase;
          data_active = 1;
          data_cycles = 0;
          if (!data_phase.write) expected_read = model_read(model, data_phase.addr);
        end else begin
          other_active = 1;
          other_wait = $urandom_range(0, 2);
        end
      end
    end
    previous_hrst_n = hrst_n;
    reset_seen = !hresetn;
  end

  function automatic transfer_t random_transfer();
    transfer_t t;
    int pick;
    t.id = 0;
    t.event_valid = 0;
    t.event_channel = 0;
    t.event_count = 0;
    t.event_uncorrectable = 0;
    t.event_framing = 0;
    pick = $urandom_range(0, 99);
    t.transfer = pick >= 20;
    t.ours = pick >= 30;
    t.write = $urandom_range(0, 1);
    if ($urandom_range(0, 99) < 85) begin
      int word;
      word = $urandom_range(0, 16);
      if (word > 4) word = word + 3;
      t.addr = 12'(word * 4);
    end else begin
      t.addr = 12'($urandom);
    end
    t.addr[1:0] = 2'($urandom);
    t.size = ($urandom_range(0, 99) < 90) ? 3'b010 : 3'($urandom_range(3, 9) % 8);
    if (t.size == 3'b010 && t.transfer && t.ours && $urandom_range(0, 99) < 10) t.size = 3'b000;
    t.trans = t.transfer ? 2'($urandom_range(2, 3)) : 2'($urandom_range(0, 1));
    t.data = $urandom;
    if ($urandom_range(0, 99) < 5) t.data = 32'hffff_ffff;
    return t;
  endfunction

  // bus and event driver
  always @(negedge hclk) begin
    transfer_t t;
    if (!hresetn) begin
      hsel <= 0;
      htrans <= 2'b00;
      address_phase.transfer = 0;
      address_phase.ours = 0;
    end else begin
      if (taken) begin
        if (queue.size() > 0) begin
          t = queue.pop_front();
        end else if (random_traffic) begin
          t = random_transfer();
        end else begin
          t = random_transfer();
          t.transfer = 0;
          t.ours = 0;
          t.trans = 2'b00;
        end
        address_phase = t;
        hsel <= t.ours;
        haddr <= t.addr;
        htrans <= t.trans;
        hwrite <= t.write;
        hsize <= t.size;
        taken = 0;
      end
      if (data_active && data_cycles == 0) begin
        hwdata <= data_phase.data;
      end
      fab_evt_valid <= 0;
      if (data_active && data_cycles == 0 && data_phase.event_valid) begin
        fab_evt_valid <= 1;
        fab_evt_channel <= data_phase.event_channel;
        fab_evt_count <= data_phase.event_count;
        fab_evt_uncorrectable <= data_phase.event_uncorrectable;
        fab_evt_framing <= data_phase.event_framing;
      end else if ($urandom_range(0, 99) < random_event_percent) begin
        fab_evt_valid <= 1;
        fab_evt_channel <= 2'($urandom);
        fab_evt_count <= 5'($urandom_range(0, 17));
        fab_evt_uncorrectable <= ($urandom_range(0, 3) == 0);
        fab_evt_framing <= ($urandom_range(0, 7) == 0);
      end
    end
  end

  // directed access
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size, output logic [31:0] result, output bit response);
    transfer_t t;
    t = random_transfer();
    t.id = next_id++;
    t.transfer = 1;
    t.ours = 1;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.trans = 2'b10;
    t.data = data;
    t.event_valid = 0;
    queue.push_back(t);
    while (!done.exists(t.id)) @(posedge hclk);
    result = results.exists(t.id) ? results[t.id] : 32'hx;
    response = responses[t.id];
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit response;
    access(1, addr, data, 3'b010, unused, response);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] result;
    bit response;
    access(0, addr, 0, 3'b010, result, response);
    checks++;
    if (result !== value) fail($sformatf("directed read %03h gave %08h, expected %08h", addr, result, value));
  endtask

  // write with an event in its data phase
  task automatic write_with_event(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] channel, input logic [4:0] count, input bit uncorrectable, input bit framing);
    transfer_t t;
    t = random_transfer();
    t.id = next_id++;
    t.transfer = 1;
    t.ours = 1;
    t.write = 1;
    t.addr = addr;
    t.size = 3'b010;
    t.trans = 2'b10;
    t.data = data;
    t.event_valid = 1;
    t.event_channel = channel;
    t.event_count = count;
    t.event_uncorrectable = uncorrectable;
    t.event_framing = framing;
    queue.push_back(t);
    while (!done.exists(t.id)) @(posedge hclk);
  endtask

  task automatic fabric_reset(input int low_ps);
    hresetn = 0;
    #(low_ps);
    @(negedge hclk);
    hresetn = 1;
  endtask

  initial begin
    logic [31:0] result;
    bit response;

    // The first reset passes the synchronizer in test mode, so that hrst_n falls in
    // simulation and resets the registers behind the gated clock.
    #1;
    hresetn = 0;
    #1;
    test_mode = 0;
    #(40000);
    @(negedge hclk);
    hresetn = 1;
    repeat (4) @(posedge hclk);

    // reset values
    read_expect(12'h000, 32'h0000_000f);
    read_expect(12'h004, 32'h0000_0010);
    read_expect(12'h008, 32'h0);
    read_expect(12'h00c, 32'h0);
    read_expect(12'h010, 32'(CHIEN_PAR) | 32'h0004_1000);
    for (int n = 0; n < 12; n++) read_expect(12'(32 + 4 * n), 32'h0);

    // every register written and read back
    write_word(12'h000, 32'hffff_fff5);
    read_expect(12'h000, 32'h5);
    write_word(12'h004, 32'hffff_ffe3);
    read_expect(12'h004, 32'h3);
    write_word(12'h00c, 32'hffff_fffd);
    read_expect(12'h00c, 32'h5);
    write_word(12'h010, 32'hffff_ffff);
    read_expect(12'h010, 32'(CHIEN_PAR) | 32'h0004_1000);
    write_word(12'h014, 32'h1234_5678);
    read_expect(12'h014, 32'h0);
    write_word(12'h7fc, 32'h1234_5678);
    read_expect(12'h7fc, 32'h0);
    read_expect(12'h050, 32'h0);

    // events into the counters and the interrupt status
    write_with_event(12'h014, 0, 2'd1, 5'd3, 0, 0);
    write_with_event(12'h014, 0, 2'd1, 5'd16, 0, 0);
    write_with_event(12'h014, 0, 2'd2, 5'd0, 1, 0);
    read_expect(12'h024, 32'd2);
    read_expect(12'h034, 32'd19);
    read_expect(12'h048, 32'd1);
    read_expect(12'h008, 32'h3);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) fail("irq not raised");

    // RW1C, and an event setting the bit that the same cycle clears
    write_word(12'h008, 32'h2);
    read_expect(12'h008, 32'h1);
    write_with_event(12'h008, 32'h7, 2'd0, 5'd0, 0, 1);
    read_expect(12'h008, 32'h4);
    write_with_event(12'h008, 32'h5, 2'd3, 5'd0, 1, 0);
    read_expect(12'h008, 32'h1);
    write_word(12'h008, 32'h7);
    read_expect(12'h008, 32'h0);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq not cleared");

    // write clear, and a write clear that meets an event
    write_word(12'h034, 32'h0);
    read_expect(12'h034, 32'd0);
    read_expect(12'h024, 32'd2);
    write_with_event(12'h024, 32'hdead_beef, 2'd1, 5'd7, 0, 0);
    read_expect(12'h024, 32'd1);
    read_expect(12'h034, 32'd7);
    write_with_event(12'h034, 32'h0, 2'd1, 5'd9, 0, 0);
    read_expect(12'h034, 32'd9);
    write_with_event(12'h044, 32'h0, 2'd1, 5'd0, 1, 0);
    read_expect(12'h044, 32'd1);
    write_with_event(12'h020, 32'h0, 2'd1, 5'd0, 1, 0);
    read_expect(12'h020, 32'd0);
    read_expect(12'h024, 32'd4);

    // threshold of zero turns the threshold event off
    write_word(12'h004, 32'h0);
    write_word(12'h008, 32'h7);
    write_with_event(12'h014, 0, 2'd0, 5'd0, 0, 0);
    read_expect(12'h008, 32'h0);
    write_word(12'h004, 32'd16);

    // non-word transfers
    access(1, 12'h000, 32'h0, 3'b000, result, response);
    if (response !== 1'b1) fail("byte write not answered with ERROR");
    access(1, 12'h000, 32'h0, 3'b001, result, response);
    if (response !== 1'b1) fail("halfword write not answered with ERROR");
    access(0, 12'h000, 32'h0, 3'b011, result, response);
    if (response !== 1'b1) fail("doubleword read not answered with ERROR");
    read_expect(12'h000, 32'h5);

    // transfers in the first cycles after a fabric reset
    for (int start = 0; start < 4; start++) begin
      write_word(12'h000, 32'h3);
      hresetn = 0;
      #(23000 + 1777 * start);
      @(negedge hclk);
      hresetn = 1;
      repeat (start) @(negedge hclk);
      write_word(12'h004, 32'(start + 5));
      read_expect(12'h004, 32'(start + 5));
      read_expect(12'h000, 32'hf);
      $display("reset release with the first access %0d cycles later: longest data phase %0d cycles", start, max_wait + 1);
    end
    for (int start = 0; start < 4; start++) begin
      hresetn = 0;
      #(23000);
      @(negedge hclk);
      hresetn = 1;
      repeat (start) @(negedge hclk);
      read_expect(12'h000, 32'hf);
      read_expect(12'h004, 32'h10);
    end

    // random traffic with fabric resets in mid traffic
    random_traffic = 1;
    for (int round = 0; round < 40; round++) begin
      random_event_percent = (round % 3 == 0) ? 0 : ((round % 3 == 1) ? 15 : 60);
      repeat (2000) @(posedge hclk);
      #($urandom_range(1, 16000));
      hresetn = 0;
      #($urandom_range(1, 60000));
      if (round % 2 == 0) @(negedge hclk);
      hresetn = 1;
    end
    random_traffic = 0;
    random_event_percent = 0;
    repeat (20) @(posedge hclk);

    $display("checks %0d, reads %0d, writes %0d, events %0d, error responses %0d, longest data phase %0d cycles", checks, reads_checked, writes_done, events_seen, error_responses, max_wait + 1);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
