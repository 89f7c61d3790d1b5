`timescale 1ns / 1ps

module xcheck_tb;

  localparam int NUM_BANDS = 3;
  localparam int KNOWN_AFTER = 1;        // cycle of its own clock after release from which an output is known
  localparam real RESET_START_NS = 100.0;
  localparam real RELEASE_NS = 501.3;    // on no clock edge
  localparam real WINDOW_NS = 5000.0;    // covers two refreshes of the count copies

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;

  always #3.91 clk_smp = ~clk_smp;
  always #5.00 clk_mem = ~clk_mem;
  always #20.00 clk_ring = ~clk_ring;

  // RESETS
  // The ports start high, so that every register sees the falling edge of its reset.
  logic rst_n = 1'b1;

  initial begin
    #(RESET_START_NS) rst_n = 1'b0;
    #(RELEASE_NS - RESET_START_NS) rst_n = 1'b1;
  end

  // DESIGN
  logic [NUM_BANDS-1:0]    pb_ready;
  logic [135:0]            pt_out;
  logic [24*NUM_BANDS-1:0] dac_data;
  logic [NUM_BANDS-1:0]    dac_valid;
  logic                    traj_ready;
  logic [15:0]             ring_out_data;
  logic                    ring_out_valid;
  logic [15:0]             scan_out;

  dre dut (
    .clk_smp        (clk_smp),
    .clk_mem        (clk_mem),
    .clk_ring       (clk_ring),
    .rst_smp_n      (rst_n),
    .rst_mem_n      (rst_n),
    .rst_ring_n     (rst_n),
    .pb_data        ('0),
    .pb_valid       ('0),
    .pb_ready       (pb_ready),
    .pt_in          ('0),
    .pt_out         (pt_out),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .traj_data      ('0),
    .traj_valid     (1'b0),
    .traj_ready     (traj_ready),
    .traj_epoch     (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // SAMPLING
  // Each output is read at the falling edge of its clock. Cycle 1 follows the first rising edge after release,
  // and last_unknown keeps the latest cycle that showed an X or Z (0 for none after release). Outputs must
  // also show X before the reset, or the run is not four-state and proves nothing.
  localparam int OUTPUTS = 8;
  localparam int SMP = 0;
  localparam int MEM = 1;
  localparam int RING = 2;

  string output_name[OUTPUTS] = '{"pb_ready", "pt_out", "dac_data", "dac_valid", "traj_ready", "ring_out_data",
                                  "ring_out_valid", "scan_out"};
  int output_clock[OUTPUTS] = '{MEM, MEM, SMP, SMP, SMP, RING, RING, SMP};
  int last_unknown[OUTPUTS];
  real last_unknown_ns[OUTPUTS];
  int unknown_before_reset;
  int cycles[3];

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(pb_ready);
      1: return $isunknown(pt_out);
      2: return $isunknown(dac_data);
      3: return $isunknown(dac_valid);
      4: return $isunknown(traj_ready);
      5: return $isunknown(ring_out_data);
      6: return $isunknown(ring_out_valid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample(int clock);
    if ($realtime > RELEASE_NS) begin
      cycles[clock]++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_clock[index] == clock && unknown(index)) begin
        last_unknown_ns[index] = $realtime;
        if ($realtime < RESET_START_NS) begin
          unknown_before_reset++;
        end else if ($realtime > RELEASE_NS) begin
          last_unknown[index] = cycles[clock];
        end
      end
    end
  endtask

  always @(negedge clk_smp) sample(SMP);
  always @(negedge clk_mem) sample(MEM);
  always @(negedge clk_ring) sample(RING);

  // RESULT
  initial begin
    int failures;

    #(RELEASE_NS + WINDOW_NS);
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (last_unknown_ns[index] == 0.0) begin
        $display("%s: no X seen, %0d cycles after release", output_name[index], cycles[output_clock[index]]);
      end else begin
        $display("%s: last X at %0.2f ns, cycle %0d of %0d after release", output_name[index],
                 last_unknown_ns[index], last_unknown[index], cycles[output_clock[index]]);
      end
      if (last_unknown[index] >= KNOWN_AFTER) begin
        failures++;
      end
    end
    if (unknown_before_reset == 0) begin
      $error("XCHECK FAIL: no output showed X before the reset");
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d outputs unknown at or after cycle %0d", failures, KNOWN_AFTER);
    end else begin
      $display("XCHECK PASS: every output known from cycle %0d after release", KNOWN_AFTER);
    end
    $finish;
  end

endmodule
