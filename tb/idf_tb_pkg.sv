// Scene, prior and packet data of the testbench cases, computed as model/idf_model.py does
package idf_tb_pkg;

  // Case file layout
  localparam logic [31:0] CASE_MAGIC = 32'h1DF0CA5E;
  localparam int CASE_FRAMES = 1;
  localparam int CASE_BANDS = 2;
  localparam int CASE_PACKETS = 3;
  localparam int CASE_TILES = 4;
  localparam int CASE_STATUS = 5;
  localparam int CASE_INJECTIONS = 6;
  localparam int CASE_TILE_WORDS = 7;
  localparam int CASE_IN_SPACING = 8;
  localparam int CASE_IN_PACED_FIRST = 9;
  localparam int CASE_IN_PACED_END = 10;
  localparam int FRAME_BLOCK = 16;
  localparam int FRAME_BLOCK_WORDS = 24;
  localparam int MAX_FRAMES = 4;
  localparam int INJECTION_BLOCK = FRAME_BLOCK + MAX_FRAMES * FRAME_BLOCK_WORDS;
  localparam int MAX_INJECTIONS = 16;

  localparam int KIND_TILE = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_OTHER = 2;

  localparam int INJECT_NEW_MISSING_EOL = 0;
  localparam int INJECT_KEY_EXTRA_EOL = 1;
  localparam int INJECT_KEY_CUT = 2;
  localparam int INJECT_NEW_CUT = 3;

  // One frame of a case
  typedef struct packed {
    logic [31:0] seed;
    logic [31:0] lattice_shift;
    logic [31:0] region_shift;
    logic [31:0] density;
    logic [31:0] edge_width;
    logic [31:0] edge_density;
    logic [31:0] flat;
    logic [31:0] dark_rows;
    logic [31:0] dark_tiles;
    logic [31:0] dense_rows;
    logic [31:0] dense_tiles;
    logic signed [31:0] scale_x;
    logic signed [31:0] offset_x;
    logic signed [31:0] scale_y;
    logic signed [31:0] offset_y;
    logic [31:0] noise_amplitude;
    logic [31:0] noise_seed;
    logic [31:0] prior_mode;
    logic [31:0] prior_seed;
    logic [31:0] mean_base;
    logic [31:0] fraction;
    logic [31:0] variance_base;
    logic [31:0] variance_mask;
  } scene_t;

  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic int clamp_int(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int lattice(input logic [31:0] seed, input int cell_x, input int cell_y);
    logic [31:0] code;
    code = hash32(seed ^ ((32'(cell_y) << 16) | 32'(cell_x)));
    return int'(code[7:0]);
  endfunction

  // Rows above dark_rows are flat in the masked tile columns and one column to each side
  function automatic bit dark_pixel(input scene_t scene, input int x, input int y);
    if (y >= int'(scene.dark_rows)) return 0;
    for (int column = x - 1; column <= x + 1; column++)
      if (column >= 0 && column < 1280 && scene.dark_tiles[column / 64]) return 1;
    return 0;
  endfunction

  // The last dense_rows rows are textured everywhere in the masked tile columns
  function automatic bit dense_pixel(input scene_t scene, input int x, input int y);
    return y >= 800 - int'(scene.dense_rows) && scene.dense_tiles[x / 64];
  endfunction

  function automatic int key_pixel(input scene_t scene, input int x, input int y);
    logic [31:0] code;
    int edge_width;
    int shift;
    int size;
    int cell_x;
    int cell_y;
    int frac_x;
    int frac_y;
    int total;
    bit active;

    // Region mask
    if (dark_pixel(scene, x, y)) return int'(scene.flat);
    shift = int'(scene.region_shift);
    code = hash32((scene.seed + 32'h9E3779B9) ^ ((32'(y >> shift) << 16) | 32'(x >> shift))) & 32'hFFFF;
    edge_width = int'(scene.edge_width);
    if (x < edge_width || x >= 1280 - edge_width || y < edge_width || y >= 800 - edge_width)
      active = code < scene.edge_density;
    else
      active = code < scene.density;
    if (!active && !dense_pixel(scene, x, y)) return int'(scene.flat);

    // Lattice noise
    shift = int'(scene.lattice_shift);
    size = 1 << shift;
    cell_x = x >> shift;
    cell_y = y >> shift;
    frac_x = x & (size - 1);
    frac_y = y & (size - 1);
    total = (size - frac_x) * (size - frac_y) * lattice(scene.seed, cell_x, cell_y)
          + frac_x * (size - frac_y) * lattice(scene.seed, cell_x + 1, cell_y)
          + (size - frac_x) * frac_y * lattice(scene.seed, cell_x, cell_y + 1)
          + frac_x * frac_y * lattice(scene.seed, cell_x + 1, cell_y + 1);
    return total >> (2 * shift);
  endfunction

  function automatic int warp(input logic signed [31:0] scale, input logic signed [31:0] offset, input int position,
                              input int limit);
    longint value;
    value = (longint'(position) * longint'(scale) + longint'(offset)) >>> 16;
    if (value < 0) return 0;
    if (value > longint'(limit - 1)) return limit - 1;
    return int'(value);
  endfunction

  function automatic int new_pixel(input scene_t scene, input int x, input int y);
    logic [31:0] noise;
    int value;
    int amplitude;
    value = key_pixel(scene, warp(scene.scale_x, scene.offset_x, x, 1280), warp(scene.scale_y, scene.offset_y, y, 800));
    amplitude = int'(scene.noise_amplitude);
    if (amplitude != 0) begin
      noise = hash32(scene.noise_seed ^ ((32'(y) << 16) | 32'(x))) & 32'hFF;
      value = value + ((int'(noise) * amplitude) >> 8) - (amplitude >> 1);
    end
    return clamp_int(value, 0, 255);
  endfunction

  // Prior of one tile pixel, as sent on dma_in
  function automatic logic [31:0] prior_pixel(input scene_t scene, input int content, input int pixel);
    logic [31:0] code;
    logic [15:0] mean;
    logic [15:0] variance;
    if (scene.prior_mode == 0) return 32'd0;
    if (scene.prior_mode == 2) pixel = pixel & ~3;
    code = hash32(scene.prior_seed ^ ((32'(content) << 10) | 32'(pixel)));
    mean = 16'(scene.mean_base + (code & 32'd1023) - 32'd512);
    if (code[31:28] >= scene.fraction)
      variance = 16'd0;
    else
      variance = 16'(scene.variance_base + ((code >> 10) & scene.variance_mask));
    return {variance, mean};
  endfunction

  function automatic logic [127:0] tile_beat(input scene_t scene, input int content, input int beat);
    logic [127:0] data;
    logic [31:0] pixel;
    data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      pixel = prior_pixel(scene, content, 4 * beat + lane);
      data[16 * lane +: 16] = pixel[15:0];
      data[64 + 16 * lane +: 16] = pixel[31:16];
    end
    return data;
  endfunction

  // Beats past a packet's defined payload
  function automatic logic [127:0] filler_beat(input int content, input int beat);
    logic [127:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[32 * lane +: 32] = hash32(((32'(content) << 12) | 32'(beat & 12'hFFF)) ^ (32'hF111E000 + 32'(lane)));
    return data;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] v;
    v = state;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    return v;
  endfunction

endpackage
