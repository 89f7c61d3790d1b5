// Register ring node with the ring constants, the statistics counts and their clock crossings.
module ring_node #(
  parameter int NUM_BANDS = 5
) (
  input  logic                    clk_ring,
  input  logic                    ring_rst_n,
  input  logic                    clk_smp,
  input  logic                    clk_mem,
  input  logic                    scan_en,
  input  logic [15:0]             ring_in_data,
  input  logic                    ring_in_valid,
  output logic [15:0]             ring_out_data,
  output logic                    ring_out_valid,
  input  logic [16*NUM_BANDS-1:0] underflow_count,
  input  logic [16*NUM_BANDS-1:0] saturation_count,
  input  logic [16*NUM_BANDS-1:0] traj_error_count,
  output logic [NUM_BANDS-1:0]    enable_smp,
  output logic [32*NUM_BANDS-1:0] ratio_smp,
  output logic [16*NUM_BANDS-1:0] gain_smp,
  output logic [19:0]             ref_smp,
  output logic [NUM_BANDS-1:0]    enable_mem
);

  localparam int NODE = 1;
  localparam int REVISION_LEVEL = 2;           // rises with every change that software can see
  localparam logic [15:0] IDENT = 16'hDE00 + 16'(16 * REVISION_LEVEL) + 16'(NUM_BANDS);
  localparam logic [15:0] GAIN_RESET = 16'd34953;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_REF_LO = 8'h01;
  localparam logic [7:0] ADDRESS_REF_HI = 8'h02;
  localparam int BAND_BLOCK = 2;              // band b at 0x10 + 8b

  localparam logic [2:0] OFFSET_CTRL = 3'd0;
  localparam logic [2:0] OFFSET_RATIO_LO = 3'd1;
  localparam logic [2:0] OFFSET_RATIO_HI = 3'd2;
  localparam logic [2:0] OFFSET_GAIN = 3'd3;
  localparam logic [2:0] OFFSET_UNDERFLOW = 3'd4;
  localparam logic [2:0] OFFSET_SATURATION = 3'd5;
  localparam logic [2:0] OFFSET_TRAJ_ERROR = 3'd6;

  // PACKET FRAMING
  logic        data_phase;                   // next valid word is a data word
  logic        command_write;
  logic [3:0]  command_node;
  logic [7:0]  address;
  logic        node_hit;
  logic        write_hit;
  logic        read_hit;
  logic [15:0] read_value;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
      command_write <= 1'b0;
      command_node <= '0;
      address <= '0;
    end else if (ring_in_valid) begin
      data_phase <= !data_phase;
      if (!data_phase) begin
        command_write <= ring_in_data[15];
        command_node <= ring_in_data[11:8];
        address <= ring_in_data[7:0];
      end
    end
  end

  assign node_hit = ring_in_valid && data_phase && (command_node == 4'(NODE));
  assign write_hit = node_hit && command_write;
  assign read_hit = node_hit && !command_write;

  // RING OUTPUT
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= read_hit ? read_value : ring_in_data;
      end
    end
  end

  // ADDRESS DECODE
  logic [NUM_BANDS-1:0] band_select;
  logic [2:0]           offset;

  assign offset = address[2:0];

  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_select
    assign band_select[band] = address[7:3] == 5'(BAND_BLOCK + band);
  end

  // SHARED REGISTERS
  logic        ref_write;
  logic        ref_clk;
  logic [15:0] ref_low;
  logic [19:0] ref_value;

  assign ref_write = write_hit && ((address == ADDRESS_REF_LO) || (address == ADDRESS_REF_HI));

  // The bank gates stay open in reset because a simulator that starts with the reset already low sees no reset edge.
  clock_gate ref_gate (
    .clk         (clk_ring),
    .enable      (ref_write || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  always_ff @(posedge ref_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ref_low <= '0;
      ref_value <= '0;
    end else if (address == ADDRESS_REF_LO) begin
      ref_low <= ring_in_data;
    end else begin
      ref_value <= {ring_in_data[3:0], ref_low};
    end
  end

  // BAND REGISTERS
  logic [NUM_BANDS-1:0]    band_write;
  logic [NUM_BANDS-1:0]    band_clk;
  logic [NUM_BANDS-1:0]    enable;
  logic [16*NUM_BANDS-1:0] ratio_low;
  logic [32*NUM_BANDS-1:0] ratio;
  logic [16*NUM_BANDS-1:0] gain;

  for (genvar band = 0; band < NUM_BANDS; band++) begin : gen_band
    logic        band_enable;
    logic [15:0] band_ratio_low;
    logic [31:0] band_ratio;
    logic [15:0] band_gain;

    assign band_write[band] = write_hit && band_select[band] && (offset <= OFFSET_GAIN);

    clock_gate band_gate (
      .clk         (clk_ring),
      .enable      (band_write[band] || !ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (band_clk[band])
    );

    always_ff @(posedge band_clk[band] or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        band_enable <= 1'b0;
        band_ratio_low <= '0;
        band_ratio <= '0;
        band_gain <= GAIN_RESET;
      end else begin
        case (offset)
          OFFSET_CTRL: band_enable <= ring_in_data[0];
          OFFSET_RATIO_LO: band_ratio_low <= ring_in_data;
          OFFSET_RATIO_HI: band_ratio <= {ring_in_data, band_ratio_low};
          default: band_gain <= ring_in_data;
        endcase
      end
    end

    assign enable[band] = band_enable;
    assign ratio_low[16*band +: 16] = band_ratio_low;
    assign ratio[32*band +: 32] = band_ratio;
    assign gain[16*band +: 16] = band_gain;
  end

  // COUNT COPIES
  logic [48*NUM_BANDS-1:0] count_copy;       // {traj_error, saturation, underflow}

  count_sync #(
    .WIDTH (48 * NUM_BANDS)
  ) count_crossing (
    .source_clk   (clk_smp),
    .scan_en      (scan_en),
    .source_data  ({traj_error_count, saturation_count, underflow_count}),
    .dest_clk     (clk_ring),
    .dest_rst_n   (ring_rst_n),
    .dest_data    (count_copy)
  );

  // READ MUX
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_IDENT: read_value = IDENT;
      ADDRESS_REF_LO: read_value = ref_low;
      ADDRESS_REF_HI: read_value = {12'd0, ref_value[19:16]};
      default: read_value = '0;
    endcase
    for (int band = 0; band < NUM_BANDS; band++) begin
      if (band_select[band]) begin
        case (offset)
          OFFSET_CTRL: read_value = {15'd0, enable[band]};
          OFFSET_RATIO_LO: read_value = ratio_low[16*band +: 16];
          OFFSET_RATIO_HI: read_value = ratio[32*band+16 +: 16];
          OFFSET_GAIN: read_value = gain[16*band +: 16];
          OFFSET_UNDERFLOW: read_value = count_copy[16*band +: 16];
          OFFSET_SATURATION: read_value = count_copy[16*(NUM_BANDS+band) +: 16];
          OFFSET_TRAJ_ERROR: read_value = count_copy[16*(2*NUM_BANDS+band) +: 16];
          default: read_value = '0;
        endcase
      end
    end
  end

  // CONSTANT CROSSINGS
  logic constants_written;

  assign constants_written = (ref_write && (address == ADDRESS_REF_HI)) || ((|band_write) && (offset != OFFSET_RATIO_LO));

  const_sync #(
    .WIDTH       (20 + 49 * NUM_BANDS),
    .CLEAR_VALUE ({20'd0, {NUM_BANDS{GAIN_RESET}}, {(32 * NUM_BANDS){1'b0}}, {NUM_BANDS{1'b0}}})
  ) smp_crossing (
    .source_clk   (clk_ring),
    .source_rst_n (ring_rst_n),
    .scan_en      (scan_en),
    .update       (constants_written),
    .source_data  ({ref_value, gain, ratio, enable}),
    .dest_clk     (clk_smp),
    .dest_data    ({ref_smp, gain_smp, ratio_smp, enable_smp})
  );

  const_sync #(
    .WIDTH       (NUM_BANDS),
    .CLEAR_VALUE ({NUM_BANDS{1'b0}})
  ) mem_crossing (
    .source_clk   (clk_ring),
    .source_rst_n (ring_rst_n),
    .scan_en      (scan_en),
    .update       (constants_written),
    .source_data  (enable),
    .dest_clk     (clk_mem),
    .dest_data    (enable_mem)
  );

endmodule
