// Doppler and delay re-rendering engine for up to five recorded bands.
module dre #(
  parameter int NUM_BANDS = 3
) (
  input  logic                    clk_smp,
  input  logic                    clk_mem,
  input  logic                    clk_ring,
  input  logic                    rst_smp_n,
  input  logic                    rst_mem_n,
  input  logic                    rst_ring_n,
  input  logic [32*NUM_BANDS-1:0] pb_data,
  input  logic [NUM_BANDS-1:0]    pb_valid,
  output logic [NUM_BANDS-1:0]    pb_ready,
  input  logic [135:0]            pt_in,
  output logic [135:0]            pt_out,
  output logic [24*NUM_BANDS-1:0] dac_data,
  output logic [NUM_BANDS-1:0]    dac_valid,
  input  logic [63:0]             traj_data,
  input  logic                    traj_valid,
  output logic                    traj_ready,
  input  logic                    traj_epoch,
  input  logic [15:0]             ring_in_data,
  input  logic                    ring_in_valid,
  output logic [15:0]             ring_out_data,
  output logic                    ring_out_valid,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // RESETS
  logic smp_rst_n;
  logic mem_rst_n;
  logic ring_rst_n;

  reset_sync smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  reset_sync mem_reset (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_out_n (mem_rst_n)
  );

  reset_sync ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // TRAJECTORY
  logic                    epoch;
  logic [NUM_BANDS-1:0]    load_delay;
  logic [NUM_BANDS-1:0]    load_rate;
  logic [NUM_BANDS-1:0]    load_accel;
  logic [52*NUM_BANDS-1:0] delay_value;
  logic [52*NUM_BANDS-1:0] rate_value;
  logic [52*NUM_BANDS-1:0] accel_value;

  traj_decoder #(
    .NUM_BANDS (NUM_BANDS)
  ) decoder (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .scan_en     (scan_en),
    .traj_data   (traj_data),
    .traj_valid  (traj_valid),
    .traj_ready  (traj_ready),
    .traj_epoch  (traj_epoch),
    .epoch       (epoch),
    .load_delay  (load_delay),
    .load_rate   (load_rate),
    .load_accel  (load_accel),
    .delay_value (delay_value),
    .rate_value  (rate_value),
    .accel_value (accel_value)
  );

  // REGISTER RING
  logic [NUM_BANDS-1:0]    enable_smp;
  logic [32*NUM_BANDS-1:0] ratio_smp;
  logic [16*NUM_BANDS-1:0] gain_smp;
  logic [19:0]             ref_smp;
  logic [NUM_BANDS-1:0]    enable_mem;
  logic [16*NUM_BANDS-1:0] underflow_count;
  logic [16*NUM_BANDS-1:0] saturation_count;
  logic [16*NUM_BANDS-1:0] traj_error_count;

  ring_node #(
    .NUM_BANDS (NUM_BANDS)
  ) node (
    .clk_ring         (clk_ring),
    .ring_rst_n       (ring_rst_n),
    .clk_smp          (clk_smp),
    .clk_mem          (clk_mem),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .underflow_count  (underflow_count),
    .saturation_count (saturation_count),
    .traj_error_count (traj_error_count),
    .enable_smp       (enable_smp),
    .ratio_smp        (ratio_smp),
    .gain_smp         (gain_smp),
    .ref_smp          (ref_smp),
    .enable_mem       (enable_mem)
  );

  // PASS-THROUGH
  passthrough capture_bus (
    .clk    (clk_mem),
    .rst_n  (mem_rst_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // BANDS
  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band
    dre_band #(
      .BAND (band)
    ) band_unit (
      .clk_smp          (clk_smp),
      .smp_rst_n        (smp_rst_n),
      .clk_mem          (clk_mem),
      .mem_rst_n        (mem_rst_n),
      .scan_mode        (scan_mode),
      .scan_en          (scan_en),
      .pb_data          (pb_data[32*band +: 32]),
      .pb_valid         (pb_valid[band]),
      .pb_ready         (pb_ready[band]),
      .epoch            (epoch),
      .load_delay       (load_delay[band]),
      .load_rate        (load_rate[band]),
      .load_accel       (load_accel[band]),
      .delay_value      (delay_value[52*band +: 52]),
      .rate_value       (rate_value[52*band +: 52]),
      .accel_value      (accel_value[52*band +: 52]),
      .enable_smp       (enable_smp[band]),
      .ratio_smp        (ratio_smp[32*band +: 32]),
      .gain_smp         (gain_smp[16*band +: 16]),
      .ref_smp          (ref_smp),
      .enable_mem       (enable_mem[band]),
      .underflow_count  (underflow_count[16*band +: 16]),
      .saturation_count (saturation_count[16*band +: 16]),
      .traj_error_count (traj_error_count[16*band +: 16]),
      .dac_data         (dac_data[24*band +: 24]),
      .dac_valid        (dac_valid[band])
    );
  end

  // SCAN
  // The chains are stitched after placement and read 0 until then.
  assign scan_out = '0;

endmodule
