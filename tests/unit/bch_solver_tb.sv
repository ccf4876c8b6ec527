// Unit testbench of the solver against vectors from solver_vectors.py
module bch_solver_tb;
  import bch_pkg::*;

  localparam int MAX_SETS = 256;
  localparam int LONE_SETS = 8;
  localparam int LONE_LIMIT = 230;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = !clk;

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

  bch_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // vectors
  int           sets;
  logic [239:0] syndromes [MAX_SETS];
  logic [5:0]   length [MAX_SETS];
  logic [255:0] sigma [MAX_SETS];
  int           errors;
  longint       cycle;

  initial begin
    int file;
    int fields;
    int error_count;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    sets = 0;
    while (!$feof(file) && sets < MAX_SETS) begin
      fields = $fscanf(file, "%d %h %d %h\n", error_count, syndromes[sets], length[sets], sigma[sets]);
      if (fields != 4) begin
        break;
      end
      sets++;
    end
    $fclose(file);
    $display("%0d syndrome sets", sets);
  end

  int both_busy;
  int both_delta;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.state[0] != dut.CONTEXT_IDLE && dut.state[1] != dut.CONTEXT_IDLE) begin
      both_busy <= both_busy + 1;
    end
    if (dut.state[0] == dut.CONTEXT_DELTA && dut.state[1] == dut.CONTEXT_DELTA) begin
      both_delta <= both_delta + 1;
    end
  end

  // channel result registers; a set goes to channel (set index mod 4), in order
  int           next_set [4];
  logic [239:0] result [4];
  int           shifts [4];
  longint       pending_since [4];
  int           gap [4];
  logic         lone;
  int           released;

  always @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (!rst_n) begin
        syn_pending[ch] <= 1'b0;
        next_set[ch] <= ch;
        shifts[ch] <= 0;
        gap[ch] <= 3;
      end else if (syn_pending[ch]) begin
        if (syn_shift[ch]) begin
          result[ch] <= result[ch] >> 60;
          shifts[ch] <= shifts[ch] + 1;
          if (shifts[ch] == 3) begin
            syn_pending[ch] <= 1'b0;
            gap[ch] <= lone ? 0 : int'($urandom % 300);
          end
        end
      end else if (gap[ch] > 0) begin
        gap[ch] <= gap[ch] - 1;
      end else if (next_set[ch] < sets && (!lone || (released == next_set[ch] && !loc_valid))) begin
        syn_pending[ch] <= 1'b1;
        syn_half[ch] <= 1'(next_set[ch] / 4);
        result[ch] <= syndromes[next_set[ch]];
        shifts[ch] <= 0;
        pending_since[ch] <= cycle;
        next_set[ch] <= next_set[ch] + 4;
      end
    end
  end

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      syn_chunk[ch] = result[ch][59:0];
    end
  end

  // locator checker, in order per channel
  int expected_set [4];
  int worst_lone;

  initial begin
    errors = 0;
    released = 0;
    worst_lone = 0;
    lone = 1'b1;
    cycle = 0;
    loc_ready = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      expected_set[ch] = ch;
    end
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (released < sets) begin
      @(negedge clk);
      if (cycle > 64'd2_000_000) begin
        $fatal(1, "time-out after %0d locators", released);
      end
      if (released == LONE_SETS) begin
        lone = 1'b0;
      end
      loc_ready = lone || ($urandom % 3) != 0;
      if (!(loc_valid && loc_ready)) begin
        continue;
      end
      begin
        int set;
        set = expected_set[loc_channel];
        if (lone) begin
          longint latency;
          latency = cycle - pending_since[loc_channel];
          if (latency > worst_lone) begin
            worst_lone = int'(latency);
          end
        end
        if (loc_degree != length[set] || loc_sigma != sigma[set][254:0] || loc_half != 1'(set / 4)) begin
          $display("FAIL set %0d channel %0d: L %0d/%0d half %0d", set, loc_channel, loc_degree,
                   length[set], loc_half);
          errors++;
        end
        expected_set[loc_channel] = set + 4;
        released++;
      end
    end

    $display("both contexts busy %0d cycles, both in the delta phase %0d cycles", both_busy, both_delta);
    if (both_delta == 0) begin
      errors++;
    end
    $display("lone sector: %0d cycles from syn_pending to loc_valid at most (limit %0d)", worst_lone,
             LONE_LIMIT);
    if (worst_lone > LONE_LIMIT) begin
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bch_solver, %0d sets, %0d cycles", sets, cycle);
    end else begin
      $display("FAIL bch_solver, %0d errors", errors);
    end
    $finish;
  end

endmodule
