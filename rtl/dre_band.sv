// One band: buffer, read point, interpolator, carrier rotation and its session.
module dre_band #(
  parameter int BAND = 0
) (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        clk_mem,
  input  logic        mem_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] pb_data,
  input  logic        pb_valid,
  output logic        pb_ready,
  input  logic        epoch,
  input  logic        load_delay,
  input  logic        load_rate,
  input  logic        load_accel,
  input  logic [51:0] delay_value,
  input  logic [51:0] rate_value,
  input  logic [51:0] accel_value,
  input  logic        enable_smp,
  input  logic [31:0] ratio_smp,
  input  logic [15:0] gain_smp,
  input  logic [19:0] ref_smp,
  input  logic        enable_mem,
  output logic [15:0] underflow_count,
  output logic [15:0] saturation_count,
  output logic [15:0] traj_error_count,
  output logic [23:0] dac_data,
  output logic        dac_valid
);

  // ENABLES AND CLOCK GATE
  logic enable;
  logic enable_writer;
  logic clk_datapath;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_smp;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      enable_writer <= 1'b0;
    end else begin
      enable_writer <= enable_mem;
    end
  end

  clock_gate datapath_gate (
    .clk         (clk_smp),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  // SESSION
  logic reader_run;
  logic writer_run;
  logic session_drop;

  band_session session (
    .clk_smp   (clk_smp),
    .smp_rst_n (smp_rst_n),
    .smp_want  (enable),
    .smp_drop  (session_drop),
    .smp_run   (reader_run),
    .clk_mem   (clk_mem),
    .mem_rst_n (mem_rst_n),
    .mem_want  (enable_writer),
    .mem_run   (writer_run)
  );

  // WRITER
  logic [2:0]  write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [11:0] written_gray;
  logic [11:0] tail_gray;

  band_writer writer (
    .clk          (clk_mem),
    .rst_n        (mem_rst_n),
    .enable       (enable_writer),
    .run          (writer_run),
    .pb_data      (pb_data),
    .pb_valid     (pb_valid),
    .pb_ready     (pb_ready),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .written_gray (written_gray),
    .tail_gray    (tail_gray)
  );

  // INTEGRATOR
  // It runs on the free clock, so a disabled band keeps integrating as the
  // trajectory rules require and its saturation count stays exact.
  logic [51:0] delay;
  logic        saturated;

  band_integrator integrator (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .epoch       (epoch),
    .load_delay  (load_delay),
    .load_rate   (load_rate),
    .load_accel  (load_accel),
    .delay_value (delay_value),
    .rate_value  (rate_value),
    .accel_value (accel_value),
    .delay       (delay),
    .saturated   (saturated)
  );

  // TRACKER
  logic [55:0]     delay_ext;
  logic [2:0]      read_enable;
  logic [2:0][8:0] read_addr;
  logic [1:0]      window_offset;
  logic [1:0]      window_bank;
  logic [15:0]     window_mu;
  logic            window_valid;
  logic            underflow;
  logic            traj_error;

  band_tracker tracker (
    .clk           (clk_datapath),
    .clk_free      (clk_smp),
    .rst_n         (smp_rst_n),
    .enable        (enable),
    .run           (reader_run),
    .epoch         (epoch),
    .load_delay    (load_delay),
    .delay_value   (delay_value),
    .delay         (delay),
    .ref_delay     (ref_smp),
    .written_gray  (written_gray),
    .tail_gray     (tail_gray),
    .delay_ext     (delay_ext),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .window_offset (window_offset),
    .window_bank   (window_bank),
    .window_mu     (window_mu),
    .window_valid  (window_valid),
    .underflow     (underflow),
    .traj_error    (traj_error),
    .session_drop  (session_drop)
  );

  // CONSTANTS
  // ratio with e(k) at c=2, gain with y(k) at c=18
  logic [31:0] ratio_applied;
  logic [31:0] ratio;
  logic [15:0] gain_applied;
  logic [15:0] gain_pipe [17];

  always_ff @(posedge clk_datapath or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      ratio_applied <= '0;
      gain_applied <= 16'd34953;
    end else if (epoch) begin
      ratio_applied <= ratio_smp;
      gain_applied <= gain_smp;
    end
  end

  always_ff @(posedge clk_datapath) begin
    ratio <= ratio_applied;
    gain_pipe[0] <= gain_applied;
    for (int stage = 1; stage < 17; stage++) begin
      gain_pipe[stage] <= gain_pipe[stage - 1];
    end
  end

  // BUFFER
  logic [2:0][31:0] read_data;

  for (genvar bank = 0; bank < 3; bank++) begin : gen_bank
    sram_2p_512x32 memory (
      .write_clk    (clk_mem),
      .write_enable (write_enable[bank]),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_clk     (clk_smp),
      .read_enable  (read_enable[bank]),
      .read_addr    (read_addr[bank]),
      .read_data    (read_data[bank])
    );
  end

  // ALIGNER
  logic [23:0] window_i;
  logic [23:0] window_q;
  logic [15:0] farrow_mu;
  logic        farrow_valid;

  band_aligner aligner (
    .clk          (clk_datapath),
    .rst_n        (smp_rst_n),
    .read_data    (read_data),
    .offset       (window_offset),
    .bank         (window_bank),
    .mu           (window_mu),
    .valid        (window_valid),
    .window_i     (window_i),
    .window_q     (window_q),
    .window_mu    (farrow_mu),
    .window_valid (farrow_valid)
  );

  // INTERPOLATOR
  logic               interpolated_valid;
  logic signed [19:0] interpolated_i;
  logic signed [19:0] interpolated_q;

  band_farrow farrow (
    .clk       (clk_datapath),
    .rst_n     (smp_rst_n),
    .in_valid  (farrow_valid),
    .window_i  (window_i),
    .window_q  (window_q),
    .mu        (farrow_mu),
    .out_valid (interpolated_valid),
    .y_i       (interpolated_i),
    .y_q       (interpolated_q)
  );

  // ROTATOR
  logic               rotated_valid;
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;

  band_rotator rotator (
    .clk       (clk_datapath),
    .rst_n     (smp_rst_n),
    .delay_ext (delay_ext),
    .ratio     (ratio),
    .in_valid  (interpolated_valid),
    .y_i       (interpolated_i),
    .y_q       (interpolated_q),
    .gain      (gain_pipe[16]),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q)
  );

  // SESSION MARK (c=4..21)
  // The valid bit is copied on the free clock and cleared when the session ends,
  // so samples frozen in the gated pipeline or left from an ended session stay invalid.
  logic [21:4] live;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      live <= '0;
    end else if (!reader_run || !enable) begin
      live <= '0;
    end else begin
      live <= {live[20:4], window_valid};
    end
  end

  // OUTPUT REGISTER (c=22)
  logic output_valid;

  assign output_valid = rotated_valid && live[21] && reader_run && enable;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_data <= output_valid ? {rotated_i, rotated_q} : 24'd0;
      dac_valid <= output_valid;
    end
  end

  // STATISTICS
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      underflow_count <= '0;
      saturation_count <= '0;
      traj_error_count <= '0;
    end else begin
      if (underflow && underflow_count != 16'hFFFF) begin
        underflow_count <= underflow_count + 16'd1;
      end
      if (saturated && saturation_count != 16'hFFFF) begin
        saturation_count <= saturation_count + 16'd1;
      end
      if (traj_error && traj_error_count != 16'hFFFF) begin
        traj_error_count <= traj_error_count + 16'd1;
      end
    end
  end

endmodule
