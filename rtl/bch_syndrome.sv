// Syndrome unit of one channel. Each byte is registered at the port and then divides the 16
// remainder registers by the minimal polynomials of alpha, alpha^3 ... alpha^31, eight bits a
// cycle, while the data bytes are packed into 64-bit words for the buffer. After the last byte
// the remainders are mapped to S_j = rem_j(alpha^j) for the solver, which reads them in four
// 60-bit chunks. A short sector is completed with zero words. The control flops run on a unit
// clock that stops while no byte, tail word or result step is in progress.
module bch_syndrome
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,
  input  logic        half_free,
  output logic        fill_start,
  output logic        wr_valid,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        sector_end,
  output logic        sector_half,
  output logic        sector_clean,
  output logic        sector_framing,
  output logic        syn_pending,
  output logic        syn_half,
  output logic [59:0] syn_chunk,
  input  logic        syn_shift
);

  localparam int SYNDROMES = T_CORR;
  localparam logic [11:0] LAST_BYTE = 12'(SECTOR_BYTES - 1);

  // one division step: bit b of the next remainder is the parity of ROW[b] & {rem, byte}
  function automatic logic [GF_M-1:0][GF_M+7:0] division_rows(input int j);
    logic [GF_M:0] poly;
    logic [GF_M:0] power;
    logic [GF_M+7:0][GF_M-1:0] columns;
    logic [GF_M-1:0][GF_M+7:0] rows;
    poly = gf_min_poly(j);
    for (int q = 0; q < 8; q++) begin
      columns[q] = gf_t'(1) << q;
    end
    power = 16'h0100;
    for (int i = 0; i < GF_M; i++) begin
      columns[8+i] = power[GF_M-1:0];
      power = power << 1;
      if (power[GF_M]) begin
        power = power ^ poly;
      end
    end
    for (int b = 0; b < GF_M; b++) begin
      for (int q = 0; q < GF_M + 8; q++) begin
        rows[b][q] = columns[q][b];
      end
    end
    return rows;
  endfunction

  // remainder to syndrome: S_j = sum of rem_i alpha^(j i)
  function automatic logic [GF_M-1:0][GF_M-1:0] map_rows(input int j);
    gf_t column;
    logic [GF_M-1:0][GF_M-1:0] rows;
    for (int i = 0; i < GF_M; i++) begin
      column = gf_alpha_pow(longint'(j) * longint'(i));
      for (int b = 0; b < GF_M; b++) begin
        rows[b][i] = column[b];
      end
    end
    return rows;
  endfunction

  logic        busy;
  logic        wake;
  logic        unit_enable;
  logic        unit_clk;

  logic        transfer;
  logic        end_now;
  logic        short_now;
  logic [11:0] byte_count;
  logic        half_next;
  logic        half_current;
  logic        tready_next;
  logic        pad_hold;
  logic        short_done;

  logic        in_valid;
  logic [7:0]  in_data;
  logic        in_first;
  logic        in_end;
  logic        in_framing;
  logic        in_short;
  logic        in_is_data;
  logic [7:0]  in_word;
  logic [2:0]  in_lane;
  logic        in_half;

  logic        division_clk;
  logic [SYNDROMES-1:0][GF_M-1:0] remainder;
  logic [SYNDROMES-1:0][GF_M-1:0] remainder_in;
  logic [SYNDROMES-1:0][GF_M-1:0] remainder_step;
  logic [SYNDROMES-1:0][GF_M-1:0] syndrome;
  logic        remainders_zero;

  logic        word_clock_on;
  logic        word_clk;
  logic [63:0] word_data;
  logic        word_write;
  logic [8:0]  word_addr;

  typedef enum logic [1:0] {
    TAIL_IDLE,
    TAIL_ALIGN,
    TAIL_WORD,
    TAIL_PAD
  } tail_t;

  tail_t       tail_state;
  tail_t       tail_next;
  logic [2:0]  align_lane;
  logic        pad_needed;
  logic        pad_active;
  logic        pad_half;
  logic [7:0]  pad_addr;
  logic        tail_end;

  logic        final_valid;
  logic        final_framing;
  logic        final_short;
  logic        final_tail;
  logic        final_half;

  logic        result_load;
  logic        result_load_clk;
  logic        result_clock_on;
  logic        result_clk;
  logic [SYNDROMES-5:0][GF_M-1:0] result_rest;
  logic [3:0][GF_M-1:0] rest_chunk;
  logic [3:0][GF_M-1:0] result_head;
  logic [1:0]  shift_count;
  logic        syn_pending_next;

  // port
  assign transfer = s_tvalid & s_tready;
  assign end_now = s_tlast | (byte_count == LAST_BYTE);
  assign short_now = s_tlast & (byte_count != LAST_BYTE);

  // The ready flop looks one byte ahead. Byte 2,077 is held back while the result register
  // is still waiting for the solver, and a new sector waits for a free half and for the tail
  // of a short sector. A short sector never needs the result register, so its tlast byte can go.
  always_comb begin
    if (transfer) begin
      if (end_now) begin
        tready_next = !short_now & enable & half_free;
      end else if (byte_count == LAST_BYTE - 12'd1) begin
        tready_next = !syn_pending;
      end else begin
        tready_next = 1'b1;
      end
    end else if (byte_count == 12'd0) begin
      tready_next = enable & half_free & !pad_hold;
    end else if (byte_count == LAST_BYTE) begin
      tready_next = !syn_pending;
    end else begin
      tready_next = 1'b1;
    end
  end

  // unit clock

  // A ready flop that differs from its next value wakes the unit, because enable and
  // half_free can change while the unit is idle.
  assign wake = transfer | syn_shift | (tready_next != s_tready);
  assign unit_enable = busy | wake;

  bch_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // byte, sector end or tail in flight
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= transfer | in_valid | final_valid | (tail_state != TAIL_IDLE);
    end
  end

  // ready and byte count
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
      byte_count <= '0;
      half_next <= 1'b0;
      half_current <= 1'b0;
      pad_hold <= 1'b0;
    end else begin
      s_tready <= tready_next;
      if (transfer) begin
        if (end_now) begin
          byte_count <= '0;
        end else begin
          byte_count <= byte_count + 12'd1;
        end
        if (byte_count == 12'd0) begin
          half_current <= half_next;
          half_next <= !half_next;
        end
      end
      if (transfer & short_now) begin
        pad_hold <= 1'b1;
      end else if (short_done) begin
        pad_hold <= 1'b0;
      end
    end
  end

  // input register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_first <= 1'b0;
      in_end <= 1'b0;
      in_framing <= 1'b0;
      in_short <= 1'b0;
      in_is_data <= 1'b0;
      in_word <= '0;
      in_lane <= '0;
      in_half <= 1'b0;
    end else begin
      in_valid <= transfer;
      if (transfer) begin
        in_data <= s_tdata;
        in_first <= byte_count == 12'd0;
        in_end <= end_now;
        in_framing <= s_tlast != (byte_count == LAST_BYTE);
        in_short <= short_now;
        in_is_data <= byte_count < 12'(DATA_BYTES);
        in_word <= byte_count[10:3];
        in_lane <= byte_count[2:0];
        if (byte_count == 12'd0) begin
          in_half <= half_next;
        end else begin
          in_half <= half_current;
        end
      end
    end
  end

  assign fill_start = in_valid & in_first;

  // division
  bch_clock_gate u_division_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(division_clk)
  );

  // the first byte of a sector divides a zero remainder
  assign remainder_in = in_first ? '0 : remainder;

  for (genvar m = 0; m < SYNDROMES; m++) begin : g_syndrome
    localparam logic [GF_M-1:0][GF_M+7:0] STEP = division_rows(2 * m + 1);
    localparam logic [GF_M-1:0][GF_M-1:0] MAP = map_rows(2 * m + 1);
    for (genvar b = 0; b < GF_M; b++) begin : g_bit
      assign remainder_step[m][b] = ^(STEP[b] & {remainder_in[m], in_data});
      assign syndrome[m][b] = ^(MAP[b] & remainder[m]);
    end
  end

  always_ff @(posedge division_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else begin
      remainder <= remainder_step;
    end
  end

  assign remainders_zero = ~|remainder;

  // word assembly

  // Bytes shift in at the top, so the first byte of a word lands in [7:0] after eight steps.
  // A short sector shifts zeros in until its last word is full.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_clock_on <= 1'b0;
    end else begin
      word_clock_on <= transfer | (tail_next == TAIL_ALIGN);
    end
  end

  bch_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_clock_on),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= {in_data & {8{in_valid}}, word_data[63:8]};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= 1'b0;
      word_addr <= '0;
    end else begin
      word_write <= (in_valid & in_is_data & (in_lane == 3'd7)) | ((tail_state == TAIL_ALIGN) & (align_lane == 3'd7));
      if (in_valid) begin
        word_addr <= {in_half, in_word};
      end
    end
  end

  // tail of a short sector: align the last word, then zero words up to word 255
  always_comb begin
    tail_next = tail_state;
    case (tail_state)
      TAIL_IDLE: begin
        if (in_valid & in_short & in_is_data) begin
          if (in_lane == 3'd7) begin
            tail_next = TAIL_WORD;
          end else begin
            tail_next = TAIL_ALIGN;
          end
        end
      end
      TAIL_ALIGN: begin
        if (align_lane == 3'd7) begin
          tail_next = TAIL_WORD;
        end
      end
      TAIL_WORD: begin
        if (pad_needed) begin
          tail_next = TAIL_PAD;
        end else begin
          tail_next = TAIL_IDLE;
        end
      end
      default: begin
        if (pad_addr == 8'd255) begin
          tail_next = TAIL_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_state <= TAIL_IDLE;
      align_lane <= '0;
      pad_needed <= 1'b0;
      pad_half <= 1'b0;
      pad_addr <= '0;
    end else begin
      tail_state <= tail_next;
      if ((tail_state == TAIL_IDLE) & in_valid & in_short & in_is_data) begin
        align_lane <= in_lane + 3'd1;
        pad_needed <= in_word != 8'd255;
        pad_half <= in_half;
        pad_addr <= in_word + 8'd1;
      end else begin
        if (tail_state == TAIL_ALIGN) begin
          align_lane <= align_lane + 3'd1;
        end
        if (tail_state == TAIL_PAD) begin
          pad_addr <= pad_addr + 8'd1;
        end
      end
    end
  end

  assign pad_active = tail_state == TAIL_PAD;
  assign tail_end = ((tail_state == TAIL_WORD) & !pad_needed) | (pad_active & (pad_addr == 8'd255));

  assign wr_valid = word_write | pad_active;
  assign wr_addr = pad_active ? {pad_half, pad_addr} : word_addr;
  assign wr_data = pad_active ? 64'd0 : word_data;

  // end of sector
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_framing <= 1'b0;
      final_short <= 1'b0;
      final_tail <= 1'b0;
      final_half <= 1'b0;
      result_load <= 1'b0;
    end else begin
      final_valid <= in_valid & in_end;
      result_load <= in_valid & in_end & !in_framing;
      if (in_valid & in_end) begin
        final_framing <= in_framing;
        final_short <= in_short;
        final_tail <= in_short & in_is_data;
        final_half <= in_half;
      end
    end
  end

  // a short sector lets the next one start only once its own end has been issued
  assign short_done = (final_valid & final_short & !final_tail) | tail_end;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_end <= 1'b0;
      sector_half <= 1'b0;
      sector_clean <= 1'b0;
      sector_framing <= 1'b0;
    end else begin
      sector_end <= (final_valid & !final_tail) | tail_end;
      if (final_valid) begin
        sector_half <= final_half;
        sector_clean <= remainders_zero & !final_framing;
        sector_framing <= final_framing;
      end
    end
  end

  // result register

  // S1 to S7 sit in the output chunk, which steps through the rest on each shift.
  // The rest is clocked only when a sector loads it, so it needs no hold path.
  always_comb begin
    syn_pending_next = syn_pending;
    if (result_load) begin
      syn_pending_next = !remainders_zero;
    end else if (syn_shift & (shift_count == 2'd3)) begin
      syn_pending_next = 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_pending <= 1'b0;
      syn_half <= 1'b0;
      shift_count <= '0;
      result_clock_on <= 1'b0;
    end else begin
      syn_pending <= syn_pending_next;
      result_clock_on <= (in_valid & in_end & !in_framing) | syn_pending_next;
      if (result_load) begin
        syn_half <= final_half;
        shift_count <= '0;
      end else if (syn_shift & syn_pending) begin
        shift_count <= shift_count + 2'd1;
      end
    end
  end

  bch_clock_gate u_rest_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_load_clk)
  );

  always_ff @(posedge result_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_rest <= '0;
    end else begin
      result_rest <= syndrome[SYNDROMES-1:4];
    end
  end

  // The last shift leaves the head as it is, so the select stays inside the rest.
  always_comb begin
    case (shift_count)
      2'd0:    rest_chunk = result_rest[3:0];
      2'd1:    rest_chunk = result_rest[7:4];
      default: rest_chunk = result_rest[11:8];
    endcase
  end

  bch_clock_gate u_head_gate (
    .clk(clk),
    .enable(result_clock_on),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_head <= '0;
    end else if (result_load) begin
      result_head <= syndrome[3:0];
    end else if (syn_shift & syn_pending & (shift_count != 2'd3)) begin
      result_head <= rest_chunk;
    end
  end

  assign syn_chunk = result_head;

endmodule
