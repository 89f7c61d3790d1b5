// Toggle handshake that refreshes a copy of the statistics counts in another clock domain.
module count_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data
);

  logic request;
  logic acknowledge;
  logic acknowledge_synced;

  // SOURCE SIDE
  // Only the synchronised destination reset clears this side. A source reset clears the counts and leaves the
  // handshake running, so the copy follows the cleared counts and no transfer in flight is lost or torn.
  logic             clear_n;
  logic             start;
  logic             held_clk;
  logic [WIDTH-1:0] held_data;

  sync_bits clear_sync (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (dest_rst_n),
    .q     (clear_n)
  );

  // A new snapshot is taken as soon as the previous one has been acknowledged.
  assign start = request == acknowledge_synced;

  always_ff @(posedge source_clk) begin
    if (!clear_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= !request;
    end
  end

  clock_gate held_gate (
    .clk         (source_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // loaded only while no transfer is in flight
  always_ff @(posedge held_clk) begin
    held_data <= source_data;
  end

  sync_bits acknowledge_sync (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // DESTINATION SIDE
  logic request_synced;
  logic load;
  logic copy_clk;

  sync_bits request_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign load = request_synced != acknowledge;

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_synced;
    end
  end

  clock_gate copy_gate (
    .clk         (dest_clk),
    .enable      (load || !dest_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      dest_data <= '0;
    end else begin
      dest_data <= held_data;
    end
  end

endmodule
