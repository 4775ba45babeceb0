`timescale 1ns/1ps

module boxer_tb;

  localparam int MAX_FRAMES = 256;
  localparam int MAX_BEATS = 65536;
  localparam int LABELS = 512;

  logic clk_core;
  logic rst_n;
  logic [15:0] cfg_box_min;
  logic boxer_busy;
  logic extract_start;
  logic [9:0] label_count;
  logic [13:0] stat_unlabeled;
  logic [13:0] stat_merges;
  logic [17:0] stat_label_cycles;
  logic [23:0] stat_label_start;
  logic [19:0] stat_bin_cycles;
  logic [15:0] stat_dropped_points;
  logic [3:0] stat_abandoned;
  logic eq_rd_en;
  logic [8:0] eq_rd_addr;
  logic [15:0] eq_rd_data;
  logic mom_rd_en;
  logic [8:0] mom_rd_addr;
  logic [255:0] mom_rd_data;
  logic [63:0] m_box_tdata;
  logic m_box_tvalid;
  logic m_box_tlast;
  logic m_box_tready;

  ogc_boxer u_boxer (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .cfg_box_min(cfg_box_min),
    .boxer_busy(boxer_busy),
    .extract_start(extract_start),
    .label_count(label_count),
    .stat_unlabeled(stat_unlabeled),
    .stat_merges(stat_merges),
    .stat_label_cycles(stat_label_cycles),
    .stat_label_start(stat_label_start),
    .stat_bin_cycles(stat_bin_cycles),
    .stat_dropped_points(stat_dropped_points),
    .stat_abandoned(stat_abandoned),
    .eq_rd_en(eq_rd_en),
    .eq_rd_addr(eq_rd_addr),
    .eq_rd_data(eq_rd_data),
    .mom_rd_en(mom_rd_en),
    .mom_rd_addr(mom_rd_addr),
    .mom_rd_data(mom_rd_data),
    .m_box_tdata(m_box_tdata),
    .m_box_tvalid(m_box_tvalid),
    .m_box_tlast(m_box_tlast),
    .m_box_tready(m_box_tready)
  );

  // stimulus and expected beats from the golden
  logic [159:0] frame_setup [MAX_FRAMES];
  logic [15:0] eq_table [MAX_FRAMES*LABELS];
  logic [255:0] entry_table [MAX_FRAMES*LABELS];
  logic [64:0] expected [MAX_BEATS];
  logic [31:0] first_beat [MAX_FRAMES+1];
  logic [31:0] frame_count [1];

  int frame_total;
  int frame;
  int beat_index;
  int errors;
  int ready_percent;
  int cycle;
  int frame_cycles;
  int max_cycles_per_box;
  int box_start_cycle;
  logic in_reset_test;

  initial begin
    clk_core = 1'b0;
    forever #4.3475 clk_core = ~clk_core;
  end

  // equivalence and moment tables with a fixed three-cycle read
  logic [1:0] eq_stage_en;
  logic [8:0] eq_stage_addr [2];
  logic [1:0] mom_stage_en;
  logic [8:0] mom_stage_addr [2];
  logic [15:0] eq_next;
  logic [255:0] mom_next;

  always @(posedge clk_core) begin
    eq_stage_en <= {eq_stage_en[0], eq_rd_en};
    eq_stage_addr[0] <= eq_rd_addr;
    eq_stage_addr[1] <= eq_stage_addr[0];
    mom_stage_en <= {mom_stage_en[0], mom_rd_en};
    mom_stage_addr[0] <= mom_rd_addr;
    mom_stage_addr[1] <= mom_stage_addr[0];
    // junk outside the data cycle catches a sample at the wrong latency
    if (eq_stage_en[1]) begin
      eq_next <= eq_table[frame*LABELS + int'(eq_stage_addr[1])];
    end else begin
      eq_next <= 16'($urandom);
    end
    if (mom_stage_en[1]) begin
      mom_next <= entry_table[frame*LABELS + int'(mom_stage_addr[1])];
    end else begin
      mom_next <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // inputs change on the falling edge, clear of the gated clock's edge
  always @(negedge clk_core) begin
    eq_rd_data <= eq_next;
    mom_rd_data <= mom_next;
    m_box_tready <= ($urandom % 100) < ready_percent;
  end

  // stream checks
  logic previous_valid;
  logic previous_ready;
  logic [64:0] previous_beat;
  logic previous_reset;
  logic expect_busy_rise;
  logic expect_busy_last;
  logic expect_busy_fall;

  // the root gate must stay closed while the unit is idle
  logic gate_open = 1'b1;
  int idle_cycles;

  always @(negedge clk_core) begin
    #1;
    gate_open = boxer_busy | extract_start | ~rst_n;
    if (!gate_open) begin
      idle_cycles = idle_cycles + 1;
    end
  end

  always @(posedge u_boxer.gated_clk) begin
    if (!gate_open) begin
      $display("error: gated clock edge while idle, cycle %0d", cycle);
      errors <= errors + 1;
    end
  end

  // the normalized vector before the rotation: max(|X|, |Y|) in [2^28, 2^29)
  longint magnitude_x;
  longint magnitude_y;

  always @(posedge clk_core) begin
    if (rst_n && u_boxer.state == u_boxer.HEADING_CHECK
        && (u_boxer.vec_x != 0 || u_boxer.vec_y != 0)) begin
      magnitude_x = longint'(u_boxer.vec_x);
      magnitude_y = longint'(u_boxer.vec_y);
      magnitude_x = magnitude_x < 0 ? -magnitude_x : magnitude_x;
      magnitude_y = magnitude_y < 0 ? -magnitude_y : magnitude_y;
      if ((magnitude_x < 64'sd268435456 && magnitude_y < 64'sd268435456)
          || magnitude_x >= 64'sd536870912 || magnitude_y >= 64'sd536870912) begin
        $display("error: vector %0d %0d not normalized, cycle %0d", magnitude_x, magnitude_y, cycle);
        errors <= errors + 1;
      end
    end
  end

  // cycles of one box from its equivalence read to its first beat, stalls excluded
  always @(posedge clk_core) begin
    if (rst_n && eq_rd_en) begin
      box_start_cycle <= cycle;
    end
    if (rst_n && u_boxer.state == u_boxer.BOX_FIRST && u_boxer.beat_ready
        && cycle - box_start_cycle > max_cycles_per_box) begin
      max_cycles_per_box <= cycle - box_start_cycle;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    previous_valid <= m_box_tvalid;
    previous_ready <= m_box_tready;
    previous_beat <= {m_box_tlast, m_box_tdata};
    previous_reset <= rst_n;
    expect_busy_rise <= extract_start;
    // boxer_busy stays high for the cycle after the last transfer and falls at the next edge
    expect_busy_last <= m_box_tvalid && m_box_tready && m_box_tlast;
    expect_busy_fall <= expect_busy_last;

    if (!previous_reset && m_box_tvalid) begin
      $display("error: m_box_tvalid high after a reset edge, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && previous_reset && previous_valid && !previous_ready
        && (!m_box_tvalid || {m_box_tlast, m_box_tdata} != previous_beat)) begin
      $display("error: beat changed while stalled, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && expect_busy_rise && !boxer_busy) begin
      $display("error: boxer_busy low after extract_start, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && expect_busy_last && !boxer_busy) begin
      $display("error: boxer_busy low in the cycle after the last transfer, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && expect_busy_fall && boxer_busy) begin
      $display("error: boxer_busy high two cycles after the last transfer, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && m_box_tvalid && !boxer_busy) begin
      $display("error: beat offered while not busy, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (rst_n && (eq_rd_en || mom_rd_en) && !boxer_busy) begin
      $display("error: table read while not busy, cycle %0d", cycle);
      errors <= errors + 1;
    end
    if ($isunknown({boxer_busy, eq_rd_en, mom_rd_en, m_box_tvalid}) && previous_reset === 1'b0) begin
      $display("error: control output unknown after reset, cycle %0d", cycle);
      errors <= errors + 1;
    end

    if (rst_n && m_box_tvalid && m_box_tready) begin
      if (in_reset_test) begin
        beat_index <= beat_index + 1;
      end else if (beat_index >= first_beat[frame+1]) begin
        $display("error: frame %0d extra beat %h", frame, {m_box_tlast, m_box_tdata});
        errors <= errors + 1;
      end else begin
        if ({m_box_tlast, m_box_tdata} !== expected[beat_index]) begin
          $display("error: frame %0d beat %0d got %h expected %h", frame,
                   beat_index - int'(first_beat[frame]), {m_box_tlast, m_box_tdata},
                   expected[beat_index]);
          errors <= errors + 1;
        end
        beat_index <= beat_index + 1;
      end
    end
  end

  task automatic run_frame(int f);
    logic [159:0] setup;
    int reset_after;
    int boxes;
    int start_cycle;
    setup = frame_setup[f];
    reset_after = int'(setup[159:144]);
    @(negedge clk_core);
    frame <= f;
    ready_percent <= int'(setup[143:136]);
    cfg_box_min <= setup[15:0];
    label_count <= setup[25:16];
    stat_unlabeled <= setup[39:26];
    stat_merges <= setup[53:40];
    stat_label_cycles <= setup[71:54];
    stat_label_start <= setup[95:72];
    stat_bin_cycles <= setup[115:96];
    stat_dropped_points <= setup[131:116];
    stat_abandoned <= setup[135:132];
    repeat (3) @(negedge clk_core);
    extract_start <= 1'b1;
    start_cycle = cycle;
    @(negedge clk_core);
    extract_start <= 1'b0;
    // the labeler changes its outputs after the pulse only at the next pulse
    if (reset_after != 0) begin
      repeat (reset_after) @(negedge clk_core);
      in_reset_test <= 1'b1;
      rst_n <= 1'b0;
      repeat (16) @(negedge clk_core);
      rst_n <= 1'b1;
      repeat (2) @(negedge clk_core);
      if (boxer_busy || m_box_tvalid) begin
        $display("error: frame %0d not idle after reset", f);
        errors = errors + 1;
      end
      beat_index <= int'(first_beat[f+1]);
      in_reset_test <= 1'b0;
      $display("frame %0d cut by reset after %0d cycles", f, reset_after);
      @(negedge clk_core);
    end else begin
      @(negedge clk_core);
      // a frame of 512 boxes at 600 cycles each, with the slowest tready, is far below this
      while (boxer_busy && cycle - start_cycle < 10000000) begin
        @(negedge clk_core);
      end
      if (boxer_busy) begin
        $display("error: frame %0d still busy after %0d cycles", f, cycle - start_cycle);
        $display("FAIL errors %0d", errors + 1);
        $finish;
      end
      @(negedge clk_core);
      if (beat_index != int'(first_beat[f+1])) begin
        $display("error: frame %0d ended with %0d of %0d beats", f,
                 beat_index - int'(first_beat[f]), first_beat[f+1] - first_beat[f]);
        errors = errors + 1;
      end
      boxes = (int'(first_beat[f+1] - first_beat[f]) - 2) / 2;
      frame_cycles = cycle - start_cycle;
      $display("frame %0d labels %0d boxes %0d cycles %0d ready %0d%%", f, int'(setup[25:16]),
               boxes, frame_cycles, int'(setup[143:136]));
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("data=%s", folder)) begin
      folder = "data";
    end
    $readmemh({folder, "/frames.hex"}, frame_setup);
    $readmemh({folder, "/eq.hex"}, eq_table);
    $readmemh({folder, "/mom.hex"}, entry_table);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/first_beat.hex"}, first_beat);
    $readmemh({folder, "/count.hex"}, frame_count);
    frame_total = int'(frame_count[0]);

    errors = 0;
    idle_cycles = 0;
    max_cycles_per_box = 0;
    box_start_cycle = 0;
    cycle = 0;
    frame = 0;
    beat_index = 0;
    ready_percent = 100;
    in_reset_test = 1'b0;
    rst_n = 1'b0;
    extract_start = 1'b0;
    cfg_box_min = '0;
    label_count = '0;
    stat_unlabeled = '0;
    stat_merges = '0;
    stat_label_cycles = '0;
    stat_label_start = '0;
    stat_bin_cycles = '0;
    stat_dropped_points = '0;
    stat_abandoned = '0;
    eq_stage_en = '0;
    mom_stage_en = '0;
    repeat (20) @(negedge clk_core);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk_core);

    for (int f = 0; f < frame_total; f++) begin
      run_frame(f);
      repeat ($urandom % 20) @(negedge clk_core);
    end

    if (beat_index != int'(first_beat[frame_total])) begin
      $display("error: %0d beats of %0d", beat_index, first_beat[frame_total]);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS frames %0d beats %0d cycles %0d idle %0d longest box %0d", frame_total,
               beat_index, cycle, idle_cycles, max_cycles_per_box);
    end else begin
      $display("FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
