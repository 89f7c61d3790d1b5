// Read point of one band: position, extended delay, validity, tail and bank reads.
module band_tracker (
  input  logic            clk,              // gated datapath clock
  input  logic            clk_free,         // ungated clk_smp
  input  logic            rst_n,
  input  logic            enable,           // registered band enable
  input  logic            run,              // reader side of the session
  input  logic            epoch,            // c=0
  input  logic            load_delay,
  input  logic [51:0]     delay_value,
  input  logic [51:0]     delay,            // d(k) at c=1+k
  input  logic [19:0]     ref_delay,        // REF
  input  logic [11:0]     written_gray,     // writer count, asynchronous
  output logic [11:0]     tail_gray,        // published tail
  output logic [55:0]     delay_ext,        // e(k) at c=2
  output logic [2:0]      read_enable,      // c=3
  output logic [2:0][8:0] read_addr,        // c=3
  output logic [1:0]      window_offset,    // (m-2) mod 4
  output logic [1:0]      window_bank,      // bank of word floor((m-2)/4)
  output logic [15:0]     window_mu,
  output logic            window_valid,
  output logic            underflow,        // one pulse per underflow sample
  output logic            traj_error,       // one pulse per trajectory error
  output logic            session_drop      // ends the session at the next edge
);

  localparam logic [11:0] WORDS = 12'd3072;
  localparam logic [11:0] GRAY_ZERO = 12'h300;
  localparam logic [11:0] HALF = 12'd1536;

  // Counts cross in a cyclic Gray code of 3072 states, gray(v) = bin2gray(v + 512).
  function automatic logic [11:0] to_gray(input logic [11:0] count);
    logic [11:0] shifted;
    shifted = count + 12'd512;
    to_gray = shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [11:0] from_gray(input logic [11:0] code);
    logic [11:0] binary;
    binary[11] = code[11];
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ code[bit_index];
    end
    from_gray = binary - 12'd512;
  endfunction

  function automatic logic [11:0] wrap_words(input logic [12:0] value);
    wrap_words = (value >= {1'b0, WORDS}) ? value[11:0] - WORDS : value[11:0];
  endfunction

  // clamp to 19 bits
  function automatic logic signed [18:0] saturate(input logic signed [47:0] value);
    if (value[47:18] == 30'd0) begin
      saturate = {1'b0, value[17:0]};
    end else if (value[47:18] == {30{1'b1}}) begin
      saturate = {1'b1, value[17:0]};
    end else if (value[47]) begin
      saturate = 19'sh4_0000;
    end else begin
      saturate = 19'sh3_FFFF;
    end
  endfunction

  // |later - earlier| >= 2048 samples, both 20.32 with the difference modulo 2^20 samples.
  // The top nine bits of the difference are compared beside the borrow out of the 43 bits
  // below, which comes from two short compares, so no carry runs across the whole word.
  function automatic logic far_apart(input logic [51:0] later, input logic [51:0] earlier);
    logic [8:0] later_top;
    logic [8:0] earlier_top;
    logic       borrow;
    logic       low_equal;
    logic       top_equal;
    logic       top_above;                 // top difference 1
    logic       top_below;                 // top difference -1

    later_top = later[51:43];
    earlier_top = earlier[51:43];
    borrow = (later[42:21] < earlier[42:21]) || ((later[42:21] == earlier[42:21]) && (later[20:0] < earlier[20:0]));
    low_equal = later[42:0] == earlier[42:0];

    top_equal = later_top == earlier_top;
    top_above = later_top == earlier_top + 9'd1;
    top_below = later_top + 9'd1 == earlier_top;

    if (borrow) begin
      far_apart = !(top_equal || top_above);
    end else begin
      far_apart = !(top_equal || (top_below && !low_equal));
    end
  endfunction

  // SAMPLE FLAGS
  logic first_seen;
  logic first_now;
  logic live_1;
  logic first_1;
  logic load_1;
  logic live_2;
  logic first_2;

  assign first_now = epoch && run && !first_seen;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      live_1 <= 1'b0;
      first_1 <= 1'b0;
      load_1 <= 1'b0;
      live_2 <= 1'b0;
      first_2 <= 1'b0;
    end else if (!run) begin
      first_seen <= 1'b0;
      live_1 <= 1'b0;
      first_1 <= 1'b0;
      load_1 <= 1'b0;
      live_2 <= 1'b0;
      first_2 <= 1'b0;
    end else begin
      if (first_now) begin
        first_seen <= 1'b1;
      end
      live_1 <= first_seen || epoch;
      first_1 <= first_now;
      load_1 <= epoch && load_delay;
      live_2 <= live_1;
      first_2 <= first_1;
    end
  end

  // JUMP (c=1)
  // A large move of the read point needs a division by 12, and happens only at
  // an epoch, where the loaded delay is known a cycle before d(0). A first epoch
  // without a delay load starts from a virtual t(-1) = 1 + REF - d(-1) instead.
  logic [12:0] current_integer;
  logic        current_fraction;
  logic [12:0] loaded_integer;
  logic        loaded_fraction;
  logic [12:0] jump_first_loaded;
  logic [12:0] jump_first_kept;
  logic [12:0] jump_step;
  logic [12:0] jump;
  logic [19:0] ref_1;

  assign current_integer = delay[44:32];
  assign current_fraction = delay[31:0] != 32'd0;
  assign loaded_integer = delay_value[44:32];
  assign loaded_fraction = delay_value[31:0] != 32'd0;

  assign jump_first_loaded = ref_delay[12:0] - loaded_integer - 13'(loaded_fraction);
  assign jump_first_kept = ref_delay[12:0] - current_integer - 13'(current_fraction) - 13'd1;
  assign jump_step = current_integer - loaded_integer + 13'd1 + 13'(current_fraction) - 13'(loaded_fraction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump <= '0;
      ref_1 <= '0;
    end else begin
      if (first_now) begin
        jump <= load_delay ? jump_first_loaded : jump_first_kept;
      end else begin
        jump <= jump_step;
      end
      ref_1 <= ref_delay;
    end
  end

  // STEP AND PHASE (c=2)
  logic [19:0] delay_integer;
  logic [31:0] delay_fraction;
  logic        fraction_nonzero;
  logic [19:0] prev_integer;
  logic [31:0] prev_fraction;
  logic        prev_fraction_nonzero;
  logic [12:0] step;
  logic [15:0] mu;

  assign delay_integer = delay[51:32];
  assign delay_fraction = delay[31:0];
  assign fraction_nonzero = delay_fraction != 32'd0;
  // d(k-1) is the low part of e(k-1)
  assign prev_integer = delay_ext[51:32];
  assign prev_fraction = delay_ext[31:0];
  assign prev_fraction_nonzero = prev_fraction != 32'd0;

  // m(k) - m(k-1) = 1 + [frac d(k-1) != 0] - [frac d(k) != 0] - (a(k) - a(k-1))
  assign step = prev_integer[12:0] - delay_integer[12:0] + 13'd1 + 13'(prev_fraction_nonzero) - 13'(fraction_nonzero);

  // top of frac(-d)
  assign mu = ~delay_fraction[31:16] + 16'(delay_fraction[15:0] == 16'd0);

  // wrap count of the extended delay
  logic       wrap_up;
  logic       wrap_down;
  logic [3:0] wrap_next;

  assign wrap_up = (prev_integer[19:18] == 2'b11) && (delay_integer[19:18] == 2'b00);
  assign wrap_down = (prev_integer[19:18] == 2'b00) && (delay_integer[19:18] == 2'b11);

  always_comb begin
    if (first_1) begin
      wrap_next = 4'd0;
    end else if (wrap_up) begin
      wrap_next = delay_ext[55:52] + 4'd1;
    end else if (wrap_down) begin
      wrap_next = delay_ext[55:52] - 4'd1;
    end else begin
      wrap_next = delay_ext[55:52];
    end
  end

  // TRAJECTORY CHECKS
  logic jump_error;
  logic ref_error;

  assign jump_error = far_apart(delay, delay_ext[51:0]);
  assign ref_error = far_apart({ref_1, 32'd0}, delay);

  // The checks read the whole delay words, which leaves these integer bits unused.
  logic unused_integer_bits;

  assign unused_integer_bits = ^{delay_integer[17:13], prev_integer[17:13]};

  // JUMP DECOMPOSITION
  // jump = 12 q + u with 0 <= u < 12 and q modulo 512. With jump = 4 y + r and
  // b = y mod 3, q = (y - b) / 3 is exact, so q = (y - b) x 171 modulo 512.
  logic [3:0] digit_sum;
  logic [1:0] quarter_residue;
  logic [8:0] quarter_scaled;
  logic [8:0] jump_quotient;
  logic [3:0] jump_remainder;

  function automatic logic [1:0] digit_residue(input logic [1:0] digit);
    digit_residue = (digit == 2'd3) ? 2'd0 : digit;
  endfunction

  // sign weight -1024 is 2 modulo 3
  assign digit_sum = 4'(digit_residue(jump[3:2])) + 4'(digit_residue(jump[5:4])) + 4'(digit_residue(jump[7:6]))
                     + 4'(digit_residue(jump[9:8])) + 4'(digit_residue(jump[11:10])) + {2'b00, jump[12], 1'b0};

  always_comb begin
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: quarter_residue = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:       quarter_residue = 2'd1;
      default:                       quarter_residue = 2'd2;
    endcase
  end

  assign quarter_scaled = jump[10:2] * 9'd171;

  always_comb begin
    case (quarter_residue)
      2'd0:    jump_quotient = quarter_scaled;
      2'd1:    jump_quotient = quarter_scaled + 9'd341;
      default: jump_quotient = quarter_scaled + 9'd170;
    endcase
  end

  assign jump_remainder = {quarter_residue, jump[1:0]};

  // STAGE 2 REGISTERS
  logic [12:0] step_2;                     // m(k) - m(k-1), binary
  logic [8:0]  step_quotient_2;            // the same step as 12 q + u
  logic [3:0]  step_remainder_2;
  logic [8:0]  source_quotient_2;          // position at a first epoch
  logic [3:0]  source_remainder_2;
  logic [12:0] base_2;                     // m - 2 at a first epoch, before the step
  logic [13:0] base_lead_2;                // base_2 + 5
  logic [15:0] mu_2;
  logic        error_2;
  logic        jump_loaded;

  assign jump_loaded = load_1 && !first_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_ext <= '0;
      step_2 <= '0;
      step_quotient_2 <= '0;
      step_remainder_2 <= '0;
      source_quotient_2 <= '0;
      source_remainder_2 <= '0;
      base_2 <= '0;
      base_lead_2 <= '0;
      mu_2 <= '0;
      error_2 <= 1'b0;
    end else begin
      delay_ext <= {wrap_next, delay};
      step_2 <= (first_1 && load_1) ? 13'd0 : step;
      if (jump_loaded) begin
        step_quotient_2 <= jump_quotient;
        step_remainder_2 <= jump_remainder;
      end else begin
        step_quotient_2 <= 9'd0;
        step_remainder_2 <= (first_1 && load_1) ? 4'd0 : step[3:0];
      end
      source_quotient_2 <= jump_quotient;
      source_remainder_2 <= jump_remainder;
      base_2 <= jump;
      base_lead_2 <= {jump[12], jump} + 14'd5;
      mu_2 <= mu;
      error_2 <= first_1 ? ref_error : jump_error;
    end
  end

  // WRITTEN COUNT CROSSING
  logic [11:0] written_sync_in;
  logic [11:0] written_sync_out;
  logic [11:0] written_decoded;
  logic [12:0] written_change;
  logic [11:0] written_ahead;
  logic        written_forward;
  logic [11:0] written_now;                // count seen
  logic [11:0] written_step;               // change at the last edge
  logic [11:0] tail;
  logic [11:0] gap;                        // count one edge back - tail
  logic        advance;

  assign written_sync_in = run ? written_gray : GRAY_ZERO;

  sync_bits #(
    .WIDTH (12)
  ) written_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (written_sync_in),
    .q     (written_sync_out)
  );

  // The count only moves forward within a session, so any other change is the
  // writer clearing its counts and is ignored until this side ends as well.
  assign written_decoded = from_gray(written_sync_out);
  assign written_change = {1'b0, written_decoded} - {1'b0, written_now};
  assign written_ahead = written_change[12] ? written_change[11:0] + WORDS : written_change[11:0];
  assign written_forward = written_ahead < HALF;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      written_now <= '0;
      written_step <= '0;
      tail <= '0;
      gap <= '0;
      tail_gray <= GRAY_ZERO;
    end else begin
      if (run) begin
        written_now <= written_forward ? written_decoded : written_now;
        written_step <= written_forward ? written_ahead : 12'd0;
        tail <= advance ? wrap_words({1'b0, tail} + 13'd1) : tail;
        gap <= wrap_words({1'b0, gap} + {1'b0, written_step} - 13'(advance));
      end else begin
        written_now <= '0;
        written_step <= '0;
        tail <= '0;
        gap <= '0;
      end
      tail_gray <= to_gray(tail);
    end
  end

  // POSITION (c=3)
  // m - 2 modulo 6144 as 12 q + u puts word floor((m-2)/4) in bank u div 4 at address q.
  logic [8:0] position_quotient;
  logic [3:0] position_remainder;
  logic [8:0] quotient_source;
  logic [3:0] remainder_source;
  logic [4:0] remainder_sum;
  logic       remainder_wrap;
  logic [3:0] remainder_next;
  logic [8:0] quotient_base;
  logic [8:0] quotient_next;
  logic [8:0] quotient_after;
  logic [1:0] offset_next;
  logic [1:0] bank_next;

  assign quotient_source = first_2 ? source_quotient_2 : position_quotient;
  assign remainder_source = first_2 ? source_remainder_2 : position_remainder;
  assign remainder_sum = {1'b0, remainder_source} + {1'b0, step_remainder_2};
  assign remainder_wrap = remainder_sum >= 5'd12;
  assign remainder_next = remainder_wrap ? 4'(remainder_sum - 5'd12) : remainder_sum[3:0];
  assign quotient_base = quotient_source + step_quotient_2;
  assign quotient_next = remainder_wrap ? quotient_base + 9'd1 : quotient_base;
  assign quotient_after = remainder_wrap ? quotient_base + 9'd2 : quotient_base + 9'd1;
  assign offset_next = remainder_next[1:0];
  assign bank_next = remainder_next[3:2];

  logic [2:0]      bank_needed;
  logic [2:0][8:0] bank_addr;

  for (genvar bank = 0; bank < 3; bank++) begin : gen_bank
    logic [1:0] word_index;                // word floor((m-2)/4) + index

    assign word_index = (2'(bank) >= bank_next) ? 2'(bank) - bank_next : 2'(bank) + 2'd3 - bank_next;
    assign bank_needed[bank] = (word_index != 2'd2) || (offset_next == 2'd3);
    assign bank_addr[bank] = (2'(bank) < bank_next) ? quotient_after : quotient_next;
  end

  // VALIDITY (c=3)
  // lead = m + 3 - 4 x written count and place = m - 2, both kept wide so a long
  // underflow cannot alias. The checks use 19-bit clamped copies.
  logic signed [47:0] lead;
  logic signed [18:0] lead_clamped;
  logic signed [47:0] place;
  logic signed [18:0] place_clamped;
  logic signed [19:0] step_wide;
  logic signed [19:0] lead_source;
  logic signed [19:0] place_source;
  logic signed [19:0] written_term;
  logic signed [19:0] gap_term;
  logic signed [19:0] newest_sum;
  logic signed [19:0] oldest_sum;
  logic signed [19:0] start_sum;
  logic               newest_ok;
  logic               oldest_ok;
  logic               start_ok;
  logic               active;
  logic               sample_good;
  logic               underflow_now;

  assign step_wide = {{7{step_2[12]}}, step_2};
  assign lead_source = first_2 ? {{6{base_lead_2[13]}}, base_lead_2} : {lead_clamped[18], lead_clamped};
  assign place_source = first_2 ? {{7{base_2[12]}}, base_2} : {place_clamped[18], place_clamped};
  assign written_term = first_2 ? {6'd0, written_now, 2'b00} : {6'd0, written_step, 2'b00};
  assign gap_term = first_2 ? 20'd0 : {6'd0, gap, 2'b00};

  // newest word floor((m+3)/4) below the written count
  assign newest_sum = lead_source + step_wide - written_term;
  // m - 2 - 4 x tail, the oldest word at most 24 words behind the tail
  assign oldest_sum = lead_source + step_wide - 20'sd5 + gap_term;
  assign start_sum = place_source + step_wide;

  assign newest_ok = newest_sum < 0;
  assign oldest_ok = oldest_sum >= -20'sd96;
  assign start_ok = start_sum >= 0;

  // A window before stream sample 0 is invalid but not an underflow.
  assign active = live_2 && run && enable && !error_2;
  assign sample_good = active && start_ok && newest_ok && oldest_ok;
  assign underflow_now = active && start_ok && !(newest_ok && oldest_ok);

  // tail advance
  assign advance = active && ((gap != 12'd0) || (written_step != 12'd0)) && (oldest_sum >= 20'sd4);

  assign session_drop = live_2 && run && error_2;

  // WIDE COUNTERS
  // lower 18 bits, then carry select
  // The upper part stops at its ends instead of wrapping, so a session or a
  // pause longer than 2^47 samples keeps the sign of both values.
  localparam logic [29:0] HIGH_MAX = {1'b0, {29{1'b1}}};
  localparam logic [29:0] HIGH_MIN = {1'b1, 29'd0};

  logic signed [19:0] lead_low;
  logic [29:0]        lead_high;
  logic signed [47:0] lead_next;
  logic signed [19:0] place_low;
  logic [29:0]        place_high;
  logic signed [47:0] place_next;

  assign lead_low = {2'b00, lead[17:0]} + step_wide - {6'd0, written_step, 2'b00};
  assign place_low = {2'b00, place[17:0]} + step_wide;

  always_comb begin
    lead_high = lead[47:18];
    if ((lead_low[19:18] == 2'b01) && (lead[47:18] != HIGH_MAX)) begin
      lead_high = lead[47:18] + 30'd1;
    end else if ((lead_low[19:18] == 2'b11) && (lead[47:18] != HIGH_MIN)) begin
      lead_high = lead[47:18] - 30'd1;
    end
    place_high = place[47:18];
    if ((place_low[19:18] == 2'b01) && (place[47:18] != HIGH_MAX)) begin
      place_high = place[47:18] + 30'd1;
    end else if ((place_low[19:18] == 2'b11) && (place[47:18] != HIGH_MIN)) begin
      place_high = place[47:18] - 30'd1;
    end
  end

  assign lead_next = first_2 ? {{28{newest_sum[19]}}, newest_sum} : {lead_high, lead_low[17:0]};
  assign place_next = first_2 ? {{28{start_sum[19]}}, start_sum} : {place_high, place_low[17:0]};

  // STAGE 3 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_quotient <= '0;
      position_remainder <= '0;
      lead <= '0;
      lead_clamped <= '0;
      place <= '0;
      place_clamped <= '0;
      read_addr <= '0;
      window_offset <= '0;
      window_bank <= '0;
      window_mu <= '0;
    end else begin
      position_quotient <= quotient_next;
      position_remainder <= remainder_next;
      lead <= lead_next;
      lead_clamped <= saturate(lead_next);
      place <= place_next;
      place_clamped <= saturate(place_next);
      read_addr <= bank_addr;
      window_offset <= offset_next;
      window_bank <= bank_next;
      window_mu <= mu_2;
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      window_valid <= 1'b0;
      underflow <= 1'b0;
      traj_error <= 1'b0;
    end else begin
      read_enable <= sample_good ? bank_needed : 3'b000;
      window_valid <= sample_good;
      underflow <= underflow_now;
      traj_error <= session_drop;
    end
  end

endmodule
