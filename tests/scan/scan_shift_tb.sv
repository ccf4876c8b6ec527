// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int ALTERNATING_BITS = 64;

  // Shift this many bits past the longest chain
  localparam int EXTRA_BITS = 256;
  localparam int MAX_SHIFTS = 8192;
  localparam int MATCH_BITS = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bch_decoder dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .ch0_tdata(8'd0),
    .ch0_tvalid(1'b0),
    .ch0_tlast(1'b0),
    .ch0_tready(),
    .ch1_tdata(8'd0),
    .ch1_tvalid(1'b0),
    .ch1_tlast(1'b0),
    .ch1_tready(),
    .ch2_tdata(8'd0),
    .ch2_tvalid(1'b0),
    .ch2_tlast(1'b0),
    .ch2_tready(),
    .ch3_tdata(8'd0),
    .ch3_tvalid(1'b0),
    .ch3_tlast(1'b0),
    .ch3_tready(),
    .rel_tdata(),
    .rel_tvalid(),
    .rel_tlast(),
    .rel_tid(),
    .rel_tready(1'b0),
    .sts_tdata(),
    .sts_tvalid(),
    .sts_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks in phase at the shift period
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) hclk = ~hclk;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  int shifts;

  // xorshift32, so that the pattern does not depend on the simulator's generator
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Smallest delay at which scan_out repeats scan_in over at least MATCH_BITS, or 0
  function automatic int measured_length(int chain);
    bit match;
    for (int delay = 1; delay <= shifts - MATCH_BITS; delay++) begin
      match = 1'b1;
      for (int step = delay; step < shifts && match; step++) begin
        if (observed[chain][step] !== pattern[chain][step - delay]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int seed;
    int longest;
    int unsigned state;
    int found;
    bit good;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest + EXTRA_BITS;
    if (shifts >= MAX_SHIFTS) begin
      $error("SCAN chains longer than %0d flops", MAX_SHIFTS - EXTRA_BITS);
      $finish;
    end

    // Alternating bits, then random ones
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (state == 0) begin
        state = 1;
      end
      for (int step = 0; step < shifts; step++) begin
        if (step < ALTERNATING_BITS) begin
          pattern[chain][step] = (step + chain) % 2;
        end else begin
          state = next_state(state);
          pattern[chain][step] = state[31];
        end
      end
    end

    // Bit k goes in before rising edge k+1, and scan_out is sampled after that edge
    for (int step = 0; step < shifts; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][step];
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][step + 1] = scan_out[chain];
      end
    end

    // After s shifts scan_out holds the bit shifted in at s - length
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = 1'b1;
      for (int step = length[chain]; step < shifts; step++) begin
        if (observed[chain][step] !== pattern[chain][step - length[chain]]) begin
          good = 1'b0;
        end
      end
      if (good) begin
        $display("SCAN chain %0d pass: %0d bits checked", chain, shifts - length[chain]);
      end else begin
        found = measured_length(chain);
        if (found > 0) begin
          $display("SCAN chain %0d fail: scan_in appears after %0d shifts, expected %0d", chain, found,
                   length[chain]);
        end else begin
          $display("SCAN chain %0d fail: scan_in never appears at scan_out", chain);
        end
      end
    end
    $finish;
  end

endmodule
