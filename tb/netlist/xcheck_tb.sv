`timescale 1ns / 1ps

module xcheck_tb;

  localparam int NUM_BANDS = 3;
  localparam real RESET_START_NS = 1.0;  // before the first clock edge
  localparam real RELEASE_NS = 501.3;    // on no clock edge
  localparam real WINDOW_NS = 5000.0;    // covers two refreshes of the count copies
  localparam real PHASE_NS = 12000.0;    // a new session and several epochs after each reset
  localparam int RESET_CYCLES = 3;       // cycles of its own clock that a reset is held in traffic
  localparam int EPOCH_CYCLES = 256;
  localparam logic [19:0] REF = 20'd64;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;

  always #3.91 clk_smp = ~clk_smp;
  always #5.00 clk_mem = ~clk_mem;
  always #20.00 clk_ring = ~clk_ring;

  localparam int SMP = 0;
  localparam int MEM = 1;
  localparam int RING = 2;
  localparam string CLOCK_NAME[3] = '{"clk_smp", "clk_mem", "clk_ring"};

  task automatic wait_rise(int clock);
    case (clock)
      SMP: @(posedge clk_smp);
      MEM: @(posedge clk_mem);
      default: @(posedge clk_ring);
    endcase
  endtask

  task automatic wait_fall(int clock);
    case (clock)
      SMP: @(negedge clk_smp);
      MEM: @(negedge clk_mem);
      default: @(negedge clk_ring);
    endcase
  endtask

  // PORTS
  // The resets start high, so that every register sees the falling edge of its reset, and fall before the
  // first clock edge. Clocked logic that ran from X ahead of the reset would take the else branch of every
  // if on X and could clear a register that has no reset.
  logic [2:0]              rst_n = 3'b111;    // indexed by clock
  logic [32*NUM_BANDS-1:0] pb_data = '0;
  logic [NUM_BANDS-1:0]    pb_valid = '0;
  logic [135:0]            pt_in = '0;
  logic [63:0]             traj_data = '0;
  logic                    traj_valid = 1'b0;
  logic                    traj_epoch = 1'b0;
  logic [15:0]             ring_in_data = '0;
  logic                    ring_in_valid = 1'b0;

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
    .rst_smp_n      (rst_n[SMP]),
    .rst_mem_n      (rst_n[MEM]),
    .rst_ring_n     (rst_n[RING]),
    .pb_data        (pb_data),
    .pb_valid       (pb_valid),
    .pb_ready       (pb_ready),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .traj_data      (traj_data),
    .traj_valid     (traj_valid),
    .traj_ready     (traj_ready),
    .traj_epoch     (traj_epoch),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // SEQUENCE
  // The idle run releases the three resets together with every input at 0. The traffic run then enables
  // every band through the ring, streams and sends epochs, and pulses each reset alone. Every sample after
  // the first release is checked, and the phases only group the counts.
  localparam int PHASES = 5;
  localparam int IDLE = 0;
  localparam int TRAFFIC = 1;
  localparam string PHASE_NAME[PHASES] = '{"idle", "traffic", "after rst_smp_n", "after rst_mem_n",
                                           "after rst_ring_n"};

  int   phase = IDLE;
  logic traffic = 1'b0;
  logic released = 1'b0;
  logic [2:0] held = 3'b000;             // that domain is in a reset pulse
  real  reset_end_ns[PHASES];
  int   cycles [PHASES][3];
  int   valid_samples [PHASES][NUM_BANDS];
  int   words [PHASES][NUM_BANDS];
  int   ring_words [PHASES];

  // The port falls and rises 1.3 ns after a falling edge of its clock, and the synchroniser releases the
  // domain at the second rising edge after the port rises.
  task automatic pulse_reset(int clock);
    real low_ns;
    real high_ns;

    wait_fall(clock);
    #1.3;
    rst_n[clock] = 1'b0;
    held[clock] = 1'b1;
    low_ns = $realtime;
    repeat (RESET_CYCLES) wait_rise(clock);
    wait_fall(clock);
    #1.3;
    rst_n[clock] = 1'b1;
    high_ns = $realtime;
    repeat (2) wait_rise(clock);
    held[clock] = 1'b0;
    phase = phase + 1;
    reset_end_ns[phase] = $realtime;
    $display("%s: port low at %0.2f ns, high at %0.2f ns, domain released at %0.2f ns",
             rst_name(clock), low_ns, high_ns, $realtime);
  endtask

  function automatic string rst_name(int clock);
    return clock == SMP ? "rst_smp_n" : (clock == MEM ? "rst_mem_n" : "rst_ring_n");
  endfunction

  initial begin
    #(RESET_START_NS) rst_n = 3'b000;
    #(RELEASE_NS - RESET_START_NS) rst_n = 3'b111;
    released = 1'b1;
    reset_end_ns[IDLE] = RELEASE_NS;
    #(WINDOW_NS);

    phase = TRAFFIC;
    reset_end_ns[TRAFFIC] = $realtime;
    traffic = 1'b1;
    #(PHASE_NS);
    pulse_reset(SMP);
    #(PHASE_NS);
    pulse_reset(MEM);
    #(PHASE_NS);
    pulse_reset(RING);
    #(PHASE_NS);
    finish_run();
  end

  // REGISTER RING
  // A packet is a command and a data word. Whenever the ring starts, every register is read once at its
  // reset value and the constants are written, with the first command sampled at the third clk_ring edge
  // after the port rises. Reads of every register in turn follow, with gaps.
  localparam int READS = 3 + 7 * NUM_BANDS;
  localparam int WRITES = 2 + 3 * NUM_BANDS;
  localparam int READ_GAP = 6;

  int          ring_step = 0;
  int          ring_idle = 0;
  logic        data_next = 1'b0;
  logic [15:0] data_word = '0;

  function automatic logic [15:0] command(logic write, logic [7:0] address);
    return {write, 3'b000, 4'd1, address};
  endfunction

  // IDENT, REF_LO, REF_HI, then 0x10 to 0x16 of each band
  function automatic logic [7:0] read_address(int step);
    int slot;
    slot = step % READS;
    if (slot < 3) return 8'(slot);
    return 8'(8'h10 + 8 * ((slot - 3) / 7) + (slot - 3) % 7);
  endfunction

  // REF, then RATIO_LO, RATIO_HI and CTRL of each band
  task automatic write_packet(int step, output logic [15:0] head, output logic [15:0] body);
    int band;
    band = (step - 2) / 3;
    if (step == 0) begin
      head = command(1'b1, 8'h01);
      body = REF[15:0];
    end else if (step == 1) begin
      head = command(1'b1, 8'h02);
      body = {12'd0, REF[19:16]};
    end else begin
      case ((step - 2) % 3)
        0: begin
          head = command(1'b1, 8'(8'h11 + 8 * band));
          body = 16'h0000;
        end
        1: begin
          head = command(1'b1, 8'(8'h12 + 8 * band));
          body = 16'(16'h0150 + 16'h0020 * band);
        end
        default: begin
          head = command(1'b1, 8'(8'h10 + 8 * band));
          body = 16'h0001;
        end
      endcase
    end
  endtask

  always @(negedge clk_ring) begin
    logic [15:0] head;
    logic [15:0] body;

    if (!traffic || held[RING]) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      data_next = 1'b0;
      ring_step = 0;
    end else if (data_next) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= data_word;
      data_next = 1'b0;
      ring_idle = 0;
    end else if (ring_step < READS + WRITES || ring_idle >= READ_GAP) begin
      if (ring_step >= READS && ring_step < READS + WRITES) begin
        write_packet(ring_step - READS, head, body);
      end else begin
        head = command(1'b0, read_address(ring_step));
        body = 16'h5A5A;
      end
      ring_step++;
      ring_in_valid <= 1'b1;
      ring_in_data <= head;
      data_word = body;
      data_next = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0F0F;
      ring_idle++;
    end
  end

  // TRAJECTORY
  // Each epoch period offers a delay and a rate word for every band, then the epoch. The schedule starts
  // again after a clk_smp reset, so that its first word meets the third edge after the port rises. A band
  // gets its delay only while its output is valid, so the first epoch of each session finds the delay that
  // its integrator kept from reset.
  int                   smp_step = 0;
  logic [NUM_BANDS-1:0] delay_due = '0;

  function automatic logic [63:0] traj_word(int band, int field);
    logic [51:0] value;
    if (field == 0) value = {REF - 20'(8 * band + 1), 32'hC000_0000};
    else value = 52'(band + 1) << 20;
    return {3'(band), 2'(field), 7'd0, value};
  endfunction

  always @(negedge clk_smp) begin
    int slot;

    if (!traffic || held[SMP]) begin
      traj_valid <= 1'b0;
      traj_epoch <= 1'b0;
      traj_data <= '0;
      smp_step = 0;
    end else begin
      slot = smp_step % EPOCH_CYCLES;
      if (slot == 0) delay_due = dac_valid;
      traj_valid <= slot < 2 * NUM_BANDS && (slot % 2 == 1 || delay_due[slot / 2] === 1'b1);
      traj_epoch <= slot == 2 * NUM_BANDS + 4;
      traj_data <= slot < 2 * NUM_BANDS ? traj_word(slot / 2, slot % 2) : 64'h0123_4567_89AB_CDEF;
      smp_step++;
    end
  end

  // PLAYBACK AND PASS-THROUGH
  // Every band offers a word at every edge. An offer is taken if pb_ready was high under it, which is
  // known at the falling edge before the rising edge that takes it.
  logic [NUM_BANDS-1:0] offer_taken = '0;
  logic [31:0]          stream_state [NUM_BANDS];

  initial begin
    for (int band = 0; band < NUM_BANDS; band++) stream_state[band] = 32'h1357_9BDF + band;
  end

  function automatic logic [31:0] next_word(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  always @(negedge clk_mem) begin
    if (!traffic) begin
      pb_valid = '0;
      offer_taken = '0;
    end else begin
      for (int band = 0; band < NUM_BANDS; band++) begin
        if (offer_taken[band]) begin
          stream_state[band] = next_word(stream_state[band]);
          words[phase][band]++;
        end
        pb_data[32*band +: 32] = stream_state[band];
      end
      pb_valid = '1;
      pt_in = {pt_in[134:0], pt_in[135] ^ pt_in[104] ^ 1'b1};
      offer_taken = pb_valid & pb_ready;
    end
  end

  // SAMPLING
  // Outputs and state are read at the falling edge of their clock. Outputs must also show X before the
  // reset, or the run is not four-state and proves nothing.
  localparam int OUTPUTS = 8;

  localparam string OUTPUT_NAME[OUTPUTS] = '{"pb_ready", "pt_out", "dac_data", "dac_valid", "traj_ready",
                                             "ring_out_data", "ring_out_valid", "scan_out"};
  localparam int OUTPUT_CLOCK[OUTPUTS] = '{MEM, MEM, SMP, SMP, SMP, RING, RING, SMP};

  function automatic bit output_unknown(int index);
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

  // STATE PROBES
  // The session, writer and reader state of each band, the enables, the reset synchronisers and both sides
  // of every handshake in the ring node. The layout netlist is flat and keeps none of these paths, so a run
  // on it (PORTS_ONLY) reads the outputs alone.
`ifdef PORTS_ONLY
  localparam int BAND_PROBES = 0;
  localparam int SHARED_PROBES = 0;
