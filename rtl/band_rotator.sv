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

  // CORDIC START TABLE
  // x and y after iterations 0 to 6, by the directions of iterations 1 to 6
  function automatic logic [64*30-1:0] start_table();
    logic [6:0]         directions;
    logic signed [14:0] x;
    logic signed [14:0] y;
    logic signed [14:0] shifted_x;
    logic signed [14:0] shifted_y;
    for (int index = 0; index < 64; index++) begin
      directions = {index[5:0], 1'b1};
      x = 15'sd9949;
      y = 15'sd0;
      for (int iteration = 0; iteration < 7; iteration++) begin
        shifted_x = x >>> iteration;
        shifted_y = y >>> iteration;
        if (directions[iteration]) begin
          x = x - shifted_y;
          y = y + shifted_x;
        end else begin
          x = x + shifted_y;
          y = y - shifted_x;
        end
      end
      start_table[30 * index +: 30] = {x, y};
    end
  endfunction

  localparam logic [64*30-1:0] START_TABLE = start_table();

  // CORDIC ANGLE (c=5..16)
  // One iteration a stage. The angle alone sets the directions, so it runs ahead, and its
  // first six directions select x and y from the start table at c=10. After k iterations
  // the angle fits in 20-k bits for all 2^14 start angles.

  // Iterations 0 and 1 (c=5)
  // z0 is never negative, and z1 >= 0 exactly when p[13] is set.
  logic signed [18:0] angle_first;
  logic               direction_first;
  logic signed [17:0] angle_second;

  assign angle_first = $signed({1'b0, phase[13:0], 4'd0}) - arctangent(0);
  assign direction_first = phase[13];

  always_ff @(posedge clk) begin
    if (direction_first) begin
      angle_second <= 18'(angle_first - arctangent(1));
    end else begin
      angle_second <= 18'(angle_first + arctangent(1));
    end
  end

  // Iterations 2 to 11 (c=6..15)
  for (genvar iteration = 2; iteration < 12; iteration++) begin : gen_angle
    localparam int WIDTH = 20 - iteration;

    logic signed [WIDTH-1:0] current;
    logic                    direction;
    logic signed [WIDTH-2:0] angle;

    if (iteration == 2) begin : gen_start
      assign current = angle_second;
    end else begin : gen_chain
      assign current = gen_angle[iteration - 1].angle;
    end

    assign direction = current >= 0;

    always_ff @(posedge clk) begin
      if (direction) begin
        angle <= (WIDTH-1)'(current - arctangent(iteration));
      end else begin
        angle <= (WIDTH-1)'(current + arctangent(iteration));
      end
    end
  end

  // Iteration 12 (c=16)
  // The last iteration only needs the sign of z13.
  logic              direction_twelve;
  logic signed [6:0] angle_last;
  logic              direction_last;

  assign direction_twelve = gen_angle[11].angle >= 0;
  assign angle_last = direction_twelve ? 7'(gen_angle[11].angle - arctangent(12)) : 7'(gen_angle[11].angle + arctangent(12));

  always_ff @(posedge clk) begin
    direction_last <= angle_last >= 0;
  end

  // EARLY DIRECTIONS (c=5..9)
  // Directions 1 to count
  for (genvar count = 1; count < 6; count++) begin : gen_early
    logic [count-1:0] directions;

    if (count == 1) begin : gen_first
      always_ff @(posedge clk) begin
        directions <= direction_first;
      end
    end else begin : gen_more
      always_ff @(posedge clk) begin
        directions <= {gen_angle[count].direction, gen_early[count - 1].directions};
      end
    end
  end

  // QUADRANT DELAY (c=5..17)
  logic [1:0] quadrant_pipe [13];

  always_ff @(posedge clk) begin
    quadrant_pipe[0] <= phase[15:14];
    for (int stage = 1; stage < 13; stage++) begin
      quadrant_pipe[stage] <= quadrant_pipe[stage - 1];
    end
  end

  // CORDIC ROTATION (c=10..17)
  // Index k holds x and y after k iterations
  logic [5:0]         start_index;
  logic signed [14:0] rotation_x [7:14];
  logic signed [14:0] rotation_y [7:14];
  logic               rotation_direction [7:13];

  assign start_index = {gen_angle[6].direction, gen_early[5].directions};

  always_ff @(posedge clk) begin
    {rotation_x[7], rotation_y[7]} <= START_TABLE[30 * start_index +: 30];
  end

  for (genvar iteration = 7; iteration < 12; iteration++) begin : gen_direction
    assign rotation_direction[iteration] = gen_angle[iteration].direction;
  end

  assign rotation_direction[12] = direction_twelve;
  assign rotation_direction[13] = direction_last;

  for (genvar iteration = 7; iteration < 14; iteration++) begin : gen_rotation
    logic signed [14:0] shifted_x;
    logic signed [14:0] shifted_y;

    assign shifted_x = rotation_x[iteration] >>> iteration;
    assign shifted_y = rotation_y[iteration] >>> iteration;

    always_ff @(posedge clk) begin
      if (rotation_direction[iteration]) begin
        rotation_x[iteration + 1] <= rotation_x[iteration] - shifted_y;
        rotation_y[iteration + 1] <= rotation_y[iteration] + shifted_x;
      end else begin
        rotation_x[iteration + 1] <= rotation_x[iteration] + shifted_y;
        rotation_y[iteration + 1] <= rotation_y[iteration] - shifted_x;
      end
    end
  end

  // QUADRANT UNFOLD (c=18)
  logic signed [14:0] final_x;
  logic signed [14:0] final_y;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;

  assign final_x = rotation_x[14];
  assign final_y = rotation_y[14];

  always_ff @(posedge clk) begin
    case (quadrant_pipe[12])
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
