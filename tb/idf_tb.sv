`timescale 1ns/1ps

// Self-checking top-level testbench of idf_top
module idf_tb;
  import idf_pkg::*;
  import idf_tb_pkg::*;

  localparam int SCRIPT_WORDS = 8192;
  localparam int CONFIG_MEMORY_WORDS = 1024;
  localparam int TILE_WORDS = 1 << 19;
  localparam int STATUS_WORDS = 64;
  localparam int MAX_SLOT_TILES = 1024;
  localparam int MAX_RESETS = 12;
  localparam int MAX_REPORTS = 20;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.926;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Device under test
  logic rst_n;
  logic pix_key_valid;
  logic pix_key_ready;
  logic [63:0] pix_key_data;
  logic pix_key_sof;
  logic pix_key_eol;
  logic pix_new_valid;
  logic pix_new_ready;
  logic [63:0] pix_new_data;
  logic pix_new_sof;
  logic pix_new_eol;
  logic dma_in_valid;
  logic dma_in_ready;
  logic [127:0] dma_in_data;
  logic dma_in_last;
  logic dma_out_valid;
  logic dma_out_ready;
  logic [127:0] dma_out_data;
  logic dma_out_last;
  logic scan_en;
  logic test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  idf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_key_valid(pix_key_valid),
    .pix_key_ready(pix_key_ready),
    .pix_key_data(pix_key_data),
    .pix_key_sof(pix_key_sof),
    .pix_key_eol(pix_key_eol),
    .pix_new_valid(pix_new_valid),
    .pix_new_ready(pix_new_ready),
    .pix_new_data(pix_new_data),
    .pix_new_sof(pix_new_sof),
    .pix_new_eol(pix_new_eol),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_in_data(dma_in_data),
    .dma_in_last(dma_in_last),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .dma_out_data(dma_out_data),
    .dma_out_last(dma_out_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One run holds test_mode, which only bypasses the reset retiming while scan_en is low
  bit test_mode_on;

  assign scan_en = 1'b0;
  assign test_mode = test_mode_on;
  assign scan_in = '0;

  // Case data
  logic [31:0] case_memory [0:INJECTION_BLOCK + 4 * MAX_INJECTIONS - 1];
  logic [63:0] script_memory [0:SCRIPT_WORDS-1];
  logic [31:0] config_memory [0:CONFIG_MEMORY_WORDS-1];
  logic [63:0] tile_memory [0:TILE_WORDS-1];
  logic [63:0] status_memory [0:STATUS_WORDS-1];
  scene_t scenes [MAX_FRAMES];
  int frames;
  int packets;
  int tiles;
  int statuses;
  int injections;
  int injection_stream [MAX_INJECTIONS];
  int injection_frame [MAX_INJECTIONS];
  int injection_position [MAX_INJECTIONS];
  int key_frame_beats [MAX_FRAMES];
  int new_frame_beats [MAX_FRAMES];
  int slot_records [SLOTS][MAX_SLOT_TILES];
  int slot_tiles [SLOTS];
  int band_last_busy [MAX_FRAMES][BANDS];

  // Run settings
  string test_name;
  string case_name;
  int key_idle;
  int new_idle;
  int in_idle;
  int in_spacing;
  int in_paced_first;
  int in_paced_end;
  int out_ready;
  int stall_period;
  int stall_length;
  int stall_streams;
  bit measure;
  int watchdog_cycles;
  int hold_frame;
  int hold_index;
  int hold_packet;
  int hold_rows;
  int hold_until_frame;
  int new_hold_frame;
  int resets;
  int reset_kind [MAX_RESETS];
  int reset_tile [MAX_RESETS];
  int reset_beat [MAX_RESETS];
  int reset_length [MAX_RESETS];
  int random_from;
  logic [31:0] seed;

  localparam int RESET_INBOUND = 0;
  localparam int RESET_OUTBOUND = 1;
  localparam int RESET_CYCLE = 2;
  localparam int RESET_CONFIG = 3;

  localparam int STALL_KEY = 1;
  localparam int STALL_NEW = 2;
  localparam int STALL_IN = 4;
  localparam int STALL_OUT = 8;

  localparam int KEY_BEATS_PER_BAND = WINDOWS * KEY_ROWS_PER_WINDOW * KEY_BEATS_PER_ROW;
  localparam int KEY_BEATS_PER_FRAME = BANDS * KEY_BEATS_PER_BAND;
  localparam int NEW_BEATS_PER_FRAME = FRAME_HEIGHT * NEW_BEATS_PER_ROW;
  localparam int TILES_PER_FRAME = BANDS * WINDOWS * SLOTS;

  // Checker state
  int cycle;
  int errors;
  int reports;
  longint checked_beats;

  task automatic fail(input string message);
    errors++;
    if (reports < MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
    reports++;
  endtask

  function automatic string case_file(input string name);
    return $sformatf("tests/cases/%s/%s", case_name, name);
  endfunction

  task automatic add_reset(input int kind, input int tile, input int beat, input int length);
    reset_kind[resets] = kind;
    reset_tile[resets] = tile;
    reset_beat[resets] = beat;
    reset_length[resets] = length;
    resets++;
  endtask

  // Test selection and case loading
  initial begin
    int offset;
    int slot;
    int seed_value;

    errors = 0;
    reports = 0;
    checked_beats = 0;
    resets = 0;
    key_idle = 16;
    new_idle = 16;
    in_idle = 16;
    out_ready = 200;
    stall_period = 0;
    stall_length = 0;
    stall_streams = 0;
    measure = 0;
    test_mode_on = 0;
    watchdog_cycles = 600000;
    hold_frame = -1;
    hold_index = 0;
    hold_packet = -1;
    hold_rows = 0;
    hold_until_frame = -1;
    new_hold_frame = -1;
    random_from = -1;
    seed_value = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed_value));
    seed = 32'(seed_value) * 32'h9E3779B1 + 32'h1234567;
    if (seed == 0) seed = 32'h1;
    case_name = test_name;

    case (test_name)
      "workload": begin
        key_idle = 0;
        new_idle = 0;
        in_idle = 0;
        out_ready = 240;
        measure = 1;
      end
      "frames": begin
        key_idle = 0;
        new_idle = 0;
        in_idle = 0;
        out_ready = 240;
        watchdog_cycles = 2000000;
        // Keyframe of frame 1 held before band 34. Band 33 can still finish, which frees the
        // rows up to 16 x 33 + 55.
        hold_frame = 1;
        hold_index = 34 * KEY_BEATS_PER_BAND;
        hold_rows = 16 * 33 + 56;
        test_mode_on = 1;
      end
      "adjacent", "steep", "diagonal", "extremes": begin
      end
      "key_cut", "new_cut": begin
        key_idle = 0;
        new_idle = 0;
        in_idle = 0;
        out_ready = 256;
        watchdog_cycles = 1500000;
        // New frame 0 held after reset in key_cut, so that the cut keyframe 0 waits for its sof.
        // Keyframe 2 held at its sof in new_cut, so that the sof of new frame 3 waits for it.
        if (test_name == "key_cut") begin
          new_hold_frame = 0;
        end else begin
          hold_frame = 2;
          hold_until_frame = 3;
        end
      end
      "slow_tiles": begin
        key_idle = 0;
        new_idle = 0;
        in_idle = 0;
        out_ready = 256;
        watchdog_cycles = 300000;
      end
      "stalls": begin
        key_idle = 64;
        new_idle = 64;
        in_idle = 64;
        out_ready = 160;
        stall_period = 16000;
        stall_length = 4000;
        stall_streams = STALL_KEY | STALL_NEW | STALL_IN | STALL_OUT;
        // Keyframe and first configuration held after reset, so the writer may fill the ring once
        hold_frame = 0;
        hold_packet = 0;
        hold_rows = RING_ROWS;
      end
      // The configuration resets come in successive cycles after the beat of registers 20 to 23
      "reset_in": begin
        case_name = "reconfig";
        add_reset(RESET_INBOUND, 2, 0, RESET_MIN_CYCLES);
        add_reset(RESET_INBOUND, 5, 128, RESET_MIN_CYCLES);
        add_reset(RESET_INBOUND, 7, TILE_BEATS, RESET_MIN_CYCLES);
        add_reset(RESET_INBOUND, 3, TILE_BEATS, 3 * RESET_MIN_CYCLES);
        for (int delay = 1; delay <= 6; delay++) add_reset(RESET_CONFIG, delay, 6, RESET_MIN_CYCLES);
      end
      // Slot 0 fetches the words of its first candidate around the first two resets, and the
      // restarted case asks for those words again, which the word buffer must not find. Four
      // resets at random cycles follow, with heavier idle and backpressure from the first of them.
      "reset_out": begin
        logic [31:0] state;
        case_name = "short";
        add_reset(RESET_CYCLE, 5038, 0, RESET_MIN_CYCLES);
        add_reset(RESET_CYCLE, 5052, 0, RESET_MIN_CYCLES);
        add_reset(RESET_OUTBOUND, 1, 0, RESET_MIN_CYCLES);
        add_reset(RESET_OUTBOUND, 2, 128, RESET_MIN_CYCLES);
        add_reset(RESET_OUTBOUND, 3, TILE_BEATS, RESET_MIN_CYCLES);
        random_from = resets;
        state = seed;
        for (int i = 0; i < 4; i++) begin
          state = next_random(state);
          add_reset(RESET_CYCLE, 1000 + int'(state % 7000), 0, RESET_MIN_CYCLES + ((i % 2) * int'(state[31:28])));
        end
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if (hold_until_frame < 0) hold_until_frame = hold_frame;

    // Case files
    for (int i = 0; i < $size(case_memory); i++) case_memory[i] = '0;
    for (int i = 0; i < STATUS_WORDS; i++) status_memory[i] = '0;
    $readmemh(case_file("case.hex"), case_memory);
    $readmemh(case_file("dma_in.hex"), script_memory);
    $readmemh(case_file("configs.hex"), config_memory);
    $readmemh(case_file("tiles.hex"), tile_memory);
    $readmemh(case_file("status.hex"), status_memory);
    if (case_memory[0] != CASE_MAGIC) begin
      $display("ERROR case %s is missing or unreadable", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    frames = int'(case_memory[CASE_FRAMES]);
    packets = int'(case_memory[CASE_PACKETS]);
    tiles = int'(case_memory[CASE_TILES]);
    statuses = int'(case_memory[CASE_STATUS]);
    injections = int'(case_memory[CASE_INJECTIONS]);
    in_spacing = int'(case_memory[CASE_IN_SPACING]);
    in_paced_first = int'(case_memory[CASE_IN_PACED_FIRST]);
    in_paced_end = int'(case_memory[CASE_IN_PACED_END]);
    void'($value$plusargs("in_spacing=%d", in_spacing));
    for (int f = 0; f < MAX_FRAMES; f++) begin
      scene_t scene;
      int base;
      base = FRAME_BLOCK + f * FRAME_BLOCK_WORDS;
      scene.seed = case_memory[base + 0];
      scene.lattice_shift = case_memory[base + 1];
      scene.region_shift = case_memory[base + 2];
      scene.density = case_memory[base + 3];
      scene.edge_width = case_memory[base + 4];
      scene.edge_density = case_memory[base + 5];
      scene.flat = case_memory[base + 6];
      scene.dark_rows = case_memory[base + 7];
      scene.scale_x = case_memory[base + 8];
      scene.offset_x = case_memory[base + 9];
      scene.scale_y = case_memory[base + 10];
      scene.offset_y = case_memory[base + 11];
      scene.noise_amplitude = case_memory[base + 12];
      scene.noise_seed = case_memory[base + 13];
      scene.dark_tiles = case_memory[base + 14];
      scene.dense_rows = case_memory[base + 15];
      scene.dense_tiles = case_memory[base + 22];
      scene.prior_mode = case_memory[base + 16];
      scene.prior_seed = case_memory[base + 17];
      scene.mean_base = case_memory[base + 18];
      scene.fraction = case_memory[base + 19];
      scene.variance_base = case_memory[base + 20];
      scene.variance_mask = case_memory[base + 21];
      scenes[f] = scene;
    end
    for (int i = 0; i < MAX_INJECTIONS; i++) begin
      injection_stream[i] = -1;
      injection_frame[i] = -1;
      injection_position[i] = -1;
    end
    for (int i = 0; i < injections && i < MAX_INJECTIONS; i++) begin
      injection_stream[i] = int'(case_memory[INJECTION_BLOCK + 4 * i]);
      injection_frame[i] = int'(case_memory[INJECTION_BLOCK + 4 * i + 1]);
      injection_position[i] = int'(case_memory[INJECTION_BLOCK + 4 * i + 2]);
    end

    // Frames cut short by the next frame's sof
    for (int f = 0; f < MAX_FRAMES; f++) begin
      key_frame_beats[f] = KEY_BEATS_PER_FRAME;
      new_frame_beats[f] = NEW_BEATS_PER_FRAME;
    end
    for (int i = 0; i < injections && i < MAX_INJECTIONS; i++) begin
      if (injection_frame[i] >= 0 && injection_frame[i] < MAX_FRAMES) begin
        if (injection_stream[i] == INJECT_KEY_CUT) key_frame_beats[injection_frame[i]] = injection_position[i];
        if (injection_stream[i] == INJECT_NEW_CUT) new_frame_beats[injection_frame[i]] = injection_position[i];
      end
    end

    // Expected tiles of every slot
    for (int s = 0; s < SLOTS; s++) slot_tiles[s] = 0;
    offset = 0;
    for (int t = 0; t < tiles; t++) begin
      slot = int'(tile_memory[offset][1:0]);
      slot_records[slot][slot_tiles[slot]] = offset;
      slot_tiles[slot]++;
      offset += 2 + int'(tile_memory[offset + 1][30:20]);
    end
    if (frames < 1 || frames > MAX_FRAMES || packets < 1 || packets > SCRIPT_WORDS || tiles < 1
        || offset != int'(case_memory[CASE_TILE_WORDS]) || injections > MAX_INJECTIONS) begin
      $display("ERROR case %s is inconsistent (%0d tile words, %0d expected)", case_name, offset,
               case_memory[CASE_TILE_WORDS]);
      $display("BENCH FAIL");
      $finish;
    end

    // Last tile with candidates of every band
    for (int f = 0; f < MAX_FRAMES; f++)
      for (int b = 0; b < BANDS; b++) band_last_busy[f][b] = -1;
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < slot_tiles[s]; t++) begin
        int content;
        int frame;
        int band;
        content = int'(tile_memory[slot_records[s][t]][63:44]);
        frame = content / TILES_PER_FRAME;
        band = content % TILES_PER_FRAME / (WINDOWS * SLOTS);
        if (tile_memory[slot_records[s][t] + 1][19:9] != 0 && frame < MAX_FRAMES && content > band_last_busy[frame][band])
          band_last_busy[frame][band] = content;
      end
    end

    // Sender rule for configurations. The k-th configuration packet configures frame k, and it
    // must come before the first tile of frame k and after the last tile of frame k-2.
    begin
      int last_tile [MAX_FRAMES];
      int configs_sent;
      string problem;
      for (int f = 0; f < MAX_FRAMES; f++) last_tile[f] = -1;
      for (int p = 0; p < packets; p++)
        if (int'(script_memory[p][47:44]) == KIND_TILE && int'(script_memory[p][63:48]) / TILES_PER_FRAME < MAX_FRAMES)
          last_tile[int'(script_memory[p][63:48]) / TILES_PER_FRAME] = p;
      configs_sent = 0;
      problem = "";
      for (int p = 0; p < packets && problem == ""; p++) begin
        if (script_memory[p][3:0] == PACKET_CONFIG) begin
          if (configs_sent >= 2 && configs_sent - 2 < MAX_FRAMES && last_tile[configs_sent - 2] > p)
            problem = $sformatf("configuration of frame %0d at packet %0d before the last tile of frame %0d at packet %0d",
                                configs_sent, p, configs_sent - 2, last_tile[configs_sent - 2]);
          configs_sent++;
        end else if (int'(script_memory[p][47:44]) == KIND_TILE
                     && int'(script_memory[p][63:48]) / TILES_PER_FRAME >= configs_sent) begin
          problem = $sformatf("tile of frame %0d at packet %0d before the configuration of its frame",
                              int'(script_memory[p][63:48]) / TILES_PER_FRAME, p);
        end
      end
      if (problem != "") begin
        $display("ERROR case %s breaks the configuration order: %s", case_name, problem);
        $display("BENCH FAIL");
        $finish;
      end
    end

    $display("test %s: case %s, %0d frames, %0d packets, %0d tiles, %0d status packets, %0d resets", test_name,
             case_name, frames, packets, tiles, statuses, resets);
  end

  // Reset
  int segment_cycle;
  int reset_hold;
  int resets_done;
  bit releasing;
  logic [2:0] reset_history;
  bit reset_request;

  // Design assertions judge nothing before the first reset has reached every register
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  initial begin
    rst_n = 1'b0;
    cycle = 0;
    segment_cycle = 0;
    reset_hold = RESET_MIN_CYCLES;
    resets_done = 0;
    reset_history = 3'b111;
  end

  // The last cycle of a reset, so that every driver offers its first beat in the first cycle after it
  assign releasing = !rst_n && reset_hold == 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[1:0], rst_n};
    if (!rst_n) begin
      segment_cycle <= 0;
      reset_hold <= reset_hold - 1;
      if (reset_hold <= 1) rst_n <= 1'b1;
    end else begin
      segment_cycle <= segment_cycle + 1;
      if (reset_request) begin
        rst_n <= 1'b0;
        reset_hold <= reset_length[resets_done];
        resets_done <= resets_done + 1;
      end
    end
  end

  // Heavier idle and backpressure from the first random reset on
  always @(posedge clk) begin
    if (reset_request && resets_done == random_from) begin
      key_idle <= 48;
      new_idle <= 48;
      in_idle <= 48;
      out_ready <= 96;
    end
  end

  // Stream activity
  logic [31:0] key_random;
  logic [31:0] new_random;
  logic [31:0] in_random;
  logic [31:0] out_random;

  // Each stream idles in its own quarter of the stall period
  function automatic bit stalled(input int stream);
    int phase;
    if ((stall_streams & stream) == 0 || stall_period == 0) return 0;
    phase = (stream == STALL_OUT) ? 0 : (stream == STALL_KEY) ? 1 : (stream == STALL_NEW) ? 2 : 3;
    return ((segment_cycle + stall_period - phase * stall_period / 4) % stall_period) < stall_length;
  endfunction

  // Idle chances are given in 256ths
  function automatic bit pass_random(input logic [31:0] state, input int idle_chance);
    return int'(state[15:8]) >= idle_chance;
  endfunction

  // Held keyframe. The keyframe (and, where set, one dma_in packet) waits at its hold position
  // until pix_new has reached hold_rows rows of hold_until_frame and its ready has been low for
  // HOLD_QUIET cycles. A held new frame waits at its sof until pix_key has taken the sof of the
  // keyframe of the same number and its ready has been low for HOLD_QUIET cycles.
  localparam int HOLD_ARMED = 0;
  localparam int HOLD_ON = 1;
  localparam int HOLD_DONE = 2;
  localparam int HOLD_QUIET = 2000;
  localparam int HOLD_LIMIT = 100000;

  int hold_state;
  int hold_start;
  int new_hold_state;
  int new_hold_start;
  int new_ready_low_cycles;
  int key_ready_low_cycles;

  function automatic bit key_held(input int frame, input int index);
    return hold_frame >= 0 && hold_state != HOLD_DONE && frame == hold_frame && index == hold_index;
  endfunction

  function automatic bit in_held(input int packet, input int beat);
    return hold_packet >= 0 && hold_state != HOLD_DONE && packet == hold_packet && beat == 0;
  endfunction

  function automatic bit new_held(input int frame, input int index);
    return new_hold_frame >= 0 && new_hold_state != HOLD_DONE && frame == new_hold_frame && index == 0;
  endfunction

  // Keyframe stream
  int key_frame;
  int key_index;

  function automatic logic [63:0] key_beat_data(input int frame, input int index);
    logic [63:0] data;
    int beat;
    int row;
    int window;
    int band;
    int y;
    beat = index % KEY_BEATS_PER_ROW;
    row = (index / KEY_BEATS_PER_ROW) % KEY_ROWS_PER_WINDOW;
    window = (index / (KEY_BEATS_PER_ROW * KEY_ROWS_PER_WINDOW)) % WINDOWS;
    band = index / (KEY_BEATS_PER_ROW * KEY_ROWS_PER_WINDOW * WINDOWS);
    y = clamp_int(BAND_ROWS * band - 2 + row, 0, FRAME_HEIGHT - 1);
    for (int i = 0; i < 8; i++)
      data[8 * i +: 8] = 8'(key_pixel(scenes[frame],
                                      clamp_int(WINDOW_COLUMNS * window - 4 + 8 * beat + i, 0, FRAME_WIDTH - 1), y));
    return data;
  endfunction

  function automatic bit key_beat_eol(input int frame, input int index);
    if (index % KEY_BEATS_PER_ROW == KEY_BEATS_PER_ROW - 1) return 1;
    for (int i = 0; i < MAX_INJECTIONS; i++)
      if (injection_stream[i] == INJECT_KEY_EXTRA_EOL && injection_frame[i] == frame && injection_position[i] == index)
        return 1;
    return 0;
  endfunction

  task automatic load_key_beat(input int frame, input int index);
    pix_key_valid <= 1'b1;
    pix_key_data <= key_beat_data(frame, index);
    pix_key_sof <= index == 0;
    pix_key_eol <= key_beat_eol(frame, index);
  endtask

  always @(posedge clk) begin
    int frame;
    int index;
    if (!rst_n) begin
      key_frame <= 0;
      key_index <= 0;
      key_random <= seed ^ 32'h0000_0C01;
      pix_key_valid <= 1'b0;
      pix_key_sof <= 1'b0;
      pix_key_eol <= 1'b0;
      pix_key_data <= '0;
      if (releasing && !key_held(0, 0)) load_key_beat(0, 0);
    end else begin
      frame = key_frame;
      index = key_index;
      key_random <= next_random(key_random);
      if (pix_key_valid && pix_key_ready) begin
        index++;
        if (index == key_frame_beats[frame]) begin
          index = 0;
          frame++;
        end
        key_frame <= frame;
        key_index <= index;
      end
      if (!pix_key_valid || pix_key_ready) begin
        if (frame < frames && !key_held(frame, index) && pass_random(key_random, key_idle) && !stalled(STALL_KEY))
          load_key_beat(frame, index);
        else
          pix_key_valid <= 1'b0;
      end
    end
  end

  // New-frame stream
  int new_frame;
  int new_index;

  function automatic logic [63:0] new_beat_data(input int frame, input int index);
    logic [63:0] data;
    int beat;
    int row;
    beat = index % NEW_BEATS_PER_ROW;
    row = index / NEW_BEATS_PER_ROW;
    for (int i = 0; i < 8; i++)
      data[8 * i +: 8] = 8'(new_pixel(scenes[frame], 8 * beat + i, row));
    return data;
  endfunction

  function automatic bit new_beat_eol(input int frame, input int index);
    if (index % NEW_BEATS_PER_ROW != NEW_BEATS_PER_ROW - 1) return 0;
    for (int i = 0; i < MAX_INJECTIONS; i++)
      if (injection_stream[i] == INJECT_NEW_MISSING_EOL && injection_frame[i] == frame
          && injection_position[i] == index / NEW_BEATS_PER_ROW)
        return 0;
    return 1;
  endfunction

  task automatic load_new_beat(input int frame, input int index);
    pix_new_valid <= 1'b1;
    pix_new_data <= new_beat_data(frame, index);
    pix_new_sof <= index == 0;
    pix_new_eol <= new_beat_eol(frame, index);
  endtask

  always @(posedge clk) begin
    int frame;
    int index;
    if (!rst_n) begin
      new_frame <= 0;
      new_index <= 0;
      new_random <= seed ^ 32'h0000_0E03;
      pix_new_valid <= 1'b0;
      pix_new_sof <= 1'b0;
      pix_new_eol <= 1'b0;
      pix_new_data <= '0;
      if (releasing && !new_held(0, 0)) load_new_beat(0, 0);
    end else begin
      frame = new_frame;
      index = new_index;
      new_random <= next_random(new_random);
      if (pix_new_valid && pix_new_ready) begin
        index++;
        if (index == new_frame_beats[frame]) begin
          index = 0;
          frame++;
        end
        new_frame <= frame;
        new_index <= index;
      end
      if (!pix_new_valid || pix_new_ready) begin
        if (frame < frames && !new_held(frame, index) && pass_random(new_random, new_idle) && !stalled(STALL_NEW))
          load_new_beat(frame, index);
        else
          pix_new_valid <= 1'b0;
      end
    end
  end

  // DMA inbound stream
  int in_packet;
  int in_beat;
  int in_tiles;
  int tile_taken;

  function automatic logic [127:0] in_beat_data(input int packet, input int beat);
    logic [63:0] entry;
    int kind;
    int content;
    int index;
    entry = script_memory[packet];
    kind = int'(entry[47:44]);
    content = int'(entry[63:48]);
    if (beat == 0) return {96'd0, entry[31:0]};
    index = beat - 1;
    if (kind == KIND_TILE && index < TILE_BEATS)
      return tile_beat(scenes[content / (BANDS * WINDOWS * SLOTS)], content, index);
    if (kind == KIND_CONFIG && index < CONFIG_BEATS)
      return {config_memory[32 * content + 4 * index + 3], config_memory[32 * content + 4 * index + 2],
              config_memory[32 * content + 4 * index + 1], config_memory[32 * content + 4 * index]};
    return filler_beat(content, index);
  endfunction

  // Packets of the case's paced range offer a beat only in every in_spacing-th cycle
  function automatic bit in_paced(input int packet);
    if (in_spacing <= 1 || packet < in_paced_first || packet >= in_paced_end) return 1;
    return segment_cycle % in_spacing == 0;
  endfunction

  task automatic load_in_beat(input int packet, input int beat);
    dma_in_valid <= 1'b1;
    dma_in_data <= in_beat_data(packet, beat);
    dma_in_last <= beat == int'(script_memory[packet][43:32]);
  endtask

  always @(posedge clk) begin
    int packet;
    int beat;
    if (!rst_n) begin
      in_packet <= 0;
      in_beat <= 0;
      in_tiles <= 0;
      tile_taken <= -1;
      in_random <= seed ^ 32'h0000_0D05;
      dma_in_valid <= 1'b0;
      dma_in_last <= 1'b0;
      dma_in_data <= '0;
      if (releasing && !in_held(0, 0) && in_paced(0)) load_in_beat(0, 0);
    end else begin
      packet = in_packet;
      beat = in_beat;
      in_random <= next_random(in_random);
      if (dma_in_valid && dma_in_ready) begin
        if (beat == 0 && int'(script_memory[packet][47:44]) == KIND_TILE) begin
          in_tiles <= in_tiles + 1;
          tile_taken <= int'(script_memory[packet][63:48]);
        end
        if (dma_in_last) begin
          packet++;
          beat = 0;
        end else begin
          beat++;
        end
        in_packet <= packet;
        in_beat <= beat;
      end
      if (!dma_in_valid || dma_in_ready) begin
        if (packet < packets && !in_held(packet, beat) && pass_random(in_random, in_idle) && !stalled(STALL_IN)
            && in_paced(packet))
          load_in_beat(packet, beat);
        else
          dma_in_valid <= 1'b0;
      end
    end
  end

  // Writer rule at the pins. Band b of a frame can only have finished once its keyframe is in up to
  // row 16b+16 of window 4 and every tile of the band that has candidates has come in on dma_in,
  // so these streams bound the rows that pix_new may deliver. The writer packs four beats into a
  // word before it asks to write the word's row, and the pin register holds two beats more, so a
  // row that is not yet free may have its first six beats taken.
  localparam int NEW_BEAT_SLACK = 6;

  function automatic bit band_may_be_done(input int frame, input int band);
    if (key_frame < frame || key_frame == frame && key_index < (band + 1) * KEY_BEATS_PER_BAND - KEY_BEATS_PER_ROW)
      return 0;
    return frame >= MAX_FRAMES || band_last_busy[frame][band] <= tile_taken;
  endfunction

  function automatic int last_band_needing(input int row);
    return (row + BAND_REACH) / BAND_ROWS < BANDS ? (row + BAND_REACH) / BAND_ROWS : BANDS - 1;
  endfunction

  // Rows 0 to 31 replace rows 768 to 799 of the previous frame, which band 48 or 49 needs, and rows
  // 32 to 47 replace rows that earlier bands need. Row y >= 48 replaces row y - 48.
  function automatic bit new_beat_allowed(input int frame, input int index);
    int row;
    bit allowed;
    if (index < NEW_BEAT_SLACK) return 1;
    row = (index - NEW_BEAT_SLACK) / NEW_BEATS_PER_ROW;
    allowed = 1;
    if (frame > 0)
      allowed = band_may_be_done(frame - 1, last_band_needing(FRAME_HEIGHT - 32 + (row < 32 ? row : 31)));
    if (row >= RING_ROWS) allowed = allowed && band_may_be_done(frame, last_band_needing(row - RING_ROWS));
    return allowed;
  endfunction

  always @(posedge clk) begin
    if (rst_n && pix_new_valid && pix_new_ready && !new_beat_allowed(new_frame, new_index))
      fail($sformatf("pix_new took frame %0d row %0d beat %0d with keyframe frame %0d beat %0d and tile %0d taken",
                     new_frame, new_index / NEW_BEATS_PER_ROW, new_index % NEW_BEATS_PER_ROW, key_frame, key_index,
                     tile_taken));
  end

  // Frame pairing at the pins. The selector starts keyframe f only once the writer has started new
  // frame f, and the writer starts new frame f+1 only once the selector has started keyframe f.
  // While the selector waits, pix_key takes the sof and one beat more into its pin register.
  // While the writer waits, it holds the sof itself and pix_new takes two beats more.
  localparam int KEY_START_SLACK = 2;
  localparam int NEW_START_SLACK = 3;

  int key_taken;
  int new_taken;
  int key_starts;
  int new_starts;
  int key_start_beat [MAX_FRAMES];
  int new_start_beat [MAX_FRAMES];

  always @(posedge clk) begin
    if (!rst_n) begin
      key_taken <= 0;
      new_taken <= 0;
      key_starts <= 0;
      new_starts <= 0;
    end else begin
      if (pix_key_valid && pix_key_ready) begin
        if (key_index == 0) begin
          key_start_beat[key_frame] <= key_taken;
          key_starts <= key_frame + 1;
        end
        if (key_starts > new_starts && key_taken - key_start_beat[new_starts] >= KEY_START_SLACK)
          fail($sformatf("pix_key took frame %0d beat %0d, %0d beats after the sof of keyframe %0d, before pix_new took the sof of new frame %0d",
                         key_frame, key_index, key_taken - key_start_beat[new_starts], new_starts, new_starts));
        key_taken <= key_taken + 1;
      end
      if (pix_new_valid && pix_new_ready) begin
        if (new_index == 0) begin
          new_start_beat[new_frame] <= new_taken;
          new_starts <= new_frame + 1;
        end
        if (new_starts > key_starts + 1 && new_taken - new_start_beat[key_starts + 1] >= NEW_START_SLACK)
          fail($sformatf("pix_new took frame %0d beat %0d, %0d beats after the sof of new frame %0d, before pix_key took the sof of keyframe %0d",
                         new_frame, new_index, new_taken - new_start_beat[key_starts + 1], key_starts + 1, key_starts));
        new_taken <= new_taken + 1;
      end
    end
  end

  // Hold progress
  initial begin
    hold_state = HOLD_ARMED;
    hold_start = 0;
    new_hold_state = HOLD_ARMED;
    new_hold_start = 0;
  end

  always @(posedge clk) begin
    new_ready_low_cycles <= (!rst_n || pix_new_ready) ? 0 : new_ready_low_cycles + 1;
    key_ready_low_cycles <= (!rst_n || pix_key_ready) ? 0 : key_ready_low_cycles + 1;
    if (rst_n && hold_frame >= 0) begin
      case (hold_state)
        HOLD_ARMED: begin
          if (key_frame == hold_frame && key_index == hold_index) begin
            hold_state <= HOLD_ON;
            hold_start <= cycle;
          end
        end
        HOLD_ON: begin
          if (new_frame == hold_until_frame && new_index >= hold_rows * NEW_BEATS_PER_ROW
              && new_ready_low_cycles >= HOLD_QUIET) begin
            $display("keyframe held at frame %0d beat %0d for %0d cycles, pix_new stopped at frame %0d row %0d beat %0d",
                     hold_frame, hold_index, cycle - hold_start, new_frame, new_index / NEW_BEATS_PER_ROW,
                     new_index % NEW_BEATS_PER_ROW);
            hold_state <= HOLD_DONE;
          end else if (cycle - hold_start >= HOLD_LIMIT) begin
            fail($sformatf("keyframe held at frame %0d beat %0d: pix_new reached frame %0d row %0d beat %0d, not frame %0d row %0d",
                           hold_frame, hold_index, new_frame, new_index / NEW_BEATS_PER_ROW,
                           new_index % NEW_BEATS_PER_ROW, hold_until_frame, hold_rows));
            hold_state <= HOLD_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n && new_hold_frame >= 0) begin
      case (new_hold_state)
        HOLD_ARMED: begin
          if (new_frame == new_hold_frame && new_index == 0) begin
            new_hold_state <= HOLD_ON;
            new_hold_start <= cycle;
          end
        end
        HOLD_ON: begin
          if ((key_frame > new_hold_frame || key_frame == new_hold_frame && key_index > 0)
              && key_ready_low_cycles >= HOLD_QUIET) begin
            $display("new frame %0d held at its sof for %0d cycles, pix_key stopped at frame %0d beat %0d",
                     new_hold_frame, cycle - new_hold_start, key_frame, key_index);
            new_hold_state <= HOLD_DONE;
          end else if (cycle - new_hold_start >= HOLD_LIMIT) begin
            fail($sformatf("new frame %0d held at its sof: pix_key reached frame %0d beat %0d without stopping",
                           new_hold_frame, key_frame, key_index));
            new_hold_state <= HOLD_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // DMA outbound stream: readiness
  always @(posedge clk) begin
    if (!rst_n) begin
      out_random <= seed ^ 32'h0000_0F07;
      dma_out_ready <= releasing;
    end else begin
      out_random <= next_random(out_random);
      dma_out_ready <= int'(out_random[15:8]) < out_ready && !stalled(STALL_OUT);
    end
  end

  // DMA outbound stream: packet checker
  localparam int OUT_HEADER = 0;
  localparam int OUT_TILE = 1;
  localparam int OUT_STATUS = 2;

  int out_state;
  int out_slot;
  int out_record;
  int out_beat;
  int out_change;
  int out_change_end;
  int out_tiles;
  int slot_done [SLOTS];
  int frame_tiles [MAX_FRAMES];
  int status_done;
  logic [31:0] clipped_total;
  int status_frame;
  bit segment_complete;
  int idle_cycles;
  int quiet_cycles;

  // Throughput
  longint measure_start;
  longint measure_end;
  longint measure_candidates;
  longint measure_words;
  longint measure_searched;

  function automatic logic [127:0] expected_tile_beat(input int record, input int beat, inout int change,
                                                      input int change_end);
    logic [63:0] header;
    logic [63:0] counts;
    logic [63:0] update;
    logic [127:0] data;
    int content;
    int lane;
    header = tile_memory[record];
    counts = tile_memory[record + 1];
    content = int'(header[63:44]);
    if (beat < int'(counts[8:0]))
      data = tile_beat(scenes[content / (BANDS * WINDOWS * SLOTS)], content, beat);
    else
      data = '0;
    while (change < change_end && int'(tile_memory[change][9:2]) == beat) begin
      update = tile_memory[change];
      lane = int'(update[1:0]);
      data[16 * lane +: 16] = update[25:10];
      data[64 + 16 * lane +: 16] = update[41:26];
      change++;
    end
    return data;
  endfunction

  always @(posedge clk) begin
    logic [63:0] header;
    logic [63:0] counts;
    logic [127:0] expected;
    int slot;
    int change;
    int frame;
    if (!rst_n) begin
      out_state <= OUT_HEADER;
      out_beat <= 0;
      out_tiles <= 0;
      status_done <= 0;
      clipped_total <= '0;
      segment_complete <= 0;
      idle_cycles <= 0;
      quiet_cycles <= 0;
      for (int s = 0; s < SLOTS; s++) slot_done[s] <= 0;
      for (int f = 0; f < MAX_FRAMES; f++) frame_tiles[f] <= 0;
    end else begin
      idle_cycles <= (dma_out_valid && dma_out_ready) ? 0 : idle_cycles + 1;
      if (segment_complete) quiet_cycles <= quiet_cycles + 1;
      if (dma_out_valid && dma_out_ready) begin
        if (segment_complete) fail("packet beat after every expected packet was received");
        case (out_state)
          OUT_HEADER: begin
            if (dma_out_data[3:0] == PACKET_TILE) begin
              slot = int'(dma_out_data[5:4]);
              if (slot_done[slot] >= slot_tiles[slot]) begin
                fail($sformatf("unexpected tile from slot %0d (%0d expected)", slot, slot_tiles[slot]));
              end else begin
                header = tile_memory[slot_records[slot][slot_done[slot]]];
                expected = '0;
                expected[3:0] = PACKET_TILE;
                expected[5:4] = 2'(slot);
                expected[11:6] = header[7:2];
                expected[14:12] = header[10:8];
                expected[31:16] = header[26:11];
                expected[48:32] = header[43:27];
                checked_beats <= checked_beats + 1;
                if (dma_out_data !== expected)
                  fail($sformatf("slot %0d tile %0d header %h, expected %h (band %0d window %0d frame %0d clipped %0d)",
                                 slot, slot_done[slot], dma_out_data, expected, header[7:2], header[10:8],
                                 header[26:11], header[43:27]));
                if (dma_out_last) fail("last on a tile header");
                out_state <= OUT_TILE;
                out_slot <= slot;
                out_record <= slot_records[slot][slot_done[slot]];
                out_beat <= 0;
                out_change <= slot_records[slot][slot_done[slot]] + 2;
                out_change_end <= slot_records[slot][slot_done[slot]] + 2
                                  + int'(tile_memory[slot_records[slot][slot_done[slot]] + 1][30:20]);
              end
            end else if (dma_out_data[3:0] == PACKET_STATUS) begin
              expected = '0;
              expected[3:0] = PACKET_STATUS;
              expected[31:16] = 16'(status_done);
              checked_beats <= checked_beats + 1;
              if (status_done >= statuses)
                fail($sformatf("unexpected status packet %h", dma_out_data));
              else if (dma_out_data !== expected)
                fail($sformatf("status header %h, expected %h", dma_out_data, expected));
              if (status_done < MAX_FRAMES && frame_tiles[status_done] != BANDS * WINDOWS * SLOTS)
                fail($sformatf("status of frame %0d after %0d of its tiles", status_done, frame_tiles[status_done]));
              if (dma_out_last) fail("last on a status header");
              status_frame <= status_done;
              out_state <= OUT_STATUS;
            end else begin
              fail($sformatf("unknown packet header %h", dma_out_data));
            end
          end

          OUT_TILE: begin
            change = out_change;
            expected = expected_tile_beat(out_record, out_beat, change, out_change_end);
            out_change <= change;
            checked_beats <= checked_beats + 1;
            if (dma_out_data !== expected)
              fail($sformatf("slot %0d tile %0d beat %0d: %h, expected %h", out_slot, slot_done[out_slot], out_beat,
                             dma_out_data, expected));
            if (dma_out_last != (out_beat == TILE_BEATS - 1))
              fail($sformatf("slot %0d tile %0d: last %0b on beat %0d", out_slot, slot_done[out_slot], dma_out_last,
                             out_beat));
            out_beat <= out_beat + 1;
            if (out_beat == TILE_BEATS - 1) begin
              header = tile_memory[out_record];
              counts = tile_memory[out_record + 1];
              frame = int'(header[26:11]);
              if (change != out_change_end) fail("tile changes out of order in the case file");
              slot_done[out_slot] <= slot_done[out_slot] + 1;
              if (frame < MAX_FRAMES) frame_tiles[frame] <= frame_tiles[frame] + 1;
              clipped_total <= clipped_total + 32'(header[43:27]);
              out_tiles <= out_tiles + 1;
              out_state <= OUT_HEADER;
              if (measure) begin
                if (out_tiles + 1 == WINDOWS * SLOTS) measure_start <= longint'(cycle);
                if (out_tiles + 1 > WINDOWS * SLOTS) begin
                  measure_end <= longint'(cycle);
                  measure_candidates <= measure_candidates + longint'(counts[19:9]);
                  measure_words <= measure_words + longint'(counts[51:31]);
                  measure_searched <= measure_searched + longint'(counts[62:52]);
                end
              end
            end
          end

          OUT_STATUS: begin
            counts = status_memory[2 * status_frame];
            header = status_memory[2 * status_frame + 1];
            expected = {16'(status_frame), header[15:0], clipped_total, counts[63:32], counts[31:0]};
            checked_beats <= checked_beats + 1;
            if (dma_out_data !== expected)
              fail($sformatf("status of frame %0d: %h, expected %h", status_frame, dma_out_data, expected));
            if (!dma_out_last) fail("status beat without last");
            status_done <= status_done + 1;
            out_state <= OUT_HEADER;
          end

          default: out_state <= OUT_HEADER;
        endcase
      end
    end
  end

  // Segment completion
  always @(posedge clk) begin
    bit complete;
    if (rst_n && !segment_complete) begin
      complete = out_state == OUT_HEADER && status_done == statuses;
      for (int s = 0; s < SLOTS; s++)
        if (slot_done[s] != slot_tiles[s]) complete = 0;
      if (complete) segment_complete <= 1;
    end
  end

  // Segment cycle at which the marked beat of a later configuration packet was taken
  int config_mark;

  always @(posedge clk) begin
    if (!rst_n) begin
      config_mark <= -1;
    end else if (resets_done < resets && reset_kind[resets_done] == RESET_CONFIG && config_mark < 0
                 && dma_in_valid && dma_in_ready && in_packet > 0 && in_beat == reset_beat[resets_done]
                 && int'(script_memory[in_packet][47:44]) == KIND_CONFIG) begin
      config_mark <= segment_cycle;
    end
  end

  // Reset requests of the reset runs
  always_comb begin
    reset_request = 0;
    if (resets_done < resets && !segment_complete) begin
      case (reset_kind[resets_done])
        RESET_INBOUND:
          reset_request = dma_in_valid && dma_in_ready && in_tiles + (in_beat == 0 ? 1 : 0) == reset_tile[resets_done]
                          && in_beat == reset_beat[resets_done]
                          && int'(script_memory[in_packet][47:44]) == KIND_TILE;
        RESET_OUTBOUND:
          reset_request = dma_out_valid && dma_out_ready && out_tiles + 1 == reset_tile[resets_done]
                          && (reset_beat[resets_done] == 0 ? out_state == OUT_HEADER && dma_out_data[3:0] == PACKET_TILE
                                                           : out_state == OUT_TILE && out_beat + 1 == reset_beat[resets_done]);
        RESET_CONFIG:
          reset_request = config_mark >= 0 && segment_cycle == config_mark + reset_tile[resets_done];
        default:
          reset_request = segment_cycle == reset_tile[resets_done];
      endcase
    end
  end

  // Reset rules at the ports. The top retimes rst_n through two registers, so its port registers
  // are in reset at every edge two edges after one that sampled rst_n low (at once in test_mode).
  // A registered ready or valid must then be 0 from the second such edge on.
  always @(posedge clk) begin
    if (test_mode_on ? !reset_history[0] && !reset_history[1] : !reset_history[1] && !reset_history[2]) begin
      if (pix_key_ready) fail("pix_key_ready asserted in reset");
      if (pix_new_ready) fail("pix_new_ready asserted in reset");
      if (dma_in_ready) fail("dma_in_ready asserted in reset");
      if (dma_out_valid) fail("dma_out_valid asserted in reset");
    end
  end

  // Outbound stream holds a beat until it is taken
  logic held_valid;
  logic [127:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    held_valid <= rst_n && reset_history[2] && reset_history[1] && dma_out_valid && !dma_out_ready;
    held_data <= dma_out_data;
    held_last <= dma_out_last;
    if (held_valid && rst_n && (!dma_out_valid || dma_out_data !== held_data || dma_out_last !== held_last))
      fail("dma_out changed a beat before it was taken");
  end

  // End of run
  localparam real THROUGHPUT_TARGET = 170.0;

  always @(posedge clk) begin
    real rate;
    if (segment_complete && quiet_cycles == 2000) begin
      if (resets_done != resets)
        fail($sformatf("only %0d of %0d resets were reached", resets_done, resets));
      if (measure) begin
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE cycles %0d", cycle);
        if (measure_end > measure_start && measure_searched > 0) begin
          rate = 1000.0 * real'(measure_candidates) / real'(measure_end - measure_start);
          $display("FIGURE candidates_per_kcycle %0.2f", rate);
          $display("FIGURE words_per_candidate %0.2f", real'(measure_words) / real'(measure_searched));
          $display("throughput %0.2f candidates per kcycle at four lanes, target %0.0f", rate * 4.0 / real'(LANES),
                   THROUGHPUT_TARGET);
          if (rate * 4.0 / real'(LANES) < THROUGHPUT_TARGET)
            fail($sformatf("throughput %0.2f candidates per kcycle at four lanes is under the target of %0.0f",
                           rate * 4.0 / real'(LANES), THROUGHPUT_TARGET));
        end else begin
          fail("throughput interval is empty");
        end
      end
      $display("test %s: %0d beats checked, %0d tiles, %0d status packets, %0d resets, %0d errors, %0d cycles",
               test_name, checked_beats, out_tiles, status_done, resets_done, errors, cycle);
      if (errors == 0 && checked_beats > 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
    if (cycle >= watchdog_cycles || (rst_n && idle_cycles >= 400000)) begin
      $display("ERROR watchdog at cycle %0d: %0d of %0d tiles, %0d of %0d status packets, %0d resets", cycle,
               out_tiles, tiles, status_done, statuses, resets_done);
      for (int s = 0; s < SLOTS; s++) $display("slot %0d: %0d of %0d tiles", s, slot_done[s], slot_tiles[s]);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Progress report
  int progress;

  initial begin
    progress = 0;
    void'($value$plusargs("progress=%d", progress));
  end

  always @(posedge clk) begin
    if (progress > 0 && cycle % progress == 0)
      $display("cycle %0d: key frame %0d beat %0d, new frame %0d beat %0d, packet %0d, %0d tiles out, %0d status", cycle,
               key_frame, key_index, new_frame, new_index, in_packet, out_tiles, status_done);
  end

  initial begin
    measure_start = 0;
    measure_end = 0;
    measure_candidates = 0;
    measure_words = 0;
    measure_searched = 0;
  end

endmodule