`else
  localparam int BAND_PROBES = 37;
  localparam int SHARED_PROBES = 35;
`endif
  localparam int PROBES = NUM_BANDS * BAND_PROBES + SHARED_PROBES;
  localparam int PROBE_SLOTS = PROBES > 0 ? PROBES : 1;

  wire [PROBE_SLOTS-1:0] probe_unknown;
  string                 probe_name [PROBE_SLOTS];
  int                    probe_clock [PROBE_SLOTS];

`define BAND_PROBE(number, clock, path) \
    assign probe_unknown[BAND_PROBES * band + number] = $isunknown(dut.gen_band[band].band_unit.path); \
    initial begin \
      probe_name[BAND_PROBES * band + number] = $sformatf("gen_band[%0d].%s", band, `"path`"); \
      probe_clock[BAND_PROBES * band + number] = clock; \
    end

`define SHARED_PROBE(number, clock, path) \
  assign probe_unknown[NUM_BANDS * BAND_PROBES + number] = $isunknown(dut.path); \
  initial begin \
    probe_name[NUM_BANDS * BAND_PROBES + number] = `"path`"; \
    probe_clock[NUM_BANDS * BAND_PROBES + number] = clock; \
  end

`ifndef PORTS_ONLY
  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_probe
    // reader side
    `BAND_PROBE(0, SMP, enable)
    `BAND_PROBE(1, SMP, live)
    `BAND_PROBE(2, SMP, session.reader_rest)
    `BAND_PROBE(3, SMP, session.smp_run)
    `BAND_PROBE(4, SMP, session.writer_sync.chain[0])
    `BAND_PROBE(5, SMP, session.writer_sync.chain[1])
    `BAND_PROBE(6, SMP, tracker.first_seen)
    `BAND_PROBE(7, SMP, tracker.live_1)
    `BAND_PROBE(8, SMP, tracker.first_1)
    `BAND_PROBE(9, SMP, tracker.load_1)
    `BAND_PROBE(10, SMP, tracker.live_2)
    `BAND_PROBE(11, SMP, tracker.first_2)
    `BAND_PROBE(12, SMP, tracker.written_sync.chain[0])
    `BAND_PROBE(13, SMP, tracker.written_sync.chain[1])
    `BAND_PROBE(14, SMP, tracker.written_now)
    `BAND_PROBE(15, SMP, tracker.written_step)
    `BAND_PROBE(16, SMP, tracker.tail)
    `BAND_PROBE(17, SMP, tracker.gap)
    `BAND_PROBE(18, SMP, tracker.tail_gray)
    `BAND_PROBE(19, SMP, tracker.read_enable)
    `BAND_PROBE(20, SMP, tracker.window_valid)
    `BAND_PROBE(21, SMP, tracker.underflow)
    `BAND_PROBE(22, SMP, tracker.traj_error)

    // writer side
    `BAND_PROBE(23, MEM, enable_writer)
    `BAND_PROBE(24, MEM, session.writer_state)
    `BAND_PROBE(25, MEM, session.rest_count)
    `BAND_PROBE(26, MEM, session.reader_sync.chain[0])
    `BAND_PROBE(27, MEM, session.reader_sync.chain[1])
    `BAND_PROBE(28, MEM, writer.tail_sync.chain[0])
    `BAND_PROBE(29, MEM, writer.tail_sync.chain[1])
    `BAND_PROBE(30, MEM, writer.tail_seen)
    `BAND_PROBE(31, MEM, writer.count)
    `BAND_PROBE(32, MEM, writer.bank)
    `BAND_PROBE(33, MEM, writer.address)
    `BAND_PROBE(34, MEM, writer.write_enable)
    `BAND_PROBE(35, MEM, writer.count_written)
    `BAND_PROBE(36, MEM, writer.written_gray)
  end

  // reset synchronisers and the trajectory stage
  `SHARED_PROBE(0, SMP, smp_reset.release_chain)
  `SHARED_PROBE(1, MEM, mem_reset.release_chain)
  `SHARED_PROBE(2, RING, ring_reset.release_chain)
  `SHARED_PROBE(3, SMP, decoder.staged)
  `SHARED_PROBE(4, SMP, decoder.epoch)
  `SHARED_PROBE(5, SMP, decoder.load_delay)
  `SHARED_PROBE(6, SMP, decoder.load_rate)
  `SHARED_PROBE(7, SMP, decoder.load_accel)

  // ring framing and enables
  `SHARED_PROBE(8, RING, node.data_phase)
  `SHARED_PROBE(9, RING, node.command_write)
  `SHARED_PROBE(10, RING, node.command_node)
  `SHARED_PROBE(11, RING, node.address)
  `SHARED_PROBE(12, RING, node.enable)

  // constants to clk_smp
  `SHARED_PROBE(13, RING, node.smp_crossing.pending)
  `SHARED_PROBE(14, RING, node.smp_crossing.request)
  `SHARED_PROBE(15, RING, node.smp_crossing.acknowledge_sync.chain[1])
  `SHARED_PROBE(16, SMP, node.smp_crossing.clear_sync.chain[1])
  `SHARED_PROBE(17, SMP, node.smp_crossing.request_sync.chain[1])
  `SHARED_PROBE(18, SMP, node.smp_crossing.acknowledge)
  `SHARED_PROBE(19, SMP, node.enable_smp)

  // constants to clk_mem
  `SHARED_PROBE(20, RING, node.mem_crossing.pending)
  `SHARED_PROBE(21, RING, node.mem_crossing.request)
  `SHARED_PROBE(22, RING, node.mem_crossing.acknowledge_sync.chain[1])
  `SHARED_PROBE(23, MEM, node.mem_crossing.clear_sync.chain[1])
  `SHARED_PROBE(24, MEM, node.mem_crossing.request_sync.chain[1])
  `SHARED_PROBE(25, MEM, node.mem_crossing.acknowledge)
  `SHARED_PROBE(26, MEM, node.enable_mem)

  // counts to clk_ring
  `SHARED_PROBE(27, SMP, node.count_crossing.request)
  `SHARED_PROBE(28, SMP, node.count_crossing.acknowledge_sync.chain[0])
  `SHARED_PROBE(29, SMP, node.count_crossing.acknowledge_sync.chain[1])
  `SHARED_PROBE(30, RING, node.count_crossing.request_sync.chain[0])
  `SHARED_PROBE(31, RING, node.count_crossing.request_sync.chain[1])
  `SHARED_PROBE(32, RING, node.count_crossing.acknowledge)
  `SHARED_PROBE(33, RING, node.smp_crossing.acknowledge_sync.chain[0])
  `SHARED_PROBE(34, RING, node.mem_crossing.acknowledge_sync.chain[0])
`else
  assign probe_unknown = '0;
