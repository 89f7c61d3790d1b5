// Flop chain that brings asynchronous bits into the clk domain.
module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] chain [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        chain[stage] <= '0;
      end
    end else begin
      chain[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        chain[stage] <= chain[stage-1];
      end
    end
  end

  assign q = chain[STAGES-1];

endmodule
