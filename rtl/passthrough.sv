// Pass-through bus delayed by two clk_mem register stages.
module passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [135:0] pt_in,
  output logic [135:0] pt_out
);

  logic [135:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      pt_out <= '0;
    end else begin
      first_stage <= pt_in;
      pt_out <= first_stage;
    end
  end

endmodule
