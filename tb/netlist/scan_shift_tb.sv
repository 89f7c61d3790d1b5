`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 128;  // compared at each scan_out once its chain is full

  // CLOCKS
  // Each clock shifts at its functional period, so the three run out of step as in the field.
  logic clk_smp = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;

  always #3.91 clk_smp = ~clk_smp;
  always #5.00 clk_mem = ~clk_mem;
  always #20.00 clk_ring = ~clk_ring;

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dre dut (
    .clk_smp        (clk_smp),
    .clk_mem        (clk_mem),
    .clk_ring       (clk_ring),
    .rst_smp_n      (1'b1),
    .rst_mem_n      (1'b1),
    .rst_ring_n     (1'b1),
    .pb_data        ('0),
    .pb_valid       ('0),
    .pb_ready       (),
    .pt_in          ('0),
    .pt_out         (),
    .dac_data       (),
    .dac_valid      (),
    .traj_data      ('0),
    .traj_valid     (1'b0),
    .traj_ready     (),
    .traj_epoch     (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // Each chain reads its length and clock from plusargs (length3=910 clock3=0, with 0 clk_smp, 1 clk_mem,
  // 2 clk_ring). scan_in changes and scan_out is read at the falling edge, half a period from any capture.
  int chain_length[CHAINS];
  int chain_clock[CHAINS];
  int unsigned passed[CHAINS];
  int unsigned failed[CHAINS];
  bit finished[CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    int length = 0;
    int clock_index = -1;
    logic chain_clk;
    logic pattern[CHECKED_BITS];

    assign chain_clk = clock_index == 0 ? clk_smp : clock_index == 1 ? clk_mem : clk_ring;

    initial begin
      int unsigned state;
      int edges;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("clock%0d=%%d", chain), clock_index) ||
          length < 1 || clock_index < 0 || clock_index > 2) begin
        $fatal(1, "chain %0d: no length or clock given", chain);
      end

      // A different xorshift seed for each chain, so that crossed chains differ too.
      state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
      for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[bit_index] = state[0];
      end

      scan_in[chain] = pattern[0];
      for (edges = 1; edges < length + CHECKED_BITS; edges++) begin
        @(negedge chain_clk);
        if (edges >= length) begin
          if (scan_out[chain] === pattern[edges - length]) begin
            passed[chain]++;
          end else begin
            if (failed[chain] < 4) begin
              $display("chain %0d: bit %0d out as %b after %0d edges, %b shifted in", chain, edges - length,
                       scan_out[chain], length, pattern[edges - length]);
            end
            failed[chain]++;
          end
        end
        scan_in[chain] = edges < CHECKED_BITS ? pattern[edges] : 1'b0;
      end
      chain_length[chain] = length;
      chain_clock[chain] = clock_index;
      finished[chain] = 1'b1;
    end
  end

  // RESULT
  initial begin
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (finished[chain]);
    end
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  clock %0d  length %4d  bits %3d  failed %3d", chain, chain_clock[chain],
               chain_length[chain], passed[chain] + failed[chain], failed[chain]);
      if (failed[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
