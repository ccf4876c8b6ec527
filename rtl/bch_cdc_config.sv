// Channel enables from the fabric clock to the core clock by a four-phase handshake.
// The fabric side loads the enables into a hold register as it raises its request, and the
// core side copies them when the synchronized request rises. The fabric side starts a new
// round as soon as the previous one has closed, so the core follows CTRL within a round trip
// and picks the values up again by itself after a reset of either side.
module bch_cdc_config (
  input  logic       hclk,
  input  logic       hrst_n,
  input  logic [3:0] cfg_enable_in,
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] enable_out
);

  logic       request;
  logic       acknowledge;
  logic       request_core;
  logic       acknowledge_fabric;
  logic [1:0] settle;
  logic       start;
  logic [3:0] hold;

  // fabric side

  // Keep the first request back until the acknowledge synchronizer holds a real sample,
  // because its reset value would let a round start over a late acknowledge.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign start = settle[1] & !request & !acknowledge_fabric;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_fabric) begin
      request <= 1'b0;
    end
  end

  // The hold register has no reset, so that a fabric reset cannot change it while the
  // core side is still capturing it on a request that was cut.
  always_ff @(posedge hclk) begin
    if (start) begin
      hold <= cfg_enable_in;
    end
  end

  bch_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(acknowledge),
    .q(acknowledge_fabric)
  );

  // core side
  bch_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_out <= 4'b0000;
    end else if (request_core & !acknowledge) begin
      enable_out <= hold;
    end
  end

endmodule
