// Chien search array.
// A locator from the solver is scaled into the staging register, loaded into the coefficient
// register and stepped by alpha^(kP) every cycle, while P columns test positions 16623 - Pc - p
// for cycle c. Roots go as (bit index, P-bit mask) entries into one of two error lists, which are
// used alternately and held until the correction unit frees them. Every result takes a list, even
// one with L > 16 that skips the search, so the correction unit frees each list it is given.
// Entries that lie wholly in the parity (bit index 16384 and up) are counted but not stored.
// The control flops sit behind a unit clock gate, which stops them while no list is in use.
module bch_chien
  import bch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 loc_valid,
  output logic                 loc_ready,
  input  logic [254:0]         loc_sigma,
  input  logic [5:0]           loc_degree,
  input  logic [1:0]           loc_channel,
  input  logic                 loc_half,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 res_list,
  output logic [4:0]           res_entries,
  output logic [4:0]           res_count,
  output logic                 res_uncorrectable,
  output logic [1:0]           res_channel,
  output logic                 res_half,

  input  logic                 rd_list,
  input  logic [3:0]           rd_index,
  output logic [13:0]          rd_bit,
  output logic [CHIEN_PAR-1:0] rd_mask,
  input  logic [1:0]           list_free
);

  localparam int P = CHIEN_PAR;
  localparam int COEFFICIENTS = T_CORR + 1;
  localparam int LAST_BASE = P * (CHIEN_CYCLES - 1);
  localparam int LAST_COLUMNS = CODE_BITS - LAST_BASE;
  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    LIST_FREE,
    LIST_SEARCH,
    LIST_DONE,
    LIST_HELD
  } list_state_t;

  list_state_t list_state [2];
  logic [5:0]  list_degree [2];
  logic [1:0]  list_channel [2];
  logic        list_half [2];
  logic [4:0]  list_count [2];
  logic [4:0]  list_entries [2];
  logic        list_uncorrectable [2];
  logic        next_list;
  logic        out_list;
  logic        lists_in_use;

  // unit clock
  logic busy;
  logic wake;
  logic unit_enable;
  logic unit_clk;

  // staging register
  logic       stage_valid;
  logic       stage_load;
  logic       stage_clk;
  gf_t        stage_scaled [COEFFICIENTS];
  gf_t        stage_coef [COEFFICIENTS];
  logic [5:0] stage_degree;
  logic [1:0] stage_channel;
  logic       stage_half;

  assign loc_ready = !stage_valid;
  assign stage_load = loc_valid && !stage_valid;

  for (genvar k = 0; k < COEFFICIENTS; k++) begin : g_scale
    bch_gf_mul_const #(.EXPONENT(-(CODE_BITS - 1) * k)) u_scale (
      .a(loc_sigma[GF_M*k +: GF_M]),
      .y(stage_scaled[k])
    );
  end

  bch_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COEFFICIENTS; k++) begin
        stage_coef[k] <= '0;
      end
      stage_degree <= '0;
      stage_channel <= '0;
      stage_half <= 1'b0;
    end else begin
      for (int k = 0; k < COEFFICIENTS; k++) begin
        stage_coef[k] <= stage_scaled[k];
      end
      stage_degree <= loc_degree;
      stage_channel <= loc_channel;
      stage_half <= loc_half;
    end
  end

  // launch
  logic        front_valid;
  logic        front_last;
  logic        front_first;
  logic        front_list;
  logic [14:0] front_base;
  logic        front_live;
  logic        front_step;
  logic        launch_ready;
  logic        launch_search;
  logic        launch_skip;

  assign front_live = front_valid && list_state[front_list] == LIST_SEARCH;
  assign front_step = front_live && !front_last;
  assign launch_ready = stage_valid && list_state[next_list] == LIST_FREE;
  assign launch_search = launch_ready && stage_degree <= 6'(T_CORR) && !front_step;
  assign launch_skip = launch_ready && stage_degree > 6'(T_CORR);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (launch_search || launch_skip) begin
      stage_valid <= 1'b0;
    end
  end

  // coefficient register
  logic coef_clk;
  gf_t  coef [COEFFICIENTS];
  gf_t  coef_stepped [COEFFICIENTS];

  for (genvar k = 0; k < COEFFICIENTS; k++) begin : g_step
    bch_gf_mul_const #(.EXPONENT(k * P)) u_step (
      .a(coef[k]),
      .y(coef_stepped[k])
    );
  end

  bch_clock_gate u_coef_gate (
    .clk(clk),
    .enable(launch_search || front_step),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COEFFICIENTS; k++) begin
        coef[k] <= '0;
      end
    end else if (launch_search) begin
      for (int k = 0; k < COEFFICIENTS; k++) begin
        coef[k] <= stage_coef[k];
      end
    end else begin
      for (int k = 0; k < COEFFICIENTS; k++) begin
        coef[k] <= coef_stepped[k];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_last <= 1'b0;
      front_first <= 1'b0;
      front_list <= 1'b0;
      front_base <= '0;
    end else if (launch_search) begin
      front_valid <= 1'b1;
      front_last <= CHIEN_CYCLES == 1;
      front_first <= 1'b1;
      front_list <= next_list;
      front_base <= '0;
    end else begin
      front_valid <= front_step;
      front_last <= front_step && front_base == 15'(LAST_BASE - P);
      front_first <= 1'b0;
      if (front_step) begin
        front_base <= front_base + 15'(P);
      end
    end
  end

  // columns
  logic        column_clk;
  gf_t         column_term [P][COEFFICIENTS];
  gf_t         column_sum [P];
  gf_t         column [P];
  logic        column_valid;
  logic        column_last;
  logic        column_first;
  logic        column_list;
  logic [14:0] column_base;

  for (genvar p = 0; p < P; p++) begin : g_column
    for (genvar k = 0; k < COEFFICIENTS; k++) begin : g_term
      bch_gf_mul_const #(.EXPONENT(k * p)) u_term (
        .a(coef[k]),
        .y(column_term[p][k])
      );
    end

    always_comb begin
      column_sum[p] = '0;
      for (int k = 0; k < COEFFICIENTS; k++) begin
        column_sum[p] = column_sum[p] ^ column_term[p][k];
      end
    end
  end

  bch_clock_gate u_column_gate (
    .clk(clk),
    .enable(front_live),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < P; p++) begin
        column[p] <= '0;
      end
    end else begin
      for (int p = 0; p < P; p++) begin
        column[p] <= column_sum[p];
      end
    end
  end

  // The stage fields load only from a valid stage. They hold once the pipeline drains, which
  // lets the unit clock stop.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_last <= 1'b0;
      column_first <= 1'b0;
      column_list <= 1'b0;
      column_base <= '0;
    end else begin
      column_valid <= front_live;
      if (front_valid) begin
        column_last <= front_last;
        column_first <= front_first;
        column_list <= front_list;
        column_base <= front_base;
      end
    end
  end

  // zero detect
  logic [P-1:0] root_found;
  logic [P-1:0] mask;
  logic         mask_valid;
  logic         mask_last;
  logic         mask_first;
  logic         mask_list;
  logic [14:0]  mask_base;

  // The columns past bit index 16623 in the last cycle test positions below x^0, which
  // wrap around the field and can be roots, so they are masked.
  always_comb begin
    for (int p = 0; p < P; p++) begin
      root_found[p] = column[p] == '0;
      if (column_last && p >= LAST_COLUMNS) begin
        root_found[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      mask_valid <= 1'b0;
      mask_last <= 1'b0;
      mask_first <= 1'b0;
      mask_list <= 1'b0;
      mask_base <= '0;
    end else begin
      mask_valid <= column_valid && list_state[column_list] == LIST_SEARCH;
      if (column_valid) begin
        mask <= root_found;
        mask_last <= column_last;
        mask_first <= column_first;
        mask_list <= column_list;
        mask_base <= column_base;
      end
    end
  end

  // root count and early stop
  logic       mask_live;
  logic [5:0] root_count;
  logic [4:0] count;
  logic [4:0] entries;
  logic [5:0] count_start;
  logic [4:0] entry_index;
  logic [5:0] count_next;
  logic       store;
  logic [4:0] entries_next;
  logic       search_done;

  always_comb begin
    root_count = '0;
    for (int p = 0; p < P; p++) begin
      root_count = root_count + 6'(mask[p]);
    end
  end

  assign mask_live = mask_valid && list_state[mask_list] == LIST_SEARCH;
  assign count_start = mask_first ? '0 : 6'(count);
  assign entry_index = mask_first ? '0 : entries;
  assign count_next = count_start + root_count;
  assign store = mask_live && mask != '0 && mask_base < 15'(DATA_BITS);
  assign entries_next = entry_index + 5'(store);
  assign search_done = mask_live && (mask_last || count_next >= list_degree[mask_list]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      entries <= '0;
    end else if (mask_live) begin
      count <= count_next[4:0];
      entries <= entries_next;
    end
  end

  // error lists
  logic [1:0][ENTRIES-1:0][13:0]  entry_bit;
  logic [1:0][ENTRIES-1:0][P-1:0] entry_mask;

  for (genvar l = 0; l < 2; l++) begin : g_list
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic         entry_clk;
      logic [13:0]  bit_index;
      logic [P-1:0] root_mask;

      bch_clock_gate u_entry_gate (
        .clk(clk),
        .enable(store && mask_list == l && entry_index == e),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          bit_index <= '0;
          root_mask <= '0;
        end else begin
          bit_index <= mask_base[13:0];
          root_mask <= mask;
        end
      end

      assign entry_bit[l][e] = bit_index;
      assign entry_mask[l][e] = root_mask;
    end
  end

  // The list read holds while every list is free, because the unit clock stops then. The
  // correction unit reads only the list that it holds.
  assign lists_in_use = list_state[0] != LIST_FREE || list_state[1] != LIST_FREE;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bit <= '0;
      rd_mask <= '0;
    end else if (lists_in_use) begin
      rd_bit <= entry_bit[rd_list][rd_index];
      rd_mask <= entry_mask[rd_list][rd_index];
    end
  end

  // list states and results
  logic result_accept;

  assign result_accept = res_valid && res_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_list <= 1'b0;
      out_list <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        list_state[l] <= LIST_FREE;
        list_degree[l] <= '0;
        list_channel[l] <= '0;
        list_half[l] <= 1'b0;
        list_count[l] <= '0;
        list_entries[l] <= '0;
        list_uncorrectable[l] <= 1'b0;
      end
    end else begin
      if (launch_search || launch_skip) begin
        next_list <= !next_list;
        list_degree[next_list] <= stage_degree;
        list_channel[next_list] <= stage_channel;
        list_half[next_list] <= stage_half;
      end

      if (launch_search) begin
        list_state[next_list] <= LIST_SEARCH;
      end

      if (launch_skip) begin
        list_state[next_list] <= LIST_DONE;
        list_count[next_list] <= '0;
        list_entries[next_list] <= '0;
        list_uncorrectable[next_list] <= 1'b1;
      end

      if (search_done) begin
        list_state[mask_list] <= LIST_DONE;
        list_count[mask_list] <= count_next[4:0];
        list_entries[mask_list] <= entries_next;
        list_uncorrectable[mask_list] <= count_next != list_degree[mask_list];
      end

      if (result_accept) begin
        list_state[out_list] <= LIST_HELD;
        out_list <= !out_list;
      end

      for (int l = 0; l < 2; l++) begin
        if (list_free[l] && list_state[l] == LIST_HELD) begin
          list_state[l] <= LIST_FREE;
        end
      end
    end
  end

  assign res_valid = list_state[out_list] == LIST_DONE;
  assign res_list = out_list;
  assign res_entries = list_entries[out_list];
  assign res_count = list_count[out_list];
  assign res_uncorrectable = list_uncorrectable[out_list];
  assign res_channel = list_channel[out_list];
  assign res_half = list_half[out_list];

  // unit clock gate
  assign wake = loc_valid;
  assign unit_enable = busy || wake;

  bch_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // busy follows the activity one cycle late. That still covers every change, because the
  // array can only be active in a cycle that follows an active or woken one.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= wake
              || stage_valid
              || front_valid
              || column_valid
              || mask_valid
              || lists_in_use;
    end
  end

endmodule
