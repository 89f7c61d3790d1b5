// Trajectory word intake that stages fields per band until the next epoch.
module traj_decoder #(
  parameter int NUM_BANDS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [63:0]             traj_data,
  input  logic                    traj_valid,
  output logic                    traj_ready,
  input  logic                    traj_epoch,
  output logic                    epoch,
  output logic [NUM_BANDS-1:0]    load_delay,
  output logic [NUM_BANDS-1:0]    load_rate,
  output logic [NUM_BANDS-1:0]    load_accel,
  output logic [52*NUM_BANDS-1:0] delay_value,
  output logic [52*NUM_BANDS-1:0] rate_value,
  output logic [52*NUM_BANDS-1:0] accel_value
);

  localparam int FIELDS = 3;
  localparam int SLOTS = FIELDS * NUM_BANDS;

  // WORD DECODE
  logic        accept;
  logic [2:0]  word_band;
  logic [1:0]  word_field;
  logic [51:0] word_value;

  // The ready flag is the reset synchroniser output, which is already a register.
  assign traj_ready = rst_n;
  assign accept = traj_valid && traj_ready;
  assign word_band = traj_data[63:61];
  assign word_field = traj_data[60:59];
  assign word_value = traj_data[51:0];

  // EPOCH EDGE
  // The strobe register has no reset, so a strobe that rises while the decoder is in reset is not taken when
  // the reset ends.
  logic strobe_previous;
  logic epoch_edge;

  always_ff @(posedge clk) begin
    strobe_previous <= traj_epoch;
  end

  assign epoch_edge = traj_epoch && !strobe_previous;

  // STAGE
  logic [SLOTS-1:0]    slot_write;
  logic [SLOTS-1:0]    slot_clk;
  logic [SLOTS-1:0]    staged;               // slot = band * 3 + field
  logic [52*SLOTS-1:0] stage_value;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [51:0] slot_value;

    assign slot_write[slot] = accept && (word_band == 3'(slot / FIELDS)) && (word_field == 2'(slot % FIELDS));

    clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_value <= word_value;
    end

    assign stage_value[52*slot +: 52] = slot_value;
  end

  // An epoch empties the stage, but a word accepted at the same edge stays for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (epoch_edge) begin
      staged <= slot_write;
    end else begin
      staged <= staged | slot_write;
    end
  end

  // EPOCH
  logic copy_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      load_delay <= '0;
      load_rate <= '0;
      load_accel <= '0;
    end else begin
      epoch <= epoch_edge;
      for (int band = 0; band < NUM_BANDS; band++) begin
        load_delay[band] <= epoch_edge && staged[band*FIELDS];
        load_rate[band] <= epoch_edge && staged[band*FIELDS+1];
        load_accel[band] <= epoch_edge && staged[band*FIELDS+2];
      end
    end
  end

  clock_gate copy_gate (
    .clk         (clk),
    .enable      (epoch_edge),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int band = 0; band < NUM_BANDS; band++) begin
      delay_value[52*band +: 52] <= stage_value[52*(band*FIELDS) +: 52];
      rate_value[52*band +: 52] <= stage_value[52*(band*FIELDS+1) +: 52];
      accel_value[52*band +: 52] <= stage_value[52*(band*FIELDS+2) +: 52];
    end
  end

endmodule
