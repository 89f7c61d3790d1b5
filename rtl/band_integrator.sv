// Delay, rate and acceleration integrator of one band.
module band_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch,
  input  logic        load_delay,
  input  logic        load_rate,
  input  logic        load_accel,
  input  logic [51:0] delay_value,
  input  logic [51:0] rate_value,
  input  logic [51:0] accel_value,
  output logic [51:0] delay,          // d = floor(D / 2^32), 20.32
  output logic        saturated       // clamp changed R at the last edge
);

  // RMAX = 2^64 - 2^16 and its negation, 65-bit two's complement
  localparam logic [64:0] RATE_MAX = 65'h0_FFFF_FFFF_FFFF_0000;
  localparam logic [64:0] RATE_MIN = 65'h1_0000_0000_0001_0000;

  logic [83:0]        delay_total;    // 20.64, modulo 2^84
  logic signed [64:0] rate;           // 2^-64 sample per sample
  logic signed [51:0] accel;          // 2^-64 sample per sample squared

  // DELAY STEP
  // carry select at bit 42
  logic [42:0] delay_low_sum;
  logic [41:0] rate_high;
  logic [41:0] delay_high_plain;
  logic [41:0] delay_high_carry;
  logic [83:0] delay_step;

  assign delay_low_sum = {1'b0, delay_total[41:0]} + {1'b0, rate[41:0]};
  assign rate_high = {{19{rate[64]}}, rate[64:42]};
  assign delay_high_plain = delay_total[83:42] + rate_high;
  assign delay_high_carry = delay_total[83:42] + rate_high + 42'd1;
  assign delay_step = {delay_low_sum[42] ? delay_high_carry : delay_high_plain, delay_low_sum[41:0]};

  // RATE STEP
  // R + A, carry select at bit 32
  logic [32:0]        rate_low_sum;
  logic signed [33:0] rate_upper;
  logic signed [33:0] accel_upper;
  logic signed [33:0] rate_high_sum [2];
  logic [1:0]         high_over;
  logic [1:0]         high_at_max;
  logic [1:0]         high_under;
  logic [1:0]         high_at_min;
  logic               low_top_ones;
  logic               low_top_zero;
  logic               low_bottom_nonzero;
  logic               step_carry;
  logic               step_above;
  logic               step_below;
  logic signed [64:0] rate_step;

  assign rate_low_sum = {1'b0, rate[31:0]} + {1'b0, accel[31:0]};
  assign rate_upper = {rate[64], rate[64:32]};
  assign accel_upper = {{14{accel[51]}}, accel[51:32]};

  for (genvar carry = 0; carry < 2; carry++) begin : gen_rate_high
    assign rate_high_sum[carry] = rate_upper + accel_upper + 34'(carry);
    assign high_over[carry] = rate_high_sum[carry][33:32] == 2'b01;
    assign high_at_max[carry] = rate_high_sum[carry] == 34'sh0_FFFF_FFFF;
    assign high_under[carry] = rate_high_sum[carry][33:32] == 2'b10;
    assign high_at_min[carry] = rate_high_sum[carry] == 34'sh3_0000_0000;
  end

  assign low_top_ones = rate_low_sum[31:16] == 16'hFFFF;
  assign low_top_zero = rate_low_sum[31:16] == 16'h0000;
  assign low_bottom_nonzero = rate_low_sum[15:0] != 16'h0000;
  assign step_carry = rate_low_sum[32];

  // clamp to [-RMAX, RMAX]
  assign step_above = high_over[step_carry] || (high_at_max[step_carry] && low_top_ones && low_bottom_nonzero);
  assign step_below = high_under[step_carry] || (high_at_min[step_carry] && low_top_zero);

  always_comb begin
    if (step_above) begin
      rate_step = RATE_MAX;
    end else if (step_below) begin
      rate_step = RATE_MIN;
    end else begin
      rate_step = {rate_high_sum[step_carry][32:0], rate_low_sum[31:0]};
    end
  end

  // RATE LOAD
  // clamp(value x 2^16), the value is in units of 2^-48
  logic               load_above;
  logic               load_below;
  logic signed [64:0] rate_load;

  assign load_above = !rate_value[51] && (rate_value[50:48] != 3'b000);
  assign load_below = rate_value[51] && ((rate_value[50:48] != 3'b111) || (rate_value[47:0] == 48'd0));

  always_comb begin
    if (load_above) begin
      rate_load = RATE_MAX;
    end else if (load_below) begin
      rate_load = RATE_MIN;
    end else begin
      rate_load = {rate_value[48:0], 16'h0000};
    end
  end

  // REGISTERS
  logic take_delay;
  logic take_rate;
  logic take_accel;

  assign take_delay = epoch && load_delay;
  assign take_rate = epoch && load_rate;
  assign take_accel = epoch && load_accel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_total <= '0;
      rate <= '0;
      accel <= '0;
      saturated <= 1'b0;
    end else begin
      if (take_delay) begin
        delay_total <= {delay_value, 32'd0};
      end else begin
        delay_total <= delay_step;
      end

      if (take_rate) begin
        rate <= rate_load;
        saturated <= load_above || load_below;
      end else begin
        rate <= rate_step;
        saturated <= step_above || step_below;
      end

      if (take_accel) begin
        accel <= accel_value;
      end
    end
  end

  assign delay = delay_total[83:32];

endmodule
