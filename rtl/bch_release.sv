// Release unit: sends each decoded sector as 256 beats on the release stream and then its
// status word. Channels whose oldest sector is ready are served in round-robin order. Reads
// are issued against the credit of an 8-word FIFO, so every read in flight has a place when
// the receiver stalls, and the stream leaves through a 2-entry skid buffer on rel_tready.
// The control flops run on a unit clock that stops in the idle state until a head is ready.
module bch_release
  import bch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       head_ready,
  input  logic [3:0]       head_half,
  input  logic [3:0][4:0]  head_count,
  input  logic [3:0]       head_uncorrectable,
  input  logic [3:0]       head_framing,
  output logic [3:0]       head_done,
  output logic [3:0]       rel_req,
  output logic [8:0]       rel_addr,
  input  logic [3:0]       rel_gnt,
  input  logic [3:0]       rd_valid_rel,
  input  logic [3:0][63:0] rd_data,
  output logic [63:0]      rel_tdata,
  output logic             rel_tvalid,
  output logic             rel_tlast,
  output logic [1:0]       rel_tid,
  input  logic             rel_tready,
  output logic [15:0]      sts_tdata,
  output logic             sts_tvalid,
  input  logic             sts_tready,
  output logic             evt_valid,
  output logic [1:0]       evt_channel,
  output logic [4:0]       evt_count,
  output logic             evt_uncorrectable,
  output logic             evt_framing
);

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_DATA,
    RELEASE_STATUS,
    RELEASE_GAP
  } release_t;

  release_t    state;
  release_t    state_next;
  logic        active;
  logic        data_clk;
  logic        unit_enable;
  logic        unit_clk;

  logic [1:0]  last_channel;
  logic        found;
  logic [1:0]  chosen;
  logic [1:0]  channel;
  logic        half;
  logic [4:0]  count;
  logic        uncorrectable;
  logic        framing;

  logic        request;
  logic        granted;
  logic [8:0]  issued;
  logic [8:0]  issued_next;
  logic [3:0]  credit;
  logic [3:0]  credit_next;
  logic        request_next;

  logic [FIFO_DEPTH-1:0][63:0] fifo;
  logic [FIFO_DEPTH-1:0] entry_clock_on;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [1:0]  granted_delay;
  logic [2:0]  reserve_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        push;
  logic        pop;
  logic [7:0]  popped;
  logic        popped_all;

  logic        out_free;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        drained;
  logic        status_accepted;

  // round-robin choice, starting after the channel served last
  always_comb begin
    found = 1'b0;
    chosen = last_channel;
    for (int step = 1; step <= 4; step++) begin
      if (!found & head_ready[2'(last_channel + 2'(step))]) begin
        found = 1'b1;
        chosen = 2'(last_channel + 2'(step));
      end
    end
  end

  // The sector is over once every beat has left the skid buffer. This is taken from flops,
  // so rel_tready reaches nothing but the skid buffer.
  assign drained = popped_all & !skid_valid & !rel_tvalid;
  assign status_accepted = sts_tvalid & sts_tready;

  always_comb begin
    state_next = state;
    case (state)
      RELEASE_IDLE: begin
        if (found) begin
          state_next = RELEASE_DATA;
        end
      end
      RELEASE_DATA: begin
        if (drained) begin
          state_next = RELEASE_STATUS;
        end
      end
      RELEASE_STATUS: begin
        if (status_accepted) begin
          state_next = RELEASE_GAP;
        end
      end
      default: begin
        state_next = RELEASE_IDLE;
      end
    endcase
  end

  // unit clock

  // Only a ready head can move a flop in the idle state, because that state follows the
  // status word and no read is in flight by then.
  assign unit_enable = active | (|head_ready);

  bch_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // The gap gives the buffer one cycle to free the half before the next choice.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE_IDLE;
      active <= 1'b0;
      last_channel <= 2'd3;
      channel <= '0;
      half <= 1'b0;
      count <= '0;
      uncorrectable <= 1'b0;
      framing <= 1'b0;
      head_done <= '0;
      sts_tvalid <= 1'b0;
    end else begin
      state <= state_next;
      active <= state_next != RELEASE_IDLE;
      if ((state == RELEASE_IDLE) & found) begin
        last_channel <= chosen;
        channel <= chosen;
        half <= head_half[chosen];
        count <= head_count[chosen];
        uncorrectable <= head_uncorrectable[chosen];
        framing <= head_framing[chosen];
      end
      if ((state == RELEASE_DATA) & drained) begin
        sts_tvalid <= 1'b1;
      end else if (sts_tready) begin
        sts_tvalid <= 1'b0;
      end
      head_done <= '0;
      if (status_accepted) begin
        head_done[channel] <= 1'b1;
      end
    end
  end

  assign sts_tdata = {6'd0, channel, 1'b0, framing, uncorrectable, count};
  assign rel_tid = channel;

  // event fields
  // These copies have no reset. The core reset is asserted without regard to clk, and a copy
  // that it cleared could be sampled half cleared by the event crossing on the same edge.
  always_ff @(posedge unit_clk) begin
    if ((state == RELEASE_IDLE) & found) begin
      evt_channel <= chosen;
      evt_count <= head_count[chosen];
      evt_uncorrectable <= head_uncorrectable[chosen];
      evt_framing <= head_framing[chosen];
    end
  end

  // The event leaves in the accepting cycle itself, so a core reset right after the
  // acceptance cannot drop a sector that the receiver already has.
  assign evt_valid = status_accepted;

  // reads against the FIFO credit
  assign granted = request & rel_gnt[channel];
  assign issued_next = issued + 9'(granted);
  assign credit_next = credit - 4'(granted) + 4'(pop);
  assign request_next = (state_next == RELEASE_DATA) & (issued_next != 9'd256) & (credit_next != 4'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      rel_req <= '0;
      issued <= '0;
      credit <= 4'(FIFO_DEPTH);
    end else begin
      request <= request_next;
      for (int c = 0; c < 4; c++) begin
        rel_req[c] <= request_next & (state == RELEASE_IDLE ? chosen == 2'(c) : channel == 2'(c));
      end
      if (state != RELEASE_DATA) begin
        issued <= '0;
        credit <= 4'(FIFO_DEPTH);
      end else begin
        issued <= issued_next;
        credit <= credit_next;
      end
    end
  end

  assign rel_addr = {half, issued[7:0]};

  // output FIFO
  assign push = rd_valid_rel[channel];
  assign pop = (fifo_count != 4'd0) & !skid_valid;

  bch_clock_gate u_data_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // Read data lands exactly three cycles after the grant, so the entry it will fill is
  // known a cycle ahead and each entry gets its own clock gate instead of a load mux.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_delay <= '0;
      reserve_pointer <= '0;
      entry_clock_on <= '0;
    end else begin
      granted_delay <= {granted_delay[0], granted};
      entry_clock_on <= '0;
      if (granted_delay[1]) begin
        entry_clock_on[reserve_pointer] <= 1'b1;
        reserve_pointer <= reserve_pointer + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    bch_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_clock_on[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= rd_data[channel];
      end
    end

    assign fifo[e] = entry;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      popped <= '0;
      popped_all <= 1'b0;
    end else begin
      if (state != RELEASE_DATA) begin
        popped_all <= 1'b0;
      end else if (pop & (popped == 8'd255)) begin
        popped_all <= 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        popped <= popped + 8'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // skid buffer
  assign out_free = !rel_tvalid | rel_tready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_tvalid <= 1'b0;
      rel_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          rel_tvalid <= 1'b1;
          rel_tlast <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          rel_tvalid <= pop;
          rel_tlast <= pop & (popped == 8'd255);
        end
      end else if (pop) begin
        skid_valid <= 1'b1;
        skid_last <= popped == 8'd255;
      end
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_tdata <= '0;
      skid_data <= '0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          rel_tdata <= skid_data;
        end else if (pop) begin
          rel_tdata <= fifo[read_pointer];
        end
      end else if (pop) begin
        skid_data <= fifo[read_pointer];
      end
    end
  end

endmodule
