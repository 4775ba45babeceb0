`timescale 1ns/1ps

module binner_tb;
  import ogc_pkg::*;

  localparam int WORDS = RINGS * WORDS_PER_RING;

  int seed = 1;
  bit long_runs = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("short")) begin
      long_runs = 1'b0;
    end
    void'($urandom(seed));
  end

  logic clk = 1'b0;
  always #(8.695ns / 2) clk = ~clk;

  logic rst_core_n = 1'b0;
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  // device
  logic beat_valid = 1'b0;
  logic beat_ready;
  logic [63:0] beat_data = '0;
  logic [1:0] beat_kind = '0;
  logic beat_end = 1'b0;
  logic fe_abandon = 1'b0;
  logic [15:0] cfg_range_min = 16'd0;
  logic [3:0] cfg_ring_shift = 4'd6;
  logic labeler_busy = 1'b0;
  logic boxer_busy = 1'b0;
  logic frame_ready;
  logic scan_done = 1'b0;
  logic [19:0] frame_bin_cycles;
  logic [15:0] frame_dropped_points;
  logic [3:0] frame_abandoned;
  logic grid_rd_en = 1'b0;
  logic [2:0] grid_rd_bank = '0;
  logic [8:0] grid_rd_word = '0;
  logic [63:0] grid_rd_data;
  logic grid_clr_en = 1'b0;
  logic [2:0] grid_clr_bank = '0;
  logic [8:0] grid_clr_word = '0;

  // cycle stamp as the labeler keeps it
  logic [23:0] stamp = '0;

  always_ff @(posedge clk) begin
    stamp <= rst_n ? stamp + 24'd1 : 24'd0;
  end

  ogc_binner dut (
    .clk_core(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_kind(beat_kind),
    .beat_end(beat_end),
    .fe_abandon(fe_abandon),
    .cfg_range_min(cfg_range_min),
    .cfg_ring_shift(cfg_ring_shift),
    .labeler_busy(labeler_busy),
    .boxer_busy(boxer_busy),
    .stamp(stamp),
    .frame_ready(frame_ready),
    .scan_done(scan_done),
    .frame_bin_cycles(frame_bin_cycles),
    .frame_dropped_points(frame_dropped_points),
    .frame_abandoned(frame_abandoned),
    .grid_rd_en(grid_rd_en),
    .grid_rd_bank(grid_rd_bank),
    .grid_rd_word(grid_rd_word),
    .grid_rd_data(grid_rd_data),
    .grid_clr_en(grid_clr_en),
    .grid_clr_bank(grid_clr_bank),
    .grid_clr_word(grid_clr_word)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // beat source, a stand-in for the ingress output register
  typedef struct {
    logic [63:0] data;
    logic [1:0] kind;
    logic last;
  } beat_t;

  beat_t source [$];
  int gap_percent = 0;
  bit abandon_request = 1'b0;
  wire take = beat_valid & beat_ready;

  always @(posedge clk) begin
    beat_t beat;
    fe_abandon <= 1'b0;
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (abandon_request) begin
      abandon_request = 1'b0;
      fe_abandon <= 1'b1;
      beat_valid <= 1'b0;
    end else if (!beat_valid || take) begin
      if (source.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        beat = source.pop_front();
        beat_valid <= 1'b1;
        beat_data <= beat.data;
        beat_kind <= beat.kind;
        beat_end <= beat.last;
      end else begin
        beat_valid <= 1'b0;
      end
    end
  end

  // reference grid and frame statistics
  logic [63:0] grid [8][WORDS];
  bit open_points = 1'b0;
  int first_take = 0;
  int last_take = 0;
  int dropped = 0;
  int abandoned = 0;
  int closed_bin = 0;
  int closed_dropped = 0;
  int closed_abandoned = 0;
  int frames_closed = 0;
  int frames_scanned = 0;
  int points_taken = 0;
  int deferred_taken = 0;
  int last_point_take = -10;
  int back_to_back = 0;

  task automatic clear_reference();
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        grid[b][w] = 64'd0;
      end
    end
  endtask

  task automatic reset_statistics();
    open_points = 1'b0;
    dropped = 0;
    first_take = 0;
    last_take = 0;
  endtask

  task automatic bin_reference(input logic [63:0] data);
    int range_value;
    int ring;
    int column;
    int bank;
    int word;
    int half;
    logic signed [11:0] height;
    logic [31:0] cell_value;
    logic signed [11:0] low;
    logic signed [11:0] high;
    range_value = int'(data[15:0]);
    column = int'((longint'(data[31:16]) * AZ_COLS) >> 16);
    height = data[47:36];
    if (!open_points) begin
      first_take = cycle;
    end
    open_points = 1'b1;
    last_take = cycle;
    if (range_value < int'(cfg_range_min)) begin
      dropped++;
      return;
    end
    ring = (range_value - int'(cfg_range_min)) >> cfg_ring_shift;
    if (ring >= RINGS) begin
      dropped++;
      return;
    end
    bank = column % 8;
    half = (column / 8) % 2;
    word = ring * WORDS_PER_RING + column / 16;
    cell_value = half ? grid[bank][word][63:32] : grid[bank][word][31:0];
    low = cell_value[19:8];
    high = cell_value[31:20];
    if (cell_value[7:0] == 8'd0) begin
      cell_value = {height, height, 8'd1};
    end else begin
      if (height < low) begin
        low = height;
      end
      if (height > high) begin
        high = height;
      end
      cell_value = {high, low, (cell_value[7:0] == 8'd255) ? 8'd255 : cell_value[7:0] + 8'd1};
    end
    if (half) begin
      grid[bank][word][63:32] = cell_value;
    end else begin
      grid[bank][word][31:0] = cell_value;
    end
  endtask

  // takes
  always @(posedge clk) begin
    if (rst_n && take) begin
      case (beat_kind)
        KIND_POINT: begin
          points_taken++;
          if (cycle - last_point_take == 2) begin
            back_to_back++;
          end
          last_point_take = cycle;
          bin_reference(beat_data);
        end
        KIND_CONFIG_NOW: begin
          if (beat_data[55:48] == ADDR_RANGE_MIN) begin
            cfg_range_min <= beat_data[15:0];
          end else begin
            cfg_ring_shift <= beat_data[3:0];
          end
        end
        KIND_CONFIG_DEFERRED: begin
          deferred_taken++;
          if (frame_ready || labeler_busy || boxer_busy) begin
            fail("deferred beat taken while a frame is pending");
          end
        end
        default: begin
        end
      endcase
      if (frame_ready) begin
        fail("beat taken while frame_ready");
      end
      if (beat_end) begin
        frames_closed++;
        closed_bin = open_points ? last_take - first_take : 0;
        if (closed_bin > 20'hfffff) begin
          closed_bin = 20'hfffff;
        end
        closed_dropped = dropped > 16'hffff ? 16'hffff : dropped;
        closed_abandoned = abandoned;
        abandoned = 0;
        reset_statistics();
      end
    end
  end

  // labeler and box extractor stand-in
  typedef struct {
    int due;
    int bank;
    int word;
  } read_t;

  read_t reads [$];
  bit scanning = 1'b0;
  bit scan_enable = 1'b1;
  int scan_index = 0;
  int scan_phase = 0;
  int tail = 0;
  int boxer_cycles = 0;
  int boxer_max = 200;
  int read_mismatches = 0;

  always @(posedge clk) begin
    read_t entry;
    // address lines change freely between requests
    grid_rd_en <= 1'b0;
    grid_rd_bank <= 3'($urandom);
    grid_rd_word <= 9'($urandom);
    grid_clr_en <= 1'b0;
    grid_clr_bank <= 3'($urandom);
    grid_clr_word <= 9'($urandom);
    scan_done <= 1'b0;
    if (!rst_n) begin
      scanning = 1'b0;
      labeler_busy <= 1'b0;
      boxer_busy <= 1'b0;
      tail = 0;
      boxer_cycles = 0;
      reads.delete();
    end else begin
      while (reads.size() > 0 && reads[0].due == cycle) begin
        entry = reads.pop_front();
        if (grid_rd_data != grid[entry.bank][entry.word]) begin
          read_mismatches++;
          if (read_mismatches < 6) begin
            fail($sformatf("grid bank %0d word %0d read %h expected %h", entry.bank, entry.word, grid_rd_data, grid[entry.bank][entry.word]));
          end
        end
      end
      if (boxer_cycles > 0) begin
        boxer_cycles--;
        if (boxer_cycles == 0) begin
          boxer_busy <= 1'b0;
        end
      end
      if (!scanning && tail == 0 && frame_ready && !boxer_busy && scan_enable) begin
        scanning = 1'b1;
        labeler_busy <= 1'b1;
        scan_index = 0;
        scan_phase = 0;
        if (frame_bin_cycles != 20'(closed_bin) || frame_dropped_points != 16'(closed_dropped) || frame_abandoned != 4'(closed_abandoned)) begin
          fail($sformatf("frame statistics %0d %0d %0d expected %0d %0d %0d", frame_bin_cycles, frame_dropped_points, frame_abandoned,
                         closed_bin, closed_dropped, closed_abandoned));
        end
      end else if (scanning) begin
        if (scan_index < 8 * WORDS) begin
          if (scan_phase == 0) begin
            grid_rd_en <= 1'b1;
            grid_rd_bank <= 3'(scan_index % 8);
            grid_rd_word <= 9'(scan_index / 8);
            entry.due = cycle + 5;
            entry.bank = scan_index % 8;
            entry.word = scan_index / 8;
            reads.push_back(entry);
            scan_phase = 1;
          end else begin
            grid_clr_en <= 1'b1;
            grid_clr_bank <= 3'(scan_index % 8);
            grid_clr_word <= 9'(scan_index / 8);
            scan_phase = 0;
            scan_index++;
          end
        end else if (reads.size() == 0) begin
          scanning = 1'b0;
          scan_done <= 1'b1;
          frames_scanned++;
          clear_reference();
          tail = 3;
        end
      end else if (tail > 0) begin
        tail--;
        if (tail == 0) begin
          labeler_busy <= 1'b0;
          boxer_cycles = $urandom_range(1, boxer_max);
          boxer_busy <= 1'b1;
        end
      end
    end
  end

  // stimulus
  function automatic logic [63:0] point(input int ring, input int column, input int height);
    logic [63:0] data;
    int depth;
    depth = 1 << cfg_ring_shift;
    data = '0;
    data[15:0] = 16'(int'(cfg_range_min) + ring * depth + $urandom_range(0, depth - 1));
    data[31:16] = 16'((column * 65536 + AZ_COLS - 1) / AZ_COLS + $urandom_range(0, 65536 / AZ_COLS - 2));
    data[47:32] = 16'(height * 16 + $urandom_range(0, 15));
    data[59:48] = 12'($urandom);
    return data;
  endfunction

  task automatic push_point(input logic [63:0] data, input bit last);
    beat_t beat;
    beat.data = data;
    beat.kind = KIND_POINT;
    beat.last = last;
    source.push_back(beat);
  endtask

  task automatic push_config(input logic [7:0] address, input logic [31:0] value);
    beat_t beat;
    beat.data = '0;
    beat.data[63:60] = 4'd1;
    beat.data[55:48] = address;
    beat.data[31:0] = value;
    beat.kind = (address == ADDR_RANGE_MIN || address == ADDR_RING_SHIFT) ? KIND_CONFIG_NOW : KIND_CONFIG_DEFERRED;
    beat.last = 1'b0;
    source.push_back(beat);
  endtask

  task automatic push_end();
    beat_t beat;
    beat.data = '0;
    beat.data[63:60] = 4'd2;
    beat.kind = KIND_END;
    beat.last = 1'b1;
    source.push_back(beat);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle(input string what);
    int guard;
    guard = 0;
    while (source.size() > 0 || beat_valid || frame_ready || scanning || tail > 0 || boxer_busy || dut.state != 3'd1 || !dut.pipe_empty) begin
      @(posedge clk);
      guard++;
      if (guard > 3000000) begin
        fail($sformatf("no progress in %s", what));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_core_n <= 1'b0;
    wait_cycles(cycles);
    rst_core_n <= 1'b1;
    source.delete();
    cfg_range_min <= 16'd0;
    cfg_ring_shift <= 4'd6;
    clear_reference();
    reset_statistics();
    abandoned = 0;
  endtask

  task automatic fe_abandon_now();
    @(posedge clk);
    #1;
    abandon_request = 1'b1;
    @(posedge clk);
    #1;
    if (open_points && dut.state == 3'd1) begin
      clear_reference();
      reset_statistics();
      if (abandoned < 15) begin
        abandoned++;
      end
    end
  endtask

  task automatic random_frame(input int count, input int config_percent, input bit end_with_beat);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 99) < config_percent) begin
        case ($urandom_range(0, 3))
          0: push_config(ADDR_RANGE_MIN, 32'($urandom_range(0, 300)));
          1: push_config(ADDR_RING_SHIFT, 32'($urandom_range(3, 7)));
          2: push_config(ADDR_OCC_MIN, $urandom);
          default: push_config(ADDR_TRIG, $urandom);
        endcase
      end
      // a few points fall outside the grid
      if ($urandom_range(0, 19) == 0) begin
        push_point({16'd0, 16'd0, 16'($urandom), 16'd0}, 1'b0);
      end else begin
        push_point(point($urandom_range(0, RINGS - 1), $urandom_range(0, AZ_COLS - 1), $urandom_range(0, 4095) - 2048), 1'b0);
      end
    end
    if (end_with_beat) begin
      push_end();
    end else begin
      push_point(point($urandom_range(0, RINGS - 1), $urandom_range(0, AZ_COLS - 1), 5), 1'b1);
    end
  endtask

  initial begin
    int ring;
    int column;
    $display("binner_tb seed %0d", seed);
    clear_reference();
    wait_cycles(20);
    rst_core_n <= 1'b1;

    // access in the first cycle after reset, while the grid is cleared
    gap_percent = 0;
    push_point(point(3, 5, 100), 1'b0);
    push_point(point(3, 5, -100), 1'b1);
    wait_idle("first frame");
    if (dut.enable !== 1'b0) begin
      fail("root clock gate open while idle");
    end

    // one cell_value back to back, with saturation of the count
    ring = 10;
    column = 17;
    for (int i = 0; i < 300; i++) begin
      push_point(point(ring, column, $urandom_range(0, 400) - 200), 1'b0);
    end
    push_point(point(ring, column, 1000), 1'b0);
    push_point(point(ring, column, -1000), 1'b1);
    wait_idle("one cell_value");

    // one word, both halves and alternating cells
    for (int i = 0; i < 200; i++) begin
      push_point(point(20, (i % 2 == 0) ? 33 : 41, $urandom_range(0, 100)), 1'b0);
      push_point(point(20, 41, $urandom_range(0, 100) - 50), 1'b0);
      push_point(point(21, 41, 7), 1'b0);
      push_point(point(20, 33, -7), 1'b0);
    end
    push_end();
    wait_idle("one word");

    // same bank, other word, then the first word again
    for (int i = 0; i < 200; i++) begin
      push_point(point(30, 8, i), 1'b0);
      push_point(point(31, 8, -i), 1'b0);
      push_point(point(30, 8, 2 * i), 1'b0);
      push_point(point(30, 0, i), 1'b0);
    end
    push_end();
    wait_idle("one bank");

    // runs in one cell with the extremes next to last, then another cell
    for (int i = 0; i < 120; i++) begin
      column = 16 * (i % 8) + (i % 5);
      for (int j = 0; j < i % 4; j++) begin
        push_point(point(45, column, $urandom_range(0, 20) - 10), 1'b0);
      end
      push_point(point(45, column, (i % 2 == 0) ? -300 - i : 300 + i), 1'b0);
      push_point(point(45, column, $urandom_range(0, 20) - 10), 1'b0);
      push_point(point(46, column, 0), 1'b0);
    end
    push_end();
    wait_idle("extremes next to last");

    // neighbour banks at one word address, so that only the bank tells the points apart
    for (int i = 0; i < 200; i++) begin
      push_point(point(40, 3, i), 1'b0);
      push_point(point(40, 4, -i), 1'b0);
      push_point(point(40, 3 + 8 * (i % 2), 2 * i), 1'b0);
      push_point(point(40, 4, i - 100), 1'b0);
    end
    push_end();
    wait_idle("neighbour banks");

    // empty frame
    push_end();
    wait_idle("empty frame");

    // drops at both ends of the grid
    push_config(ADDR_RANGE_MIN, 32'd500);
    for (int i = 0; i < 50; i++) begin
      push_point({16'd0, 16'd0, 16'($urandom), 16'($urandom_range(0, 499))}, 1'b0);
      push_point({16'd0, 16'd0, 16'($urandom), 16'(500 + (RINGS << 6) + $urandom_range(0, 1000))}, 1'b0);
      push_point(point(RINGS - 1, 127, 1), 1'b0);
      push_point(point(0, 0, -1), 1'b0);
    end
    push_end();
    wait_idle("drops");

    // random frames with gaps, configuration and a slow box extractor
    for (int f = 0; f < 12; f++) begin
      gap_percent = (f % 3) * 30;
      boxer_max = (f % 2 == 0) ? 200 : 20000;
      random_frame($urandom_range(50, 2000), 10, f % 2 == 0);
    end
    wait_idle("random frames");

    // fe resets while binning: once, twice, and once without points
    gap_percent = 20;
    random_frame(300, 5, 1'b0);
    random_frame(300, 5, 1'b1);
    wait_cycles(300);
    fe_abandon_now();
    wait_idle("abandon during a frame");
    random_frame(200, 5, 1'b0);
    wait_cycles(100);
    fe_abandon_now();
    random_frame(100, 5, 1'b0);
    wait_cycles(100);
    fe_abandon_now();
    wait_idle("two abandons");
    push_end();
    wait_idle("frame after abandons");
    fe_abandon_now();
    random_frame(100, 0, 1'b1);
    wait_idle("abandon without points");

    // abandon while a closed frame waits for its scan
    scan_enable = 1'b0;
    random_frame(100, 0, 1'b1);
    random_frame(100, 0, 1'b1);
    wait_cycles(400);
    fe_abandon_now();
    scan_enable = 1'b1;
    wait_idle("abandon with a closed frame");

    // abandoned count saturates
    for (int i = 0; i < 17; i++) begin
      push_point(point(1, 1, 1), 1'b0);
      wait_cycles(20);
      fe_abandon_now();
      wait_cycles(600);
    end
    random_frame(10, 0, 1'b1);
    wait_idle("abandon saturation");

    // core resets in mid-frame, during a scan and during the grid clear
    random_frame(1000, 5, 1'b0);
    wait_cycles(500);
    core_reset(16);
    random_frame(300, 5, 1'b0);
    wait_idle("core reset in a frame");
    random_frame(300, 0, 1'b1);
    wait_cycles(2000);
    core_reset(16);
    wait_cycles(200);
    core_reset(16);
    random_frame(200, 0, 1'b1);
    wait_idle("core reset in scan and clear");
    fe_abandon_now();
    core_reset(20);
    random_frame(50, 0, 1'b1);
    wait_idle("both resets");

    if (long_runs) begin
      // dropped count saturates
      gap_percent = 0;
      push_config(ADDR_RANGE_MIN, 32'd1000);
      for (int i = 0; i < 65600; i++) begin
        push_point({16'd0, 16'd0, 16'd0, 16'd3}, 1'b0);
      end
      push_point(point(2, 2, 2), 1'b1);
      wait_idle("dropped saturation");

      // bin cycles saturate
      push_point(point(2, 2, 2), 1'b0);
      wait_cycles(20);
      scan_enable = 1'b0;
      wait_cycles(1100000);
      scan_enable = 1'b1;
      push_point(point(2, 2, 3), 1'b1);
      wait_idle("bin cycle saturation");
    end

    $display("points %0d back-to-back %0d deferred %0d frames closed %0d scanned %0d",
             points_taken, back_to_back, deferred_taken, frames_closed, frames_scanned);
    if (errors == 0) begin
      $display("PASS binner_tb");
    end else begin
      $display("FAIL binner_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
