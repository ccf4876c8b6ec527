// Syndrome unit against syndromes and words from the reference model
module tb_syndrome;
  import bch_pkg::*;

  localparam int STREAM_MAX = 40000;
  localparam int EXPECT_MAX = 12 * 273;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] s_tdata;
  logic s_tvalid;
  logic s_tlast;
  logic s_tready;
  logic half_free;
  logic fill_start;
  logic wr_valid;
  logic [8:0] wr_addr;
  logic [63:0] wr_data;
  logic sector_end;
  logic sector_half;
  logic sector_clean;
  logic sector_framing;
  logic syn_pending;
  logic syn_half;
  logic [59:0] syn_chunk;
  logic syn_shift;

  logic [8:0] stream [STREAM_MAX];
  logic [63:0] expect_words [EXPECT_MAX];
  logic [63:0] memory [512];
  int stream_length;
  int position;
  int sectors_done;
  int syndrome_sectors;
  int errors;
  int cycle;
  logic [1:0] half_busy;
  logic fill_pointer;
  int free_timer [2];

  bch_syndrome dut (
    .clk, .rst_n, .scan_en(1'b0), .enable(1'b1),
    .s_tdata, .s_tvalid, .s_tlast, .s_tready,
    .half_free, .fill_start, .wr_valid, .wr_addr, .wr_data,
    .sector_end, .sector_half, .sector_clean, .sector_framing,
    .syn_pending, .syn_half, .syn_chunk, .syn_shift
  );

  always #5 clk = !clk;

  initial begin
    for (int i = 0; i < STREAM_MAX; i++) stream[i] = 9'h1ff;
    $readmemh("syndrome_stream.hex", stream);
    stream_length = 0;
    while (stream_length < STREAM_MAX && stream[stream_length] !== 9'h1ff) stream_length++;
    $readmemh("syndrome_expect.hex", expect_words);
  end

  // source with random gaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 0;
      s_tvalid <= 1'b0;
    end else begin
      if (s_tvalid && s_tready) position <= position + 1;
      if ((!s_tvalid || s_tready)) begin
        int next;
        next = position + ((s_tvalid && s_tready) ? 1 : 0);
        if (next < stream_length && ($urandom % 8 != 0)) begin
          s_tvalid <= 1'b1;
          s_tdata <= stream[next][7:0];
          s_tlast <= stream[next][8];
        end else begin
          s_tvalid <= 1'b0;
        end
      end
    end
  end

  // buffer halves: freed some time after the sector ends
  assign half_free = !half_busy[fill_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      fill_pointer <= 1'b0;
      free_timer[0] <= 0;
      free_timer[1] <= 0;
    end else begin
      if (fill_start) begin
        half_busy[fill_pointer] <= 1'b1;
        fill_pointer <= !fill_pointer;
      end
      for (int h = 0; h < 2; h++) begin
        if (free_timer[h] == 1) half_busy[h] <= 1'b0;
        if (free_timer[h] > 0) free_timer[h] <= free_timer[h] - 1;
      end
      if (sector_end) free_timer[sector_half] <= 20 + ($urandom % 600);
      if (wr_valid) memory[wr_addr] <= wr_data;
    end
  end

  // sector end: flags and stored words
  always_ff @(posedge clk) begin
    if (rst_n && sector_end) begin
      int base;
      base = sectors_done * 273;
      if ({sector_framing, sector_clean} !== expect_words[base][1:0]) begin
        $display("sector %0d: flags clean %b framing %b, expected %b", sectors_done,
                 sector_clean, sector_framing, expect_words[base][1:0]);
        errors++;
      end
      for (int w = 0; w < 256; w++) begin
        if (memory[{sector_half, 8'(w)}] !== expect_words[base + 17 + w]) begin
          if (errors < 20) $display("sector %0d word %0d: %h expected %h", sectors_done, w,
                                    memory[{sector_half, 8'(w)}], expect_words[base + 17 + w]);
          errors++;
        end
      end
      sectors_done++;
    end
  end

  // solver model: late, then four chunks

  // The model samples and drives one time unit after each edge, as a flop would, because the
  // unit flops sit on a gated clock that fires after the edge of clk in simulation.
  int wait_cycles;
  int chunk;
  int sector_of_syndrome;
  initial begin
    syn_shift = 1'b0;
    sector_of_syndrome = 0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #1;
      if (syn_pending) begin
        // find the next sector that needs the solver
        while ((expect_words[sector_of_syndrome * 273][1:0] != 2'b00)) sector_of_syndrome++;
        wait_cycles = $urandom % 3000;
        repeat (wait_cycles) @(posedge clk);
        #1;
        for (chunk = 0; chunk < 4; chunk++) begin
          for (int m = 0; m < 4; m++) begin
            if (syn_chunk[15*m+:15] !== expect_words[sector_of_syndrome * 273 + 1 + 4*chunk + m][14:0]) begin
              $display("sector %0d syndrome %0d: %h expected %h", sector_of_syndrome,
                       2*(4*chunk+m)+1, syn_chunk[15*m+:15],
                       expect_words[sector_of_syndrome * 273 + 1 + 4*chunk + m][14:0]);
              errors++;
            end
          end
          syn_shift = 1'b1;
          @(posedge clk);
          #1;
          syn_shift = 1'b0;
        end
        syndrome_sectors++;
        sector_of_syndrome++;
        @(posedge clk);
      end
    end
  end

  initial begin
    errors = 0;
    sectors_done = 0;
    syndrome_sectors = 0;
    // a falling edge, so that registers behind gated clocks are reset in simulation
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < 200000 && sectors_done < 12; cycle++) @(posedge clk);
    repeat (3200) @(posedge clk);
    if (sectors_done != 12) begin
      $display("only %0d sectors ended", sectors_done);
      errors++;
    end
    $display("sectors %0d, solver reads %0d, errors %0d", sectors_done, syndrome_sectors, errors);
    if (errors == 0) $display("PASS tb_syndrome");
    else $display("FAIL tb_syndrome");
    $finish;
  end

endmodule
