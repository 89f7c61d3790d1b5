// Toggle handshake that carries a held set of ring constants into another clock domain.
module const_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             scan_en,
  input  logic             update,
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  output logic [WIDTH-1:0] dest_data
);

  logic request;
  logic acknowledge;
  logic acknowledge_synced;

  // SOURCE SIDE
  logic             pending;
  logic             start;
  logic             held_clk;
  logic [WIDTH-1:0] held_data;

  // A write during a transfer leaves pending set, and the newer set is sent once the acknowledge returns.
  assign start = pending && (request == acknowledge_synced);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= update || (pending && !start);
      if (start) begin
        request <= !request;
      end
    end
  end

  clock_gate held_gate (
    .clk         (source_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= source_data;
  end

  sync_bits acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // DESTINATION SIDE
  logic clear_n;
  logic request_synced;
  logic load;
  logic copy_clk;

  sync_bits clear_sync (
    .clk   (dest_clk),
    .rst_n (1'b1),
    .d     (source_rst_n),
    .q     (clear_n)
  );

  sync_bits request_sync (
    .clk   (dest_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  assign load = request_synced != acknowledge;

  // Only the synchronised ring reset clears this side, so a local reset can neither drop nor repeat a transfer.
  always_ff @(posedge dest_clk) begin
    if (!clear_n) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= request_synced;
    end
  end

  clock_gate copy_gate (
    .clk         (dest_clk),
    .enable      (load || !clear_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!clear_n) begin
      dest_data <= CLEAR_VALUE;
    end else begin
      dest_data <= held_data;
    end
  end

endmodule
