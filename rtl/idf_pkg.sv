// Sizes, formats and shared types of the inverse-depth filter engine
package idf_pkg;

  // Sizing
  localparam int LANES = 3;
  localparam int SLOTS = 4;
  localparam int CORE_SCAN_CHAINS = 12;
  localparam int TOP_OWN_SCAN_CHAINS = 11;
  localparam int TOP_SCAN_CHAINS = SLOTS * CORE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // Candidate queue at the partition port
  // The constants live here, since a parameter of the partition would reach the top's netlist,
  // where the partition is a black box, as a parameter list that the timer cannot read.
  localparam int CANDIDATE_QUEUE = 5;
  localparam int CANDIDATE_BITS = 90;

  // Frame geometry
  localparam int FRAME_WIDTH = 1280;
  localparam int FRAME_HEIGHT = 800;
  localparam int BAND_ROWS = 16;
  localparam int BANDS = 50;
  localparam int WINDOWS = 5;
  localparam int WINDOW_COLUMNS = 256;
  localparam int TILE_COLUMNS = 64;
  localparam int TILE_PIXELS = 1024;
  localparam int TILE_BEATS = 256;
  localparam int KEY_ROWS_PER_WINDOW = 20;
  localparam int KEY_BEATS_PER_ROW = 33;
  localparam int NEW_BEATS_PER_ROW = 160;
  localparam int BAND_REACH = 8;

  // Bank array
  localparam int BANKS = 8;
  localparam int RING_ROWS = 48;
  localparam int WORDS_PER_ROW = 40;
  localparam int WORD_PIXELS = 32;
  localparam int GATHER_LATENCY = 6;
  localparam int GATHER_QUEUE_DEPTH = 8;
  localparam int WRITER_PRIORITY_WAIT = 8;

  // Search
  localparam int MAX_STEPS = 64;
  localparam int SSD_BITS = 27;
  localparam int POSITION_BITS = 20;
  localparam int STEP_BITS = 10;

  // Reset
  localparam int RESET_MIN_CYCLES = 8;

  // DMA packet types, in bits [3:0] of a header beat
  localparam logic [3:0] PACKET_TILE = 4'd1;
  localparam logic [3:0] PACKET_CONFIG = 4'd2;
  localparam logic [3:0] PACKET_STATUS = 4'd3;
  localparam int CONFIG_BEATS = 8;
  localparam int CONFIG_WORDS = 32;

  // Candidate stream kinds, in bits [1:0] of cand_data
  localparam logic [1:0] CAND_PIXEL = 2'd0;
  localparam logic [1:0] CAND_WINDOW_END = 2'd1;
  localparam logic [1:0] CAND_FRAME_START = 2'd2;

  // Configuration register addresses
  localparam logic [7:0] CFG_H00 = 8'd0;
  localparam logic [7:0] CFG_E0 = 8'd9;
  localparam logic [7:0] CFG_DEPTH_RANGE = 8'd12;
  localparam logic [7:0] CFG_EPIPOLE_X = 8'd13;
  localparam logic [7:0] CFG_EPIPOLE_Y = 8'd14;
  localparam logic [7:0] CFG_GRADIENT_MIN = 8'd15;
  localparam logic [7:0] CFG_SSD_MAX = 8'd16;
  localparam logic [7:0] CFG_RATIO_MIN = 8'd17;
  localparam logic [7:0] CFG_LINE_NOISE = 8'd18;
  localparam logic [7:0] CFG_INTENSITY_NOISE = 8'd19;
  localparam logic [7:0] CFG_DEPTH_MIN_Z = 8'd20;
  localparam logic [7:0] CFG_COMMIT = 8'd255;

  // Active configuration of one frame
  typedef struct packed {
    logic signed [8:0][31:0] homography;
    logic signed [2:0][31:0] translation;
    logic [15:0] depth_min;
    logic [15:0] depth_max;
    logic signed [31:0] epipole_x;
    logic signed [31:0] epipole_y;
    logic [17:0] gradient_min;
    logic [26:0] ssd_max;
    logic [7:0] ratio_min;
    logic [15:0] line_noise;
    logic [15:0] intensity_noise;
    logic [31:0] depth_min_z;
  } config_t;

  // Candidate record on cand_data
  typedef struct packed {
    logic [5:0] reserved;
    logic [5:0] band;
    logic [4:0][7:0] reference;
    logic [2:0] direction;
    logic signed [8:0] gradient_y;
    logic signed [8:0] gradient_x;
    logic [9:0] y;
    logic [10:0] x;
    logic [1:0] kind;
  } candidate_t;

  // Window-end token on cand_data
  typedef struct packed {
    logic [82:0] reserved;
    logic [2:0] window;
    logic [5:0] band;
    logic frame_end;
    logic band_end;
    logic [1:0] kind;
  } window_token_t;

  // Search segment from the mapper to the lanes
  typedef enum logic [1:0] {
    SEGMENT_SEARCH = 2'd0,
    SEGMENT_WINDOW_END = 2'd1,
    SEGMENT_FRAME_START = 2'd2
  } segment_kind_t;

  typedef struct packed {
    segment_kind_t kind;
    logic tile;
    logic [9:0] pixel;
    logic [5:0] band;
    logic signed [POSITION_BITS-1:0] start_x;
    logic signed [POSITION_BITS-1:0] start_y;
    logic signed [STEP_BITS-1:0] step_x;
    logic signed [STEP_BITS-1:0] step_y;
    logic [5:0] first_step;
    logic [5:0] last_step;
    logic [23:0] alpha;
    logic [15:0] depth_low;
    logic signed [8:0] gradient_x;
    logic signed [8:0] gradient_y;
    logic [2:0] direction;
    logic [4:0][7:0] reference;
    logic band_end;
    logic [16:0] clipped;
  } segment_t;

  // Search result from the lanes to variance and fusion
  typedef enum logic [1:0] {
    RESULT_MATCH = 2'd0,
    RESULT_WINDOW_END = 2'd1,
    RESULT_FRAME_START = 2'd2
  } result_kind_t;

  typedef struct packed {
    result_kind_t kind;
    logic tile;
    logic [9:0] pixel;
    logic signed [10:0] position;
    logic [23:0] alpha;
    logic [15:0] depth_low;
    logic signed [8:0] gradient_x;
    logic signed [8:0] gradient_y;
    logic [2:0] direction;
    logic [7:0] reference_before;
    logic [7:0] reference_after;
    logic [16:0] clipped;
  } result_t;

  // Gather bank and address of a new-frame pixel
  function automatic logic [2:0] gather_bank(input logic [9:0] row, input logic [5:0] word);
    return row[2:0] + word[2:0];
  endfunction

  function automatic logic [7:0] gather_address(input logic [9:0] row, input logic [5:0] word);
    logic [5:0] ring_row;
    ring_row = 6'(row % RING_ROWS);
    return 8'(ring_row * 5 + word[5:3]);
  endfunction

endpackage
