// Carrier rotator of one band: phase from the extended delay, CORDIC, complex and gain multiply.
module band_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [55:0] delay_ext,
  input  logic        [31:0] ratio,
  input  logic               in_valid,
  input  logic signed [19:0] y_i,
  input  logic signed [19:0] y_q,
  input  logic        [15:0] gain,
  output logic               out_valid,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  // Phase path: delay_ext and ratio at c=2, cosine and sine at c=18.
  // Data path: y_i, y_q, gain and in_valid at c=18, outputs at c=21.

  // ARCTANGENT TABLE
  // round(atan(2^-i) / (2 pi) x 2^20)
  function automatic logic signed [18:0] arctangent(input int index);
    case (index)
      0:       arctangent = 19'sd131072;
      1:       arctangent = 19'sd77376;
      2:       arctangent = 19'sd40884;
      3:       arctangent = 19'sd20753;
      4:       arctangent = 19'sd10417;
      5:       arctangent = 19'sd5213;
      6:       arctangent = 19'sd2607;
      7:       arctangent = 19'sd1304;
      8:       arctangent = 19'sd652;
      9:       arctangent = 19'sd326;
      10:      arctangent = 19'sd163;
      11:      arctangent = 19'sd81;
      12:      arctangent = 19'sd41;
      13:      arctangent = 19'sd20;
      default: arctangent = 19'sd0;
    endcase
  endfunction

  // PHASE PRODUCT (c=3)
  // One ratio byte each
  logic [55:0] product_byte0;
  logic [47:0] product_byte1;
  logic [39:0] product_byte2;
  logic [31:0] product_byte3;

  always_ff @(posedge clk) begin
    product_byte0 <= delay_ext * {48'd0, ratio[7:0]};
    product_byte1 <= delay_ext[47:0] * {40'd0, ratio[15:8]};
    product_byte2 <= delay_ext[39:0] * {32'd0, ratio[23:16]};
    product_byte3 <= delay_ext[31:0] * {24'd0, ratio[31:24]};
  end

  // PHASE SUM (c=4)
  // p = P[55:40]
  logic [55:0] phase_sum;
  logic [15:0] phase;

  assign phase_sum = product_byte0 + {product_byte1, 8'd0} + {product_byte2, 16'd0} + {product_byte3, 24'd0};

  always_ff @(posedge clk) begin
    phase <= phase_sum[55:40];
  end

  // PHASE DELAY (c=5..10)
  logic [15:0] phase_pipe [6];

  always_ff @(posedge clk) begin
    phase_pipe[0] <= phase;
    for (int stage = 1; stage < 6; stage++) begin
      phase_pipe[stage] <= phase_pipe[stage - 1];
    end
  end

  // CORDIC (c=11..17)
  // Two iterations per stage
  logic signed [14:0] stage_x [7];
  logic signed [14:0] stage_y [7];
  logic signed [18:0] stage_z [7];
  logic [1:0]         stage_quadrant [7];
  logic signed [14:0] cordic_x [7];
  logic signed [14:0] cordic_y [7];
  logic signed [18:0] cordic_z [7];
  logic [1:0]         cordic_quadrant [7];

  for (genvar stage = 0; stage < 7; stage++) begin : gen_cordic

    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    // Stage inputs
    if (stage == 0) begin : gen_start
      // x0 = 9949, y0 = 0, z0 = p[13:0] x 2^4
      assign stage_x[stage] = 15'sd9949;
      assign stage_y[stage] = 15'sd0;
      assign stage_z[stage] = $signed({1'b0, phase_pipe[5][13:0], 4'd0});
      assign stage_quadrant[stage] = phase_pipe[5][15:14];
    end else begin : gen_chain
      assign stage_x[stage] = cordic_x[stage - 1];
      assign stage_y[stage] = cordic_y[stage - 1];
      assign stage_z[stage] = cordic_z[stage - 1];
      assign stage_quadrant[stage] = cordic_quadrant[stage - 1];
    end

    // First iteration
    logic signed [14:0] middle_x;
    logic signed [14:0] middle_y;
    logic signed [18:0] middle_z;

    always_comb begin
      if (stage_z[stage] >= 0) begin
        middle_x = stage_x[stage] - (stage_y[stage] >>> FIRST);
        middle_y = stage_y[stage] + (stage_x[stage] >>> FIRST);
        middle_z = stage_z[stage] - arctangent(FIRST);
      end else begin
        middle_x = stage_x[stage] + (stage_y[stage] >>> FIRST);
        middle_y = stage_y[stage] - (stage_x[stage] >>> FIRST);
        middle_z = stage_z[stage] + arctangent(FIRST);
      end
    end

    // Second iteration
    logic signed [14:0] next_x;
    logic signed [14:0] next_y;
    logic signed [18:0] next_z;

    always_comb begin
      if (middle_z >= 0) begin
        next_x = middle_x - (middle_y >>> SECOND);
        next_y = middle_y + (middle_x >>> SECOND);
        next_z = middle_z - arctangent(SECOND);
      end else begin
        next_x = middle_x + (middle_y >>> SECOND);
        next_y = middle_y - (middle_x >>> SECOND);
        next_z = middle_z + arctangent(SECOND);
      end
    end

    always_ff @(posedge clk) begin
      cordic_x[stage] <= next_x;
      cordic_y[stage] <= next_y;
      cordic_z[stage] <= next_z;
      cordic_quadrant[stage] <= stage_quadrant[stage];
    end

  end

  // QUADRANT UNFOLD (c=18)
  logic signed [14:0] final_x;
  logic signed [14:0] final_y;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;

  assign final_x = cordic_x[6];
  assign final_y = cordic_y[6];

  always_ff @(posedge clk) begin
    case (cordic_quadrant[6])
      2'd0: begin
        cosine <= final_x;
        sine <= final_y;
      end
      2'd1: begin
        cosine <= -final_y;
        sine <= final_x;
      end
      2'd2: begin
        cosine <= -final_x;
        sine <= -final_y;
      end
      default: begin
        cosine <= final_y;
        sine <= -final_x;
      end
    endcase
  end

  // VALID PIPELINE (c=19..21)
  logic [2:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

  // COMPLEX MULTIPLY (c=19)
  // w = floor((y x rotation) / 2^14)
  logic signed [34:0] rotated_i;
  logic signed [34:0] rotated_q;
  logic signed [20:0] w_i;
  logic signed [20:0] w_q;
  logic [15:0]        gain_delay;

  assign rotated_i = y_i * cosine + y_q * sine;
  assign rotated_q = y_q * cosine - y_i * sine;

  always_ff @(posedge clk) begin
    w_i <= rotated_i[34:14];
    w_q <= rotated_q[34:14];
    gain_delay <= gain;
  end

  // GAIN PRODUCTS (c=20)
  // Low and high gain bytes
  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [28:0] gain_low_i;
  logic signed [28:0] gain_low_q;
  logic signed [28:0] gain_high_i;
  logic signed [28:0] gain_high_q;

  assign gain_low = $signed({1'b0, gain_delay[7:0]});
  assign gain_high = $signed({1'b0, gain_delay[15:8]});

  always_ff @(posedge clk) begin
    gain_low_i <= w_i * gain_low;
    gain_low_q <= w_q * gain_low;
    gain_high_i <= w_i * gain_high;
    gain_high_q <= w_q * gain_high;
  end

  // ROUNDING AND SATURATION (c=21)
  // floor((w x GAIN + 2^21) / 2^22)
  logic signed [36:0] scaled_i;
  logic signed [36:0] scaled_q;
  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;
  logic signed [11:0] saturated_i;
  logic signed [11:0] saturated_q;

  assign scaled_i = $signed({gain_high_i, 8'd0}) + $signed({{8{gain_low_i[28]}}, gain_low_i}) + 37'sd2097152;
  assign scaled_q = $signed({gain_high_q, 8'd0}) + $signed({{8{gain_low_q[28]}}, gain_low_q}) + 37'sd2097152;
  assign rounded_i = scaled_i[36:22];
  assign rounded_q = scaled_q[36:22];

  // sat12
  assign saturated_i = (rounded_i > 15'sd2047) ? 12'sd2047 : (rounded_i < -15'sd2048) ? -12'sd2048 : rounded_i[11:0];
  assign saturated_q = (rounded_q > 15'sd2047) ? 12'sd2047 : (rounded_q < -15'sd2048) ? -12'sd2048 : rounded_q[11:0];

  // DISCARDED LOW BITS
  logic unused_bits;

  assign unused_bits = ^{phase_sum[39:0], rotated_i[13:0], rotated_q[13:0], scaled_i[21:0], scaled_q[21:0]};

  // OUTPUT REGISTERS (c=21)
  // zero while not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (valid_pipe[1]) begin
      out_i <= saturated_i;
      out_q <= saturated_q;
    end else begin
      out_i <= '0;
      out_q <= '0;
    end
  end

endmodule
