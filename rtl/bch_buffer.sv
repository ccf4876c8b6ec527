// Sector buffer of one channel: one SRAM holding two sectors in ping-pong halves, the port
// arbiter and the state of each half. Writes from the syndrome unit win the port, then
// correction, then release. Every SRAM input is registered at the macro and the read data is
// captured at its pins, so a read granted in cycle k shows rd_valid_* and rd_data in cycle k+3.
// The control flops run on a unit clock that stops while no request, event or read is pending.
module bch_buffer
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        half_free,
  input  logic        fill_start,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        sector_end,
  input  logic        sector_half,
  input  logic        sector_clean,
  input  logic        sector_framing,
  input  logic        cor_req,
  input  logic        cor_we,
  input  logic [8:0]  cor_addr,
  input  logic [63:0] cor_wdata,
  output logic        cor_gnt,
  input  logic        cor_done,
  input  logic        cor_half,
  input  logic [4:0]  cor_count,
  input  logic        cor_uncorrectable,
  input  logic        rel_req,
  input  logic [8:0]  rel_addr,
  output logic        rel_gnt,
  output logic [63:0] rd_data,
  output logic        rd_valid_cor,
  output logic        rd_valid_rel,
  output logic        head_ready,
  output logic        head_half,
  output logic [4:0]  head_count,
  output logic        head_uncorrectable,
  output logic        head_framing,
  input  logic        head_done
);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILL,
    HALF_WAIT,
    HALF_READY
  } half_t;

  half_t      state [2];
  half_t      state_next [2];
  logic       fill_pointer;
  logic       head_pointer;
  logic [4:0] count [2];
  logic       uncorrectable [2];
  logic       framing [2];
  logic       write_window;

  logic       busy;
  logic       wake;
  logic       unit_enable;
  logic       unit_clk;

  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [8:0]  memory_addr;
  logic        data_clk;
  logic [63:0] memory_din;
  logic [63:0] memory_dout;
  logic        read_cor;
  logic        read_rel;
  logic        pending_cor;
  logic        pending_rel;
  logic        pending_read;
  logic        capture_clk;

  // unit clock
  assign wake = fill_start | wr_valid | sector_end | cor_req | cor_done | rel_req | head_done;
  assign unit_enable = busy | wake;

  bch_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // access or read data in flight
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= wr_valid | cor_req | rel_req | memory_enable | pending_read;
    end
  end

  // half states
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[h] = state[h];
      if (fill_start & (fill_pointer == 1'(h))) begin
        state_next[h] = HALF_FILL;
      end
      if (sector_end & (sector_half == 1'(h))) begin
        if (sector_clean | sector_framing) begin
          state_next[h] = HALF_READY;
        end else begin
          state_next[h] = HALF_WAIT;
        end
      end
      if (cor_done & (cor_half == 1'(h))) begin
        state_next[h] = HALF_READY;
      end
      if (head_done & (head_pointer == 1'(h))) begin
        state_next[h] = HALF_FREE;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= HALF_FREE;
      state[1] <= HALF_FREE;
      fill_pointer <= 1'b0;
      head_pointer <= 1'b0;
      write_window <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (fill_start) begin
        fill_pointer <= !fill_pointer;
      end
      if (head_done) begin
        head_pointer <= !head_pointer;
      end
      write_window <= (state_next[0] == HALF_FILL) | (state_next[0] == HALF_WAIT)
                    | (state_next[1] == HALF_FILL) | (state_next[1] == HALF_WAIT);
    end
  end

  // verdicts
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        count[h] <= '0;
        uncorrectable[h] <= 1'b0;
        framing[h] <= 1'b0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (sector_end & (sector_half == 1'(h))) begin
          count[h] <= '0;
          uncorrectable[h] <= 1'b0;
          framing[h] <= sector_framing;
        end else if (cor_done & (cor_half == 1'(h))) begin
          count[h] <= cor_count;
          uncorrectable[h] <= cor_uncorrectable;
        end
      end
    end
  end

  assign half_free = state[fill_pointer] == HALF_FREE;
  assign head_ready = state[head_pointer] == HALF_READY;
  assign head_half = head_pointer;
  assign head_count = count[head_pointer];
  assign head_uncorrectable = uncorrectable[head_pointer];
  assign head_framing = framing[head_pointer];

  // port arbitration
  assign cor_gnt = cor_req & !wr_valid;
  assign rel_gnt = rel_req & !wr_valid & !cor_req;

  // SRAM input registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_addr <= '0;
      read_cor <= 1'b0;
      read_rel <= 1'b0;
    end else begin
      memory_enable <= wr_valid | cor_req | rel_req;
      memory_write <= wr_valid | (cor_req & cor_we);
      memory_read <= !wr_valid & ((cor_req & !cor_we) | (!cor_req & rel_req));
      read_cor <= cor_gnt & !cor_we;
      read_rel <= rel_gnt;
      if (wr_valid) begin
        memory_addr <= wr_addr;
      end else if (cor_req) begin
        memory_addr <= cor_addr;
      end else if (rel_req) begin
        memory_addr <= rel_addr;
      end
    end
  end

  bch_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_window),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_din <= '0;
    end else if (wr_valid) begin
      memory_din <= wr_data;
    end else if (cor_req & cor_we) begin
      memory_din <= cor_wdata;
    end
  end

  bch_sram u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(memory_enable),
    .wen(memory_write),
    .ren(memory_read),
    .addr(memory_addr),
    .din(memory_din),
    .dout(memory_dout)
  );

  // read capture at the macro pins
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_cor <= 1'b0;
      pending_rel <= 1'b0;
      pending_read <= 1'b0;
      rd_valid_cor <= 1'b0;
      rd_valid_rel <= 1'b0;
    end else begin
      pending_cor <= read_cor;
      pending_rel <= read_rel;
      pending_read <= read_cor | read_rel;
      rd_valid_cor <= pending_cor;
      rd_valid_rel <= pending_rel;
    end
  end

  bch_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pending_read),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // The SRAM clock-to-output takes 6.5 ns of the period at the slow corner, so the data goes
  // into this register with nothing in front. The gated clock stands in for a hold mux.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= memory_dout;
    end
  end

endmodule
