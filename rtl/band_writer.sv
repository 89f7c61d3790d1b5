// Playback intake of one band: SRAM writes, published word count and free-space check.
module band_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,          // registered band enable
  input  logic        run,             // writer side of the session
  input  logic [31:0] pb_data,
  input  logic        pb_valid,
  output logic        pb_ready,
  output logic [2:0]  write_enable,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,
  output logic [11:0] written_gray,    // published word count
  input  logic [11:0] tail_gray        // reader's published tail, asynchronous
);

  localparam logic [11:0] WORDS = 12'd3072;
  localparam logic [11:0] GRAY_ZERO = 12'h300;
  localparam logic [11:0] ROOM = 12'd1504;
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

  // TAIL CROSSING
  // The synchroniser is fed the code of zero while no session runs.
  logic [11:0] tail_sync_in;
  logic [11:0] tail_sync_out;
  logic [11:0] tail_decoded;
  logic [12:0] tail_change;
  logic        tail_forward;
  logic [11:0] tail_seen;

  assign tail_sync_in = run ? tail_gray : GRAY_ZERO;

  sync_bits #(
    .WIDTH (12)
  ) tail_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tail_sync_in),
    .q     (tail_sync_out)
  );

  // The tail only moves forward within a session, so any other change is the
  // reader clearing its counts and is ignored until this side ends as well.
  assign tail_decoded = from_gray(tail_sync_out);
  assign tail_change = {1'b0, tail_decoded} - {1'b0, tail_seen};
  assign tail_forward = (tail_change[12] ? tail_change[11:0] + WORDS : tail_change[11:0]) < HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_seen <= '0;
    end else if (!run) begin
      tail_seen <= '0;
    end else if (tail_forward) begin
      tail_seen <= tail_decoded;
    end
  end

  // WORD COUNT
  logic        accept;
  logic [11:0] count;                  // next word to write, modulo 3072
  logic [1:0]  bank;
  logic [8:0]  address;
  logic [11:0] count_next;

  assign accept = pb_valid && pb_ready;
  assign count_next = (count == WORDS - 12'd1) ? 12'd0 : count + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      bank <= '0;
      address <= '0;
    end else if (!run) begin
      count <= '0;
      bank <= '0;
      address <= '0;
    end else if (accept) begin
      count <= count_next;
      if (bank == 2'd2) begin
        bank <= 2'd0;
        address <= address + 9'd1;
      end else begin
        bank <= bank + 2'd1;
      end
    end
  end

  // FREE SPACE
  // room for word W while W - tail_seen < 1504, checked for the count after this edge
  logic [12:0] ahead_plain;
  logic [12:0] ahead_accept;
  logic [11:0] distance_plain;
  logic [11:0] distance_accept;
  logic        room_plain;
  logic        room_accept;

  assign ahead_plain = {1'b0, count} - {1'b0, tail_seen};
  assign ahead_accept = {1'b0, count_next} - {1'b0, tail_seen};
  assign distance_plain = ahead_plain[12] ? ahead_plain[11:0] + WORDS : ahead_plain[11:0];
  assign distance_accept = ahead_accept[12] ? ahead_accept[11:0] + WORDS : ahead_accept[11:0];
  assign room_plain = distance_plain < ROOM;
  assign room_accept = distance_accept < ROOM;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_ready <= 1'b0;
    end else begin
      pb_ready <= enable && run && (accept ? room_accept : room_plain);
    end
  end

  // SRAM PORT A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_addr <= '0;
    end else begin
      write_enable[0] <= accept && run && (bank == 2'd0);
      write_enable[1] <= accept && run && (bank == 2'd1);
      write_enable[2] <= accept && run && (bank == 2'd2);
      write_addr <= address;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= pb_data;
  end

  // PUBLISHED COUNT
  // The count is published one cycle after the SRAM edge that writes the word.
  logic [11:0] count_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_written <= '0;
      written_gray <= GRAY_ZERO;
    end else begin
      count_written <= run ? count : 12'd0;
      written_gray <= to_gray(count_written);
    end
  end

endmodule
