// Sector events from the core clock to the fabric clock by a four-phase handshake.
// While no round is open the hold register follows the event fields, and an accepted status
// raises the request, which freezes it. The fabric side copies the hold register when the
// synchronized request rises, pulses fab_evt_valid and acknowledges. The core-side handshake
// runs on the fabric reset brought into the core clock, so a raised event completes through a
// core reset, and events are dropped while the fabric is in reset.
module bch_cdc_event (
  input  logic       clk,
  input  logic       hresetn,
  input  logic       test_mode,
  input  logic       evt_valid,
  input  logic [1:0] evt_channel,
  input  logic [4:0] evt_count,
  input  logic       evt_uncorrectable,
  input  logic       evt_framing,
  input  logic       hclk,
  input  logic       hrst_n,
  output logic       fab_evt_valid,
  output logic [1:0] fab_evt_channel,
  output logic [4:0] fab_evt_count,
  output logic       fab_evt_uncorrectable,
  output logic       fab_evt_framing
);

  logic       fabric_rst_n;
  logic       request;
  logic       acknowledge;
  logic       request_fabric;
  logic       acknowledge_core;
  logic       accept;
  logic       deliver;
  logic [1:0] hold_channel;
  logic [4:0] hold_count;
  logic       hold_uncorrectable;
  logic       hold_framing;

  // fabric reset in the core clock
  bch_reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // core side

  // An event that comes while a round is still open is dropped. The release stream spaces
  // events at least 256 core cycles apart, which is several round trips.
  assign accept = evt_valid & !request & !acknowledge_core;

  always_ff @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_core) begin
      request <= 1'b0;
    end
  end

  // The event fields never change on a core reset, so an acceptance that the reset cuts
  // leaves the request set or clear but never a mixed hold register.
  always_ff @(posedge clk) begin
    if (!request & !acknowledge_core) begin
      hold_channel <= evt_channel;
      hold_count <= evt_count;
      hold_uncorrectable <= evt_uncorrectable;
      hold_framing <= evt_framing;
    end
  end

  bch_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(fabric_rst_n),
    .d(acknowledge),
    .q(acknowledge_core)
  );

  // fabric side
  bch_sync u_request_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(request),
    .q(request_fabric)
  );

  assign deliver = request_fabric & !acknowledge;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      acknowledge <= 1'b0;
      fab_evt_valid <= 1'b0;
    end else begin
      acknowledge <= request_fabric;
      fab_evt_valid <= deliver;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fab_evt_channel <= 2'b00;
      fab_evt_count <= 5'd0;
      fab_evt_uncorrectable <= 1'b0;
      fab_evt_framing <= 1'b0;
    end else if (deliver) begin
      fab_evt_channel <= hold_channel;
      fab_evt_count <= hold_count;
      fab_evt_uncorrectable <= hold_uncorrectable;
      fab_evt_framing <= hold_framing;
    end
  end

endmodule
