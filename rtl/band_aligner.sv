// Window assembly of one band from the three bank words.
module band_aligner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0][31:0] read_data,       // bank outputs after the c=4 edge
  input  logic [1:0]      offset,           // c=3
  input  logic [1:0]      bank,             // c=3
  input  logic [15:0]     mu,               // c=3
  input  logic            valid,            // c=3
  output logic [23:0]     window_i,         // c=6, x[0] in [3:0]
  output logic [23:0]     window_q,
  output logic [15:0]     window_mu,
  output logic            window_valid
);

  // SELECT PIPELINE (c=4, c=5)
  logic [1:0]  offset_4;
  logic [1:0]  bank_4;
  logic [15:0] mu_4;
  logic        valid_4;
  logic [1:0]  offset_5;
  logic [1:0]  bank_5;
  logic [15:0] mu_5;
  logic        valid_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_4 <= '0;
      bank_4 <= '0;
      valid_4 <= 1'b0;
      offset_5 <= '0;
      bank_5 <= '0;
      valid_5 <= 1'b0;
    end else begin
      offset_4 <= offset;
      bank_4 <= bank;
      valid_4 <= valid;
      offset_5 <= offset_4;
      bank_5 <= bank_4;
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    mu_4 <= mu;
    mu_5 <= mu_4;
  end

  // WORD CAPTURE (c=5)
  logic [2:0][31:0] bank_word;

  always_ff @(posedge clk) begin
    bank_word <= read_data;
  end

  // WINDOW (c=6)
  // oldest word first, then the twelve samples shifted by the offset
  logic [95:0] samples;
  logic [47:0] window_bytes;
  logic [23:0] select_i;
  logic [23:0] select_q;

  always_comb begin
    case (bank_5)
      2'd1:    samples = {bank_word[0], bank_word[2], bank_word[1]};
      2'd2:    samples = {bank_word[1], bank_word[0], bank_word[2]};
      default: samples = {bank_word[2], bank_word[1], bank_word[0]};
    endcase
  end

  assign window_bytes = 48'(samples >> {offset_5, 3'b000});

  for (genvar index = 0; index < 6; index++) begin : gen_sample
    assign select_i[4*index +: 4] = window_bytes[8*index + 4 +: 4];
    assign select_q[4*index +: 4] = window_bytes[8*index +: 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    window_i <= select_i;
    window_q <= select_q;
    window_mu <= mu_5;
  end

endmodule
