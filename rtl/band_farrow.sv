// Farrow interpolator of one band: six constant subfilters, then Horner in mu.
module band_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic        [23:0] window_i,
  input  logic        [23:0] window_q,
  input  logic        [15:0] mu,
  output logic               out_valid,
  output logic signed [19:0] y_i,
  output logic signed [19:0] y_q
);

  // Stage c=7+k of the sample holds valid_pipe[k]; out_valid is c=18.

  // VALID PIPELINE
  logic [11:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[10:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[11];

  // MU PIPELINE
  // Index k is c=7+k
  logic [15:0] mu_pipe [10];

  always_ff @(posedge clk) begin
    mu_pipe[0] <= mu;
    for (int stage = 1; stage < 10; stage++) begin
      mu_pipe[stage] <= mu_pipe[stage - 1];
    end
  end

  // Unsigned mu as signed factors
  logic signed [16:0] mu_step4;
  logic signed [16:0] mu_step3;
  logic signed [16:0] mu_step2;
  logic signed [16:0] mu_step1;
  logic signed [16:0] mu_step0;

  assign mu_step4 = $signed({1'b0, mu_pipe[1]});
  assign mu_step3 = $signed({1'b0, mu_pipe[3]});
  assign mu_step2 = $signed({1'b0, mu_pipe[5]});
  assign mu_step1 = $signed({1'b0, mu_pipe[7]});
  assign mu_step0 = $signed({1'b0, mu_pipe[9]});

  // CHANNELS
  logic [23:0]        window [2];
  logic signed [19:0] y_channel [2];

  assign window[0] = window_i;
  assign window[1] = window_q;
  assign y_i = y_channel[0];
  assign y_q = y_channel[1];

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel

    // SAMPLES
    // x[i] sign extended
    logic signed [13:0] x0;
    logic signed [13:0] x1;
    logic signed [13:0] x2;
    logic signed [13:0] x3;
    logic signed [13:0] x4;
    logic signed [13:0] x5;

    assign x0 = $signed({{10{window[channel][3]}}, window[channel][3:0]});
    assign x1 = $signed({{10{window[channel][7]}}, window[channel][7:4]});
    assign x2 = $signed({{10{window[channel][11]}}, window[channel][11:8]});
    assign x3 = $signed({{10{window[channel][15]}}, window[channel][15:12]});
    assign x4 = $signed({{10{window[channel][19]}}, window[channel][19:16]});
    assign x5 = $signed({{10{window[channel][23]}}, window[channel][23:20]});

    // SUBFILTER STAGE ONE (c=7)
    // Two halves per subfilter
    logic signed [13:0] sum1_a;
    logic signed [13:0] sum1_b;
    logic signed [13:0] sum2_a;
    logic signed [13:0] sum2_b;
    logic signed [13:0] sum3_a;
    logic signed [13:0] sum3_b;
    logic signed [13:0] sum4_a;
    logic signed [13:0] sum4_b;
    logic signed [13:0] sum5_a;
    logic signed [13:0] sum5_b;

    // Subfilter 1: 6 -60 -40 120 -30 4
    assign sum1_a = (x0 <<< 3) - (x0 <<< 1) - (x1 <<< 6) + (x1 <<< 2) - (x2 <<< 5) - (x2 <<< 3);
    assign sum1_b = (x3 <<< 7) - (x3 <<< 3) - (x4 <<< 5) + (x4 <<< 1) + (x5 <<< 2);
    // Subfilter 2: -5 80 -150 80 -5 0
    assign sum2_a = (x1 <<< 6) + (x1 <<< 4) - (x0 <<< 2) - x0 - (x2 <<< 7) - (x2 <<< 4) - (x2 <<< 3) + (x2 <<< 1);
    assign sum2_b = (x3 <<< 6) + (x3 <<< 4) - (x4 <<< 2) - x4;
    // Subfilter 3: -5 -5 50 -70 35 -5
    assign sum3_a = (x2 <<< 6) - (x2 <<< 4) + (x2 <<< 1) - (x0 <<< 2) - x0 - (x1 <<< 2) - x1;
    assign sum3_b = (x4 <<< 5) + (x4 <<< 2) - x4 - (x3 <<< 6) - (x3 <<< 3) + (x3 <<< 1) - (x5 <<< 2) - x5;
    // Subfilter 4: 5 -20 30 -20 5 0
    assign sum4_a = (x0 <<< 2) + x0 - (x1 <<< 4) - (x1 <<< 2) + (x2 <<< 5) - (x2 <<< 1);
    assign sum4_b = (x4 <<< 2) + x4 - (x3 <<< 4) - (x3 <<< 2);
    // Subfilter 5: -1 5 -10 10 -5 1
    assign sum5_a = (x1 <<< 2) + x1 - x0 - (x2 <<< 3) - (x2 <<< 1);
    assign sum5_b = (x3 <<< 3) + (x3 <<< 1) - (x4 <<< 2) - x4 + x5;

    // Registered half sums
    logic signed [10:0] half1_a;
    logic signed [11:0] half1_b;
    logic signed [11:0] half2_a;
    logic signed [10:0] half2_b;
    logic signed [9:0]  half3_a;
    logic signed [10:0] half3_b;
    logic signed [9:0]  half4_a;
    logic signed [8:0]  half4_b;
    logic signed [7:0]  half5_a;
    logic signed [7:0]  half5_b;
    // Center sample for v0
    logic [3:0]         center_pipe [11];

    always_ff @(posedge clk) begin
      half1_a <= sum1_a[10:0];
      half1_b <= sum1_b[11:0];
      half2_a <= sum2_a[11:0];
      half2_b <= sum2_b[10:0];
      half3_a <= sum3_a[9:0];
      half3_b <= sum3_b[10:0];
      half4_a <= sum4_a[9:0];
      half4_b <= sum4_b[8:0];
      half5_a <= sum5_a[7:0];
      half5_b <= sum5_b[7:0];
      center_pipe[0] <= window[channel][11:8];
      for (int stage = 1; stage < 11; stage++) begin
        center_pipe[stage] <= center_pipe[stage - 1];
      end
    end

    // SUBFILTER STAGE TWO (c=8)
    logic signed [11:0] v1;
    logic signed [12:0] v2;
    logic signed [11:0] v3;
    logic signed [10:0] v4;
    logic signed [8:0]  v5;

    always_ff @(posedge clk) begin
      v1 <= $signed({half1_a[10], half1_a}) + half1_b;
      v2 <= $signed({half2_a[11], half2_a}) + $signed({{2{half2_b[10]}}, half2_b});
      v3 <= $signed({{2{half3_a[9]}}, half3_a}) + $signed({half3_b[10], half3_b});
      v4 <= $signed({half4_a[9], half4_a}) + $signed({{2{half4_b[8]}}, half4_b});
      v5 <= $signed({half5_a[7], half5_a}) + $signed({half5_b[7], half5_b});
    end

    // SUBFILTER DELAYS
    // Wait for Horner add
    logic signed [10:0] v4_delay;
    logic signed [11:0] v3_delay [3];
    logic signed [12:0] v2_delay [5];
    logic signed [11:0] v1_delay [7];

    always_ff @(posedge clk) begin
      v4_delay <= v4;
      v3_delay[0] <= v3;
      v2_delay[0] <= v2;
      v1_delay[0] <= v1;
      for (int stage = 1; stage < 3; stage++) begin
        v3_delay[stage] <= v3_delay[stage - 1];
      end
      for (int stage = 1; stage < 5; stage++) begin
        v2_delay[stage] <= v2_delay[stage - 1];
      end
      for (int stage = 1; stage < 7; stage++) begin
        v1_delay[stage] <= v1_delay[stage - 1];
      end
    end

    // HORNER STEP FOUR (c=9 multiply, c=10 add)
    logic signed [16:0] h5;
    logic signed [32:0] product4;
    logic signed [16:0] floor4;
    logic signed [18:0] h4;

    assign h5 = $signed({v5, 8'd0});
    assign product4 = h5 * mu_step4;

    always_ff @(posedge clk) begin
      floor4 <= product4[32:16];
      h4 <= $signed({v4_delay, 8'd0}) + $signed({{2{floor4[16]}}, floor4});
    end

    // HORNER STEP THREE (c=11 multiply, c=12 add)
    logic signed [34:0] product3;
    logic signed [18:0] floor3;
    logic signed [19:0] h3;

    assign product3 = h4 * mu_step3;

    always_ff @(posedge clk) begin
      floor3 <= product3[34:16];
      h3 <= $signed({v3_delay[2], 8'd0}) + $signed({floor3[18], floor3});
    end

    // HORNER STEP TWO (c=13 multiply, c=14 add)
    logic signed [35:0] product2;
    logic signed [19:0] floor2;
    logic signed [20:0] h2;

    assign product2 = h3 * mu_step2;

    always_ff @(posedge clk) begin
      floor2 <= product2[35:16];
      h2 <= $signed({v2_delay[4], 8'd0}) + $signed({floor2[19], floor2});
    end

    // HORNER STEP ONE (c=15 multiply, c=16 add)
    logic signed [36:0] product1;
    logic signed [20:0] floor1;
    logic signed [20:0] h1;

    assign product1 = h2 * mu_step1;

    always_ff @(posedge clk) begin
      floor1 <= product1[36:16];
      h1 <= $signed({v1_delay[6][11], v1_delay[6], 8'd0}) + floor1;
    end

    // HORNER STEP ZERO (c=17 multiply, c=18 add)
    // 120 x2 x 2^8 + floor0 modulo 2^20
    logic signed [35:0] product0;
    logic signed [19:0] floor0;
    logic signed [19:0] center;
    logic signed [19:0] h0;

    assign product0 = h1 * mu_step0;
    assign center = $signed({{16{center_pipe[10][3]}}, center_pipe[10]});
    assign h0 = (center <<< 15) - (center <<< 11) + floor0;

    always_ff @(posedge clk) begin
      floor0 <= product0[35:16];
    end

    // DISCARDED BITS
    logic unused_bits;

    assign unused_bits = ^{sum1_a[13:11], sum1_b[13:12], sum2_a[13:12], sum2_b[13:11], sum3_a[13:10], sum3_b[13:11], sum4_a[13:10], sum4_b[13:9], sum5_a[13:8], sum5_b[13:8], product4[15:0], product3[15:0], product2[15:0], product1[15:0], product0[15:0]};

    // OUTPUT REGISTER (c=18)
    // zero while not valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_channel[channel] <= '0;
      end else if (valid_pipe[10]) begin
        y_channel[channel] <= h0;
      end else begin
        y_channel[channel] <= '0;
      end
    end

  end

endmodule
