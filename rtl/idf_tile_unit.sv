// Ping-pong tile buffer with its tile streams, prior port, variance and fusion
//
// Two tiles are held, each in a depth macro and a variance macro with four pixels a word. Tiles fill
// alternately from tile_in, serve prior reads and fusion while filled, and drain to tile_out once
// their window-end token has left fusion. Each macro has one port: fill, drain and fusion never meet
// on one buffer, and fusion wins over the mapper's prior read, so prior_ready is low in the cycles in
// which fusion uses a buffer.
module idf_tile_unit
  import idf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Only the two noise fields of the shared record are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t       cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          tile_in_valid,
  output logic          tile_in_ready,
  input  logic [127:0]  tile_in_data,
  input  logic          tile_in_last,
  output logic          tile_out_valid,
  input  logic          tile_out_ready,
  output logic [127:0]  tile_out_data,
  output logic          tile_out_last,
  output logic [16:0]   tile_out_clipped,
  input  logic          prior_valid,
  output logic          prior_ready,
  input  logic          prior_tile,
  input  logic [9:0]    prior_pixel,
  output logic          prior_rsp_valid,
  output logic [15:0]   prior_mean,
  output logic [15:0]   prior_variance,
  output logic [3:0]    tile_held,
  input  logic          result_valid,
  output logic          result_ready,
  input  result_t       result,
  output logic          busy
);

  // Macro ports, depth word in [63:0] and variance word in [127:64]
  logic [1:0]            sram_enable;
  logic [1:0]            sram_write;
  logic [1:0][7:0]       sram_address;
  logic [1:0][127:0]     sram_write_data;
  logic [1:0][127:0]     sram_read_data;

  idf_sram_256x64 u_depth0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0][63:0]),
    .read_data  (sram_read_data[0][63:0])
  );

  idf_sram_256x64 u_variance0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0][127:64]),
    .read_data  (sram_read_data[0][127:64])
  );

  idf_sram_256x64 u_depth1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1][63:0]),
    .read_data  (sram_read_data[1][63:0])
  );

  idf_sram_256x64 u_variance1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1][127:64]),
    .read_data  (sram_read_data[1][127:64])
  );

  // Fusion
  logic        fusion_read;
  logic        fusion_write;
  logic        fusion_tile;
  logic [7:0]  fusion_address;
  logic [1:0]  fusion_lane;
  logic [15:0] fusion_mean;
  logic [15:0] fusion_variance;
  logic        fusion_busy_next;
  logic        window_open;
  logic        window_open_tile;
  logic [16:0] window_clipped;
  logic        window_close;
  logic        window_close_tile;

  idf_fusion u_fusion (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .line_noise        (cfg.line_noise),
    .intensity_noise   (cfg.intensity_noise),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result            (result),
    .tile_held         (tile_held),
    .port_read         (fusion_read),
    .port_write        (fusion_write),
    .port_tile         (fusion_tile),
    .port_address      (fusion_address),
    .port_lane         (fusion_lane),
    .port_mean         (fusion_mean),
    .port_variance     (fusion_variance),
    .port_busy_next    (fusion_busy_next),
    .read_word         (sram_read_data),
    .window_open       (window_open),
    .window_open_tile  (window_open_tile),
    .window_clipped    (window_clipped),
    .window_close      (window_close),
    .window_close_tile (window_close_tile),
    .busy              (busy)
  );

  // Buffer states
  logic        fill_pointer;
  logic [7:0]  fill_count;
  logic [1:0]  filled;
  logic [1:0]  generation;
  logic [1:0]  complete;
  logic [1:0]  filled_next;
  logic [1:0]  complete_next;
  logic        fill_pointer_next;
  logic        fill_beat;
  logic        fill_done;
  logic [16:0] clipped [2];

  logic        drain_active;
  logic        drain_pointer;
  logic [7:0]  drain_address;
  logic        drain_start;
  logic        drain_issue;
  logic        drain_done;

  assign fill_beat = tile_in_valid && tile_in_ready;
  assign fill_done = fill_beat && fill_count == 8'hff;
  assign fill_pointer_next = fill_pointer ^ fill_done;

  always_comb begin
    filled_next = filled;
    complete_next = complete;
    if (fill_done) begin
      filled_next[fill_pointer] = 1'b1;
    end
    if (window_close) begin
      filled_next[window_close_tile] = 1'b0;
      complete_next[window_close_tile] = 1'b1;
    end
    if (drain_done) begin
      complete_next[drain_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      fill_count <= '0;
      filled <= '0;
      generation <= '1;
      complete <= '0;
      tile_in_ready <= 1'b0;
    end else begin
      fill_pointer <= fill_pointer_next;
      if (fill_beat) begin
        fill_count <= fill_count + 8'd1;
      end
      if (fill_done) begin
        generation[fill_pointer] <= !generation[fill_pointer];
      end
      filled <= filled_next;
      complete <= complete_next;
      tile_in_ready <= !filled_next[fill_pointer_next] && !complete_next[fill_pointer_next];
    end
  end

  // Tile k since reset fills buffer k mod 2 as that buffer's fill number k / 2, so a filled buffer
  // and the low bit of its fill count tell which window mod 4 it holds. A slot without candidates
  // runs one window ahead of its inbound tiles while the buffer of that window's parity still
  // holds the tile of the window before last, which parity alone would pick.
  always_comb begin
    for (int window = 0; window < 4; window++) begin
      tile_held[window] = filled[window % 2] && generation[window % 2] == window[1];
    end
  end

  // The token's clipped count is kept until its tile drains
  always_ff @(posedge clk) begin
    if (window_open) begin
      clipped[window_open_tile] <= window_clipped;
    end
  end

  // Drain queue: the output register and one spare take the word read in the cycle before
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         spare_valid;
  logic         spare_last;
  logic [127:0] spare_data;
  logic         read_pending;
  logic         read_last;
  logic         read_buffer;
  logic [127:0] drain_word;
  logic         out_pop;
  logic [1:0]   held_next;

  assign out_pop = out_valid && tile_out_ready;
  assign held_next = 2'(out_valid && !out_pop) + 2'(spare_valid) + 2'(read_pending);
  assign drain_start = !drain_active && complete[drain_pointer] && !out_valid && !spare_valid && !read_pending;
  assign drain_issue = drain_active && held_next <= 2'd1;
  assign drain_done = drain_issue && drain_address == 8'hff;
  assign drain_word = sram_read_data[read_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_pointer <= 1'b0;
      drain_address <= '0;
      read_pending <= 1'b0;
      read_last <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
        drain_pointer <= !drain_pointer;
      end
      if (drain_issue) begin
        drain_address <= drain_address + 8'd1;
      end
      read_pending <= drain_issue;
      if (drain_issue) begin
        read_last <= drain_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      read_buffer <= drain_pointer;
    end
    if (drain_start) begin
      tile_out_clipped <= clipped[drain_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      if (!out_valid || out_pop) begin
        out_valid <= spare_valid || read_pending;
        out_last <= spare_valid ? spare_last : read_last;
        spare_valid <= spare_valid && read_pending;
      end else if (!spare_valid) begin
        spare_valid <= read_pending;
      end
      if (!spare_valid || !out_valid || out_pop) begin
        spare_last <= read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_pop) begin
      out_data <= spare_valid ? spare_data : drain_word;
    end
    if (!spare_valid || !out_valid || out_pop) begin
      spare_data <= drain_word;
    end
  end

  assign tile_out_valid = out_valid;
  assign tile_out_data = out_data;
  assign tile_out_last = out_last;

  // Prior port
  logic       prior_accept;
  logic       prior_pending;
  logic       prior_buffer;
  logic [1:0] prior_lane;

  assign prior_accept = prior_valid && prior_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_ready <= 1'b0;
      prior_pending <= 1'b0;
      prior_rsp_valid <= 1'b0;
    end else begin
      prior_ready <= !fusion_busy_next;
      prior_pending <= prior_accept;
      prior_rsp_valid <= prior_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (prior_accept) begin
      prior_buffer <= prior_tile;
      prior_lane <= prior_pixel[1:0];
    end
    if (prior_pending) begin
      prior_mean <= sram_read_data[prior_buffer][16*prior_lane +: 16];
      prior_variance <= sram_read_data[prior_buffer][64+16*prior_lane +: 16];
    end
  end

  // Port selection and the fusion merge, which writes back the word read in the cycle before
  logic [1:0] fill_here;
  logic [1:0] drain_here;
  logic [1:0] fusion_here;
  logic [1:0] prior_here;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_here[b] = fill_beat && fill_pointer == 1'(b);
      drain_here[b] = drain_issue && drain_pointer == 1'(b);
      fusion_here[b] = (fusion_read || fusion_write) && fusion_tile == 1'(b);
      prior_here[b] = prior_accept && prior_tile == 1'(b);
      sram_enable[b] = fill_here[b] || drain_here[b] || fusion_here[b] || prior_here[b];
      sram_write[b] = fill_here[b] || fusion_here[b] && fusion_write;
      if (fill_here[b]) begin
        sram_address[b] = fill_count;
      end else if (drain_here[b]) begin
        sram_address[b] = drain_address;
      end else if (fusion_here[b]) begin
        sram_address[b] = fusion_address;
      end else begin
        sram_address[b] = prior_pixel[9:2];
      end
      sram_write_data[b] = sram_read_data[b];
      for (int lane = 0; lane < 4; lane++) begin
        if (fusion_lane == 2'(lane)) begin
          sram_write_data[b][16*lane +: 16] = fusion_mean;
          sram_write_data[b][64+16*lane +: 16] = fusion_variance;
        end
      end
      if (fill_here[b]) begin
        sram_write_data[b] = tile_in_data;
      end
    end
  end

  // Contract rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fill_beat || tile_in_last == (fill_count == 8'hff));
      assert (!prior_accept || filled[prior_tile]);
      assert (!(fusion_read || fusion_write) || filled[fusion_tile]);
      for (int b = 0; b < 2; b++) begin
        assert (32'(fill_here[b]) + 32'(drain_here[b]) + 32'(fusion_here[b]) + 32'(prior_here[b]) <= 1);
      end
    end
  end

endmodule
