`timescale 1ns/1ps

module dre_tb;

  localparam int NUM_BANDS = 3;
  localparam int SCRIPT_DEPTH = 8192;
  localparam int GOLDEN_DEPTH = 1 << 18;
  localparam int SOURCE_WORDS = 4096;
  localparam int SOURCES = 8;
  localparam int PATTERN_SOURCE = 8;           // the SRAM patterns, one table for a whole session
  localparam int SESSION_WORDS = 16384;
  localparam int HISTORY = 64;
  localparam int RING_QUEUE = 64;
  localparam int ERROR_LIMIT = 8;

  // counts driven to their limit at the end of the saturation run
  localparam int COUNT_MAX = 65535;
  localparam int LIMIT_REF = 1000;
  localparam int LIMIT_ERRORS = 65600;
  localparam int LIMIT_UNDERFLOWS = 70000;      // clk_smp cycles before band 0 is disabled
  localparam real COPY_AGE_NS = 2000.0;         // the count copy that the ring reads is never older
  localparam real MEM_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  // While the errors are driven, clk_mem runs at 2.4 ns as a bench device, not an operating point. Each error
  // restarts the session, and the writer rests 24 clk_mem cycles, so with clk_smp at 7.82 ns a restart takes 47
  // clk_smp cycles at 10 ns and 17 at 2.4 ns. The simulation costs about the same for every clock edge, and a
  // restart takes the fewest edges of both clocks near 2.4 ns. The half period stays a multiple of 20 ps, so
  // clk_mem edges keep clear of the other clocks.
  localparam real LIMIT_MEM_PERIOD = 2.4;

  // script operations
  localparam logic [7:0] OP_END    = 8'h00;
  localparam logic [7:0] OP_TRAJ   = 8'h01;
  localparam logic [7:0] OP_EPOCH  = 8'h02;
  localparam logic [7:0] OP_RESET  = 8'h03;
  localparam logic [7:0] OP_RING   = 8'h04;
  localparam logic [7:0] OP_STREAM = 8'h05;
  localparam logic [7:0] OP_SEG    = 8'h06;
  localparam logic [7:0] OP_WINDOW = 8'h07;
  localparam logic [7:0] OP_FULL   = 8'h08;
  localparam logic [7:0] OP_STEADY = 8'h09;
  localparam logic [7:0] OP_SAME   = 8'h0A;
  localparam logic [7:0] OP_SPIN   = 8'h0B;
  localparam logic [7:0] OP_MARK   = 8'h0C;
  localparam logic [7:0] OP_MODE   = 8'h0D;
  localparam logic [7:0] OP_LIVE   = 8'h0E;
  localparam logic [7:0] OP_ROOM   = 8'h0F;

  // stream driver modes
  localparam int STREAM_STOP = 0;
  localparam int STREAM_RUN = 1;
  localparam int STREAM_RESTART = 2;
  localparam int STREAM_SOURCE = 3;
  localparam int STREAM_LIMIT = 4;

  // golden sample kinds
  localparam int KIND_BEFORE = 0;      // m - 2 < 0, never valid, not counted
  localparam int KIND_GUARD = 1;       // behind the guard, never valid, counted
  localparam int KIND_WRITTEN = 2;     // valid once its newest word has crossed
  localparam int KIND_EITHER = 3;

  // ring check modes
  localparam int RING_PASS = 0;
  localparam int RING_EXACT = 1;
  localparam int RING_TALLY = 2;
  localparam int RING_ANY = 3;
  localparam int RING_COUNT = 4;

  // requirement of one output sample
  localparam int NEED_INVALID = 0;
  localparam int NEED_EITHER = 1;
  localparam int NEED_VALID = 2;

  // The read decision for the output of edge r is taken at edge r - 19.
  localparam int DECISION = 19;

  // DUT PORTS
  logic                    clk_smp;
  logic                    clk_mem;
  logic                    clk_ring;
  logic                    rst_smp_n;
  logic                    rst_mem_n;
  logic                    rst_ring_n;
  logic [32*NUM_BANDS-1:0] pb_data;
  logic [NUM_BANDS-1:0]    pb_valid;
  wire  [NUM_BANDS-1:0]    pb_ready;
  logic [135:0]            pt_in;
  wire  [135:0]            pt_out;
  wire  [24*NUM_BANDS-1:0] dac_data;
  wire  [NUM_BANDS-1:0]    dac_valid;
  logic [63:0]             traj_data;
  logic                    traj_valid;
  wire                     traj_ready;
  logic                    traj_epoch;
  logic [15:0]             ring_in_data;
  logic                    ring_in_valid;
  wire  [15:0]             ring_out_data;
  wire                     ring_out_valid;
  logic                    scan_mode;
  logic                    scan_en;
  logic [15:0]             scan_in;
  wire  [15:0]             scan_out;

  dre dut (
    .clk_smp       (clk_smp),
    .clk_mem       (clk_mem),
    .clk_ring      (clk_ring),
    .rst_smp_n     (rst_smp_n),
    .rst_mem_n     (rst_mem_n),
    .rst_ring_n    (rst_ring_n),
    .pb_data       (pb_data),
    .pb_valid      (pb_valid),
    .pb_ready      (pb_ready),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .traj_data     (traj_data),
    .traj_valid    (traj_valid),
    .traj_ready    (traj_ready),
    .traj_epoch    (traj_epoch),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [159:0] script [0:SCRIPT_DEPTH-1];       // {cycle, op, a, b, c, data}
  logic [47:0]  golden [0:GOLDEN_DEPTH-1];       // {kind, m, I, Q}
  logic [31:0]  sources [0:SOURCES*SOURCE_WORDS-1];
  logic [31:0]  patterns [0:SESSION_WORDS-1];
  logic [31:0]  clock_ps [0:2];                 // periods that the vectors were made for
  string        test_name;
  string        vectors;
  real          smp_period;
  real          mem_period;

  // CROSSING ALLOWANCES
  // Derived from the periods at the start of the run, in clk_smp cycles unless named otherwise.
  int     seen_earliest;               // a word accepted after edge j reaches the read decision from edge j + this
  int     seen_latest;                 // and surely by edge j + this
  int     restart_wait;                // clk_mem cycles for an end in clk_smp or clk_ring to reach the writer
  real    disable_landed_ns;           // from a CTRL data word on the ring to pb_ready low
  int     limit_cycles;                // watchdog allowance of the count limits

  // RUN STATE
  int     error_count;
  int     smp_edge;
  int     mem_edge;
  int     ring_edge;
  int     script_index;
  logic   x_checks;
  logic   direct_resets;               // scan_mode bypasses the reset synchronisers
  logic   finished;
  logic   epochs_pulsed;               // traj_epoch high at every other edge
  event   limits_start;

  // per band output checking
  int     segment_start [NUM_BANDS];
  int     segment_base [NUM_BANDS];
  int     segment_length [NUM_BANDS];
  int     window_from [NUM_BANDS];
  int     window_to [NUM_BANDS];
  int     window_mode [NUM_BANDS];
  int     tail_bound [NUM_BANDS];
  int     tally_min [NUM_BANDS];
  int     tally_max [NUM_BANDS];
  int     checked_valid [NUM_BANDS];
  int     required_invalid [NUM_BANDS];
  int     required_valid [NUM_BANDS];
  int     allowed_either [NUM_BANDS];
  logic   history_valid [NUM_BANDS][HISTORY];
  logic [23:0] history_data [NUM_BANDS][HISTORY];

  // per band stream driver (clk_mem)
  int     stream_mode [NUM_BANDS];
  int     stream_index [NUM_BANDS];
  int     stream_source [NUM_BANDS];
  int     stream_limit [NUM_BANDS];
  int     restart_left [NUM_BANDS];
  realtime control_landed [NUM_BANDS]; // the last CTRL write has surely reached clk_mem
  int     accepted_edge [NUM_BANDS][SESSION_WORDS];

  // clk_smp reset and trajectory port
  int     smp_reset_left;
  int     smp_release_edge;
  logic   traj_hold;
  int     traj_hold_edge;
  int     epoch_left;                  // further edges of a held strobe

  // clk_mem reset and pass-through
  int     mem_reset_request;
  int     mem_reset_left;
  logic   mem_port [4];                // rst_mem_n at the last four clk_mem edges
  logic   mem_running [4];             // the same behind the reset synchroniser
  logic [135:0] pt_sampled [4];
  logic [63:0]  pt_state;

  // idle data on the ports
  logic [63:0]  smp_noise;
  logic [63:0]  mem_noise;
  logic [63:0]  ring_noise;

  // clk_ring reset, driver and monitor
  int     ring_reset_request;
  int     ring_reset_left;
  int     ring_release_edge;
  logic [15:0] queue_command [RING_QUEUE];
  logic [15:0] queue_data [RING_QUEUE];
  logic [15:0] queue_expected [RING_QUEUE];
  int     queue_mode [RING_QUEUE];
  int     queue_gap [RING_QUEUE];
  int     queue_band [RING_QUEUE];
  logic   queue_lone [RING_QUEUE];
  int     queue_head;
  int     queue_tail;
  int     ring_phase;                  // 0 idle, 1 in a gap, 2 data next
  int     ring_gap_left;
  logic   ring_sent_valid;
  logic [15:0] ring_sent_data;
  int     ring_sent_mode;
  logic [15:0] ring_sent_expected;
  int     ring_sent_band;
  logic [7:0]  ring_sent_address;
  int     ring_driven_mode;
  logic [15:0] ring_driven_expected;
  int     ring_driven_band;
  logic [7:0]  ring_driven_address;

  // measurements
  logic   steady_on;
  int     steady_cycles;
  int     steady_valid [NUM_BANDS];
  int     same_first;
  int     same_second;
  int     same_lag;
  int     same_left;
  int     same_compared;
  int     same_needed;
  int     spin_band;
  int     spin_left;
  int     spin_pairs;
  int     spin_needed;
  int     spin_direction;
  longint spin_sum;

  // REPORTING
  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("MISMATCH %s: %s", test_name, message);
    if (error_count >= ERROR_LIMIT) finish_run();
  endtask

  // A run that cannot start ends at once with its reason.
  task automatic stop_run(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic string iq_text(input logic [23:0] value);
    return $sformatf("(%0d, %0d)", $signed(value[23:12]), $signed(value[11:0]));
  endfunction

  function automatic logic [63:0] shuffle(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  // SET-UP
  initial begin
    clk_smp = 1'b0;
    clk_mem = 1'b0;
    clk_ring = 1'b0;
    rst_smp_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ring_n = 1'b1;
    pb_data = '0;
    pb_valid = '0;
    pt_in = '0;
    traj_data = '0;
    traj_valid = 1'b0;
    traj_epoch = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    error_count = 0;
    smp_edge = 0;
    mem_edge = 0;
    ring_edge = 0;
    script_index = 0;
    x_checks = 1'b0;
    direct_resets = 1'b0;
    finished = 1'b0;
    for (int band = 0; band < NUM_BANDS; band++) begin
      segment_start[band] = 0;
      segment_base[band] = 0;
      segment_length[band] = 0;
      window_from[band] = 0;
      window_to[band] = 0;
      window_mode[band] = NEED_INVALID;
      tail_bound[band] = 0;
      tally_min[band] = 0;
      tally_max[band] = 0;
      checked_valid[band] = 0;
      required_invalid[band] = 0;
      required_valid[band] = 0;
      allowed_either[band] = 0;
      steady_valid[band] = 0;
      stream_mode[band] = STREAM_RESTART;
      stream_index[band] = 0;
      stream_source[band] = band;
      stream_limit[band] = -1;
      restart_left[band] = 0;
      control_landed[band] = 0.0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_valid[band][slot] = 1'b0;
        history_data[band][slot] = '0;
      end
      for (int word = 0; word < SESSION_WORDS; word++) accepted_edge[band][word] = 0;
    end
    smp_reset_left = 0;
    smp_release_edge = 0;
    traj_hold = 1'b0;
    traj_hold_edge = 0;
    epoch_left = 0;
    mem_reset_request = 0;
    mem_reset_left = 0;
    pt_state = 64'h0123_4567_89AB_CDEF;
    smp_noise = 64'h9E37_79B9_7F4A_7C15;
    mem_noise = 64'hD1B5_4A32_D192_ED03;
    ring_noise = 64'h8CB9_2BA7_2F3D_8DD7;
    for (int slot = 0; slot < 4; slot++) begin
      mem_port[slot] = 1'b0;
      mem_running[slot] = 1'b0;
      pt_sampled[slot] = '0;
    end
    ring_reset_request = 0;
    ring_reset_left = 0;
    ring_release_edge = 0;
    queue_head = 0;
    queue_tail = 0;
    ring_phase = 0;
    ring_gap_left = 0;
    ring_sent_valid = 1'b0;
    ring_sent_data = '0;
    ring_sent_mode = RING_PASS;
    ring_sent_expected = '0;
    ring_sent_band = 0;
    ring_sent_address = '0;
    ring_driven_mode = RING_PASS;
    ring_driven_expected = '0;
    ring_driven_band = 0;
    ring_driven_address = '0;
    epochs_pulsed = 1'b0;
    steady_on = 1'b0;
    steady_cycles = 0;
    same_first = 0;
    same_second = 0;
    same_lag = 0;
    same_left = 0;
    same_compared = 0;
    same_needed = 0;
    spin_band = 0;
    spin_left = 0;
    spin_pairs = 0;
    spin_needed = 0;
    spin_direction = 0;
    spin_sum = 0;
    for (int index = 0; index < SCRIPT_DEPTH; index++) script[index] = '0;

    // vectors of the run, made for the periods it runs at
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/";
    if (vectors.len() > 0 && vectors.substr(vectors.len() - 1, vectors.len() - 1) != "/") vectors = {vectors, "/"};
    for (int index = 0; index < 3; index++) clock_ps[index] = '0;
    $readmemh({vectors, "clocks.hex"}, clock_ps);
    smp_period = real'(clock_ps[0]) / 1000.0;
    void'($value$plusargs("period_ns=%f", smp_period));
    $display("clk_smp period %0.3f ns, vectors %s", smp_period, vectors);
    if (clock_ps[0] == 0 || clock_ps[1] == 0 || clock_ps[2] == 0) begin
      stop_run($sformatf("no clock periods in %sclocks.hex", vectors));
    end else if ($rtoi(smp_period * 1000.0 + 0.5) != clock_ps[0] || clock_ps[1] != $rtoi(MEM_PERIOD * 1000.0 + 0.5)
                 || clock_ps[2] != $rtoi(RING_PERIOD * 1000.0 + 0.5)) begin
      stop_run({$sformatf("vectors in %s were made for clk_smp %0.3f ns, clk_mem %0.3f ns and clk_ring %0.3f ns, ",
                          vectors, clock_ps[0] / 1000.0, clock_ps[1] / 1000.0, clock_ps[2] / 1000.0),
                $sformatf("and the bench runs them at %0.3f, %0.3f and %0.3f ns", smp_period, MEM_PERIOD,
                          RING_PERIOD)});
    end else begin
      $readmemh({vectors, test_name, "_script.hex"}, script);
      $readmemh({vectors, test_name, "_golden.hex"}, golden);
      $readmemh({vectors, "sources.hex"}, sources);
      for (int word = 0; word < SESSION_WORDS; word++) patterns[word] = '0;
      $readmemh({vectors, "patterns.hex"}, patterns);
      if (script[0][127:120] == OP_END && script[0][159:128] == 0)
        stop_run($sformatf("no script for run %s", test_name));
    end

    // The writer publishes a word's count two clk_mem edges after it takes it, and two synchroniser edges and
    // the reader's count register follow. The window allows two edges before and three after that.
    seen_earliest = $rtoi($floor(2.0 * MEM_PERIOD / smp_period + 1.0e-6)) + 1;
    seen_latest = $rtoi($floor(2.0 * MEM_PERIOD / smp_period + 1.0e-6)) + 8;

    // A reader's end or a ring reset reaches the writer within three clk_smp cycles or one clk_ring cycle and
    // six clk_mem cycles. A disable may wait for the acknowledge of the constant transfer under way, then
    // crosses and is registered three times in clk_mem.
    restart_wait = $rtoi($ceil((RING_PERIOD > 3.0 * smp_period ? RING_PERIOD : 3.0 * smp_period) / MEM_PERIOD)) + 6;
    disable_landed_ns = 5.0 * RING_PERIOD + 10.0 * MEM_PERIOD;

    // Each error of the count limits restarts band 2: the writer's rest and the session handshake take about
    // 34 clk_mem cycles at the bench's fast clk_mem, and the reader about 13 clk_smp cycles with the next
    // epoch. The copy waits and the count reads come on top.
    limit_cycles = LIMIT_ERRORS * (13 + $rtoi($ceil(34.0 * LIMIT_MEM_PERIOD / smp_period)))
                 + $rtoi($ceil((4.0 * COPY_AGE_NS + 64.0 * RING_PERIOD) / smp_period));

    // every reset is asserted from the start and released by its own domain
    rst_smp_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ring_n = 1'b0;
    smp_reset_left = 8;
    mem_reset_left = 8;
    ring_reset_left = 4;
  end

  // CLOCKS
  // The phase offsets are not multiples of 20 ps, so no two clocks ever rise together.
  initial begin
    #1;
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    mem_period = MEM_PERIOD;
    #3.333;
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #1.237;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // WATCHDOG
  initial begin : watchdog
    int limit;
    #1;
    limit = 0;
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      if (script[index][127:120] == OP_END && script[index][159:128] > limit) limit = int'(script[index][159:128]);
    end
    if (test_name == "saturation") limit = limit + limit_cycles;
    #((limit + 2000) * smp_period);
    $display("MISMATCH %s: watchdog, the run did not end by clk_smp cycle %0d", test_name, limit + 2000);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // CLK_SMP DOMAIN
  function automatic int floor_word(input int sample);
    return sample >>> 2;
  endfunction

  // The sample's place is formatted only on a failure, because formatting it at every edge cost more than the checks.
  task automatic fail_sample(input int band, input int registered, input int sample, input string message);
    fail($sformatf("band %0d, edge %0d, sample %0d: %s", band, registered, sample, message));
  endtask

  task automatic check_band(input int band, input int registered);
    logic        valid;
    logic [23:0] data;
    logic        present;
    logic        in_window;
    logic [47:0] entry;
    int          kind;
    int          m;
    int          need;
    int          newest;
    int          sample;
    int          edge_seen;

    valid = dac_valid[band];
    data = dac_data[24*band +: 24];
    sample = registered - segment_start[band];
    present = segment_length[band] > 0 && sample >= 0 && sample < segment_length[band];
    entry = present ? golden[segment_base[band] + sample] : '0;
    kind = int'(entry[47:46]);
    m = int'($signed(entry[45:24]));
    in_window = registered >= window_from[band] && registered < window_to[band];

    if (x_checks && ($isunknown(valid) || $isunknown(data))) begin
      fail_sample(band, registered, sample, "dac_valid or dac_data is X");
      return;
    end

    // requirement
    if (in_window) begin
      need = window_mode[band];
    end else if (!present) begin
      need = NEED_INVALID;
    end else if (kind == KIND_BEFORE || kind == KIND_GUARD) begin
      need = NEED_INVALID;
    end else if (kind == KIND_EITHER) begin
      need = NEED_EITHER;
    end else begin
      newest = floor_word(m + 3);
      if (newest >= stream_index[band] || newest >= SESSION_WORDS) begin
        need = NEED_INVALID;
      end else begin
        edge_seen = accepted_edge[band][newest];
        if (registered - DECISION < edge_seen + seen_earliest) need = NEED_INVALID;
        else if (registered - DECISION >= edge_seen + seen_latest) need = NEED_VALID;
        else need = NEED_EITHER;
      end
    end

    if (need == NEED_VALID) required_valid[band] = required_valid[band] + 1;
    else if (need == NEED_EITHER) allowed_either[band] = allowed_either[band] + 1;
    else if (present || in_window) required_invalid[band] = required_invalid[band] + 1;

    // port
    if (!valid && data != 24'd0)
      fail_sample(band, registered, sample, $sformatf("dac_data %s while dac_valid is low", iq_text(data)));
    if (valid && need == NEED_INVALID) begin
      if (present)
        fail_sample(band, registered, sample,
                    $sformatf("valid %s where the sample must be invalid (kind %0d, m %0d, words accepted %0d)",
                              iq_text(data), kind, m, stream_index[band]));
      else fail_sample(band, registered, sample, $sformatf("valid %s outside a session", iq_text(data)));
    end else if (valid && !present) begin
      fail_sample(band, registered, sample, $sformatf("valid %s outside a session", iq_text(data)));
    end else if (valid && data != entry[23:0]) begin
      fail_sample(band, registered, sample,
                  $sformatf("output %s, expected %s (m %0d)", iq_text(data), iq_text(entry[23:0]), m));
    end else if (!valid && need == NEED_VALID) begin
      fail_sample(band, registered, sample, $sformatf("dac_valid low where %s is expected (m %0d)",
                                                      iq_text(entry[23:0]), m));
    end

    // underflow tally
    if (present && !valid) begin
      if (in_window || kind == KIND_EITHER) begin
        tally_max[band] = tally_max[band] + 1;
      end else if (kind == KIND_GUARD || kind == KIND_WRITTEN) begin
        tally_min[band] = tally_min[band] + 1;
        tally_max[band] = tally_max[band] + 1;
      end
    end

    history_valid[band][history_slot(registered)] = valid;
    history_data[band][history_slot(registered)] = data;
    if (valid) checked_valid[band] = checked_valid[band] + 1;
    if (steady_on && valid) steady_valid[band] = steady_valid[band] + 1;
  endtask

  // The highest tail the reader can have published, from the sample one edge past its read decision.
  task automatic update_tail(input int band);
    int sample;
    int oldest;
    sample = smp_edge - segment_start[band] + DECISION + 1;
    if (segment_length[band] > 0 && sample >= 0 && sample < segment_length[band]) begin
      oldest = floor_word(int'($signed(golden[segment_base[band] + sample][45:24])) - 2);
      if (oldest > tail_bound[band]) tail_bound[band] = oldest;
    end
  endtask

  function automatic int history_slot(input int at);
    return (at + HISTORY * 1024) % HISTORY;
  endfunction

  task automatic measure(input int registered);
    int          now;
    int          earlier;
    logic [23:0] current;
    logic [23:0] previous;
    longint      turn;

    // one band repeats another a fixed number of edges later
    if (same_left > 0) begin
      now = history_slot(registered);
      earlier = history_slot(registered - same_lag);
      if (history_valid[same_second][now] && history_valid[same_first][earlier]) begin
        same_compared = same_compared + 1;
        if (history_data[same_second][now] != history_data[same_first][earlier])
          fail($sformatf("band %0d at edge %0d is %s, band %0d %0d edges earlier was %s", same_second, registered,
                         iq_text(history_data[same_second][now]), same_first, same_lag,
                         iq_text(history_data[same_first][earlier])));
      end
      same_left = same_left - 1;
      if (same_left == 0 && same_compared < same_needed)
        fail($sformatf("only %0d of %0d samples of bands %0d and %0d could be compared", same_compared, same_needed,
                       same_first, same_second));
    end

    // direction of the carrier rotation
    if (spin_left > 0) begin
      now = history_slot(registered);
      earlier = history_slot(registered - 1);
      if (history_valid[spin_band][now] && history_valid[spin_band][earlier]) begin
        current = history_data[spin_band][now];
        previous = history_data[spin_band][earlier];
        turn = longint'($signed(current[11:0])) * longint'($signed(previous[23:12]))
              - longint'($signed(current[23:12])) * longint'($signed(previous[11:0]));
        spin_sum = spin_sum + turn;
        spin_pairs = spin_pairs + 1;
      end
      spin_left = spin_left - 1;
      if (spin_left == 0) begin
        if (spin_pairs < spin_needed)
          fail($sformatf("band %0d: only %0d sample pairs for the rotation check", spin_band, spin_pairs));
        else if ((spin_direction == 1 && spin_sum >= 0) || (spin_direction == 0 && spin_sum <= 0))
          fail($sformatf("band %0d: carrier turns the wrong way (sum of cross products %0d over %0d pairs)",
                         spin_band, spin_sum, spin_pairs));
        else
          $display("band %0d: carrier phase %s over %0d pairs, cross product sum %0d", spin_band,
                   spin_direction == 1 ? "falls" : "rises", spin_pairs, spin_sum);
      end
    end

    if (steady_on) steady_cycles = steady_cycles + 1;
  endtask

  task automatic stop_steady();
    real ratio;
    real lowest;
    steady_on = 1'b0;
    lowest = 1.0e9;
    for (int band = 0; band < NUM_BANDS; band++) begin
      ratio = steady_cycles > 0 ? real'(steady_valid[band]) / real'(steady_cycles) : 0.0;
      if (ratio < lowest) lowest = ratio;
      $display("band %0d: %0d valid samples in %0d steady cycles", band, steady_valid[band], steady_cycles);
    end
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    $display("FIGURE samples_per_clock %.6f", lowest);
    if (lowest != 1.0) fail($sformatf("lowest samples per clock %.6f in the steady window", lowest));
  endtask

  // band whose CTRL register a queued packet writes, or -1
  function automatic int control_band(input logic [15:0] command, input logic lone);
    if (lone || !command[15] || command[11:8] != 4'd1 || command[7:0] < 8'h10 || command[2:0] != 3'd0) return -1;
    if (int'(command[7:3]) - 2 >= NUM_BANDS) return -1;
    return int'(command[7:3]) - 2;
  endfunction

  // a CTRL write of the band waits in the ring queue
  function automatic logic control_queued(input int band);
    for (int index = queue_head; index < queue_tail; index++) begin
      if (control_band(queue_command[index % RING_QUEUE], queue_lone[index % RING_QUEUE]) == band) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic queue_ring(input logic [159:0] entry);
    int slot;
    slot = queue_tail % RING_QUEUE;
    if (queue_tail - queue_head >= RING_QUEUE) begin
      fail("ring queue overflow");
      return;
    end
    queue_command[slot] = entry[15:0];
    queue_data[slot] = entry[31:16];
    queue_expected[slot] = entry[79:64];
    queue_band[slot] = int'(entry[82:80]);
    queue_mode[slot] = int'(entry[118:112]);
    queue_lone[slot] = entry[119];
    queue_gap[slot] = int'(entry[111:96]);
    queue_tail = queue_tail + 1;
  endtask

  task automatic run_script();
    logic [159:0] entry;
    int           band;
    while (script_index < SCRIPT_DEPTH && int'(script[script_index][159:128]) == smp_edge + 1) begin
      entry = script[script_index];
      script_index = script_index + 1;
      band = int'(entry[119:112]);
      case (entry[127:120])
        OP_END: begin
          if (traj_hold) fail("a held trajectory word was never accepted");
          for (int index = 0; index < NUM_BANDS; index++)
            $display("band %0d: %0d valid samples matched, %0d required valid, %0d required invalid in a session, %0d free",
                     index, checked_valid[index], required_valid[index], required_invalid[index], allowed_either[index]);
          if (test_name == "saturation") -> limits_start;
          else finish_run();
        end
        OP_TRAJ: begin
          traj_valid <= 1'b1;
          traj_data <= entry[63:0];
          traj_hold = entry[112];
          traj_hold_edge = smp_edge + 1;
        end
        OP_EPOCH: begin
          traj_epoch <= 1'b1;
          epoch_left = int'(entry[95:64]) - 1;
        end
        OP_RESET: begin
          case (band)
            0: begin
              rst_smp_n <= 1'b0;
              smp_reset_left = int'(entry[111:96]);
              for (int index = 0; index < NUM_BANDS; index++) begin
                tally_min[index] = 0;
                tally_max[index] = 0;
              end
            end
            1: mem_reset_request = int'(entry[111:96]);
            default: ring_reset_request = int'(entry[111:96]);
          endcase
        end
        OP_RING: queue_ring(entry);
        OP_STREAM: begin
          case (int'(entry[111:96]))
            STREAM_STOP: stream_mode[band] = STREAM_STOP;
            STREAM_RUN: begin
              stream_mode[band] = STREAM_RUN;
              stream_limit[band] = -1;
            end
            STREAM_RESTART: begin
              stream_mode[band] = STREAM_RESTART;
              restart_left[band] = restart_wait;
            end
            STREAM_SOURCE: stream_source[band] = int'(entry[95:64]);
            default: begin
              stream_limit[band] = int'(entry[95:64]);
              if (stream_mode[band] == STREAM_STOP) stream_mode[band] = STREAM_RUN;
            end
          endcase
        end
        OP_SEG: begin
          segment_start[band] = int'(entry[63:32]);
          segment_base[band] = int'(entry[31:0]);
          segment_length[band] = int'(entry[95:64]);
          tail_bound[band] = 0;
        end
        OP_WINDOW: begin
          window_from[band] = int'(entry[63:32]);
          window_to[band] = int'(entry[31:0]);
          window_mode[band] = int'(entry[111:96]) == 0 ? NEED_INVALID : NEED_EITHER;
        end
        OP_FULL: begin
          if (pb_ready[band] !== 1'b0 || stream_index[band] != int'(entry[95:64]))
            fail($sformatf("band %0d: buffer should be full with %0d words, %0d accepted, pb_ready %b",
                           band, int'(entry[95:64]), stream_index[band], pb_ready[band]));
          else
            $display("band %0d: buffer full at %0d words", band, stream_index[band]);
        end
        OP_ROOM: begin
          if (pb_ready[band] !== 1'b1 || stream_index[band] != int'(entry[95:64]))
            fail($sformatf("band %0d: the stream stops at %0d words with room left, %0d accepted, pb_ready %b",
                           band, int'(entry[95:64]), stream_index[band], pb_ready[band]));
          else
            $display("band %0d: ready with room left at %0d words", band, stream_index[band]);
        end
        OP_STEADY: begin
          if (entry[112]) begin
            $display("FIGURE steady_from_ns %0d", longint'($realtime));
            steady_on = 1'b1;
            steady_cycles = 0;
            for (int index = 0; index < NUM_BANDS; index++) steady_valid[index] = 0;
          end else begin
            stop_steady();
          end
        end
        OP_SAME: begin
          same_first = band;
          same_second = int'(entry[111:96]);
          same_lag = int'(entry[63:0]);
          same_left = int'(entry[95:64]);
          same_needed = same_left / 2;
          same_compared = 0;
        end
        OP_SPIN: begin
          spin_band = band;
          spin_direction = int'(entry[111:96]);
          spin_left = int'(entry[95:64]);
          spin_needed = spin_left / 2;
          spin_pairs = 0;
          spin_sum = 0;
        end
        OP_MARK: $display("edge %0d: %s", smp_edge + 1, entry[63:0]);
        OP_LIVE:
          if (stream_index[band] == 0)
            fail($sformatf("edge %0d: band %0d: no playback word accepted by the first epoch of its session", smp_edge + 1,
                           band));
        OP_MODE: begin
          scan_mode <= entry[112];
          scan_en <= entry[96];
          direct_resets = entry[112];
        end
        default: fail($sformatf("unknown script operation %h", entry[127:120]));
      endcase
    end
  endtask

  always @(posedge clk_smp) begin
    smp_edge = smp_edge + 1;
    if (smp_edge == 2) x_checks = 1'b1;

    // outputs registered at the edge before
    for (int band = 0; band < NUM_BANDS; band++) check_band(band, smp_edge - 1);
    measure(smp_edge - 1);
    if (x_checks && ($isunknown(traj_ready) || $isunknown(scan_out)))
      fail($sformatf("edge %0d: traj_ready or scan_out is X", smp_edge));
    // two edges through the synchroniser, so traj_ready is seen high from the third edge after release
    if (rst_smp_n == 1'b0 || (!direct_resets && smp_edge <= smp_release_edge + 2)) begin
      if (traj_ready !== 1'b0) fail($sformatf("edge %0d: traj_ready high in reset", smp_edge));
    end else if (smp_edge >= smp_release_edge + (direct_resets ? 2 : 3) && traj_ready !== 1'b1) begin
      fail($sformatf("edge %0d: traj_ready low out of reset", smp_edge));
    end

    // trajectory handshake at this edge
    if (traj_valid) begin
      if (traj_ready === 1'b1) begin
        if (traj_hold && smp_edge > smp_release_edge + 3 && smp_edge > traj_hold_edge)
          fail($sformatf("edge %0d: held trajectory word accepted late", smp_edge));
        traj_hold = 1'b0;
      end else if (!traj_hold) begin
        fail($sformatf("edge %0d: trajectory word %h refused", smp_edge, traj_data));
      end
    end
    traj_valid <= traj_hold;
    traj_epoch <= epochs_pulsed ? !traj_epoch : epoch_left > 0;
    if (epoch_left > 0) epoch_left = epoch_left - 1;
    if (!traj_hold) begin
      smp_noise = shuffle(smp_noise);
      traj_data <= smp_noise;
    end

    // reset pulse
    if (smp_reset_left > 0) begin
      smp_reset_left = smp_reset_left - 1;
      if (smp_reset_left == 0) begin
        rst_smp_n <= 1'b1;
        smp_release_edge = smp_edge;
      end
    end

    if (!finished) run_script();
    for (int band = 0; band < NUM_BANDS; band++) update_tail(band);
  end

  // COUNT LIMITS
  // After its script, the saturation run drives one count of each band past 65,535. Band 0 underflows with no
  // playback word while its delay drifts slowly, band 1 is disabled while its acceleration pushes the rate
  // beyond the limit, and band 2 has a far delay at the first epoch of every session. The epoch strobe is high at
  // every other edge, since a held strobe is one epoch, so each new session of band 2 ends at its first epoch.
  // Band 0 is disabled once its count is full to save simulation time, since its datapath would otherwise run
  // through every restart of band 2.
  function automatic string count_name(input logic [7:0] address);
    case (address[2:0])
      3'd4: return "UNDERFLOW";
      3'd5: return "SATURATION";
      default: return "TRAJ_ERROR";
    endcase
  endfunction

  task automatic queue_packet(input logic write, input logic [7:0] address, input logic [15:0] data, input int mode,
                              input logic [15:0] expected, input int band);
    logic [159:0] entry;
    entry = '0;
    entry[15:0] = {write, 3'b000, 4'd1, address};
    entry[31:16] = data;
    entry[79:64] = expected;
    entry[82:80] = 3'(band);
    entry[118:112] = 7'(mode);
    queue_ring(entry);
  endtask

  // delay, rate and acceleration words of one band, one a cycle
  task automatic load_band(input int band, input logic [51:0] delay, input logic [51:0] rate,
                           input logic [51:0] accel);
    logic [51:0] values [3];
    values = '{delay, rate, accel};
    for (int field = 0; field < 3; field++) begin
      @(negedge clk_smp);
      traj_valid = 1'b1;
      traj_data = {3'(band), 2'(field), 7'd0, values[field]};
    end
  endtask

  // the ring has passed every queued word, and the last one has been checked
  task automatic wait_ring();
    while (queue_head != queue_tail || ring_phase != 0) @(negedge clk_smp);
    repeat (3) @(posedge clk_ring);
    @(negedge clk_smp);
  endtask

  // Band b drives count b of UNDERFLOW, SATURATION and TRAJ_ERROR, and leaves the others at 0.
  task automatic read_counts(input logic driven);
    logic [15:0] expected;
    for (int band = 0; band < NUM_BANDS; band++) begin
      for (int count = 0; count < 3; count++) begin
        expected = (driven && count == band) ? 16'(COUNT_MAX) : 16'd0;
        queue_packet(1'b0, 8'(8'h14 + 8 * band + count), 16'hA5A5, RING_COUNT, expected, band);
      end
    end
    wait_ring();
  endtask

  // asserted at once, and held for eight clk_smp edges
  task automatic pulse_smp_reset();
    rst_smp_n = 1'b0;
    smp_reset_left = 8;
    repeat (12) @(negedge clk_smp);
  endtask

  // rises of pb_ready[1] while its enable is watched
  logic ready_watch;
  logic ready_before;
  int   ready_rises;

  initial begin
    ready_watch = 1'b0;
    ready_before = 1'b0;
    ready_rises = 0;
  end

  always @(posedge clk_mem) begin
    if (ready_watch && pb_ready[1] === 1'b1 && !ready_before) ready_rises = ready_rises + 1;
    ready_before = pb_ready[1] === 1'b1;
  end

  initial begin : count_limits
    int start;
    int errors_from;

    @(limits_start);
    @(negedge clk_smp);
    start = smp_edge;
    $display("edge %0d: counts driven past their limit", smp_edge + 1);

    // set-up
    for (int band = 0; band < NUM_BANDS; band++) begin
      stream_mode[band] = STREAM_STOP;
      segment_length[band] = 0;
    end
    pulse_smp_reset();
    queue_packet(1'b1, 8'h01, 16'(LIMIT_REF), RING_PASS, '0, 0);          // REF_LO
    queue_packet(1'b1, 8'h02, 16'(LIMIT_REF >> 16), RING_PASS, '0, 0);    // REF_HI
    queue_packet(1'b1, 8'h10, 16'd1, RING_PASS, '0, 0);                   // CTRL of each band
    queue_packet(1'b1, 8'h18, 16'd0, RING_PASS, '0, 1);
    queue_packet(1'b1, 8'h20, 16'd1, RING_PASS, '0, 2);
    load_band(0, 52'(LIMIT_REF) << 32, 52'hFFFF, 52'd1);                  // far below RMAX
    load_band(1, '0, (52'd1 << 48) - 52'd1, 52'd1);                       // rate at RMAX
    load_band(2, 52'(LIMIT_REF + 4096) << 32, '0, '0);
    wait_ring();
    #(COPY_AGE_NS);
    @(negedge clk_smp);

    // every first epoch of band 2 is a trajectory error, and each pb_ready fall ends one of its sessions
    errors_from = smp_edge;
    mem_period = LIMIT_MEM_PERIOD;
    epochs_pulsed = 1'b1;
    fork
      repeat (LIMIT_ERRORS) @(negedge pb_ready[2]);
      begin
        repeat (LIMIT_UNDERFLOWS) @(negedge clk_smp);
        queue_packet(1'b1, 8'h10, 16'd0, RING_PASS, '0, 0);
      end
    join
    @(negedge clk_smp);
    epochs_pulsed = 1'b0;
    mem_period = MEM_PERIOD;
    $display("band 2: %0d sessions ended by trajectory errors in %0d clk_smp cycles", LIMIT_ERRORS,
             smp_edge - errors_from);

    // counts at their limit, then cleared
    #(COPY_AGE_NS);
    @(negedge clk_smp);
    read_counts(1'b1);
    @(negedge clk_smp);
    pulse_smp_reset();
    #(COPY_AGE_NS);
    @(negedge clk_smp);
    read_counts(1'b0);
    $display("edge %0d: count limits done in %0d clk_smp cycles", smp_edge, smp_edge - start);

    // With the fast clk_mem, an enable reaches the writer before the reader, which the operating clocks never
    // give. The band must still start one session only: pb_ready rises once and stays high, with no word offered.
    mem_period = LIMIT_MEM_PERIOD;
    ready_watch = 1'b1;
    queue_packet(1'b1, 8'h18, 16'd1, RING_PASS, '0, 1);
    wait_ring();
    #(8.0 * RING_PERIOD + 30.0 * LIMIT_MEM_PERIOD + 10.0 * smp_period);
    if (ready_rises != 1 || pb_ready[1] !== 1'b1)
      fail($sformatf("band 1: pb_ready rose %0d times after an enable and is now %b", ready_rises, pb_ready[1]));
    else
      $display("band 1: one session after an enable that reached clk_mem first");
    finish_run();
  end

  // CLK_MEM DOMAIN
  function automatic int slot4(input int at);
    return (at + 4) % 4;
  endfunction

  task automatic drive_stream(input int band);
    logic accepted;
    accepted = pb_valid[band] && pb_ready[band] === 1'b1;

    if (x_checks && $isunknown(pb_ready[band])) fail($sformatf("mem edge %0d: pb_ready[%0d] is X", mem_edge, band));
    if ((!rst_mem_n || !mem_running[slot4(mem_edge - 1)]) && pb_ready[band] !== 1'b0)
      fail($sformatf("mem edge %0d: pb_ready[%0d] high in reset", mem_edge, band));

    if (accepted && rst_mem_n) begin
      if (stream_index[band] >= SESSION_WORDS) begin
        fail($sformatf("band %0d: more than %0d words in one session", band, SESSION_WORDS));
      end else begin
        if (stream_index[band] >= tail_bound[band] + 1504)
          fail($sformatf("band %0d: word %0d accepted while the tail is at most %0d", band, stream_index[band],
                         tail_bound[band]));
        accepted_edge[band][stream_index[band]] = smp_edge;
        stream_index[band] = stream_index[band] + 1;
      end
    end

    // a mem reset restarts the stream at once
    if (!rst_mem_n) begin
      stream_index[band] = 0;
      tail_bound[band] = 0;
      if (stream_mode[band] == STREAM_RESTART) stream_mode[band] = STREAM_RUN;
    end

    // Other restarts wait for the session to end on this side. Only a pb_ready low that comes once the end has
    // surely reached the writer counts, since a low before it may be the buffer's room, and words taken then go
    // to the ending session.
    if (stream_mode[band] == STREAM_RESTART) begin
      if (restart_left[band] > 0) begin
        restart_left[band] = restart_left[band] - 1;
      end else if (pb_ready[band] === 1'b0 && !control_queued(band) && $realtime >= control_landed[band]) begin
        stream_mode[band] = STREAM_RUN;
        stream_index[band] = 0;
        tail_bound[band] = 0;
      end
    end

    if (stream_mode[band] == STREAM_RUN && (stream_limit[band] < 0 || stream_index[band] < stream_limit[band])) begin
      pb_valid[band] <= 1'b1;
      if (stream_source[band] == PATTERN_SOURCE)
        pb_data[32*band +: 32] <= patterns[stream_index[band] % SESSION_WORDS];
      else
        pb_data[32*band +: 32] <= sources[stream_source[band] * SOURCE_WORDS + stream_index[band] % SOURCE_WORDS];
    end else begin
      pb_valid[band] <= 1'b0;
      mem_noise = shuffle(mem_noise);
      pb_data[32*band +: 32] <= mem_noise[31:0];
    end
  endtask

  // pt_out registered at the edge before is stage 1 of the edge before that, and each stage is zero in reset
  task automatic check_passthrough();
    logic [135:0] delayed;
    logic         ok;
    delayed = pt_sampled[slot4(mem_edge - 2)];
    if (x_checks && $isunknown(pt_out)) begin
      fail($sformatf("mem edge %0d: pt_out is X", mem_edge));
      return;
    end
    if (mem_edge < 4) return;
    if (!rst_mem_n || !mem_running[slot4(mem_edge - 1)] || !mem_running[slot4(mem_edge - 2)]) ok = pt_out == '0;
    else ok = pt_out == delayed;
    if (!ok) fail($sformatf("mem edge %0d: pt_out %h, pt_in two edges earlier %h", mem_edge, pt_out, delayed));
  endtask

  always @(posedge clk_mem) begin
    mem_edge = mem_edge + 1;
    check_passthrough();
    // the synchroniser releases the logic two edges after the port
    mem_port[slot4(mem_edge)] = rst_mem_n;
    mem_running[slot4(mem_edge)] = rst_mem_n
                                 && (direct_resets || (mem_port[slot4(mem_edge - 1)] && mem_port[slot4(mem_edge - 2)]));
    pt_sampled[slot4(mem_edge)] = pt_in;

    for (int band = 0; band < NUM_BANDS; band++) drive_stream(band);

    // reset pulse
    if (mem_reset_request > 0) begin
      rst_mem_n <= 1'b0;
      mem_reset_left = mem_reset_request;
      mem_reset_request = 0;
    end else if (mem_reset_left > 0) begin
      mem_reset_left = mem_reset_left - 1;
      if (mem_reset_left == 0) rst_mem_n <= 1'b1;
    end

    pt_state = shuffle(pt_state);
    pt_in <= {pt_state[7:0], pt_state, ~pt_state};
  end

  // CLK_RING DOMAIN
  task automatic check_ring();
    if (x_checks && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
      fail($sformatf("ring edge %0d: ring output is X", ring_edge));
      return;
    end
    if (!rst_ring_n || (!direct_resets && ring_edge <= ring_release_edge + 2)) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring edge %0d: ring_out_valid high in reset", ring_edge));
      return;
    end
    if (ring_out_valid !== ring_sent_valid) begin
      fail($sformatf("ring edge %0d: ring_out_valid %b one edge after ring_in_valid %b", ring_edge, ring_out_valid,
                     ring_sent_valid));
      return;
    end
    if (!ring_sent_valid) return;
    case (ring_sent_mode)
      RING_PASS:
        if (ring_out_data !== ring_sent_data)
          fail($sformatf("ring edge %0d: word %h left as %h", ring_edge, ring_sent_data, ring_out_data));
      RING_EXACT:
        if (ring_out_data !== ring_sent_expected)
          fail($sformatf("ring edge %0d: read returned %h, expected %h", ring_edge, ring_out_data, ring_sent_expected));
      RING_TALLY:
        if (int'(ring_out_data) < tally_min[ring_sent_band] || int'(ring_out_data) > tally_max[ring_sent_band])
          fail($sformatf("ring edge %0d: underflow count of band %0d is %0d, the outputs show %0d to %0d", ring_edge,
                         ring_sent_band, ring_out_data, tally_min[ring_sent_band], tally_max[ring_sent_band]));
        else
          $display("band %0d: underflow count %0d, the outputs show %0d to %0d", ring_sent_band, ring_out_data,
                   tally_min[ring_sent_band], tally_max[ring_sent_band]);
      RING_COUNT:
        if (ring_out_data !== ring_sent_expected)
          fail($sformatf("ring edge %0d: %s count of band %0d is %0d, expected %0d", ring_edge,
                         count_name(ring_sent_address), ring_sent_band, ring_out_data, ring_sent_expected));
        else
          $display("band %0d: %s count %0d", ring_sent_band, count_name(ring_sent_address), ring_out_data);
      default: ;
    endcase
  endtask

  task automatic drive_ring(input logic resetting, input logic releasing);
    int   slot;
    int   band;
    logic held;
    slot = queue_head % RING_QUEUE;
    ring_noise = shuffle(ring_noise);
    ring_in_valid <= 1'b0;
    ring_in_data <= ring_noise[15:0];

    // a reset drops the packet under way; words wait for the synchroniser unless it is bypassed
    held = direct_resets ? !rst_ring_n && !releasing : !rst_ring_n || ring_edge < ring_release_edge + 2;
    if (resetting || held) begin
      if (ring_phase != 0) queue_head = queue_head + 1;
      ring_phase = 0;
      return;
    end

    if (ring_phase == 0 && queue_head != queue_tail) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= queue_command[slot];
      ring_driven_mode = RING_PASS;
      if (queue_lone[slot]) begin
        queue_head = queue_head + 1;
      end else begin
        ring_gap_left = queue_gap[slot];
        ring_phase = ring_gap_left > 0 ? 1 : 2;
      end
    end else if (ring_phase == 1) begin
      ring_gap_left = ring_gap_left - 1;
      if (ring_gap_left == 0) ring_phase = 2;
    end else if (ring_phase == 2) begin
      band = control_band(queue_command[slot], 1'b0);
      if (band >= 0) control_landed[band] = $realtime + disable_landed_ns;
      ring_in_valid <= 1'b1;
      ring_in_data <= queue_data[slot];
      ring_driven_mode = queue_mode[slot];
      ring_driven_expected = queue_expected[slot];
      ring_driven_band = queue_band[slot];
      ring_driven_address = queue_command[slot][7:0];
      ring_phase = 0;
      queue_head = queue_head + 1;
    end
  endtask

  always @(posedge clk_ring) begin
    logic resetting;
    logic releasing;
    ring_edge = ring_edge + 1;

    // ring_out carries the word sampled at the edge before
    check_ring();
    ring_sent_valid = ring_in_valid && rst_ring_n;
    ring_sent_data = ring_in_data;
    ring_sent_mode = ring_driven_mode;
    ring_sent_expected = ring_driven_expected;
    ring_sent_band = ring_driven_band;
    ring_sent_address = ring_driven_address;

    // reset pulse
    resetting = 1'b0;
    releasing = 1'b0;
    if (ring_reset_request > 0) begin
      rst_ring_n <= 1'b0;
      resetting = 1'b1;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end else if (ring_reset_left > 0) begin
      ring_reset_left = ring_reset_left - 1;
      if (ring_reset_left == 0) begin
        rst_ring_n <= 1'b1;
        ring_release_edge = ring_edge;
        releasing = 1'b1;
      end
    end

    drive_ring(resetting, releasing);
  end

endmodule
