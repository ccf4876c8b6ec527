// AHB-Lite register bank of the decoder on the fabric clock: enables, threshold, interrupt
// and per-channel counters. The port's own flops run on the raw hresetn and the registers on
// the synchronized hrst_n, and a data phase waits with hreadyout low while the registers are
// still in reset. hrdata is loaded at the end of the address phase from the next state of
// the registers, so a read sees a write or an event of the cycle before its data phase.
// The control registers and irq sit on a unit clock that runs only for a write or an event.
module bch_regs
  import bch_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic [3:0]  cfg_enable,
  input  logic        fab_evt_valid,
  input  logic [1:0]  fab_evt_channel,
  input  logic [4:0]  fab_evt_count,
  input  logic        fab_evt_uncorrectable,
  input  logic        fab_evt_framing
);

  // word offsets
  localparam logic [9:0] INDEX_CTRL = 10'd0;
  localparam logic [9:0] INDEX_THRESHOLD = 10'd1;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'd2;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] INDEX_PARAMS = 10'd4;
  localparam logic [7:0] GROUP_SECTORS = 8'd2;
  localparam logic [7:0] GROUP_CORRECTED = 8'd3;
  localparam logic [7:0] GROUP_UNCORRECTABLE = 8'd4;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [31:0] PARAMS_VALUE = {13'd0, 3'(CHANNELS), 3'd0, 5'(T_CORR), 3'd0, 5'(CHIEN_PAR)};

  logic        address_accept;
  logic        address_error;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_error;
  logic [9:0]  phase_index;
  logic        phase_wait;
  logic        write_done;

  logic [3:0]  ctrl;
  logic [4:0]  threshold;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [CHANNELS-1:0][31:0] sectors;
  logic [CHANNELS-1:0][31:0] corrected;
  logic [CHANNELS-1:0][31:0] uncorrectable;

  logic [3:0]  ctrl_next;
  logic [4:0]  threshold_next;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [CHANNELS-1:0][31:0] sectors_next;
  logic [CHANNELS-1:0][31:0] corrected_next;
  logic [CHANNELS-1:0][31:0] uncorrectable_next;

  logic [2:0]  event_flags;
  logic [2:0]  status_clear;
  logic [CHANNELS-1:0] event_hit;
  logic [CHANNELS-1:0] clear_sectors;
  logic [CHANNELS-1:0] clear_corrected;
  logic [CHANNELS-1:0] clear_uncorrectable;
  logic        busy;
  logic        wake;
  logic        unit_enable;
  logic        unit_clk;

  logic        counter_load;
  logic        counter_clk;

  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        read_load;
  logic        read_clk;

  // address phase
  assign address_accept = hsel & htrans[1] & hready;
  assign address_error = hsize != SIZE_WORD;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= address_accept;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_error <= 1'b0;
      phase_index <= '0;
    end else if (address_accept) begin
      phase_write <= hwrite;
      phase_error <= address_error;
      phase_index <= haddr[11:2];
    end
  end

  // response
  // A data phase that starts while the registers are in reset waits until hrst_n has been
  // high for a cycle, so hrst_n is read as data here.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (hready) begin
      hreadyout <= !address_accept | (!address_error & hrst_n);
      hresp <= address_accept & address_error;
    end else if (phase_valid & !hreadyout) begin
      hreadyout <= phase_error | hrst_n;
    end
  end

  assign phase_wait = phase_valid & !phase_error & !hreadyout;
  assign write_done = phase_valid & phase_write & !phase_error & hreadyout;

  // event decode
  assign event_flags[0] = fab_evt_valid & fab_evt_uncorrectable;
  assign event_flags[1] = fab_evt_valid & (threshold != 5'd0) & (fab_evt_count >= threshold);
  assign event_flags[2] = fab_evt_valid & fab_evt_framing;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      event_hit[channel] = fab_evt_valid & (fab_evt_channel == 2'(channel));
    end
  end

  // next state of the registers
  always_comb begin
    ctrl_next = ctrl;
    threshold_next = threshold;
    irq_enable_next = irq_enable;
    status_clear = 3'b000;
    if (write_done & (phase_index == INDEX_CTRL)) begin
      ctrl_next = hwdata[3:0];
    end
    if (write_done & (phase_index == INDEX_THRESHOLD)) begin
      threshold_next = hwdata[4:0];
    end
    if (write_done & (phase_index == INDEX_IRQ_STATUS)) begin
      status_clear = hwdata[2:0];
    end
    if (write_done & (phase_index == INDEX_IRQ_ENABLE)) begin
      irq_enable_next = hwdata[2:0];
    end
  end

  // An event sets a status bit even when the same cycle writes 1 to clear it.
  assign irq_status_next = (irq_status & ~status_clear) | event_flags;

  // A write clears a counter before the event of the same cycle is added.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      clear_sectors[channel] = write_done & (phase_index == {GROUP_SECTORS, 2'(channel)});
      clear_corrected[channel] = write_done & (phase_index == {GROUP_CORRECTED, 2'(channel)});
      clear_uncorrectable[channel] = write_done & (phase_index == {GROUP_UNCORRECTABLE, 2'(channel)});
      sectors_next[channel] = (clear_sectors[channel] ? 32'd0 : sectors[channel]) + 32'(event_hit[channel]);
      corrected_next[channel] = (clear_corrected[channel] ? 32'd0 : corrected[channel]) + (event_hit[channel] ? 32'(fab_evt_count) : 32'd0);
      uncorrectable_next[channel] = (clear_uncorrectable[channel] ? 32'd0 : uncorrectable[channel]) + 32'(event_hit[channel] & fab_evt_uncorrectable);
    end
  end

  // unit clock

  // The port flops stay on hclk, because a transfer must be taken in the first cycle after
  // hresetn rises. Busy holds the clock for one more cycle so that irq can follow.
  assign wake = write_done | fab_evt_valid;
  assign unit_enable = busy | wake;

  bch_clock_gate u_unit_gate (
    .clk(hclk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= wake;
    end
  end

  // control registers
  always_ff @(posedge unit_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      ctrl <= 4'hf;
      threshold <= 5'd16;
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
    end else begin
      ctrl <= ctrl_next;
      threshold <= threshold_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  always_ff @(posedge unit_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  assign cfg_enable = ctrl;

  // counters
  assign counter_load = fab_evt_valid | (|clear_sectors) | (|clear_corrected) | (|clear_uncorrectable);

  bch_clock_gate u_counter_gate (
    .clk(hclk),
    .enable(counter_load),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      sectors <= '0;
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      sectors <= sectors_next;
      corrected <= corrected_next;
      uncorrectable <= uncorrectable_next;
    end
  end

  // read data
  assign read_index = hready ? haddr[11:2] : phase_index;

  always_comb begin
    read_data = 32'd0;
    case (read_index[9:2])
      8'd0: begin
        case (read_index[1:0])
          INDEX_CTRL[1:0]: read_data[3:0] = ctrl_next;
          INDEX_THRESHOLD[1:0]: read_data[4:0] = threshold_next;
          INDEX_IRQ_STATUS[1:0]: read_data[2:0] = irq_status_next;
          default: read_data[2:0] = irq_enable_next;
        endcase
      end
      INDEX_PARAMS[9:2]: begin
        if (read_index[1:0] == INDEX_PARAMS[1:0]) begin
          read_data = PARAMS_VALUE;
        end
      end
      GROUP_SECTORS: read_data = sectors_next[read_index[1:0]];
      GROUP_CORRECTED: read_data = corrected_next[read_index[1:0]];
      GROUP_UNCORRECTABLE: read_data = uncorrectable_next[read_index[1:0]];
      default: read_data = 32'd0;
    endcase
  end

  // The read clock enable comes straight from the address phase inputs. At 60 MHz that
  // leaves the gate more than half the period after the input delay.
  assign read_load = (address_accept & !address_error & !hwrite) | (phase_wait & !phase_write);

  bch_clock_gate u_read_gate (
    .clk(hclk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= read_data;
    end
  end

endmodule
