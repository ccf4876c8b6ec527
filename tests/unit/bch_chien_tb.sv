// Unit testbench of the Chien search array against vectors from chien_vectors.py
module bch_chien_tb;
  import bch_pkg::*;

  localparam int MAX_TESTS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = !clk;

  logic                 loc_valid;
  logic                 loc_ready;
  logic [254:0]         loc_sigma;
  logic [5:0]           loc_degree;
  logic [1:0]           loc_channel;
  logic                 loc_half;
  logic                 res_valid;
  logic                 res_ready;
  logic                 res_list;
  logic [4:0]           res_entries;
  logic [4:0]           res_count;
  logic                 res_uncorrectable;
  logic [1:0]           res_channel;
  logic                 res_half;
  logic                 rd_list;
  logic [3:0]           rd_index;
  logic [13:0]          rd_bit;
  logic [CHIEN_PAR-1:0] rd_mask;
  logic [1:0]           list_free;

  bch_chien dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // vectors
  int           tests;
  logic [5:0]   degree [MAX_TESTS];
  logic [1:0]   channel [MAX_TESTS];
  logic         half [MAX_TESTS];
  int           hold [MAX_TESTS];
  logic [255:0] sigma [MAX_TESTS];
  int           count [MAX_TESTS];
  int           uncorrectable [MAX_TESTS];
  int           entries [MAX_TESTS];
  int           entry_bit [MAX_TESTS][16];
  logic [31:0]  entry_mask [MAX_TESTS][16];
  int           full [MAX_TESTS];
  longint       launch_cycle [MAX_TESTS];
  int           errors;
  longint       cycle;

  initial begin
    int file;
    int fields;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    tests = 0;
    while (!$feof(file) && tests < MAX_TESTS) begin
      fields = $fscanf(file, "%d %d %d %d %h %d %d %d\n", degree[tests], channel[tests], half[tests],
                       hold[tests], sigma[tests], count[tests], uncorrectable[tests], entries[tests]);
      if (fields != 8) begin
        break;
      end
      for (int e = 0; e < entries[tests]; e++) begin
        fields = $fscanf(file, "%d %h\n", entry_bit[tests][e], entry_mask[tests][e]);
      end
      fields = $fscanf(file, "%d\n", full[tests]);
      tests++;
    end
    $fclose(file);
    $display("P = %0d, %0d locators", CHIEN_PAR, tests);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // locator source, always ready so that full searches can go back to back
  int sent;
  int launches;

  assign loc_valid = rst_n && sent < tests;
  assign loc_sigma = sigma[sent][254:0];
  assign loc_degree = degree[sent];
  assign loc_channel = channel[sent];
  assign loc_half = half[sent];

  always @(posedge clk) begin
    if (loc_valid && loc_ready) begin
      sent <= sent + 1;
    end
    if (dut.launch_search || dut.launch_skip) begin
      launch_cycle[launches] <= cycle;
      launches <= launches + 1;
    end
  end

  // correction model: one result at a time, entries read after the hold time
  int received;

  initial begin
    errors = 0;
    sent = 0;
    launches = 0;
    received = 0;
    cycle = 0;
    res_ready = 1'b0;
    rd_list = 1'b0;
    rd_index = '0;
    list_free = '0;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (received < tests) begin
      @(negedge clk);
      if (cycle > 64'd3_000_000) begin
        $fatal(1, "time-out after %0d results", received);
      end
      res_ready = ($urandom % 4) != 0;
      if (!(res_valid && res_ready)) begin
        continue;
      end

      // the result is taken on the coming edge
      if (res_count != 5'(count[received]) || res_uncorrectable != uncorrectable[received][0]
          || res_entries != 5'(entries[received]) || res_channel != channel[received]
          || res_half != half[received]) begin
        $display("FAIL locator %0d: count %0d/%0d uncorrectable %0d/%0d entries %0d/%0d", received,
                 res_count, count[received], res_uncorrectable, uncorrectable[received],
                 res_entries, entries[received]);
        errors++;
      end
      begin
        logic list;
        list = res_list;
        @(negedge clk);
        res_ready = 1'b0;
        repeat (hold[received] + 4 + ($urandom % 8)) @(negedge clk);
        for (int e = 0; e < entries[received]; e++) begin
          rd_list = list;
          rd_index = 4'(e);
          @(negedge clk);
          if (rd_bit != 14'(entry_bit[received][e])
              || rd_mask != entry_mask[received][e][CHIEN_PAR-1:0]) begin
            $display("FAIL locator %0d entry %0d: bit %0d/%0d mask %h/%h", received, e, rd_bit,
                     entry_bit[received][e], rd_mask, entry_mask[received][e][CHIEN_PAR-1:0]);
            errors++;
          end
        end
        list_free[list] = 1'b1;
        @(negedge clk);
        list_free = '0;
      end
      received++;
    end

    // start-to-start spacing after full searches
    for (int t = 1; t + 1 < tests; t++) begin
      if (full[t] != 0 && degree[t+1] <= 16 && hold[t-1] < 200) begin
        if (launch_cycle[t+1] - launch_cycle[t] > longint'(CHIEN_CYCLES + 22)) begin
          $display("FAIL spacing after locator %0d: %0d cycles", t,
                   launch_cycle[t+1] - launch_cycle[t]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS bch_chien P = %0d, %0d locators, %0d cycles", CHIEN_PAR, tests, cycle);
    end else begin
      $display("FAIL bch_chien P = %0d, %0d errors", CHIEN_PAR, errors);
    end
    $finish;
  end

endmodule
