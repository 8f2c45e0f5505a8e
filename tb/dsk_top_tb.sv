module dsk_top_tb;

  // LANE FORMAT
  localparam logic [63:0] CM = 64'h0FBE_B716_6651_B3C4;
  localparam logic [47:0] FAS = 48'hF6F6_F628_2828;
  localparam logic [31:0] LM_FILL = 32'h0368_2CEC;
  localparam longint COLUMNS = 1024;
  localparam real LANE_NOMINAL_MHZ = 437.0;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_ERROR = 16'h0003;
  localparam logic [15:0] ADDRESS_RESTARTS = 16'h0004;
  localparam logic [15:0] ADDRESS_LANE_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_LANE_OFFSET = 16'h0011;
  localparam logic [15:0] ADDRESS_LANE_ERROR = 16'h0012;
  localparam logic [15:0] ADDRESS_OVERHEAD = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4453_4B01;
  localparam logic [31:0] CTRL_RESET = 32'h0000_C800;
  localparam int STATE_START = 0;
  localparam int STATE_RUN = 3;

  // BENCH TIMING
  localparam real REG_PERIOD_NS = 5.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_PHASE_NS = 1.9;
  localparam real REG_DRIVE_NS = 1.0;
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam real LANE_SKEW_NS = 180.0;
  localparam real INSTANCE_SKEW_NS = 250.0;
  localparam real RUN_TIMEOUT_NS = 40000.0;

  // The partitions have 32 comparators a lane, so lock takes at most 64 / 32 + 1 marker periods.
  localparam int N_CMP = 32;
  localparam int LOCK_PERIODS = 3;

  // WALK TIMING
  // Each step resets the block and moves every lane to its next comparator of group 0. The
  // lanes start to hunt HUNT_WORDS words before their next marker, and decoys fill the hunt.
  localparam int WALK_STEPS = N_CMP;
  localparam int HUNT_WORDS = 176;
  localparam int DECOY_FIRST = 160;
  localparam int DECOY_LAST = 12;
  localparam int DECOY_SPACING = 3;
  localparam int RANDOM_DECOYS = 16;
  localparam real WALK_RESET_NS = 10.0;
  localparam real WALK_CHECK_NS = 100.0;

  // SCAN TIMING
  // The first marker after reset reaches the lanes at this scan_clk edge.
  localparam int SCAN_MARKER_EDGE = 40;

  // PORTS
  logic lane_clk [16];
  logic [63:0] lane_data [16];
  logic core_clk;
  logic reg_clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic reg_req;
  logic reg_wr;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [127:0] fec0_data;
  wire [127:0] fec1_data;
  wire [127:0] fec2_data;
  wire [127:0] fec3_data;
  wire [3:0] fec_valid;
  wire [3:0] fec_sof;
  wire [3:0] fec_som;

  // DESIGN
  dsk_top dut (
    .lane_clk0(lane_clk[0]), .lane_clk1(lane_clk[1]), .lane_clk2(lane_clk[2]), .lane_clk3(lane_clk[3]),
    .lane_clk4(lane_clk[4]), .lane_clk5(lane_clk[5]), .lane_clk6(lane_clk[6]), .lane_clk7(lane_clk[7]),
    .lane_clk8(lane_clk[8]), .lane_clk9(lane_clk[9]), .lane_clk10(lane_clk[10]), .lane_clk11(lane_clk[11]),
    .lane_clk12(lane_clk[12]), .lane_clk13(lane_clk[13]), .lane_clk14(lane_clk[14]), .lane_clk15(lane_clk[15]),
    .lane_data0(lane_data[0]), .lane_data1(lane_data[1]), .lane_data2(lane_data[2]), .lane_data3(lane_data[3]),
    .lane_data4(lane_data[4]), .lane_data5(lane_data[5]), .lane_data6(lane_data[6]), .lane_data7(lane_data[7]),
    .lane_data8(lane_data[8]), .lane_data9(lane_data[9]), .lane_data10(lane_data[10]), .lane_data11(lane_data[11]),
    .lane_data12(lane_data[12]), .lane_data13(lane_data[13]), .lane_data14(lane_data[14]), .lane_data15(lane_data[15]),
    .fec0_data(fec0_data), .fec0_valid(fec_valid[0]), .fec0_sof(fec_sof[0]), .fec0_som(fec_som[0]),
    .fec1_data(fec1_data), .fec1_valid(fec_valid[1]), .fec1_sof(fec_sof[1]), .fec1_som(fec_som[1]),
    .fec2_data(fec2_data), .fec2_valid(fec_valid[2]), .fec2_sof(fec_sof[2]), .fec2_som(fec_som[2]),
    .fec3_data(fec3_data), .fec3_valid(fec_valid[3]), .fec3_sof(fec_sof[3]), .fec3_som(fec_som[3]),
    .reg_clk(reg_clk), .reg_req(reg_req), .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .core_clk(core_clk), .rst_n(rst_n),
    .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // TEST SETTINGS
  string test_name;
  bit keep_going;
  real core_period_ns;
  real lane_period_ns;
  real frame_ns;
  real ppm;
  real watchdog_ns;
  real mfas_zero_ns;
  longint base_word;
  bit setup_done;
  bit scan_run;

  // ERROR INJECTION
  bit marker_errors;
  bit mask_errors;                       // markers from marker_masks, payload with decoys
  logic [63:0] marker_masks [longint];   // by lane_key(frame, slice, logical)
  logic [63:0] decoy_masks [longint];    // payload bits replaced by a decoy, by lane_key(word index, slice, logical)
  logic [63:0] decoy_bits [longint];
  logic [3:0] fas_error_slices;
  longint fas_error_first;
  longint fas_error_last;
  logic [3:0] mfas_error_slices;
  longint mfas_error_first;
  longint mfas_error_last;
  longint swap_first;                    // frames whose LM carries another lane's number
  longint swap_last;
  int swap_logical [4];                  // by slice: the logical lane whose LM is changed
  int swap_number [4];                   // by slice: the number that LM carries

  // LANES
  int lane_instance [16];
  int lane_logical [16];
  int lane_offset [16];
  real lane_arrival_ns [16];
  longint lane_words [16];
  longint lane_bit_shift [16];
  real lane_phase_ns [16];
  bit lane_running [16];
  logic [7:0] lane_numbers [4];
  logic [31:0] lane_offsets [4];

  // RANDOM NUMBERS
  // An own generator keeps every run the same whatever the simulator seeds.
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // TRANSMITTED WORDS
  function automatic longint lane_key(longint index, int slice, int logical);
    return 16 * index + 4 * slice + logical;
  endfunction

  // Bits 63:48 name the frame. The rest vary, so that every bit of the capture bank takes both values.
  function automatic logic [63:0] overhead_word(int slice, int word, longint frame);
    logic [63:0] hash;
    hash = mix({frame[39:0], 8'(slice), 8'(word), 8'h0E});
    return {frame[15:0], hash[47:0]};
  endfunction

  // Three nibbles of a marker are wrong, at places that move by three nibbles a frame. The
  // comparator must still match, since at most 3 of 16 nibbles may differ.
  function automatic logic [63:0] marker_damage(int slice, int logical, longint frame);
    logic [63:0] damage;
    int first;
    first = int'((3 * frame + 5 * (4 * slice + logical)) % 16);
    damage = '0;
    damage[4 * first +: 4] = 4'h5;
    damage[4 * ((first + 5) % 16) +: 4] = 4'hA;
    damage[4 * ((first + 11) % 16) +: 4] = 4'hF;
    return damage;
  endfunction

  function automatic logic [63:0] transmitted_word(int slice, int logical, longint word_index);
    longint frame;
    int column;
    logic [63:0] hash;
    logic [63:0] word;
    logic [47:0] fas;
    frame = word_index / COLUMNS;
    column = int'(word_index % COLUMNS);
    if (column == 0) begin
      if (mask_errors && marker_masks.exists(lane_key(frame, slice, logical))) return CM ^ marker_masks[lane_key(frame, slice, logical)];
      return marker_errors ? CM ^ marker_damage(slice, logical, frame) : CM;
    end
    if (column == 1) begin
      int number;
      number = logical;
      if (frame >= swap_first && frame <= swap_last && logical == swap_logical[slice]) number = swap_number[slice];
      return {6'b0, 2'(number), ~{6'b0, 2'(number)}, 8'(slice), ~8'(slice), LM_FILL};
    end
    if (column == 2 && logical == 0) begin
      hash = mix({frame[47:0], 16'h5E5E});
      fas = FAS;
      if (fas_error_slices[slice] && frame >= fas_error_first && frame <= fas_error_last) fas[20] = ~fas[20];
      if (mfas_error_slices[slice] && frame >= mfas_error_first && frame <= mfas_error_last) return {fas, frame[7:0] ^ 8'h5A, hash[7:0]};
      return {fas, frame[7:0], hash[7:0]};
    end
    if (column == 2) return overhead_word(slice, logical - 1, frame);
    if (column == 3) return overhead_word(slice, logical + 3, frame);
    hash = mix({frame[31:0], 2'(slice), 2'(logical), 10'(column), 18'h2A5A5});
    word = {4'h9, 2'(slice), 2'(logical), frame[15:0], 10'(column), hash[29:0]};
    if (mask_errors && decoy_masks.exists(lane_key(word_index, slice, logical)))
      word = (word & ~decoy_masks[lane_key(word_index, slice, logical)]) | decoy_bits[lane_key(word_index, slice, logical)];
    return word;
  endfunction

  // A bit slip of the SerDes shifts the aligned words one bit later.
  function automatic logic [63:0] slipped_word(int slice, int logical, longint word_index);
    return (transmitted_word(slice, logical, word_index - 1) << 63) | (transmitted_word(slice, logical, word_index) >> 1);
  endfunction

  // RECEIVED WORDS
  // r[m][63 - j] = s[64m + j - o]: the bit position of received word m is 64 m - o on the lane's own delay.
  function automatic logic [63:0] received_word(int lane, longint edge_number);
    longint position;
    longint word_index;
    int shift;
    logic [63:0] first;
    position = 64 * (edge_number - lane_words[lane] + base_word) + lane_bit_shift[lane];
    word_index = position >>> 6;
    shift = int'(position & 63);
    first = transmitted_word(lane_instance[lane], lane_logical[lane], word_index);
    if (shift == 0) return first;
    return (first << shift) | (transmitted_word(lane_instance[lane], lane_logical[lane], word_index + 1) >> (64 - shift));
  endfunction

  // CLOCKS
  // Each lane edge is placed from its own phase and the shared period, so no rounding accumulates.
  // In the scan run the lane clocks stay low and every lane takes one word per scan_clk cycle. The
  // word is valid only from 3 ns before to 1 ns after the rising edge, and inverted in between, so
  // that a lane domain clocked on the wrong edge sees no marker.
  for (genvar lane = 0; lane < 16; lane++) begin : lane_source
    initial begin
      longint edge_number;
      real edge_ns;
      lane_clk[lane] = 1'b0;
      lane_data[lane] = '0;
      wait (setup_done);
      edge_number = 0;
      lane_data[lane] = received_word(lane, 0);
      while (scan_run) begin
        @(posedge scan_clk);
        #(1.0);
        edge_number++;
        lane_data[lane] = ~received_word(lane, edge_number);
        #(SCAN_PERIOD_NS - 4.0);
        lane_data[lane] = received_word(lane, edge_number);
      end
      forever begin
        edge_ns = lane_phase_ns[lane] + real'(edge_number) * lane_period_ns;
        #(edge_ns - $realtime);
        if (lane_running[lane]) lane_clk[lane] = 1'b1;
        #(edge_ns + lane_period_ns / 2.0 - $realtime);
        lane_clk[lane] = 1'b0;
        edge_number++;
        lane_data[lane] = received_word(lane, edge_number);
      end
    end
  end

  // The scan run stops core_clk and reg_clk, so that every domain can only run on scan_clk.
  initial begin
    core_clk = 1'b0;
    wait (setup_done);
    forever begin
      #(core_period_ns / 2.0);
      if (!scan_run) core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(0.7);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (!scan_run) reg_clk = ~reg_clk;
    end
  end

  // clocks of the register port and of the domain behind the fec outputs
  wire bus_clk = test_mode ? scan_clk : reg_clk;
  wire output_clk = test_mode ? scan_clk : core_clk;

  initial begin
    scan_clk = 1'b0;
    #(SCAN_PHASE_NS);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // FAILURES
  int failures;
  string first_failure;

  task automatic finish_bench();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", first_failure);
    $finish;
  endtask

  task automatic fail(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    failures++;
    if (failures == 1) first_failure = message;
    if (!keep_going || failures >= 20) finish_bench();
  endtask

  task automatic note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    keep_going = 1'b0;
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
  end

  // BUFFER FILL
  // The acceptance runs measure the peak fill of every lane and instance buffer from the
  // design's own pointers. Reading inside the design is not allowed in the sign-off bench,
  // which also runs on netlists, so this part is built only with DSK_BUFFER_FILL defined.
  // Each view is sampled mid-cycle on the clock that moves both of its pointers.
`ifdef DSK_BUFFER_FILL
  localparam int LANE_DEPTH_WORDS = 128;
  localparam int INSTANCE_DEPTH_COLUMNS = 128;
  localparam int MACRO_DEPTH_ROWS = 64;

  bit fill_checked;
  wire [7:0] lane_write_pointer [16];
  wire [7:0] lane_read_seen [16];        // read pointer as the full test sees it, lane clock
  wire [7:0] lane_write_seen [16];       // write pointer as the read side sees it, core clock
  wire [7:0] lane_read_pointer [16];
  wire       lane_overflow [16];
  wire [7:0] instance_held [4];
  wire [6:0] instance_read_pointer [4];
  wire       instance_full_event [4];
  int lane_peak_full_test [16];
  real lane_peak_ns [16];
  int lane_peak_read_side [16];
  int instance_peak [4];
  real instance_peak_ns [4];
  int macro_peak [4][2];                 // by instance: even and odd macro

`define DSK_LANE_PROBE(LANE, PART, K) \
  assign lane_write_pointer[LANE] = dut.u_part``PART.u_lane_rx``K.write_pointer; \
  assign lane_read_seen[LANE] = dut.u_part``PART.u_lane_rx``K.read_binary; \
  assign lane_overflow[LANE] = dut.u_part``PART.u_lane_rx``K.overflow; \
  assign lane_write_seen[LANE] = dut.u_part``PART.u_core.u_lane_read``K.write_binary; \
  assign lane_read_pointer[LANE] = dut.u_part``PART.u_core.u_lane_read``K.read_pointer;

`define DSK_INSTANCE_PROBE(SLICE) \
  assign instance_held[SLICE] = dut.u_buffer``SLICE.held; \
  assign instance_read_pointer[SLICE] = dut.u_buffer``SLICE.read_pointer; \
  assign instance_full_event[SLICE] = dut.u_buffer``SLICE.full_event;

  `DSK_LANE_PROBE(0, 0, 0)
  `DSK_LANE_PROBE(1, 0, 1)
  `DSK_LANE_PROBE(2, 0, 2)
  `DSK_LANE_PROBE(3, 0, 3)
  `DSK_LANE_PROBE(4, 1, 0)
  `DSK_LANE_PROBE(5, 1, 1)
  `DSK_LANE_PROBE(6, 1, 2)
  `DSK_LANE_PROBE(7, 1, 3)
  `DSK_LANE_PROBE(8, 2, 0)
  `DSK_LANE_PROBE(9, 2, 1)
  `DSK_LANE_PROBE(10, 2, 2)
  `DSK_LANE_PROBE(11, 2, 3)
  `DSK_LANE_PROBE(12, 3, 0)
  `DSK_LANE_PROBE(13, 3, 1)
  `DSK_LANE_PROBE(14, 3, 2)
  `DSK_LANE_PROBE(15, 3, 3)
  `DSK_INSTANCE_PROBE(0)
  `DSK_INSTANCE_PROBE(1)
  `DSK_INSTANCE_PROBE(2)
  `DSK_INSTANCE_PROBE(3)

  // The full test sees the write pointer against the synchronised read pointer, so it never
  // sees fewer words than are held. The read side never sees more.
  for (genvar lane = 0; lane < 16; lane++) begin : lane_fill
    always @(negedge lane_clk[lane]) begin
      int seen;
      if (fill_checked) begin
        seen = int'(8'(lane_write_pointer[lane] - lane_read_seen[lane]));
        if (seen > lane_peak_full_test[lane]) begin
          lane_peak_full_test[lane] = seen;
          lane_peak_ns[lane] = $realtime;
        end
        if (lane_overflow[lane]) fail($sformatf("lane %0d: lane buffer overflow with %0d words seen by the full test", lane, seen));
      end
    end

    always @(negedge core_clk) begin
      int seen;
      if (fill_checked) begin
        seen = int'(8'(lane_write_seen[lane] - lane_read_pointer[lane]));
        if (seen > lane_peak_read_side[lane]) lane_peak_read_side[lane] = seen;
      end
    end
  end

  // Column c lies in macro c[0], so the even macro holds the columns from the read pointer
  // on whose pointer is even.
  for (genvar slice = 0; slice < 4; slice++) begin : instance_fill
    always @(negedge core_clk) begin
      int held;
      int even;
      if (fill_checked) begin
        held = int'(instance_held[slice]);
        even = (held + (instance_read_pointer[slice][0] ? 0 : 1)) / 2;
        if (held > instance_peak[slice]) begin
          instance_peak[slice] = held;
          instance_peak_ns[slice] = $realtime;
        end
        if (even > macro_peak[slice][0]) macro_peak[slice][0] = even;
        if (held - even > macro_peak[slice][1]) macro_peak[slice][1] = held - even;
        if (instance_full_event[slice]) fail($sformatf("instance %0d: column discarded by a full instance buffer", slice));
      end
    end
  end

  task automatic start_fill_check();
    for (int lane = 0; lane < 16; lane++) begin
      lane_peak_full_test[lane] = 0;
      lane_peak_read_side[lane] = 0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      instance_peak[slice] = 0;
      macro_peak[slice][0] = 0;
      macro_peak[slice][1] = 0;
    end
    fill_checked = 1'b1;
    note("buffer fill measured from here");
  endtask

  // A buffer that reaches its depth fails, even without a discarded word.
  task automatic report_fill();
    int lane_most;
    int instance_most;
    lane_most = 0;
    instance_most = 0;
    for (int lane = 0; lane < 16; lane++) begin
      $display("FILL lane %0d partition %0d physical %0d: peak %0d of %0d words seen by the full test (first at %0.1f ns), %0d by the read side",
               lane, lane / 4, lane % 4, lane_peak_full_test[lane], LANE_DEPTH_WORDS, lane_peak_ns[lane], lane_peak_read_side[lane]);
      if (lane_peak_full_test[lane] > lane_most) lane_most = lane_peak_full_test[lane];
      if (lane_peak_full_test[lane] >= LANE_DEPTH_WORDS)
        fail($sformatf("lane %0d: lane buffer reached %0d of %0d words", lane, lane_peak_full_test[lane], LANE_DEPTH_WORDS));
    end
    for (int slice = 0; slice < 4; slice++) begin
      $display("FILL instance %0d: peak %0d of %0d columns (first at %0.1f ns); even macro %0d of %0d rows, odd macro %0d of %0d rows",
               slice, instance_peak[slice], INSTANCE_DEPTH_COLUMNS, instance_peak_ns[slice], macro_peak[slice][0], MACRO_DEPTH_ROWS,
               macro_peak[slice][1], MACRO_DEPTH_ROWS);
      if (instance_peak[slice] > instance_most) instance_most = instance_peak[slice];
      if (instance_peak[slice] >= INSTANCE_DEPTH_COLUMNS)
        fail($sformatf("instance %0d: instance buffer reached %0d of %0d columns", slice, instance_peak[slice], INSTANCE_DEPTH_COLUMNS));
    end
    $display("FIGURE lane_buffer_peak_words %0d", lane_most);
    $display("FIGURE instance_buffer_peak_columns %0d", instance_most);
  endtask
`endif

  // OUTPUT CHECKER
  // Samples the fec outputs mid-cycle. Every beat is compared word for word with the transmitted stream.
  bit check_on;
  bit allow_resync;
  bit stream_on;
  int next_beat;
  longint stream_frame;
  int stream_column;
  bit stream_som;
  longint last_frame;
  longint last_overhead_frame;
  int streams;
  int reset_cycles;
  longint sof_count;
  longint som_count;
  real last_sof_ns;
  longint stream_sofs;
  longint stream_first_frame;
  real stream_first_sof_ns;
  real stream_last_sof_ns;
  real stream_lag_first_ns;
  real stream_lag_last_ns;
  longint columns_checked;
  real sof_history [16];
  logic [127:0] held_data [4];
  logic [127:0] early_beats [2][2][4];

  // Slip tolerance: the slipped lane may carry words one bit late until the stream restarts.
  int slip_lane;
  bit slip_active;
  int slip_instance;
  int slip_logical;
  bit slip_seen;
  longint slipped_columns;

  function automatic logic [127:0] fec_data(int slice);
    case (slice)
      0: return fec0_data;
      1: return fec1_data;
      2: return fec2_data;
      default: return fec3_data;
    endcase
  endfunction

  task automatic start_stream();
    stream_on = 1'b1;
    stream_frame = -1;
    stream_column = 0;
    stream_sofs = 0;
    streams++;
    slip_active = 1'b0;
  endtask

  function automatic bit word_matches(int slice, int logical, longint word_index, logic [63:0] observed);
    return observed == transmitted_word(slice, logical, word_index);
  endfunction

  // The word that spans the slip repeats one bit: its first bits are the old word's, the rest the slipped word's.
  function automatic bit spans_slip(logic [63:0] original, logic [63:0] slipped, logic [63:0] observed);
    logic [63:0] head;
    for (int bits = 0; bits <= 64; bits++) begin
      head = bits == 0 ? 64'h0 : ~(64'hFFFF_FFFF_FFFF_FFFF >> bits);
      if (observed == ((original & head) | (slipped & ~head))) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_word(int slice, int logical, longint word_index, logic [63:0] observed);
    bit slipped_lane;
    logic [63:0] slipped;
    slipped_lane = slip_active && slice == slip_instance && logical == slip_logical && word_index >= 1;
    if (slipped_lane) slipped = slipped_word(slice, logical, word_index);
    if (slipped_lane && slip_seen && observed == slipped) begin
      slipped_columns++;
      return;
    end
    if (slipped_lane && !slip_seen && observed != transmitted_word(slice, logical, word_index)
        && spans_slip(transmitted_word(slice, logical, word_index), slipped, observed)) begin
      note($sformatf("first slipped word on fec%0d logical lane %0d, frame %0d column %0d", slice, logical, word_index / COLUMNS,
                     word_index % COLUMNS));
      slip_seen = 1'b1;
      slipped_columns++;
      return;
    end
    if (slipped_lane && slip_seen) begin
      fail($sformatf("fec%0d logical lane %0d after the slip: %h, expected the slipped word %h", slice, logical, observed,
                     slipped_word(slice, logical, word_index)));
      return;
    end
    if (observed != transmitted_word(slice, logical, word_index))
      fail($sformatf("fec%0d logical lane %0d frame %0d column %0d: %h, expected %h", slice, logical, word_index / COLUMNS,
                     word_index % COLUMNS, observed, transmitted_word(slice, logical, word_index)));
  endtask

  // The frame of a new stream is found at its column 2 among the frames sent in the last two frame times.
  task automatic find_frame();
    longint newest;
    longint candidate;
    newest = longint'($floor((real'(base_word) + $realtime / lane_period_ns) / real'(COLUMNS)));
    for (candidate = newest; candidate >= newest - 2; candidate--) begin
      for (int slice = 0; slice < 4; slice++) begin
        logic [127:0] data;
        data = fec_data(slice);
        if (word_matches(slice, 0, candidate * COLUMNS + 2, data[63:0]) && word_matches(slice, 1, candidate * COLUMNS + 2, data[127:64])) begin
          stream_frame = candidate;
          return;
        end
      end
    end
    fail("column 2 of a new stream matches no frame sent in the last two frame times");
  endtask

  task automatic frame_known();
    real lag_ns;
    if (stream_sofs == 1) begin
      stream_first_frame = stream_frame;
      note($sformatf("output stream %0d starts at frame %0d", streams, stream_frame));
    end
    if (stream_frame <= last_frame) fail($sformatf("frame %0d sent again after frame %0d", stream_frame, last_frame));
    if (stream_som != (stream_frame % 256 == 0))
      fail($sformatf("fec som is %0d on frame %0d (MFAS %0d)", stream_som, stream_frame, stream_frame % 256));
    if (stream_som) som_count++;
    last_frame = stream_frame;
    lag_ns = last_sof_ns - real'(stream_frame * COLUMNS - base_word) * lane_period_ns;
    if (stream_sofs == 1) stream_lag_first_ns = lag_ns;
    stream_lag_last_ns = lag_ns;
  endtask

  task automatic check_column_beat(int beat, int column, logic [127:0] data [4]);
    longint word_index;
    word_index = stream_frame * COLUMNS + column;
    for (int slice = 0; slice < 4; slice++) begin
      check_word(slice, 2 * beat, word_index, data[slice][63:0]);
      check_word(slice, 2 * beat + 1, word_index, data[slice][127:64]);
    end
  endtask

  // Columns 0 and 1 of a new stream wait for its frame, which column 2 names.
  task automatic check_beat(int beat);
    logic [127:0] data [4];
    for (int slice = 0; slice < 4; slice++) data[slice] = fec_data(slice);
    if (stream_frame < 0) early_beats[stream_column][beat] = data;
    else check_column_beat(beat, stream_column, data);
  endtask

  task automatic check_early_columns();
    for (int column = 0; column < 2; column++) begin
      check_column_beat(0, column, early_beats[column][0]);
      check_column_beat(1, column, early_beats[column][1]);
    end
  endtask

  task automatic check_outputs();
    logic [3:0] valid;
    logic [3:0] sof;
    logic [3:0] som;
    valid = fec_valid;
    sof = fec_sof;
    som = fec_som;

    // reset
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2 && valid != 4'h0) fail("fec valid high while the core domain is in reset");
      stream_on = 1'b0;
      next_beat = 0;
      for (int slice = 0; slice < 4; slice++) held_data[slice] = fec_data(slice);
      return;
    end
    reset_cycles = 0;

    // four outputs in step
    if (valid != 4'h0 && valid != 4'hF) fail($sformatf("fec valid not in step: %b", valid));
    if (sof != 4'h0 && sof != 4'hF) fail($sformatf("fec sof not in step: %b", sof));
    if (som != 4'h0 && som != 4'hF) fail($sformatf("fec som not in step: %b", som));

    // idle cycle
    if (!valid[0]) begin
      if (sof[0] || som[0]) fail("fec sof or som high without valid");
      if (next_beat == 1) fail($sformatf("beat 1 of frame %0d column %0d missing after beat 0", stream_frame, stream_column));
      for (int slice = 0; slice < 4; slice++) begin
        if (fec_data(slice) != held_data[slice]) fail($sformatf("fec%0d data changed while valid is low", slice));
      end
      next_beat = 0;
      return;
    end
    for (int slice = 0; slice < 4; slice++) held_data[slice] = fec_data(slice);

    // beat 1
    if (next_beat == 1) begin
      if (sof[0] || som[0]) fail("fec sof or som high on beat 1");
      check_beat(1);
      columns_checked++;
      if (stream_column == 3 && stream_frame >= 0) last_overhead_frame = stream_frame;
      next_beat = 0;
      return;
    end

    // beat 0
    if (som[0] && !sof[0]) fail("fec som high without sof");
    if (sof[0]) begin
      if (stream_on && stream_column == COLUMNS - 1) begin
        stream_column = 0;
        if (stream_frame >= 0) stream_frame++;
      end else begin
        if (stream_on && !allow_resync) fail($sformatf("sof after frame %0d column %0d: columns lost", stream_frame, stream_column));
        if (stream_on) note($sformatf("output restarts after frame %0d column %0d", stream_frame, stream_column));
        start_stream();
      end
      stream_som = som[0];
      sof_count++;
      stream_sofs++;
      last_sof_ns = $realtime;
      sof_history[sof_count % 16] = $realtime;
      if (stream_sofs == 1) stream_first_sof_ns = $realtime;
      stream_last_sof_ns = $realtime;
    end else begin
      if (!stream_on) fail("fec output starts without sof");
      else if (stream_column == COLUMNS - 1) fail($sformatf("no sof on column 0 after frame %0d", stream_frame));
      stream_column++;
    end
    if (stream_frame >= 0 && stream_column == 0) frame_known();
    if (stream_frame < 0 && stream_column == 2) begin
      find_frame();
      if (stream_frame >= 0) begin
        frame_known();
        check_early_columns();
      end
    end
    check_beat(0);
    next_beat = 1;
  endtask

  initial begin
    check_on = 1'b0;
    stream_on = 1'b0;
    next_beat = 0;
    last_frame = -1;
    last_overhead_frame = -1;
    forever begin
      @(negedge output_clk);
      if (check_on) check_outputs();
    end
  end

  // REGISTER PORT MONITOR
  // Checks the acknowledge rules on every cycle of the register port's clock, sampled after the edge.
  bit request_open;
  real request_raised_ns;
  real reg_edge_ns;
  bit reset_seen_by_reg;

  initial begin
    forever begin
      @(posedge bus_clk);
      reg_edge_ns = $realtime;
      reset_seen_by_reg = !rst_n;
      #(REG_DRIVE_NS - 0.2);
      if (check_on && reg_ack && !request_open) fail("reg_ack without a request");
      if (check_on && reg_ack && reset_seen_by_reg) fail("reg_ack while rst_n is low");
    end
  end

  // REGISTER PORT MASTER
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge bus_clk);
    #(REG_DRIVE_NS);
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    request_open = 1'b1;
    request_raised_ns = $realtime;
    waited = 0;
    do begin
      @(posedge bus_clk);
      #(REG_DRIVE_NS);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack in %0d cycles for a %s of address %h", REG_TIMEOUT_CYCLES, write ? "write" : "read", address));
        request_open = 1'b0;
        reg_req = 1'b0;
        read_data = 'x;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    if (write && read_data != 32'h0) fail($sformatf("write of address %h acknowledged with reg_rdata %h", address, read_data));

    // a synchronous master drops the request one cycle after the acknowledge
    @(posedge bus_clk);
    #(REG_DRIVE_NS);
    if (reg_ack) fail($sformatf("reg_ack high for two cycles at address %h", address));
    reg_req = 1'b0;
    request_open = 1'b0;
    reg_wr = random_word() % 2 == 1;
    reg_addr = 16'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (address %h): read %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // SETUP
  function automatic longint text_hash(string text);
    logic [63:0] hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int index = 0; index < text.len(); index++) hash = (hash ^ 64'(text[index])) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  task automatic place_lane(int lane, real arrival_ns);
    real position;
    longint words;
    lane_arrival_ns[lane] = arrival_ns;
    position = arrival_ns / lane_period_ns - real'(lane_offset[lane]) / 64.0;
    words = longint'($floor(position));
    lane_words[lane] = words;
    lane_phase_ns[lane] = (position - real'(words)) * lane_period_ns;
    lane_bit_shift[lane] = -longint'(lane_offset[lane]);
  endtask

  // Instance base delays and lane skews: the latest instance starts 250 ns after the earliest,
  // and its last lane arrives 180 ns after its first (partition outputs 430 ns apart).
  task automatic place_lanes(int earliest, int latest);
    int order [4];
    int permutation [4];
    real instance_delay [4];
    real delays [4];
    for (int slice = 0; slice < 4; slice++) begin
      if (slice == earliest) instance_delay[slice] = 0.0;
      else if (slice == latest) instance_delay[slice] = INSTANCE_SKEW_NS;
      else instance_delay[slice] = INSTANCE_SKEW_NS * random_unit();
    end
    for (int slice = 0; slice < 4; slice++) begin
      delays[0] = 0.0;
      for (int index = 1; index < 4; index++) begin
        if (slice == earliest) delays[index] = random_unit();
        else delays[index] = LANE_SKEW_NS * random_unit();
      end
      if (slice == latest) delays[3] = LANE_SKEW_NS;

      // physical places of the four delays and logical numbers
      for (int index = 0; index < 4; index++) begin
        order[index] = index;
        permutation[index] = index;
      end
      for (int index = 3; index > 0; index--) begin
        int other;
        int swap;
        other = random_below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
        other = random_below(index + 1);
        swap = permutation[index];
        permutation[index] = permutation[other];
        permutation[other] = swap;
      end
      for (int physical = 0; physical < 4; physical++) begin
        int lane;
        lane = 4 * slice + physical;
        lane_instance[lane] = slice;
        lane_logical[lane] = permutation[physical];
        lane_offset[lane] = random_below(64);
        place_lane(lane, instance_delay[slice] + delays[order[physical]]);
      end
    end
  endtask

  // The walk and the scan run place all lanes within 0.3 ns, so that the four lanes of a partition
  // lock at the same edge, send their first marker notices with all four locked, and release at once.
  task automatic place_lanes_together();
    for (int slice = 0; slice < 4; slice++) begin
      int permutation [4];
      for (int index = 0; index < 4; index++) permutation[index] = index;
      for (int index = 3; index > 0; index--) begin
        int other;
        int swap;
        other = random_below(index + 1);
        swap = permutation[index];
        permutation[index] = permutation[other];
        permutation[other] = swap;
      end
      for (int physical = 0; physical < 4; physical++) begin
        int lane;
        lane = 4 * slice + physical;
        lane_instance[lane] = slice;
        lane_logical[lane] = permutation[physical];
        // The offset moves only the bit shift, so that every lane keeps the same word edges.
        lane_offset[lane] = 0;
        place_lane(lane, scan_run ? 0.0 : 0.3 * random_unit());
        lane_offset[lane] = random_below(N_CMP);
        lane_bit_shift[lane] = -longint'(lane_offset[lane]);
      end
    end
  endtask

  task automatic describe_lanes();
    for (int lane = 0; lane < 16; lane++)
      note($sformatf("lane %0d: partition %0d physical %0d logical %0d offset %0d arrival %0.3f ns (%0d words, phase %0.3f ns)", lane,
                     lane / 4, lane % 4, lane_logical[lane], lane_offset[lane], lane_arrival_ns[lane], lane_words[lane],
                     lane_phase_ns[lane]));
  endtask

  task automatic expected_lane_fields();
    for (int slice = 0; slice < 4; slice++) begin
      lane_numbers[slice] = '0;
      lane_offsets[slice] = '0;
      for (int physical = 0; physical < 4; physical++) begin
        lane_numbers[slice][2 * physical +: 2] = 2'(lane_logical[4 * slice + physical]);
        lane_offsets[slice][8 * physical +: 6] = 6'(lane_offset[4 * slice + physical]);
      end
    end
  endtask

  task automatic setup();
    longint seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    keep_going = $test$plusargs("keep_going");
    marker_errors = test_name != "workload" && test_name != "workload_slow" && test_name != "walk" && test_name != "scan";
    mask_errors = test_name == "walk" || test_name == "frame_errors";
    scan_run = test_name == "scan";
    fas_error_slices = 4'h0;
    mfas_error_slices = 4'h0;
    swap_first = 1;
    swap_last = 0;
    random_state = text_hash(test_name) ^ mix(64'(seed));
    if (random_state == 0) random_state = 64'h1;

    // per test
    ppm = 100.0;
    watchdog_ns = 60000.0;
    mfas_zero_ns = 22000.0;
    case (test_name)
      "workload": begin
        watchdog_ns = 60000.0;
        mfas_zero_ns = 17000.0;
      end
      "workload_slow": begin
        ppm = -100.0;
        watchdog_ns = 60000.0;
        mfas_zero_ns = 17000.0;
      end
      "lane_stop": begin
        ppm = -100.0;
        watchdog_ns = 80000.0;
        mfas_zero_ns = 46000.0;
      end
      "reset_stop": begin
        watchdog_ns = 80000.0;
        mfas_zero_ns = 45000.0;
      end
      "slip": begin
        ppm = -100.0;
        watchdog_ns = 80000.0;
        mfas_zero_ns = 52500.0;
      end
      "overhead": begin
        watchdog_ns = 110000.0;
        mfas_zero_ns = 20000.0;
      end
      "freeze_reset": begin
        watchdog_ns = 70000.0;
      end
      "frame_errors": begin
        watchdog_ns = 80000.0;
        mfas_zero_ns = 56500.0;
      end
      "walk": begin
        watchdog_ns = 115000.0;
      end
      "scan": begin
        ppm = 0.0;
        watchdog_ns = 32000.0;
      end
      default: ;
    endcase
    lane_period_ns = 1000.0 / (LANE_NOMINAL_MHZ * (1.0 + ppm * 1.0e-6));
    if (scan_run) lane_period_ns = SCAN_PERIOD_NS;
    frame_ns = lane_period_ns * real'(COLUMNS);

    // lanes
    if (test_name == "workload") place_lanes(0, 3);
    else if (test_name == "workload_slow") place_lanes(3, 0);
    else if (test_name == "walk" || scan_run) place_lanes_together();
    else begin
      int earliest;
      int latest;
      earliest = random_below(4);
      latest = (earliest + 1 + random_below(3)) % 4;
      place_lanes(earliest, latest);
    end
    for (int lane = 0; lane < 16; lane++) lane_running[lane] = 1'b1;
    expected_lane_fields();

    // The frame with MFAS 0 is sent at mfas_zero_ns, so that som is seen while the output runs.
    base_word = 16 * 256 * COLUMNS - longint'(mfas_zero_ns / lane_period_ns);
    if (scan_run) base_word = 16 * 256 * COLUMNS + 1 - SCAN_MARKER_EDGE;
    note($sformatf("test %s: lanes at %0.1f ppm (period %0.6f ns), core_clk period %0.3f ns", test_name, ppm, lane_period_ns, core_period_ns));
  endtask

  // BRING-UP
  real reset_release_ns;
  real run_ns;

  // A wait under half a picosecond would round to zero.
  task automatic wait_until(real time_ns);
    if (time_ns > $realtime + 0.0005) #(time_ns - $realtime);
  endtask

  // rst_n rises just after a reg_clk edge, so that the next edge is the first one after reset.
  task automatic reset_pulse(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    @(posedge bus_clk);
    #(REG_DRIVE_NS);
    rst_n = 1'b1;
    reset_release_ns = $realtime;
  endtask

  // A request raised together with the reset release must wait until the core domain is out of reset.
  task automatic first_cycle_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    int waited;
    if ($realtime != reset_release_ns) fail("first_cycle_read must follow reset_pulse directly");
    reg_req = 1'b1;
    reg_wr = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    request_open = 1'b1;
    waited = 0;
    do begin
      @(posedge bus_clk);
      #(REG_DRIVE_NS);
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("a read of %s raised in the first reg_clk cycle after reset is not acknowledged in %0d cycles", what,
                       REG_TIMEOUT_CYCLES));
        reg_req = 1'b0;
        request_open = 1'b0;
        return;
      end
    end while (!reg_ack);
    value = reg_rdata;
    note($sformatf("read of %s raised in the first reg_clk cycle after reset: acknowledged after %0d cycles with %h", what, waited, value));
    if (value != expected) fail($sformatf("read of %s in the first cycle after reset: %h, expected %h", what, value, expected));
    @(posedge bus_clk);
    #(REG_DRIVE_NS);
    if (reg_ack) fail("reg_ack high for two cycles after reset");
    reg_req = 1'b0;
    request_open = 1'b0;
  endtask

  // An ordinary master waits a while after reset before its first request.
  task automatic reset_and_settle(real low_ns);
    reset_pulse(low_ns);
    #(100.0);
    check_reset_registers("after reset");
  endtask

  task automatic wait_for_lock(real start_ns);
    logic [31:0] value;
    bit locked;
    real limit_ns;
    limit_ns = real'(LOCK_PERIODS) * frame_ns + 600.0;
    do begin
      locked = 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        reg_read(ADDRESS_LANE_STATUS + 16'(16 * slice), value);
        if (value[3:0] != 4'hF) locked = 1'b0;
      end
      if (!locked && $realtime - start_ns > limit_ns) begin
        fail($sformatf("lanes not locked %0.0f ns after a clean stream started (limit %0.0f ns)", $realtime - start_ns, limit_ns));
        return;
      end
    end while (!locked);
    note($sformatf("all 16 lanes locked %0.0f ns after the stream started", $realtime - start_ns));
  endtask

  task automatic wait_for_state(int state, real timeout_ns);
    logic [31:0] value;
    real start_ns;
    start_ns = $realtime;
    forever begin
      reg_read(ADDRESS_STATUS, value);
      if (int'(value[1:0]) == state) break;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("controller not in state %0d after %0.0f ns; STATUS %h", state, timeout_ns, value));
        return;
      end
      #(200.0);
    end
    if (state == STATE_RUN) begin
      run_ns = $realtime;
      note($sformatf("controller in RUN, STATUS %h", value));
    end
  endtask

  task automatic wait_until_left_run(real timeout_ns);
    logic [31:0] value;
    real start_ns;
    start_ns = $realtime;
    forever begin
      reg_read(ADDRESS_STATUS, value);
      if (int'(value[1:0]) != STATE_RUN) break;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("controller still in RUN %0.0f ns after the fault", timeout_ns));
        return;
      end
      #(100.0);
    end
    note($sformatf("controller left RUN, STATUS %h", value));
  endtask

  // The frame that the earliest lanes carry now
  function automatic longint frame_sent_now();
    return longint'($floor((real'(base_word) + $realtime / lane_period_ns) / real'(COLUMNS)));
  endfunction

  task automatic wait_frame_output(longint frame);
    real limit_ns;
    limit_ns = $realtime + real'(frame - last_frame + 2) * frame_ns + 1000.0;
    while (last_frame < frame) begin
      #(100.0);
      if ($realtime > limit_ns) begin
        fail($sformatf("frame %0d never left the output", frame));
        return;
      end
    end
  endtask

  task automatic wait_frames(int frames);
    longint target;
    real limit_ns;
    target = stream_sofs + frames;
    limit_ns = $realtime + real'(frames + 1) * frame_ns + 1000.0;
    while (!stream_on || stream_sofs < target) begin
      #(100.0);
      if ($realtime > limit_ns) begin
        fail($sformatf("output stalled: %0d frames expected by %0.0f ns", frames, limit_ns));
        return;
      end
    end
  endtask

  // REGISTER CHECKS
  task automatic check_constant_registers();
    logic [31:0] value;
    reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(ADDRESS_ID, 32'h1234_5678);
    reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(16'h0005, 32'hFFFF_FFFF, 32'h0, "unused address 0005");
    reg_expect(16'h000F, 32'hFFFF_FFFF, 32'h0, "unused address 000F");
    reg_expect(16'h0013, 32'hFFFF_FFFF, 32'h0, "unused address 0013");
    reg_expect(16'h0050, 32'hFFFF_FFFF, 32'h0, "unused address 0050");
    reg_expect(16'h010E, 32'hFFFF_FFFF, 32'h0, "unused address 010E");
    reg_expect(16'h0140, 32'hFFFF_FFFF, 32'h0, "unused address 0140");
    reg_expect(16'h8002, 32'hFFFF_FFFF, 32'h0, "unused address 8002");
    reg_write(16'h0005, 32'hFFFF_FFFF);
    reg_expect(16'h0005, 32'hFFFF_FFFF, 32'h0, "unused address 0005 after a write");
  endtask

  task automatic check_lane_registers(logic [31:0] error_expected [4], logic [31:0] error_mask [4]);
    for (int slice = 0; slice < 4; slice++) begin
      logic [15:0] base;
      base = 16'(16 * slice);
      reg_expect(ADDRESS_LANE_STATUS + base, 32'h00FF_01FF, {8'h0, lane_numbers[slice], 7'h0, 1'b1, 4'hF, 4'hF},
                 $sformatf("LANE_STATUS of partition %0d", slice));
      reg_expect(ADDRESS_LANE_OFFSET + base, 32'h3F3F_3F3F, lane_offsets[slice], $sformatf("LANE_OFFSET of partition %0d", slice));
      reg_expect(ADDRESS_LANE_ERROR + base, error_mask[slice], error_expected[slice], $sformatf("LANE_ERROR of partition %0d", slice));
    end
  endtask

  task automatic check_clean_lanes();
    logic [31:0] expected [4];
    logic [31:0] mask [4];
    for (int slice = 0; slice < 4; slice++) begin
      expected[slice] = 32'h0;
      mask[slice] = 32'h00FF_01FF;
    end
    check_lane_registers(expected, mask);
  endtask

  // The captured MFAS follows the frames read; the frame on the output may lead or trail it by one.
  task automatic check_running_status(bit frozen);
    logic [31:0] value;
    logic [7:0] newest;
    reg_read(ADDRESS_STATUS, value);
    newest = 8'(last_frame);
    if (value[1:0] != 2'(STATE_RUN)) fail($sformatf("STATUS state %0d, expected RUN", value[1:0]));
    if (value[2] != frozen) fail($sformatf("STATUS FROZEN %0d, expected %0d", value[2], frozen));
    if (value[15:4] != 12'hFFF) fail($sformatf("STATUS locks %h, expected FFF", value[15:4]));
    if (!frozen && value[31:24] != newest && value[31:24] != newest - 8'd1 && value[31:24] != newest + 8'd1)
      fail($sformatf("STATUS captured MFAS %0d, frames on the output near MFAS %0d", value[31:24], newest));
  endtask

  // After reset every lock, alignment and error reads zero, and the controller is in START.
  task automatic check_reset_registers(string when);
    reg_expect(ADDRESS_STATUS, 32'h0000_FFF7, 32'h0, $sformatf("STATUS %s", when));
    reg_expect(ADDRESS_ERROR, 32'h0000_FFFF, 32'h0, $sformatf("ERROR %s", when));
    reg_expect(ADDRESS_RESTARTS, 32'h0000_FFFF, 32'h0, $sformatf("RESTARTS %s", when));
    for (int slice = 0; slice < 4; slice++) begin
      reg_expect(ADDRESS_LANE_STATUS + 16'(16 * slice), 32'h0000_01FF, 32'h0, $sformatf("LANE_STATUS of partition %0d %s", slice, when));
      reg_expect(ADDRESS_LANE_ERROR + 16'(16 * slice), 32'h00FF_01FF, 32'h0, $sformatf("LANE_ERROR of partition %0d %s", slice, when));
    end
  endtask

  task automatic check_no_errors(string when);
    reg_expect(ADDRESS_ERROR, 32'h0000_FFFF, 32'h0, $sformatf("ERROR %s", when));
    check_clean_lanes();
  endtask

  // OVERHEAD READOUT
  int readouts;
  longint readout_frame;

  // Time from the nearest output sof, negative before it
  function automatic real from_nearest_sof(real time_ns);
    real nearest;
    nearest = sof_history[0];
    for (int index = 1; index < 16; index++) begin
      if ((sof_history[index] - time_ns) ** 2 < (nearest - time_ns) ** 2) nearest = sof_history[index];
    end
    return time_ns - nearest;
  endfunction

  // Every word of every slice from one frame, and the captured MFAS of that frame
  task automatic check_bank(longint frame);
    logic [31:0] value;
    logic [31:0] status;
    for (int slice = 0; slice < 4; slice++) begin
      for (int word = 0; word < 7; word++) begin
        logic [63:0] expected;
        expected = overhead_word(slice, word, frame);
        for (int half = 0; half < 2; half++) begin
          reg_read(ADDRESS_OVERHEAD + 16'(16 * slice + 2 * word + half), value);
          if (value != expected[32 * half +: 32])
            fail($sformatf("OVERHEAD instance %0d word %0d half %0d: %h, expected %h of frame %0d", slice, word, half, value,
                           expected[32 * half +: 32], frame));
        end
      end
    end
    reg_read(ADDRESS_STATUS, status);
    if (status[31:24] != 8'(frame)) fail($sformatf("captured MFAS %0d, expected %0d of the frame in the bank", status[31:24], frame % 256));
  endtask

  // Frozen frame: the bank holds columns 2 and 3 of the frame whose column 0 was read last before
  // the freeze request arrived, since the freeze takes effect at the next column 0.
  task automatic overhead_readout(real phase_ns, logic [31:0] ctrl);
    logic [31:0] value;
    logic [31:0] status;
    real target_ns;
    longint frame_at_request;
    longint frame_after_ack;
    longint frozen;
    logic [15:0] frame_bits;
    bit found;
    real raised_ns;
    real raised_phase_ns;
    real best_error_ns;
    real release_ns;

    // release, and wait until it takes effect
    reg_write(ADDRESS_CTRL, ctrl & ~32'h1);
    release_ns = $realtime;
    do begin
      reg_read(ADDRESS_STATUS, status);
      if ($realtime - release_ns > frame_ns + 500.0) begin
        fail("FROZEN stays high a frame after the freeze release");
        return;
      end
    end while (status[2]);

    // The request rises on a reg_clk edge. The frame slips against reg_clk by a few ns a frame,
    // so the first of the next five frames whose edge falls near the aim is taken.
    target_ns = 0.0;
    best_error_ns = 1.0e9;
    for (int ahead = 1; ahead <= 5; ahead++) begin
      real aim_ns;
      real edge_ns;
      real error_ns;
      aim_ns = last_sof_ns + real'(ahead) * frame_ns + phase_ns;
      edge_ns = reg_edge_ns + REG_DRIVE_NS + REG_PERIOD_NS * real'($rtoi((aim_ns - reg_edge_ns - REG_DRIVE_NS) / REG_PERIOD_NS + 0.5));
      if (edge_ns < $realtime + 3.0 * REG_PERIOD_NS) continue;
      error_ns = edge_ns > aim_ns ? edge_ns - aim_ns : aim_ns - edge_ns;
      if (error_ns < best_error_ns) begin
        best_error_ns = error_ns;
        target_ns = edge_ns;
      end
      if (error_ns < 0.75) break;
    end
    wait_until(target_ns - REG_DRIVE_NS - REG_PERIOD_NS / 2.0);
    frame_at_request = last_frame;
    reg_write(ADDRESS_CTRL, ctrl | 32'h1);
    raised_ns = request_raised_ns;
    #(20.0);
    frame_after_ack = last_frame;

    // wait for FROZEN
    do begin
      reg_read(ADDRESS_STATUS, status);
      if ($realtime - raised_ns > 2.0 * frame_ns + 500.0) begin
        fail("FROZEN not set within two frames of the freeze request");
        return;
      end
    end while (!status[2]);

    // instance 0 word 0 names the frame
    reg_read(ADDRESS_OVERHEAD + 16'h1, value);
    frame_bits = value[31:16];
    found = 1'b0;
    for (longint candidate = frame_after_ack + 1; candidate >= frame_at_request - 2; candidate--) begin
      if (16'(candidate) == frame_bits) begin
        frozen = candidate;
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("overhead readout names frame bits %h, not a frame near %0d", frame_bits, frame_at_request));
      return;
    end
    check_bank(frozen);
    reg_read(ADDRESS_STATUS, status);
    if (!status[2]) fail("FROZEN fell while the freeze was requested");
    if (frozen < frame_at_request || frozen > frame_after_ack)
      fail($sformatf("frozen frame %0d, expected the frame read when the request arrived (%0d to %0d)", frozen, frame_at_request,
                     frame_after_ack));
    readouts++;
    readout_frame = frozen;
    raised_phase_ns = from_nearest_sof(raised_ns);
    note($sformatf("overhead readout %0d: freeze raised %0.1f ns (%0.2f columns) from the nearest output sof, output frames %0d to %0d, frozen frame %0d",
                   readouts, raised_phase_ns, raised_phase_ns / lane_period_ns, frame_at_request, frame_after_ack, frozen));
  endtask

  // A freeze request or release written outside RUN waits until RUN: no column 0 is read outside it.
  task automatic check_frozen_outside_run(bit frozen, string what);
    logic [31:0] status;
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if (int'(status[1:0]) == STATE_RUN) return;
      if (status[2] != frozen) fail($sformatf("FROZEN %0d outside RUN after %s", status[2], what));
      #(200.0);
    end
  endtask

  task automatic wait_frozen(bit frozen, real timeout_ns, string what);
    logic [31:0] status;
    real start_ns;
    start_ns = $realtime;
    do begin
      reg_read(ADDRESS_STATUS, status);
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("FROZEN not %0d within %0.0f ns %s", frozen, timeout_ns, what));
        return;
      end
    end while (status[2] != frozen);
  endtask

  // TESTS
  task automatic bring_up(real start_ns);
    wait_for_lock(start_ns);
    wait_for_state(STATE_RUN, RUN_TIMEOUT_NS);
    wait_frames(1);
    check_running_status(1'b0);
    check_clean_lanes();
  endtask

  task automatic power_on();
    rst_n = 1'b1;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    test_mode = scan_run;
    scan_en = 1'b0;
    scan_in = 8'h0;
    #(1.0);
    rst_n = 1'b0;
    #(20.0);
    check_on = 1'b1;
  endtask

  task automatic finish_throughput();
    real gbps;
    if (stream_sofs < 3) begin
      fail($sformatf("only %0d sof on the output stream, too few to measure throughput", stream_sofs));
      return;
    end
    gbps = real'(stream_sofs - 1) * real'(COLUMNS) * 1024.0 / (stream_last_sof_ns - stream_first_sof_ns);
    note($sformatf("%0d whole frames from sof to sof in %0.1f ns; output lag %0.1f ns at the first sof, %0.1f ns at the last",
                   stream_sofs - 1, stream_last_sof_ns - stream_first_sof_ns, stream_lag_first_ns, stream_lag_last_ns));
    $display("FIGURE out_gbps %0.3f", gbps);
    if (stream_lag_last_ns - stream_lag_first_ns > 20.0) fail("the output falls behind the lanes");
  endtask

  task automatic test_workload();
    logic [31:0] ctrl;
    power_on();
    reset_and_settle(200.0);
`ifdef DSK_BUFFER_FILL
    start_fill_check();
`endif
    reg_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after reset");
    check_constant_registers();
    ctrl = CTRL_RESET;
    if (ppm < 0.0) begin
      ctrl = 32'h0000_FA00;
      reg_write(ADDRESS_CTRL, ctrl);
      reg_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, ctrl, "CTRL after a write of WINDOW 250");
    end
    bring_up(reset_release_ns);
    reg_expect(ADDRESS_RESTARTS, 32'h0000_FFFF, 32'h0, "RESTARTS");
    overhead_readout(ppm > 0.0 ? -3.5 : -2.5, ctrl);
    wait_frames(4);
    check_running_status(1'b1);
    check_no_errors("at the end of the workload");
    reg_expect(ADDRESS_RESTARTS, 32'h0000_FFFF, 32'h0, "RESTARTS at the end");
    if (streams != 1) fail($sformatf("%0d output streams, expected one", streams));
    if (som_count == 0) fail("no som seen on the output");
    finish_throughput();
`ifdef DSK_BUFFER_FILL
    report_fill();
`endif
  endtask

  task automatic test_lane_stop();
    logic [31:0] value;
    longint frozen_frame;
    bit bank_whole;
    real stop_ns;
    int lane;
    power_on();
    reset_and_settle(200.0);
    bring_up(reset_release_ns);
    wait_frames(1);

    // one lane clock of u_part1 stops for 1 us
    lane = 4 + random_below(4);
    #(frame_ns * random_unit());
    allow_resync = 1'b1;
    note($sformatf("lane_clk%0d stops for 1000 ns", lane));
    lane_running[lane] = 1'b0;
    stop_ns = $realtime;
    #(500.0);
    reg_read(ADDRESS_STATUS, value);
    if (int'(value[1:0]) == STATE_RUN) fail($sformatf("controller still in RUN 500 ns into the stop, STATUS %h", value));
    wait_until(stop_ns + 1000.0);
    lane_running[lane] = 1'b1;
    note($sformatf("lane_clk%0d runs again", lane));

    // errors
    reg_read(ADDRESS_ERROR, value);
    note($sformatf("ERROR %h after the stop", value));
    if (!value[5]) fail("ERROR bit 5: the release drop of partition 1 is not reported");
    if (value[3:0] != 4'h0) fail($sformatf("ERROR buf_full %b: the hold did not stop the partitions", value[3:0]));
    reg_read(ADDRESS_LANE_ERROR + 16'h10, value);
    note($sformatf("LANE_ERROR of partition 1 %h after the stop", value));
    if (value[3:0] == 4'h0 || value[lane - 4]) fail($sformatf("LANE_ERROR overflow %b, expected a running lane of partition 1", value[3:0]));
    if (!value[8] || value[23:16] == 8'h0) fail("LANE_ERROR of partition 1: the dropped release is not counted");

    // Freeze requested while the controller restarts: it waits for RUN, then keeps the last frame read.
    // When the output stopped between columns 2 and 3, the bank mixes two frames, and the freeze
    // waits one more frame for a whole capture.
    frozen_frame = last_overhead_frame;
    bank_whole = stream_column != 2;
    reg_write(ADDRESS_CTRL, CTRL_RESET | 32'h1);
    check_frozen_outside_run(1'b0, "a freeze request");
    if (bank_whole) check_bank(frozen_frame);

    // relock and aligned output
    wait_for_state(STATE_RUN, RUN_TIMEOUT_NS);
    wait_frozen(1'b1, (bank_whole ? 1.0 : 2.0) * frame_ns + 500.0, "after RUN resumed with a freeze requested");
    if (bank_whole) check_bank(frozen_frame);
    wait_frames(2);
    check_running_status(1'b1);
    overhead_readout(-3.0, CTRL_RESET);
    reg_read(ADDRESS_RESTARTS, value);
    if (value[15:0] == 16'h0) fail("RESTARTS did not count the return to START");
    clear_errors();
    check_no_errors("after recovery and clear");
    if (streams < 2) fail("the output did not restart after the lane stop");
  endtask

  // Sticky bits stay until a 1 is written to each.
  task automatic clear_errors();
    logic [31:0] value;
    logic [31:0] again;
    reg_read(ADDRESS_ERROR, value);
    reg_write(ADDRESS_ERROR, 32'h0);
    reg_read(ADDRESS_ERROR, again);
    if ((again & value) != value) fail($sformatf("ERROR %h lost bits after writing 0, read %h", value, again));
    reg_write(ADDRESS_ERROR, 32'h0000_FFFF);
  endtask

  task automatic test_reset_stop();
    int lane;
    real start_ns [16];
    real last_start_ns;
    power_on();

    // a lane clock stopped through reset, started 1 us after it ends
    lane = 5;
    lane_running[lane] = 1'b0;
    reset_pulse(1000.0);
    first_cycle_read(ADDRESS_CTRL, CTRL_RESET, "CTRL");
    check_reset_registers("after reset with a lane clock stopped");
    wait_until(reset_release_ns + 1000.0);
    lane_running[lane] = 1'b1;
    note($sformatf("lane_clk%0d starts 1 us after reset", lane));
    bring_up($realtime);
    check_no_errors("after a lane clock stopped through reset");
    wait_frames(1);

    // Reset mid-traffic with every lane clock stopped. One lane of u_part1 starts 1 us after
    // reset, the others at random times up to 1.5 us after it.
    lane = 4 + random_below(4);
    for (int other = 0; other < 16; other++) start_ns[other] = other == lane ? 1000.0 : $floor(1500.0 * random_unit());
    #(frame_ns * random_unit());
    allow_resync = 1'b1;
    note($sformatf("every lane clock stops, then rst_n is low for 1000 ns; lane_clk%0d starts 1000 ns after reset", lane));
    for (int other = 0; other < 16; other++) lane_running[other] = 1'b0;
    #(30.0);
    reset_pulse(1000.0);
    first_cycle_read(ADDRESS_ERROR, 32'h0, "ERROR");
    reg_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after reset");
    check_reset_registers("after a reset with the lane clocks stopped");
    last_start_ns = reset_release_ns;
    for (int other = 0; other < 16; other++) begin
      start_ns[other] += reset_release_ns;
      if (start_ns[other] > last_start_ns) last_start_ns = start_ns[other];
    end
    while ($realtime < last_start_ns) begin
      real next_ns;
      next_ns = last_start_ns;
      for (int other = 0; other < 16; other++) begin
        if (!lane_running[other] && start_ns[other] < next_ns) next_ns = start_ns[other];
      end
      wait_until(next_ns);
      for (int other = 0; other < 16; other++) begin
        if (!lane_running[other] && start_ns[other] <= $realtime + 0.001) lane_running[other] = 1'b1;
      end
    end
    for (int other = 0; other < 16; other++) lane_running[other] = 1'b1;
    note("every lane clock runs again");
    bring_up($realtime);
    wait_frames(1);
    check_no_errors("after the mid-traffic reset");
    if (streams < 2) fail("the output did not restart after the reset");
  endtask

  task automatic test_slip();
    logic [31:0] value;
    longint frozen_frame;
    int lane;
    int partition;
    power_on();
    reset_and_settle(200.0);
    bring_up(reset_release_ns);
    wait_frames(1);

    // the slipping lane, chosen at setup with offset 63, slips one bit
    lane = slip_lane;
    partition = lane / 4;
    overhead_readout(-9.0, CTRL_RESET);
    frozen_frame = readout_frame;
    #(frame_ns * random_unit());
    slip_instance = lane_instance[lane];
    slip_logical = lane_logical[lane];
    slip_active = 1'b1;
    allow_resync = 1'b1;
    note($sformatf("lane %0d (partition %0d, logical %0d, offset 63) slips one bit", lane, partition, slip_logical));
    lane_bit_shift[lane] -= 1;
    lane_offset[lane] = 0;
    expected_lane_fields();
    wait_until_left_run(6.0 * frame_ns);
    reg_read(ADDRESS_ERROR, value);
    note($sformatf("ERROR %h after the slip", value));
    if (!value[4 + partition]) fail($sformatf("ERROR bit %0d: the release drop of partition %0d is not reported", 4 + partition, partition));
    if (value[3:0] != 4'h0) fail($sformatf("ERROR buf_full %b after a slip", value[3:0]));
    reg_read(ADDRESS_LANE_ERROR + 16'(16 * partition), value);
    note($sformatf("LANE_ERROR of partition %0d %h after the slip", partition, value));
    if (!value[8] || value[23:16] == 8'h0) fail($sformatf("LANE_ERROR of partition %0d: the slip is not counted", partition));
    if (value[3:0] != 4'h0) fail($sformatf("LANE_ERROR of partition %0d: overflow %b after a slip", partition, value[3:0]));

    // release written while the controller restarts: the bank keeps its frame until RUN
    reg_write(ADDRESS_CTRL, CTRL_RESET);
    check_frozen_outside_run(1'b1, "a freeze release");
    check_bank(frozen_frame);

    // realigned at offset 0
    wait_for_state(STATE_RUN, RUN_TIMEOUT_NS);
    wait_frozen(1'b0, frame_ns + 500.0, "after RUN resumed with the freeze released");
    wait_frames(2);
    // The lane stays locked, and the release stands, until the fourth missed marker.
    if (slipped_columns < 3 * COLUMNS)
      fail($sformatf("the slipped lane left only %0d columns before the release was dropped, expected at least %0d", slipped_columns,
                     3 * COLUMNS));
    reg_read(ADDRESS_RESTARTS, value);
    if (value[15:0] == 16'h0) fail("RESTARTS did not count the return to START");
    clear_errors();
    check_running_status(1'b0);
    check_no_errors("after the slip, recovery and clear");
    if (streams < 2) fail("the output did not restart after the slip");
  endtask

  // Frame and MFAS lock of every instance in the middle of a frame, between the judgements of
  // its column 2 and of the next one's
  task automatic expect_locks(longint frame, logic [3:0] frame_locks, logic [3:0] mfas_locks, string what);
    wait_until(real'(frame * COLUMNS + COLUMNS / 2 - base_word) * lane_period_ns);
    reg_expect(ADDRESS_STATUS, 32'h0000_0FF0, {20'h0, mfas_locks, frame_locks, 4'h0}, $sformatf("STATUS locks in frame %0d, %s", frame, what));
  endtask

  task automatic test_frame_errors();
    logic [31:0] value;
    int mfas_lost;
    longint last_bad;
    power_on();
    reset_and_settle(200.0);
    bring_up(reset_release_ns);
    wait_frames(1);

    // Three bad FAS frames in a row in every instance: frame lock holds. One bad MFAS in every
    // instance, in the second of them, is a single mismatch: MFAS lock holds. Every lane misses
    // the markers of the same three frames, each with exactly 4 bad nibbles, and keeps its lock
    // and the release.
    fas_error_slices = 4'hF;
    fas_error_first = frame_sent_now() + 2;
    fas_error_last = fas_error_first + 2;
    mfas_error_slices = 4'hF;
    mfas_error_first = fas_error_first + 1;
    mfas_error_last = mfas_error_first;
    for (longint frame = fas_error_first; frame <= fas_error_last; frame++) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [15:0] used;
        marker_masks[lane_key(frame, lane_instance[lane], lane_logical[lane])] = nibble_mask(4, 16'h0, used);
      end
    end
    note($sformatf("FAS wrong and markers missed in frames %0d to %0d, MFAS wrong in frame %0d, on every instance and lane",
                   fas_error_first, fas_error_last, mfas_error_first));
    expect_locks(fas_error_last, 4'hF, 4'hF, "the third bad FAS frame");
    wait_frame_output(fas_error_last + 1);
    check_running_status(1'b0);
    check_no_errors("after three bad FAS frames, one bad MFAS and three missed markers");
    reg_expect(ADDRESS_RESTARTS, 32'h0000_FFFF, 32'h0, "RESTARTS after three bad FAS frames, one bad MFAS and three missed markers");

    // Four bad FAS frames in a row in every instance: frame lock is lost at the fourth. One
    // instance has two bad MFAS in a row in the first two of them, loses MFAS lock at the second
    // and returns the controller to START.
    mfas_lost = random_below(4);
    fas_error_first = frame_sent_now() + 2;
    fas_error_last = fas_error_first + 3;
    mfas_error_slices = 4'h1 << mfas_lost;
    mfas_error_first = fas_error_first;
    mfas_error_last = fas_error_first + 1;
    allow_resync = 1'b1;
    note($sformatf("FAS wrong in frames %0d to %0d of every instance, MFAS wrong in frames %0d and %0d of instance %0d", fas_error_first,
                   fas_error_last, mfas_error_first, mfas_error_last, mfas_lost));
    wait_until_left_run(4.0 * frame_ns);
    reg_expect(ADDRESS_ERROR, 32'h0000_FFFF, 32'h1000 << mfas_lost, "ERROR after two bad MFAS");
    expect_locks(fas_error_first + 2, 4'hF, ~(4'h1 << mfas_lost), "the third bad FAS frame");
    expect_locks(fas_error_last, 4'h0, 4'h0, "the fourth bad FAS frame");
    if (last_frame > mfas_error_last) fail($sformatf("output went on to frame %0d after two bad MFAS", last_frame));

    // Frame lock returns at column 2 of the second good frame and MFAS lock at the third, which
    // arms the controller. The first sof written after that is of the fourth good frame, and
    // output starts with the fifth.
    last_bad = fas_error_last;
    expect_locks(last_bad + 1, 4'h0, 4'h0, "the first good frame");
    expect_locks(last_bad + 2, 4'hF, 4'h0, "the second good frame");
    expect_locks(last_bad + 3, 4'hF, 4'hF, "the third good frame");
    reg_expect(ADDRESS_ERROR, 32'h0000_FFFF, 32'h0000_FF00, "ERROR after four bad FAS frames");
    check_clean_lanes();
    wait_for_state(STATE_RUN, RUN_TIMEOUT_NS);
    wait_frames(2);
    note($sformatf("output restarted at frame %0d, %0d after the last bad frame", stream_first_frame, stream_first_frame - last_bad));
    if (stream_first_frame != last_bad + 5) fail($sformatf("output restarted at frame %0d, expected %0d", stream_first_frame, last_bad + 5));
    reg_read(ADDRESS_RESTARTS, value);
    if (value[15:0] != 16'h1) fail($sformatf("RESTARTS %0d, expected 1 after the lock losses", value[15:0]));
    clear_errors();
    check_running_status(1'b0);
    check_no_errors("after the lock losses, recovery and clear");
    if (streams != 2) fail($sformatf("%0d output streams, expected two", streams));
  endtask

  task automatic test_overhead();
    real phases [7];
    power_on();
    reset_and_settle(200.0);
    bring_up(reset_release_ns);
    phases = '{-40.0, -6.0, -4.0, -3.0, -2.0, 0.0, 1100.0};
    for (int index = 0; index < 7; index++) begin
      overhead_readout(phases[index], CTRL_RESET);
      check_running_status(1'b1);
    end
    check_no_errors("after the overhead readouts");
    if (streams != 1) fail($sformatf("%0d output streams, expected one", streams));
  endtask

  // FREEZE AFTER A RESET
  // After a reset the bank holds no frame. FREEZE written in START therefore takes effect at the
  // second column 0 of the first run, when the bank holds that run's first frame M whole.
  // The test runs after the power-on reset, and again after a reset in mid-traffic.
  task automatic wait_stream_sofs(longint sofs, real timeout_ns, string what);
    real limit_ns;
    limit_ns = $realtime + timeout_ns;
    while (!stream_on || stream_sofs < sofs) begin
      #(10.0);
      if ($realtime > limit_ns) begin
        fail($sformatf("sof %0d of the output stream not seen within %0.0f ns %s", sofs, timeout_ns, what));
        return;
      end
    end
  endtask

  // Not frozen, the bank follows the frames read: each word holds frame M or, once captured
  // again, frame M + 1.
  task automatic check_bank_follows(longint frame);
    logic [31:0] value;
    for (int slice = 0; slice < 4; slice++) begin
      for (int word = 0; word < 7; word++) begin
        logic [63:0] first;
        logic [63:0] second;
        first = overhead_word(slice, word, frame);
        second = overhead_word(slice, word, frame + 1);
        for (int half = 0; half < 2; half++) begin
          reg_read(ADDRESS_OVERHEAD + 16'(16 * slice + 2 * word + half), value);
          if (value != first[32 * half +: 32] && value != second[32 * half +: 32])
            fail($sformatf("OVERHEAD instance %0d word %0d half %0d: %h, expected %h of frame %0d or %h of frame %0d", slice, word,
                           half, value, first[32 * half +: 32], frame, second[32 * half +: 32], frame + 1));
        end
      end
    end
  endtask

  task automatic freeze_after_reset(string when);
    logic [31:0] status;
    longint first_sof;
    longint first_frame;
    wait_until(reset_release_ns + 200.0);
    reg_write(ADDRESS_CTRL, CTRL_RESET | 32'h1);
    check_frozen_outside_run(1'b0, $sformatf("a freeze request %s", when));
    first_sof = sof_count + 1;
    wait_stream_sofs(1, RUN_TIMEOUT_NS, when);
    if (sof_count != first_sof) fail($sformatf("%0d sof before the first column 0 of the run %s", sof_count - first_sof + 1, when));

    // 500 ns after the first column 0: not frozen, the bank holds frame M
    wait_until(stream_first_sof_ns + 500.0);
    first_frame = stream_first_frame;
    reg_read(ADDRESS_STATUS, status);
    note($sformatf("%s: first frame %0d of the run, STATUS %h 500 ns after its column 0", when, first_frame, status));
    if (int'(status[1:0]) != STATE_RUN) fail($sformatf("STATUS state %0d after the first column 0 %s, expected RUN", status[1:0], when));
    if (status[2] != 1'b0) fail($sformatf("FROZEN 1 after the first column 0 of the run %s: the bank held no frame", when));
    if (status[31:24] != 8'(first_frame))
      fail($sformatf("captured MFAS %0d after the first column 0 %s, expected %0d", status[31:24], when, first_frame % 256));
    check_bank_follows(first_frame);

    // 500 ns after the second column 0: frozen on frame M
    wait_stream_sofs(2, frame_ns + 1000.0, when);
    wait_until(stream_last_sof_ns + 500.0);
    reg_read(ADDRESS_STATUS, status);
    note($sformatf("%s: STATUS %h 500 ns after the second column 0", when, status));
    if (status[2] != 1'b1) fail($sformatf("FROZEN 0 after the second column 0 of the run %s", when));
    check_bank(first_frame);

    // a frame later the bank still holds frame M
    wait_stream_sofs(3, frame_ns + 1000.0, when);
    wait_until(stream_last_sof_ns + 500.0);
    check_running_status(1'b1);
    check_bank(first_frame);

    // release before the next step
    reg_write(ADDRESS_CTRL, CTRL_RESET);
    wait_frozen(1'b0, frame_ns + 500.0, $sformatf("after the freeze release %s", when));
    check_no_errors(when);
  endtask

  task automatic test_freeze_reset();
    power_on();
    reset_and_settle(200.0);
    freeze_after_reset("after the power-on reset");

    // a reset pulse in mid-traffic; the lanes keep running
    #(frame_ns * random_unit());
    note("rst_n is low for 200 ns in mid-traffic");
    reset_pulse(200.0);
    freeze_after_reset("after a reset in mid-traffic");
    if (streams != 2) fail($sformatf("%0d output streams, expected two", streams));
  endtask

  // The slipping lane sits at offset 63, so that one slip moves it to offset 0 a word later. It
  // carries logical lane 2 or 3, so that FAS stays good and the partition must find the slip.
  task automatic choose_slip_lane();
    slip_lane = random_below(16);
    while (lane_logical[slip_lane] < 2) slip_lane = (slip_lane + 1) % 16;
    lane_offset[slip_lane] = 63;
    place_lane(slip_lane, lane_arrival_ns[slip_lane]);
    expected_lane_fields();
  endtask

  // COMPARATOR WALK
  // Every lane visits each comparator of its bank once, in its own order, all 16 lanes at once.
  // A step resets the block, moves each lane to its next offset in group 0 and moves the stream
  // so that the lanes hunt for HUNT_WORDS words before marker A. A and the next marker B have
  // exactly 3 bad nibbles, in disjoint sets, so each lane locks at B only if its comparator
  // matches both, and a comparator that sees one nibble wrong misses one of them. During the
  // hunt, decoys of exactly 4 bad nibbles test every comparator of the group. Each bad nibble of
  // a decoy has one flipped bit, and the decoys of the walk cover every bit of every comparator.
  // A comparator that matches a decoy holds the lane in CONFIRM past A, so the lane locks late.
  // Each partition must also release at B, since its four lanes lock within one lane cycle.
  int walk_offsets [16][$];
  longint walk_frame;
  int decoys_placed;
  int decoys_refused;

  function automatic int nibbles_off(logic [63:0] word);
    int count;
    count = 0;
    for (int n = 0; n < 16; n++)
      if (word[4 * n +: 4] != CM[4 * n +: 4]) count++;
    return count;
  endfunction

  // Time at which the windows of the walk's lanes hold a transmitted word
  function automatic real walk_word_ns(longint word_index);
    return real'(word_index - base_word + 1) * lane_period_ns;
  endfunction

  // Exactly count bad nibbles, none of them in avoid
  function automatic logic [63:0] nibble_mask(int count, logic [15:0] avoid, output logic [15:0] used);
    logic [63:0] mask;
    int placed;
    int nibble;
    mask = '0;
    used = '0;
    placed = 0;
    while (placed < count) begin
      nibble = random_below(16);
      if (!avoid[nibble] && !used[nibble]) begin
        mask[4 * nibble +: 4] = 4'(1 + random_below(15));
        used[nibble] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  // Pattern p of 16 flips bit p / 4 of one nibble in each quarter; the 16 patterns cover all 64 bits.
  function automatic logic [63:0] decoy_pattern(int pattern);
    logic [63:0] errors;
    errors = '0;
    for (int quarter = 0; quarter < 4; quarter++)
      errors[4 * (4 * quarter + (pattern + quarter) % 4) + pattern / 4] = 1'b1;
    return errors;
  endfunction

  function automatic logic [63:0] random_decoy();
    logic [63:0] errors;
    int placed;
    int nibble;
    errors = '0;
    placed = 0;
    while (placed < 4) begin
      nibble = random_below(16);
      if (errors[4 * nibble +: 4] == 4'h0) begin
        errors[4 * nibble + random_below(4)] = 1'b1;
        placed++;
      end
    end
    return errors;
  endfunction

  // A decoy at stream bit 64 * index + shift, refused when another window over it comes within
  // 3 nibbles of the marker. The words index - 1 to index + 2 hold no other decoy.
  function automatic bit place_decoy(int slice, int logical, longint index, int shift, logic [63:0] errors);
    logic [127:0] bits;
    logic [127:0] mask;
    logic [255:0] region;
    longint first_key;
    longint second_key;
    first_key = lane_key(index, slice, logical);
    second_key = lane_key(index + 1, slice, logical);
    bits = {CM ^ errors, 64'd0} >> shift;
    mask = {~64'd0, 64'd0} >> shift;
    decoy_masks[first_key] = mask[127:64];
    decoy_bits[first_key] = bits[127:64];
    decoy_masks[second_key] = mask[63:0];
    decoy_bits[second_key] = bits[63:0];
    region = {transmitted_word(slice, logical, index - 1), transmitted_word(slice, logical, index),
              transmitted_word(slice, logical, index + 1), transmitted_word(slice, logical, index + 2)};
    for (int start = shift + 1; start < shift + 128; start++) begin
      if (start != 64 + shift && nibbles_off(region[255 - start -: 64]) < 4) begin
        decoy_masks.delete(first_key);
        decoy_bits.delete(first_key);
        decoy_masks.delete(second_key);
        decoy_bits.delete(second_key);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Comparator j tests the stream (j - o) bits after the lane's aligned words.
  task automatic place_walk_decoys(int lane, longint frame, int step);
    logic [63:0] errors [$];
    int comparators [$];
    longint index;
    int slice;
    int logical;
    slice = lane_instance[lane];
    logical = lane_logical[lane];
    for (int comparator = 0; comparator < N_CMP; comparator++) begin
      comparators.push_back(comparator);
      errors.push_back(decoy_pattern((step + 5 * comparator + 3 * lane) % 16));
    end
    for (int extra = 0; extra < RANDOM_DECOYS; extra++) begin
      comparators.push_back(random_below(N_CMP));
      errors.push_back(random_decoy());
    end
    index = frame * COLUMNS - DECOY_FIRST;
    while (comparators.size() > 0 && index <= frame * COLUMNS - DECOY_LAST) begin
      if (place_decoy(slice, logical, index, (comparators[0] - lane_offset[lane]) & 63, errors[0])) begin
        decoys_placed++;
        void'(comparators.pop_front());
        void'(errors.pop_front());
      end else begin
        decoys_refused++;
      end
      index += DECOY_SPACING;
    end
    if (comparators.size() > RANDOM_DECOYS) fail($sformatf("walk step %0d: no room for the decoys of lane %0d", step, lane));
  endtask

  task automatic walk_step(int step);
    logic [15:0] first_set;
    logic [15:0] second_set;
    real marker_ns;
    longint frame;

    // block in reset while the lanes move
    rst_n = 1'b0;
    walk_frame += 8;
    frame = walk_frame;
    marker_ns = $realtime + WALK_RESET_NS + REG_PERIOD_NS + REG_DRIVE_NS + real'(HUNT_WORDS) * lane_period_ns;
    base_word = frame * COLUMNS + 1 - longint'($floor(marker_ns / lane_period_ns));
    marker_masks.delete();
    decoy_masks.delete();
    decoy_bits.delete();
    for (int lane = 0; lane < 16; lane++) begin
      lane_offset[lane] = walk_offsets[lane][step];
      lane_bit_shift[lane] = -longint'(lane_offset[lane]);
      marker_masks[lane_key(frame, lane_instance[lane], lane_logical[lane])] = nibble_mask(3, 16'h0, first_set);
      marker_masks[lane_key(frame + 1, lane_instance[lane], lane_logical[lane])] = nibble_mask(3, first_set, second_set);
      place_walk_decoys(lane, frame, step);
    end
    expected_lane_fields();
    reset_pulse(WALK_RESET_NS);

    // locked at B, numbered and released
    wait_until(walk_word_ns((frame + 1) * COLUMNS) + WALK_CHECK_NS);
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0] status;
      logic [31:0] offsets;
      reg_read(ADDRESS_LANE_STATUS + 16'(16 * slice), status);
      reg_read(ADDRESS_LANE_OFFSET + 16'(16 * slice), offsets);
      if ((status & 32'h00FF_01FF) != {8'h0, lane_numbers[slice], 7'h0, 1'b1, 4'hF, 4'hF}
          || (offsets & 32'h3F3F_3F3F) != lane_offsets[slice])
        fail($sformatf("walk step %0d, partition %0d at offsets %0d %0d %0d %0d: LANE_STATUS %h and LANE_OFFSET %h, expected all locked and released with numbers %h at %h",
                       step, slice, lane_offset[4 * slice], lane_offset[4 * slice + 1], lane_offset[4 * slice + 2],
                       lane_offset[4 * slice + 3], status, offsets, lane_numbers[slice], lane_offsets[slice]));
    end
  endtask

  task automatic test_walk();
    for (int lane = 0; lane < 16; lane++) begin
      for (int comparator = 0; comparator < N_CMP; comparator++) walk_offsets[lane].push_back(comparator);
      for (int index = N_CMP - 1; index > 0; index--) begin
        int other;
        int swap;
        other = random_below(index + 1);
        swap = walk_offsets[lane][index];
        walk_offsets[lane][index] = walk_offsets[lane][other];
        walk_offsets[lane][other] = swap;
      end
    end
    walk_frame = 16 * 256;
    power_on();
    for (int step = 0; step < WALK_STEPS; step++) walk_step(step);
    note($sformatf("walk of %0d steps done: %0d decoys placed, %0d refused as too close to the marker", WALK_STEPS, decoys_placed,
                   decoys_refused));
    reg_expect(ADDRESS_ERROR, 32'h0000_FFFF, 32'h0, "ERROR after the walk");
    for (int slice = 0; slice < 4; slice++)
      reg_expect(ADDRESS_LANE_ERROR + 16'(16 * slice), 32'h00FF_01FF, 32'h0, $sformatf("LANE_ERROR of partition %0d after the walk", slice));
  endtask

  // SCAN CLOCK
  // With test_mode high every domain runs on scan_clk, and core_clk, reg_clk and the lane clocks
  // are stopped. scan_en stays low, so the block works as in func mode at 100 MHz with one word a
  // lane in each cycle. Every lane must lock and each partition release, which needs each clock mux
  // to pass scan_clk.
  //
  // The lanes lock on the marker of frame F + 1 (the first marker after reset is in frame F).
  // In that frame the LM of one lane in each partition carries the number of another lane, so the
  // four lanes hold with a number twice, the window closes and every marker is dropped. The lanes
  // then read on as fast as they are written, so each reaches the marker of frame F + 2 with words
  // behind it and must stop on it while it reads. There the numbers differ and every partition
  // releases. A released partition reads a column in two cycles, so its lane buffers fill at half
  // a word a cycle and overflow about 256 cycles after the release. The four lanes of a partition
  // write and are read in the same cycles, so all four overflow at once, and the release is
  // dropped once. A lane released off its marker holds more or fewer words than the others and
  // does not overflow with them.
  task automatic test_scan();
    logic [31:0] value;
    logic [7:0] swapped_numbers [4];
    longint lock_frame;
    lock_frame = (base_word + SCAN_MARKER_EDGE - 1) / COLUMNS + 1;
    swap_first = lock_frame;
    swap_last = lock_frame;
    for (int slice = 0; slice < 4; slice++) begin
      int physical;
      physical = random_below(4);
      swap_logical[slice] = lane_logical[4 * slice + physical];
      swap_number[slice] = lane_logical[4 * slice + (physical + 1 + random_below(3)) % 4];
      swapped_numbers[slice] = lane_numbers[slice];
      swapped_numbers[slice][2 * physical +: 2] = 2'(swap_number[slice]);
      note($sformatf("partition %0d: the LM of logical lane %0d in frame %0d carries number %0d", slice, swap_logical[slice],
                     lock_frame, swap_number[slice]));
    end
    power_on();
    reset_pulse(80.0);
    first_cycle_read(ADDRESS_ID, ID_VALUE, "ID on scan_clk");

    // locked with a number twice: no release, and a window that closes is no error
    wait_until(SCAN_PHASE_NS + SCAN_PERIOD_NS * (0.5 + real'(SCAN_MARKER_EDGE + COLUMNS + 20)));
    for (int slice = 0; slice < 4; slice++) begin
      reg_expect(ADDRESS_LANE_STATUS + 16'(16 * slice), 32'h00FF_01FF, {8'h0, swapped_numbers[slice], 7'h0, 1'b0, 4'hF, 4'hF},
                 $sformatf("LANE_STATUS of partition %0d on scan_clk, locked with a number twice", slice));
      reg_expect(ADDRESS_LANE_ERROR + 16'(16 * slice), 32'h00FF_01FF, 32'h0,
                 $sformatf("LANE_ERROR of partition %0d on scan_clk after a window with a number twice", slice));
    end
    note("every lane locked on scan_clk, no partition released with a lane number twice");

    // released at the next marker
    wait_until(SCAN_PHASE_NS + SCAN_PERIOD_NS * (0.5 + real'(SCAN_MARKER_EDGE + 2 * COLUMNS + 20)));
    for (int slice = 0; slice < 4; slice++) begin
      reg_expect(ADDRESS_LANE_STATUS + 16'(16 * slice), 32'h00FF_01FF, {8'h0, lane_numbers[slice], 7'h0, 1'b1, 4'hF, 4'hF},
                 $sformatf("LANE_STATUS of partition %0d on scan_clk", slice));
      reg_expect(ADDRESS_LANE_OFFSET + 16'(16 * slice), 32'h3F3F_3F3F, lane_offsets[slice],
                 $sformatf("LANE_OFFSET of partition %0d on scan_clk", slice));
    end
    reg_read(ADDRESS_STATUS, value);
    note($sformatf("every partition released on scan_clk at the next marker; STATUS %h", value));

    // every lane buffer overflows
    wait_until(SCAN_PHASE_NS + SCAN_PERIOD_NS * (0.5 + real'(SCAN_MARKER_EDGE + 2 * COLUMNS + 400)));
    for (int slice = 0; slice < 4; slice++)
      reg_expect(ADDRESS_LANE_ERROR + 16'(16 * slice), 32'h00FF_01FF, 32'h0001_010F,
                 $sformatf("LANE_ERROR of partition %0d after the lane buffers overflowed on scan_clk", slice));
    reg_expect(ADDRESS_ERROR, 32'h0000_FFFF, 32'h0000_00F0, "ERROR after the lane buffers overflowed on scan_clk");
  endtask

  // MAIN
  initial begin
    setup();
    if (test_name == "slip") choose_slip_lane();
    describe_lanes();
    setup_done = 1'b1;
    case (test_name)
      "workload": test_workload();
      "workload_slow": test_workload();
      "lane_stop": test_lane_stop();
      "reset_stop": test_reset_stop();
      "slip": test_slip();
      "overhead": test_overhead();
      "freeze_reset": test_freeze_reset();
      "frame_errors": test_frame_errors();
      "walk": test_walk();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d columns checked, %0d sof, %0d som, %0d output streams, %0d overhead readouts", columns_checked, sof_count,
                   som_count, streams, readouts));
    finish_bench();
  end

endmodule