`endif

  // CLOCK GATES
  // A band's datapath clock may rise only when its enable or scan_en was high through the low phase of clk_smp
  // before the edge, since the gate's latch is open while the clock is low. The tests hold scan_en low, so a
  // disabled band's gated clock must stay still.
  int gate_edges_closed [NUM_BANDS];

`ifndef PORTS_ONLY
  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_gate_check
    logic gate_open;

    initial gate_edges_closed[band] = 0;

    always @(negedge clk_smp) gate_open = dut.gen_band[band].band_unit.enable | dut.scan_en;

    always @(posedge dut.gen_band[band].band_unit.clk_datapath) begin
      if (gate_open === 1'b0) begin
        if (gate_edges_closed[band] == 0) $display("gated clock of band %0d rose at %0.2f ns with its gate closed",
                                                   band, $realtime);
        gate_edges_closed[band]++;
      end
    end
  end
`endif

  // RECORD
  int   unknown_before_reset = 0;
  int   input_unknown_samples = 0;
  int   output_unknown_count [OUTPUTS];
  real  output_first_ns [OUTPUTS];
  real  output_last_ns [OUTPUTS];
  int   output_last_phase [OUTPUTS];
  int   probe_unknown_count [PROBE_SLOTS];
  real  probe_first_ns [PROBE_SLOTS];
  int   probe_first_phase [PROBE_SLOTS];

  initial begin
    #(RESET_START_NS / 2);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown(index)) unknown_before_reset++;
    end
  end

  task automatic sample(int clock);
    if ($isunknown({rst_n, pb_data, pb_valid, pt_in, traj_data, traj_valid, traj_epoch, ring_in_data, ring_in_valid}))
      input_unknown_samples++;
    if (!released) return;

    cycles[phase][clock]++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (OUTPUT_CLOCK[index] == clock && output_unknown(index)) begin
        if (output_unknown_count[index] == 0) output_first_ns[index] = $realtime;
        output_unknown_count[index]++;
        output_last_ns[index] = $realtime;
        output_last_phase[index] = phase;
      end
    end
    for (int index = 0; index < PROBES; index++) begin
      if (probe_clock[index] == clock && probe_unknown[index]) begin
        if (probe_unknown_count[index] == 0) begin
          probe_first_ns[index] = $realtime;
          probe_first_phase[index] = phase;
        end
        probe_unknown_count[index]++;
      end
    end
  endtask

  always @(negedge clk_smp) begin
    sample(SMP);
    if (released) begin
      for (int band = 0; band < NUM_BANDS; band++) begin
        if (dac_valid[band] === 1'b1) valid_samples[phase][band]++;
      end
    end
  end

  always @(negedge clk_mem) sample(MEM);

  always @(negedge clk_ring) begin
    sample(RING);
    if (released && ring_out_valid === 1'b1) ring_words[phase]++;
  end

  // RESULT
  // Traffic must reach every band after each reset, or the run has not exercised what it claims to check.
  task automatic finish_run();
    int outputs_failed;
    int probes_failed;
    int idle_traffic;
    int gate_failed;

    for (int index = 0; index < PROBES; index++) begin
      if (probe_name[index] == "") $fatal(1, "XCHECK FAIL: probe %0d has no name", index);
    end

    for (int index = 0; index < PHASES; index++) begin
      $display("phase %s from %0.2f ns: %0d clk_smp, %0d clk_mem and %0d clk_ring cycles checked", PHASE_NAME[index],
               reset_end_ns[index], cycles[index][SMP], cycles[index][MEM], cycles[index][RING]);
      $display("phase %s: valid samples %s, words accepted %s, ring words %0d", PHASE_NAME[index],
               band_counts(valid_samples[index]), band_counts(words[index]), ring_words[index]);
    end

    outputs_failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown_count[index] == 0) begin
        $display("%s: no X seen after release", OUTPUT_NAME[index]);
      end else begin
        outputs_failed++;
        $display("%s: X seen in %0d samples after release, first at %0.2f ns, last at %0.2f ns (%s)",
                 OUTPUT_NAME[index], output_unknown_count[index], output_first_ns[index], output_last_ns[index],
                 PHASE_NAME[output_last_phase[index]]);
      end
    end

    probes_failed = 0;
    for (int index = 0; index < PROBES; index++) begin
      if (probe_unknown_count[index] != 0) begin
        probes_failed++;
        $display("state X seen: %s (%s) in %0d samples, first at %0.2f ns (%s)", probe_name[index],
                 CLOCK_NAME[probe_clock[index]], probe_unknown_count[index], probe_first_ns[index],
                 PHASE_NAME[probe_first_phase[index]]);
      end
    end
    if (PROBES == 0) $display("state: not read");
    else $display("state: %0d of %0d registers known at every sample after release", PROBES - probes_failed, PROBES);

    idle_traffic = 0;
    for (int index = TRAFFIC; index < PHASES; index++) begin
      if (ring_words[index] == 0) idle_traffic++;
      for (int band = 0; band < NUM_BANDS; band++) begin
        if (valid_samples[index][band] == 0 || words[index][band] == 0) idle_traffic++;
      end
    end

    gate_failed = 0;
    for (int band = 0; band < NUM_BANDS; band++) begin
      if (gate_edges_closed[band] != 0) begin
        gate_failed++;
        $display("gen_band[%0d].clk_datapath: %0d edges with its gate closed", band, gate_edges_closed[band]);
      end
    end

    if (gate_failed != 0) begin
      $error("XCHECK FAIL: %0d gated clocks ran with their gate closed", gate_failed);
    end else if (unknown_before_reset == 0) begin
      $error("XCHECK FAIL: no output showed X before the reset");
    end else if (input_unknown_samples != 0) begin
      $error("XCHECK FAIL: inputs unknown in %0d samples", input_unknown_samples);
    end else if (outputs_failed != 0 || probes_failed != 0) begin
      $error("XCHECK FAIL: %0d outputs and %0d state registers unknown after release", outputs_failed,
             probes_failed);
    end else if (idle_traffic != 0) begin
      $error("XCHECK FAIL: %0d band phases without valid samples, accepted words or ring words", idle_traffic);
    end else begin
      $display("XCHECK PASS: every output and state register known at every sample after release");
    end
    $finish;
  endtask

  function automatic string band_counts(int counts[NUM_BANDS]);
    string text;
    text = "";
    for (int band = 0; band < NUM_BANDS; band++) text = {text, band == 0 ? "" : "/", $sformatf("%0d", counts[band])};
    return text;
  endfunction

endmodule
