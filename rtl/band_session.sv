// Session handshake between the reader (clk_smp) and writer (clk_mem) of one band.
module band_session (
  input  logic clk_smp,
  input  logic smp_rst_n,
  input  logic smp_want,            // band enabled in clk_smp
  input  logic smp_drop,            // trajectory error
  output logic smp_run,
  input  logic clk_mem,
  input  logic mem_rst_n,
  input  logic mem_want,            // band enabled in clk_mem
  output logic mem_run
);

  // The reader requests, the writer arms and acknowledges, four-phase.
  // Each side holds its own level until it has seen the other side's answer,
  // so no pulse can be lost whatever the clock ratio or reset width.
  // The writer's state crosses as a two-bit Gray sequence (idle, armed,
  // running, closing), so the reader never sees a state that the writer did
  // not pass through, except while the writer is being reset.

  localparam logic [1:0] WRITER_IDLE    = 2'b00;
  localparam logic [1:0] WRITER_ARMED   = 2'b01;
  localparam logic [1:0] WRITER_RUNNING = 2'b11;
  localparam logic [1:0] WRITER_CLOSING = 2'b10;

  // READER SIDE
  logic       reader_rest;          // idle, counts cleared, request low
  logic [1:0] writer_state;
  logic [1:0] writer_seen;
  logic       ack_seen;
  logic       armed_seen;
  logic       writer_down;

  sync_bits #(
    .WIDTH (2)
  ) writer_sync (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (writer_state),
    .q     (writer_seen)
  );

  assign ack_seen = writer_seen == WRITER_RUNNING;
  assign armed_seen = writer_seen == WRITER_ARMED;
  assign writer_down = !writer_seen[0];

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      reader_rest <= 1'b1;
      smp_run <= 1'b0;
    end else if (reader_rest) begin
      // request only after the writer has seen the previous session end
      if (smp_want && !smp_drop && armed_seen) begin
        reader_rest <= 1'b0;
      end
    end else if (!smp_want || smp_drop) begin
      reader_rest <= 1'b1;
      smp_run <= 1'b0;
    end else if (smp_run) begin
      if (!ack_seen) begin
        reader_rest <= 1'b1;
        smp_run <= 1'b0;
      end
    end else if (ack_seen) begin
      smp_run <= 1'b1;
    end else if (writer_down) begin
      // A writer reset while the request was pending drops the request, so
      // that the writer, which arms only after a rest, can start again.
      reader_rest <= 1'b1;
    end
  end

  // WRITER SIDE
  // The synchroniser resets to 0, which reads as a pending request, so a
  // writer leaving reset waits for a real idle level before it arms.
  // The writer also rests a fixed time before it arms, so pb_ready stays low
  // long enough for a source to see the end of a session.
  localparam logic [4:0] REST_CYCLES = 5'd24;

  logic       rest_seen;
  logic [4:0] rest_count;

  sync_bits #(
    .WIDTH (1)
  ) reader_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (reader_rest),
    .q     (rest_seen)
  );

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      writer_state <= WRITER_IDLE;
      rest_count <= REST_CYCLES;
    end else begin
      case (writer_state)
        WRITER_RUNNING: begin
          rest_count <= REST_CYCLES;
          if (rest_seen || !mem_want) begin
            writer_state <= WRITER_CLOSING;
          end
        end
        WRITER_ARMED: begin
          if (!rest_seen && mem_want) begin
            writer_state <= WRITER_RUNNING;
          end
        end
        WRITER_CLOSING: begin
          writer_state <= WRITER_IDLE;
        end
        default: begin
          if (rest_count != 5'd0) begin
            rest_count <= rest_count - 5'd1;
          end else if (rest_seen) begin
            writer_state <= WRITER_ARMED;
          end
        end
      endcase
    end
  end

  assign mem_run = writer_state == WRITER_RUNNING;

endmodule
