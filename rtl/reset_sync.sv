// Reset synchroniser with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] release_chain;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Scan mode hands the port reset straight to the registers.
  assign rst_out_n = scan_mode ? rst_in_n : release_chain[1];

endmodule
