// Shared Berlekamp-Massey solver, inversionless binary form with 17-coefficient registers.
// Two sector contexts keep sigma, the shifted previous polynomial B and the syndrome window
// S[2k+1-j] in rings of 18 slots that advance by three slots a cycle past six shared
// multipliers. An iteration is a delta phase (six cycles, three multipliers per context, so both
// contexts can run one together) and an update phase (six cycles, all six multipliers), and the
// last update writes sigma into a 2-entry locator queue while the rings return to their start.
// The control flops sit behind a unit clock gate, which stops them while the solver is empty.
module bch_solver
  import bch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            syn_pending,
  input  logic [3:0]            syn_half,
  input  logic [3:0][59:0]      syn_chunk,
  output logic [3:0]            syn_shift,

  output logic                  loc_valid,
  input  logic                  loc_ready,
  output logic [254:0]          loc_sigma,
  output logic [5:0]            loc_degree,
  output logic [1:0]            loc_channel,
  output logic                  loc_half
);

  localparam int SLOTS = 18;
  localparam int LANES = 3;
  localparam int LAST_STEP = SLOTS / LANES - 1;
  localparam int LAST_ITERATION = T_CORR - 1;

  typedef enum logic [2:0] {
    CONTEXT_IDLE,
    CONTEXT_LOAD,
    CONTEXT_WAIT_DELTA,
    CONTEXT_DELTA,
    CONTEXT_WAIT_UPDATE,
    CONTEXT_UPDATE
  } context_state_t;

  context_state_t state [2];
  logic [2:0]     step [2];
  logic [3:0]     iteration [2];
  logic [4:0]     length [2];
  gf_t            gamma [2];
  gf_t            delta [2];
  gf_t            square_source [2];
  logic [1:0]     channel [2];
  logic           half [2];
  logic           priority_context;

  // unit clock
  logic busy;
  logic wake;
  logic unit_enable;
  logic unit_clk;

  // ring heads of each context
  logic [1:0][LANES-1:0][GF_M-1:0] sigma_head;
  logic [1:0][LANES-1:0][GF_M-1:0] previous_head;
  logic [1:0][LANES-1:0][GF_M-1:0] window_head;
  logic [1:0][3:0][GF_M-1:0]       syndrome_row;
  logic [1:0][GF_M-1:0]            first_syndrome;

  // syndrome transfer
  logic       load_busy;
  logic       load_gap;
  logic       load_context;
  logic [1:0] load_channel;
  logic [1:0] load_count;
  logic [1:0] next_channel;
  logic [1:0] pick_channel;
  logic       pick_found;
  logic       load_start;
  logic       load_last;
  logic       load_target;
  logic [59:0] chunk;

  always_comb begin
    pick_found = 1'b0;
    pick_channel = next_channel;
    for (int offset = 3; offset >= 0; offset--) begin
      if (syn_pending[2'(next_channel + 2'(offset))]) begin
        pick_found = 1'b1;
        pick_channel = 2'(next_channel + 2'(offset));
      end
    end
  end

  assign load_target = state[0] == CONTEXT_IDLE ? 1'b0 : 1'b1;
  assign load_start = !load_busy && !load_gap && pick_found
                      && (state[0] == CONTEXT_IDLE || state[1] == CONTEXT_IDLE);
  assign load_last = load_busy && load_count == 2'd3;
  assign chunk = syn_chunk[load_channel];

  // The syndrome unit clears syn_pending on the edge of the fourth shift. One idle cycle
  // after each transfer keeps the next pick clear of that edge.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_gap <= 1'b0;
      load_context <= 1'b0;
      load_channel <= '0;
      load_count <= '0;
      next_channel <= '0;
      syn_shift <= '0;
    end else begin
      load_gap <= load_last;
      if (load_start) begin
        load_busy <= 1'b1;
        load_context <= load_target;
        load_channel <= pick_channel;
        load_count <= '0;
        next_channel <= pick_channel + 2'd1;
        syn_shift <= 4'(1) << pick_channel;
      end else if (load_busy) begin
        load_count <= load_count + 2'd1;
        if (load_last) begin
          load_busy <= 1'b0;
          syn_shift <= '0;
        end
      end
    end
  end

  // phase arbitration
  logic [1:0] last_step;
  logic [1:0] final_iteration;
  logic [1:0] delta_running;
  logic [1:0] update_running;
  logic [1:0] wants_delta;
  logic [1:0] wants_update;
  logic [1:0] grant_delta;
  logic [1:0] grant_update;
  logic [1:0] updating;
  logic       queue_free;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      last_step[c] = step[c] == 3'(LAST_STEP);
      final_iteration[c] = iteration[c] == 4'(LAST_ITERATION);
      updating[c] = state[c] == CONTEXT_UPDATE;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      delta_running[c] = state[c] == CONTEXT_DELTA && !last_step[c];
      update_running[c] = updating[c] && !last_step[c];
      wants_delta[c] = state[c] == CONTEXT_WAIT_DELTA
                       || (updating[c] && last_step[c] && !final_iteration[c]);
      wants_update[c] = (state[c] == CONTEXT_WAIT_UPDATE
                         || (state[c] == CONTEXT_DELTA && last_step[c]))
                        && (!final_iteration[c] || queue_free);
    end
    for (int c = 0; c < 2; c++) begin
      grant_update[c] = wants_update[c] && !delta_running[1-c] && !update_running[1-c]
                        && !(wants_update[1-c] && priority_context == 1'(1-c));
    end
    for (int c = 0; c < 2; c++) begin
      grant_delta[c] = wants_delta[c] && !update_running[1-c] && !grant_update[1-c];
    end
  end

  // multiplier bank
  gf_t operand_a [6];
  gf_t operand_b [6];
  gf_t product [6];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      operand_a[i] = updating[1] ? sigma_head[1][i] : sigma_head[0][i];
      if (updating[0]) begin
        operand_b[i] = gamma[0];
      end else if (updating[1]) begin
        operand_b[i] = gamma[1];
      end else begin
        operand_b[i] = window_head[0][i];
      end

      if (updating[0]) begin
        operand_a[LANES+i] = delta[0];
        operand_b[LANES+i] = previous_head[0][i];
      end else if (updating[1]) begin
        operand_a[LANES+i] = delta[1];
        operand_b[LANES+i] = previous_head[1][i];
      end else begin
        operand_a[LANES+i] = sigma_head[1][i];
        operand_b[LANES+i] = window_head[1][i];
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_multiplier
    bch_gf_mul u_mul (
      .a(operand_a[m]),
      .b(operand_b[m]),
      .y(product[m])
    );
  end

  // update values, shared by the context in its update phase
  logic       update_context;
  logic [2:0] update_step;
  logic [3:0] update_iteration;
  logic [4:0] update_length;
  logic       update_first;
  logic       update_final;
  logic       take;
  gf_t        update_window_head [LANES];
  gf_t        syndrome_next;
  gf_t        syndrome_square;
  gf_t        new_sigma [LANES];
  gf_t        new_previous [LANES];
  gf_t        new_window [LANES];
  gf_t        carry_previous [2];
  gf_t        carry_window [2];
  gf_t        candidate [LANES];
  logic [4:0] length_next;

  assign update_context = updating[1];
  assign update_step = step[update_context];
  assign update_iteration = iteration[update_context];
  assign update_length = length[update_context];
  assign update_first = update_step == '0;
  assign update_final = final_iteration[update_context];
  assign take = delta[update_context] != '0 && 4'(update_length) <= update_iteration
                && update_length[4] == 1'b0;
  assign length_next = take ? 5'({update_iteration, 1'b1}) - update_length : update_length;
  assign syndrome_next = syndrome_row[update_context][2'(update_iteration + 4'd1)];

  bch_gf_square u_square (
    .a(square_source[update_context]),
    .y(syndrome_square)
  );

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      update_window_head[i] = window_head[update_context][i];
      new_sigma[i] = product[i] ^ product[LANES+i];
      candidate[i] = take ? operand_a[i] : operand_b[LANES+i];
    end

    // B grows by x or x^2, so slot j takes the candidate of slot j-2
    new_previous[0] = update_first ? '0 : carry_previous[0];
    new_previous[1] = update_first ? '0 : carry_previous[1];
    new_previous[2] = update_step == 3'(LAST_STEP) ? '0 : candidate[0];

    // the window moves by two and takes in S[2k+3] and S[2k+2]
    new_window[0] = update_first ? syndrome_next : carry_window[0];
    new_window[1] = update_first ? syndrome_square : carry_window[1];
    new_window[2] = update_window_head[0];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_previous[0] <= '0;
      carry_previous[1] <= '0;
      carry_window[0] <= '0;
      carry_window[1] <= '0;
    end else if (updating != '0) begin
      carry_previous[0] <= candidate[1];
      carry_previous[1] <= candidate[2];
      carry_window[0] <= update_window_head[1];
      carry_window[1] <= update_window_head[2];
    end
  end

  // context control
  logic [2:0] capture_step;
  logic [1:0] capture_lane;
  gf_t        capture_value;

  // S[k+2] passes the head as window slot k-1 in the update of iteration k
  always_comb begin
    capture_step = '0;
    capture_lane = '0;
    for (int k = 1; k <= LAST_ITERATION; k++) begin
      if (update_iteration == 4'(k)) begin
        capture_step = 3'((k - 1) / LANES);
        capture_lane = 2'((k - 1) % LANES);
      end
    end
    case (capture_lane)
      2'd1: capture_value = update_window_head[1];
      2'd2: capture_value = update_window_head[2];
      default: capture_value = update_window_head[0];
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_context <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        state[c] <= CONTEXT_IDLE;
        step[c] <= '0;
        iteration[c] <= '0;
        length[c] <= '0;
        gamma[c] <= gf_t'(1);
        delta[c] <= '0;
        square_source[c] <= '0;
        channel[c] <= '0;
        half[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (grant_update[c]) begin
          priority_context <= 1'(1-c);
        end
      end

      for (int c = 0; c < 2; c++) begin
        case (state[c])
          CONTEXT_IDLE: begin
            if (load_start && load_target == 1'(c)) begin
              state[c] <= CONTEXT_LOAD;
              channel[c] <= pick_channel;
              half[c] <= syn_half[pick_channel];
              iteration[c] <= '0;
              length[c] <= '0;
              gamma[c] <= gf_t'(1);
            end
          end

          CONTEXT_LOAD: begin
            if (load_last) begin
              state[c] <= CONTEXT_WAIT_DELTA;
              square_source[c] <= first_syndrome[c];
            end
          end

          CONTEXT_WAIT_DELTA: begin
            if (grant_delta[c]) begin
              state[c] <= CONTEXT_DELTA;
              step[c] <= '0;
            end
          end

          CONTEXT_DELTA: begin
            if (step[c] == '0) begin
              delta[c] <= c == 0 ? product[0] ^ product[1] ^ product[2]
                                 : product[3] ^ product[4] ^ product[5];
            end else begin
              delta[c] <= c == 0 ? delta[c] ^ product[0] ^ product[1] ^ product[2]
                                 : delta[c] ^ product[3] ^ product[4] ^ product[5];
            end
            if (!last_step[c]) begin
              step[c] <= step[c] + 3'd1;
            end else if (grant_update[c]) begin
              state[c] <= CONTEXT_UPDATE;
              step[c] <= '0;
            end else begin
              state[c] <= CONTEXT_WAIT_UPDATE;
            end
          end

          CONTEXT_WAIT_UPDATE: begin
            if (grant_update[c]) begin
              state[c] <= CONTEXT_UPDATE;
              step[c] <= '0;
            end
          end

          CONTEXT_UPDATE: begin
            if (iteration[c] == '0 && step[c] == '0) begin
              square_source[c] <= syndrome_square;
            end else if (iteration[c] != '0 && step[c] == capture_step) begin
              square_source[c] <= capture_value;
            end
            if (!last_step[c]) begin
              step[c] <= step[c] + 3'd1;
            end else begin
              iteration[c] <= iteration[c] + 4'd1;
              length[c] <= length_next;
              if (take) begin
                gamma[c] <= delta[c];
              end
              if (final_iteration[c]) begin
                state[c] <= CONTEXT_IDLE;
              end else if (grant_delta[c]) begin
                state[c] <= CONTEXT_DELTA;
                step[c] <= '0;
              end else begin
                state[c] <= CONTEXT_WAIT_DELTA;
              end
            end
          end

          default: begin
            state[c] <= CONTEXT_IDLE;
          end
        endcase
      end
    end
  end

  // context registers, each context behind its own clock gates
  for (genvar c = 0; c < 2; c++) begin : g_context
    gf_t         sigma [SLOTS];
    gf_t         previous [SLOTS];
    gf_t         window [SLOTS];
    logic [59:0] rows [4];
    gf_t         sigma_tail [LANES];
    gf_t         previous_tail [LANES];
    gf_t         window_tail [LANES];
    logic        load_here;
    logic        sigma_clk;
    logic        window_clk;
    logic        previous_clk;
    logic        rows_clk;

    assign load_here = load_busy && load_context == 1'(c);

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        if (!updating[c]) begin
          sigma_tail[i] = sigma[i];
          window_tail[i] = window[i];
        end else if (update_final) begin
          sigma_tail[i] = (update_first && i == 0) ? gf_t'(1) : '0;
          window_tail[i] = '0;
        end else begin
          sigma_tail[i] = new_sigma[i];
          window_tail[i] = new_window[i];
        end
        if (update_final) begin
          previous_tail[i] = (update_first && i == 1) ? gf_t'(1) : '0;
        end else begin
          previous_tail[i] = new_previous[i];
        end
      end
    end

    bch_clock_gate u_sigma_gate (
      .clk(clk),
      .enable(state[c] == CONTEXT_DELTA || updating[c]),
      .test_enable(scan_en),
      .gated_clk(sigma_clk)
    );

    // The window also takes S1 into slot 0 on the last transfer cycle. It is empty then, so
    // the rotation that comes with it changes nothing else.
    bch_clock_gate u_window_gate (
      .clk(clk),
      .enable(state[c] == CONTEXT_DELTA || updating[c] || (load_here && load_last)),
      .test_enable(scan_en),
      .gated_clk(window_clk)
    );

    bch_clock_gate u_previous_gate (
      .clk(clk),
      .enable(updating[c]),
      .test_enable(scan_en),
      .gated_clk(previous_clk)
    );

    bch_clock_gate u_rows_gate (
      .clk(clk),
      .enable(load_here || (updating[c] && last_step[c] && iteration[c][1:0] == 2'd2)),
      .test_enable(scan_en),
      .gated_clk(rows_clk)
    );

    // The rings start as sigma = 1, B = 1 (slot 1 holds B[0]) and an empty window. The last
    // update of every sector writes the same values back.
    always_ff @(posedge sigma_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < SLOTS; i++) begin
          sigma[i] <= i == 0 ? gf_t'(1) : '0;
        end
      end else begin
        for (int i = 0; i < SLOTS - LANES; i++) begin
          sigma[i] <= sigma[i+LANES];
        end
        for (int i = 0; i < LANES; i++) begin
          sigma[SLOTS-LANES+i] <= sigma_tail[i];
        end
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < SLOTS; i++) begin
          window[i] <= '0;
        end
      end else begin
        for (int i = 0; i < SLOTS - LANES; i++) begin
          window[i] <= window[i+LANES];
        end
        for (int i = 0; i < LANES; i++) begin
          window[SLOTS-LANES+i] <= window_tail[i];
        end
        if (load_here) begin
          window[0] <= rows[1][GF_M-1:0];
        end
      end
    end

    always_ff @(posedge previous_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < SLOTS; i++) begin
          previous[i] <= i == 1 ? gf_t'(1) : '0;
        end
      end else begin
        for (int i = 0; i < SLOTS - LANES; i++) begin
          previous[i] <= previous[i+LANES];
        end
        for (int i = 0; i < LANES; i++) begin
          previous[SLOTS-LANES+i] <= previous_tail[i];
        end
      end
    end

    // odd syndromes, four to a row as they arrive
    always_ff @(posedge rows_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int r = 0; r < 4; r++) begin
          rows[r] <= '0;
        end
      end else begin
        for (int r = 0; r < 3; r++) begin
          rows[r] <= rows[r+1];
        end
        rows[3] <= chunk;
      end
    end

    for (genvar i = 0; i < LANES; i++) begin : g_head
      assign sigma_head[c][i] = sigma[i];
      assign previous_head[c][i] = previous[i];
      assign window_head[c][i] = window[i];
    end

    for (genvar col = 0; col < 4; col++) begin : g_row
      assign syndrome_row[c][col] = rows[0][GF_M*col +: GF_M];
    end

    assign first_syndrome[c] = rows[1][GF_M-1:0];
  end

  // locator queue
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_valid;
  logic [4:0] queue_degree [2];
  logic [1:0] queue_channel [2];
  logic       queue_half [2];
  logic [1:0] queue_filling;
  logic [1:0][SLOTS/LANES-1:0][LANES*GF_M-1:0] queue_row;
  logic [LANES*GF_M-1:0] queue_input;

  assign queue_filling[0] = updating[0] && final_iteration[0];
  assign queue_filling[1] = updating[1] && final_iteration[1];
  assign queue_free = !queue_valid[queue_write] && queue_filling == '0;
  assign queue_input = {new_sigma[2], new_sigma[1], new_sigma[0]};

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic                  queue_clk;
    logic [LANES*GF_M-1:0] row [SLOTS/LANES];

    bch_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_filling != '0 && queue_write == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int r = 0; r < SLOTS / LANES; r++) begin
          row[r] <= '0;
        end
      end else begin
        for (int r = 0; r < SLOTS / LANES - 1; r++) begin
          row[r] <= row[r+1];
        end
        row[SLOTS/LANES-1] <= queue_input;
      end
    end

    for (genvar r = 0; r < SLOTS / LANES; r++) begin : g_row
      assign queue_row[e][r] = row[r];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_valid <= '0;
      for (int e = 0; e < 2; e++) begin
        queue_degree[e] <= '0;
        queue_channel[e] <= '0;
        queue_half[e] <= 1'b0;
      end
    end else begin
      if (queue_filling != '0 && last_step[update_context]) begin
        queue_valid[queue_write] <= 1'b1;
        queue_degree[queue_write] <= length_next;
        queue_channel[queue_write] <= channel[update_context];
        queue_half[queue_write] <= half[update_context];
        queue_write <= !queue_write;
      end
      if (loc_valid && loc_ready) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= !queue_read;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < SLOTS / LANES; r++) begin
      for (int i = 0; i < LANES; i++) begin
        if (LANES * r + i <= T_CORR) begin
          loc_sigma[GF_M*(LANES*r+i) +: GF_M] = queue_row[queue_read][r][GF_M*i +: GF_M];
        end
      end
    end
  end

  assign loc_valid = queue_valid[queue_read];
  assign loc_degree = {1'b0, queue_degree[queue_read]};
  assign loc_channel = queue_channel[queue_read];
  assign loc_half = queue_half[queue_read];

  // unit clock gate
  assign wake = syn_pending != '0;
  assign unit_enable = busy || wake;

  bch_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // busy follows the activity one cycle late. That still covers every change, because the
  // solver can only be active in a cycle that follows an active or woken one.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= wake
              || load_busy
              || load_gap
              || state[0] != CONTEXT_IDLE
              || state[1] != CONTEXT_IDLE
              || queue_valid != '0;
    end
  end

endmodule
