// Correction unit: applies a Chien result to the buffer of its channel. The list entries, which
// come in increasing bit order, are merged into one 64-bit mask per SRAM word, and each word is
// read, flipped and written back once, with up to two words in flight. Parity bits are only
// counted, and nothing is written for an uncorrectable sector.
// The control flops sit behind a unit clock gate, which stops them between jobs.
module bch_correct
  import bch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 res_valid,
  output logic                 res_ready,
  input  logic                 res_list,
  input  logic [4:0]           res_entries,
  input  logic [4:0]           res_count,
  input  logic                 res_uncorrectable,
  input  logic [1:0]           res_channel,
  input  logic                 res_half,
  output logic                 rd_list,
  output logic [3:0]           rd_index,
  input  logic [13:0]          rd_bit,
  input  logic [CHIEN_PAR-1:0] rd_mask,
  output logic [1:0]           list_free,
  output logic [3:0]           cor_req,
  output logic                 cor_we,
  output logic [8:0]           cor_addr,
  output logic [63:0]          cor_wdata,
  input  logic [3:0]           cor_gnt,
  input  logic [3:0]           rd_valid_cor,
  input  logic [3:0][63:0]     rd_data,
  output logic [3:0]           cor_done,
  output logic                 cor_half,
  output logic [4:0]           cor_count,
  output logic                 cor_uncorrectable
);

  localparam int P = CHIEN_PAR;

  // when P divides 64 an entry starts on a multiple of P and never leaves its word
  localparam logic [5:0] OFFSET_MASK = (64 % P == 0) ? 6'(64 - P) : 6'h3f;

  typedef enum logic [1:0] {
    CORRECT_IDLE,
    CORRECT_WORK,
    CORRECT_DONE
  } correct_t;

  typedef enum logic [1:0] {
    SLOT_READ,
    SLOT_FLIGHT,
    SLOT_WRITE
  } phase_t;

  // bit order within a word to lane order: bit index 8m + n sits in lane 8m + 7 - n
  function automatic logic [63:0] to_lanes(input logic [63:0] bits);
    logic [63:0] lanes;
    for (int q = 0; q < 64; q++) begin
      lanes[8*(q/8)+7-q%8] = bits[q];
    end
    return lanes;
  endfunction

  correct_t    state;
  logic        busy_clock_on;
  logic        work_clk;
  logic        job_list;
  logic [4:0]  job_entries;
  logic [4:0]  job_count;
  logic        job_uncorrectable;
  logic [1:0]  job_channel;
  logic        job_half;

  // unit clock
  logic        busy;
  logic        wake;
  logic        unit_enable;
  logic        unit_clk;

  logic [4:0]  expect_index;
  logic [4:0]  read_index;
  logic [4:0]  entry_index;
  logic        entry_valid;
  logic        entry_here;
  logic        consume;
  logic [4:0]  expect_next;
  logic [7:0]  entry_word;
  logic [79:0] entry_window;
  logic [63:0] entry_lanes;
  logic [15:0] entry_spill;

  logic        merge_valid;
  logic [7:0]  merge_word;
  logic [63:0] merge_mask;
  logic [15:0] merge_spill;
  logic        merge_done;
  logic        emit;
  logic [7:0]  emit_word;
  logic [63:0] emit_mask;

  logic [1:0]  slot_valid;
  phase_t      slot_phase [2];
  logic [7:0]  slot_word [2];
  logic [63:0] slot_mask [2];
  logic        slot_head;
  logic        slot_tail;

  logic        write_pending;
  logic        write_slot;
  logic        read_wanted;
  logic        read_slot;
  logic        request;
  logic        granted;
  logic        write_granted;
  logic        read_granted;
  logic [2:0]  tag_valid;
  logic [2:0]  tag_slot;
  logic        data_here;
  logic        data_slot;
  logic        data_taken;

  // job
  assign res_ready = state == CORRECT_IDLE;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORRECT_IDLE;
      job_list <= 1'b0;
      job_entries <= '0;
      job_count <= '0;
      job_uncorrectable <= 1'b0;
      job_channel <= '0;
      job_half <= 1'b0;
    end else begin
      case (state)
        CORRECT_IDLE: begin
          if (res_valid) begin
            state <= CORRECT_WORK;
            job_list <= res_list;
            job_count <= res_count;
            job_uncorrectable <= res_uncorrectable;
            job_channel <= res_channel;
            job_half <= res_half;
            if (res_uncorrectable) begin
              job_entries <= '0;
            end else begin
              job_entries <= res_entries;
            end
          end
        end
        CORRECT_WORK: begin
          if (merge_done & (slot_valid == 2'b00) & !write_pending) begin
            state <= CORRECT_DONE;
          end
        end
        default: begin
          state <= CORRECT_IDLE;
        end
      endcase
    end
  end

  // verdict
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_done <= '0;
      cor_half <= 1'b0;
      cor_count <= '0;
      cor_uncorrectable <= 1'b0;
      list_free <= '0;
    end else begin
      cor_done <= '0;
      list_free <= '0;
      if (state == CORRECT_DONE) begin
        cor_done[job_channel] <= 1'b1;
        list_free[job_list] <= 1'b1;
        cor_half <= job_half;
        cor_uncorrectable <= job_uncorrectable;
        if (job_uncorrectable) begin
          cor_count <= '0;
        end else begin
          cor_count <= job_count;
        end
      end
    end
  end

  // entry fetch

  // The list read is registered, so the data of a cycle belongs to the index of the cycle
  // before. An entry that cannot be taken is read again, which costs two cycles.
  assign entry_here = entry_valid & (entry_index == expect_index);
  assign expect_next = expect_index + 5'(consume);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_index <= '0;
      read_index <= '0;
      entry_index <= '0;
      entry_valid <= 1'b0;
    end else if (state != CORRECT_WORK) begin
      expect_index <= '0;
      read_index <= '0;
      entry_index <= '0;
      entry_valid <= 1'b0;
    end else begin
      expect_index <= expect_next;
      entry_index <= read_index;
      entry_valid <= read_index < job_entries;
      if (read_index == expect_next) begin
        read_index <= expect_next + 5'd1;
      end else begin
        read_index <= expect_next;
      end
    end
  end

  assign rd_list = job_list;
  assign rd_index = read_index[3:0];

  // entry to word, lane mask and spill into the next word
  assign entry_word = rd_bit[13:6];
  assign entry_window = 80'(rd_mask) << (rd_bit[5:0] & OFFSET_MASK);
  assign entry_lanes = to_lanes(entry_window[63:0]);
  assign entry_spill = entry_window[79:64];

  // merge
  always_comb begin
    consume = 1'b0;
    emit = 1'b0;
    emit_word = merge_word;
    emit_mask = merge_mask;
    if (entry_here) begin
      if (!merge_valid | (entry_word == merge_word)) begin
        consume = 1'b1;
      end else if (!slot_valid[slot_tail]) begin
        emit = 1'b1;
        consume = merge_spill == '0;
      end
    end else if ((expect_index == job_entries) & merge_valid & !slot_valid[slot_tail]) begin
      emit = 1'b1;
    end
  end

  assign merge_done = (expect_index == job_entries) & !merge_valid;

  // A spill into word 256 is parity and is dropped.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_word <= '0;
      merge_mask <= '0;
      merge_spill <= '0;
    end else if (state != CORRECT_WORK) begin
      merge_valid <= 1'b0;
      merge_spill <= '0;
    end else if (emit) begin
      if (merge_spill != '0) begin
        merge_valid <= merge_word != 8'd255;
        merge_word <= merge_word + 8'd1;
        merge_mask <= to_lanes({48'd0, merge_spill});
        merge_spill <= '0;
      end else if (consume) begin
        merge_valid <= 1'b1;
        merge_word <= entry_word;
        merge_mask <= entry_lanes;
        merge_spill <= entry_spill;
      end else begin
        merge_valid <= 1'b0;
      end
    end else if (consume) begin
      merge_valid <= 1'b1;
      merge_word <= entry_word;
      if (merge_valid) begin
        merge_mask <= merge_mask | entry_lanes;
        merge_spill <= merge_spill | entry_spill;
      end else begin
        merge_mask <= entry_lanes;
        merge_spill <= entry_spill;
      end
    end
  end

  // read-modify-write

  // Writes go first. Reads are issued oldest first, so data comes back in slot order. When
  // the younger word's data arrives while the older one still waits for its write, the
  // younger word is read again, which is safe because it has not been written yet.
  assign write_granted = write_pending & cor_gnt[job_channel];
  assign read_wanted = (slot_valid[slot_head] & (slot_phase[slot_head] == SLOT_READ))
                     | (slot_valid[!slot_head] & (slot_phase[!slot_head] == SLOT_READ));
  assign read_slot = (slot_valid[slot_head] & (slot_phase[slot_head] == SLOT_READ)) ? slot_head : !slot_head;
  assign request = write_pending | read_wanted;
  assign granted = request & cor_gnt[job_channel];
  assign read_granted = granted & !write_pending;

  always_comb begin
    cor_req = '0;
    cor_req[job_channel] = request & (state == CORRECT_WORK);
  end

  assign cor_we = write_pending;
  assign cor_addr = {job_half, write_pending ? slot_word[write_slot] : slot_word[read_slot]};

  assign data_here = rd_valid_cor[job_channel] & tag_valid[2];
  assign data_slot = tag_slot[2];
  assign data_taken = data_here & (!write_pending | write_granted);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_slot <= '0;
      slot_valid <= '0;
      slot_phase[0] <= SLOT_READ;
      slot_phase[1] <= SLOT_READ;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      write_pending <= 1'b0;
      write_slot <= 1'b0;
    end else if (state != CORRECT_WORK) begin
      tag_valid <= '0;
      slot_valid <= '0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_granted};
      tag_slot <= {tag_slot[1:0], read_slot};

      if (emit) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_phase[slot_tail] <= SLOT_READ;
        slot_tail <= !slot_tail;
      end

      if (read_granted) begin
        slot_phase[read_slot] <= SLOT_FLIGHT;
      end

      if (data_here) begin
        if (data_taken) begin
          slot_phase[data_slot] <= SLOT_WRITE;
        end else begin
          slot_phase[data_slot] <= SLOT_READ;
        end
      end

      if (write_granted) begin
        slot_valid[write_slot] <= 1'b0;
        slot_head <= !slot_head;
      end

      if (data_taken) begin
        write_pending <= 1'b1;
        write_slot <= data_slot;
      end else if (write_granted) begin
        write_pending <= 1'b0;
      end
    end
  end

  // wide registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_clock_on <= 1'b0;
    end else begin
      busy_clock_on <= (state == CORRECT_WORK) | (res_valid & (state == CORRECT_IDLE));
    end
  end

  bch_clock_gate u_work_gate (
    .clk(clk),
    .enable(busy_clock_on),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_word[0] <= '0;
      slot_word[1] <= '0;
      slot_mask[0] <= '0;
      slot_mask[1] <= '0;
      cor_wdata <= '0;
    end else begin
      if (emit) begin
        slot_word[slot_tail] <= emit_word;
        slot_mask[slot_tail] <= emit_mask;
      end
      if (data_taken) begin
        cor_wdata <= rd_data[job_channel] ^ slot_mask[data_slot];
      end
    end
  end

  // unit clock gate
  assign wake = res_valid;
  assign unit_enable = busy || wake;

  bch_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // busy follows the activity one cycle late. That still covers every change, because the
  // unit can only be active in a cycle that follows an active or woken one.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= wake
              || state != CORRECT_IDLE
              || list_free != '0;
    end
  end

endmodule
