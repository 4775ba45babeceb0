`timescale 1ns/1ps

module ingress_tb;
  import ogc_pkg::*;

  // clocks, periods in ps from plusargs
  int fe_period = 10000;
  int core_period = 8695;
  int seed = 1;
  int scenarios = 40;
  string late = "none";

  logic clk_fe = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("fe_period=%d", fe_period));
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scenarios=%d", scenarios));
    void'($value$plusargs("late=%s", late));
    void'($urandom(seed));
    $display("ingress_tb fe %0d ps core %0d ps seed %0d late %s", fe_period, core_period, seed, late);
  end

  always begin
    #(fe_period * 1ps / 2);
    clk_fe = ~clk_fe;
  end

  initial begin
    #(core_period * 1ps / 3);
    forever begin
      #(core_period * 1ps / 2);
      clk_core = ~clk_core;
    end
  end

  // device
  logic rst_fe_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_pt_tdata = '0;
  logic s_pt_tvalid = 1'b0;
  logic s_pt_tlast = 1'b0;
  logic s_pt_tready;
  logic beat_valid;
  logic beat_ready = 1'b0;
  logic [63:0] beat_data;
  logic [1:0] beat_kind;
  logic beat_end;
  logic fe_abandon;
  logic [15:0] cfg_range_min;
  logic [3:0] cfg_ring_shift;
  logic [7:0] cfg_occ_min;
  logic [8:0] cfg_rho_base;
  logic [3:0] cfg_rho_step;
  logic [15:0] cfg_box_min;
  logic trig_write;
  logic [7:0] trig_index;
  logic [31:0] trig_data;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  ogc_ingress dut (
    .clk_fe(clk_fe),
    .clk_core(clk_core),
    .rst_fe_n(rst_fe_n),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .s_pt_tdata(s_pt_tdata),
    .s_pt_tvalid(s_pt_tvalid),
    .s_pt_tlast(s_pt_tlast),
    .s_pt_tready(s_pt_tready),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_kind(beat_kind),
    .beat_end(beat_end),
    .fe_abandon(fe_abandon),
    .cfg_range_min(cfg_range_min),
    .cfg_ring_shift(cfg_ring_shift),
    .cfg_occ_min(cfg_occ_min),
    .cfg_rho_base(cfg_rho_base),
    .cfg_rho_step(cfg_rho_step),
    .cfg_box_min(cfg_box_min),
    .trig_write(trig_write),
    .trig_index(trig_index),
    .trig_data(trig_data)
  );

  // handshake synchronizers that resolve one edge late, from +late=request,acknowledge,core_reset,fe_reset or all
  // the pointer bits stay on time, because one late bit can move a Gray pointer by two codes in a cycle,
  // which the design's own crossing checks refuse
  initial begin
    string name;
    int start;
    start = 0;
    for (int i = 0; i <= late.len(); i++) begin
      if (i < late.len() && late[i] != ",") begin
        continue;
      end
      name = late.substr(start, i - 1);
      start = i + 1;
      case (name)
        "none": begin
        end
        "request": dut.u_sync_core_request.late = 1'b1;
        "acknowledge": dut.u_sync_fe_ack.late = 1'b1;
        "core_reset": dut.u_sync_core_run.late = 1'b1;
        "fe_reset": dut.u_sync_fe_run.late = 1'b1;
        "all": begin
          dut.u_sync_core_request.late = 1'b1;
          dut.u_sync_fe_ack.late = 1'b1;
          dut.u_sync_core_run.late = 1'b1;
          dut.u_sync_fe_run.late = 1'b1;
        end
        default: begin
          $display("FAIL ingress, +late names no handshake synchronizer: '%s'", name);
          $fatal(1, "unknown synchronizer");
        end
      endcase
    end
  end

  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors == 1) begin
      first_error = message;
    end
    if (errors > 20) begin
      $display("FAIL ingress fe %0d ps core %0d ps late %s, too many errors, the first: %s", fe_period, core_period, late, first_error);
      $fatal(1, "too many errors");
    end
  endtask

  // stream generator
  int valid_percent = 80;
  bit source_on = 1'b0;
  int sequence_id = 0;
  int points_left = 0;

  function automatic logic [64:0] next_beat();
    logic [63:0] data;
    logic last;
    int pick;
    logic [7:0] address;
    sequence_id++;
    data = {$urandom, $urandom};
    last = 1'b0;
    pick = $urandom_range(0, 99);
    if (points_left == 0) begin
      points_left = $urandom_range(1, 40);
    end
    if (pick < 70) begin
      data[63:60] = 4'd0;
      data[47:32] = 16'(sequence_id);
      points_left--;
      last = (points_left == 0) && ($urandom_range(0, 3) != 0);
      if (points_left == 0 && !last) begin
        points_left = 1;
      end
    end else if (pick < 85) begin
      data[63:60] = 4'd1;
      case ($urandom_range(0, 8))
        0: address = ADDR_RANGE_MIN;
        1: address = ADDR_RING_SHIFT;
        2: address = ADDR_OCC_MIN;
        3: address = ADDR_RHO_BASE;
        4: address = ADDR_RHO_STEP;
        5: address = ADDR_BOX_MIN;
        6: address = ADDR_TRIG;
        7: address = 8'h07;
        default: address = 8'($urandom_range(17, 255));
      endcase
      data[55:48] = address;
      data[47:40] = 8'(sequence_id);
      data[59:56] = 4'(sequence_id >> 8);
      last = $urandom_range(0, 1) == 1;
    end else if (pick < 92) begin
      data[63:60] = 4'd2;
      data[47:32] = 16'(sequence_id);
      last = $urandom_range(0, 1) == 1;
      points_left = 0;
    end else begin
      data[63:60] = 4'($urandom_range(3, 15));
      data[47:32] = 16'(sequence_id);
      last = $urandom_range(0, 1) == 1;
    end
    return {last, data};
  endfunction

  int single_pending = 0;

  always @(posedge clk_fe) begin
    logic [64:0] beat;
    if (!s_pt_tvalid || s_pt_tready) begin
      if (!source_on && single_pending > 0) begin
        single_pending--;
        beat = next_beat();
        s_pt_tvalid <= 1'b1;
        s_pt_tdata <= beat[63:0];
        s_pt_tlast <= beat[64];
      end else if (source_on && $urandom_range(0, 99) < valid_percent) begin
        beat = next_beat();
        s_pt_tvalid <= 1'b1;
        s_pt_tdata <= beat[63:0];
        s_pt_tlast <= beat[64];
      end else begin
        s_pt_tvalid <= 1'b0;
      end
    end
  end

  // expected stream, one queue per epoch between fe stops
  typedef struct {
    logic [63:0] data;
    logic [1:0] kind;
    logic last;
  } expect_t;

  expect_t expected [int][$];
  int epoch = 0;
  bit begun = 1'b0;
  bit discard = 1'b0;
  int accepted = 0;
  int filtered = 0;
  int revolution_drops = 0;

  function automatic bit decode(input logic [63:0] data, input logic last, output logic [1:0] kind, output logic ends);
    logic [7:0] address;
    address = data[55:48];
    kind = KIND_POINT;
    ends = 1'b0;
    case (data[63:60])
      4'd0: begin
        ends = last;
        return 1'b1;
      end
      4'd1: begin
        if (address == ADDR_RANGE_MIN || address == ADDR_RING_SHIFT) begin
          kind = KIND_CONFIG_NOW;
          return 1'b1;
        end
        if (address inside {ADDR_OCC_MIN, ADDR_RHO_BASE, ADDR_RHO_STEP, ADDR_BOX_MIN, ADDR_TRIG}) begin
          kind = KIND_CONFIG_DEFERRED;
          return 1'b1;
        end
        return 1'b0;
      end
      4'd2: begin
        kind = KIND_END;
        ends = 1'b1;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk_fe) begin
    logic [1:0] kind;
    logic ends;
    bit keep;
    bit point;
    bit frame_end;
    expect_t entry;
    if (!dut.fe_rst_n) begin
      begun = 1'b0;
      discard = 1'b0;
    end else if (s_pt_tvalid && s_pt_tready) begin
      accepted++;
      keep = decode(s_pt_tdata, s_pt_tlast, kind, ends);
      point = s_pt_tdata[63:60] == 4'd0;
      frame_end = s_pt_tdata[63:60] == 4'd2;
      if (discard && (point || frame_end)) begin
        keep = 1'b0;
        revolution_drops++;
      end
      if ((point && s_pt_tlast) || frame_end) begin
        discard = 1'b0;
        begun = 1'b0;
      end else if (point) begin
        begun = 1'b1;
      end
      if (keep) begin
        entry.data = s_pt_tdata;
        entry.kind = kind;
        entry.last = ends;
        expected[epoch].push_back(entry);
      end else begin
        filtered++;
      end
    end
  end

  // epoch boundary at each fe stop
  logic [1:0] fe_state_seen = 2'd1;
  int core_stops = 0;

  always @(negedge clk_fe) begin
    if (fe_state_seen == 2'd0 && dut.fe_state != 2'd0) begin
      epoch++;
      if (dut.fe_rst_n) begin
        core_stops++;
        discard = begun;
      end
    end
    fe_state_seen = dut.fe_state;
  end

  // s_pt_tready low from the second edge that samples an fe reset, and while the fe side sees a core reset
  int fe_reset_edges = 0;
  logic core_reset_fe_last = 1'b0;

  always @(posedge clk_fe) begin
    if (fe_reset_edges >= 2 && s_pt_tready) begin
      fail("s_pt_tready high during an fe reset");
    end
    if (core_reset_fe_last && s_pt_tready) begin
      fail("s_pt_tready high while the fe side sees a core reset");
    end
    fe_reset_edges = rst_fe_n ? 0 : fe_reset_edges + 1;
    core_reset_fe_last = dut.core_reset_fe;
  end

  // binner model with random ready
  int ready_percent = 60;
  int taken = 0;
  int take_epoch = 0;
  int minimum_epoch = 0;
  int abandons = 0;
  logic [15:0] model_range_min;
  logic [3:0] model_ring_shift;
  logic [7:0] model_occ_min;
  logic [8:0] model_rho_base;
  logic [3:0] model_rho_step;
  logic [15:0] model_box_min;
  bit trig_expected = 1'b0;
  logic [7:0] trig_index_expected;
  logic [31:0] trig_data_expected;

  task automatic model_reset();
    model_range_min = 16'd0;
    model_ring_shift = 4'd6;
    model_occ_min = 8'd1;
    model_rho_base = 9'd4;
    model_rho_step = 4'd8;
    model_box_min = 16'd1;
  endtask

  initial begin
    model_reset();
  end

  task automatic check_take();
    bit found;
    expect_t entry;
    found = 1'b0;
    for (int e = take_epoch; e <= epoch; e++) begin
      if (e < minimum_epoch) begin
        continue;
      end
      if (expected.exists(e) && expected[e].size() > 0 && expected[e][0].data == beat_data) begin
        entry = expected[e].pop_front();
        take_epoch = e;
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("taken beat %h not next in any open epoch (epoch %0d of %0d)", beat_data, take_epoch, epoch));
      return;
    end
    if (beat_kind != entry.kind || beat_end != entry.last) begin
      fail($sformatf("beat %h decoded as kind %0d end %0d", beat_data, beat_kind, beat_end));
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
      model_reset();
      trig_expected = 1'b0;
    end else begin
      if (trig_expected) begin
        if (!trig_write || trig_index != trig_index_expected || trig_data != trig_data_expected) begin
          fail("trig strobe missing or wrong");
        end
      end else if (trig_write) begin
        fail("unexpected trig strobe");
      end
      trig_expected = 1'b0;
      if (fe_abandon) begin
        abandons++;
        minimum_epoch = epoch;
      end
      if (cfg_range_min != model_range_min || cfg_ring_shift != model_ring_shift || cfg_occ_min != model_occ_min
          || cfg_rho_base != model_rho_base || cfg_rho_step != model_rho_step || cfg_box_min != model_box_min) begin
        fail("configuration registers differ from the model");
      end
      if (beat_valid && beat_ready) begin
        taken++;
        check_take();
        if (beat_kind == KIND_CONFIG_NOW || beat_kind == KIND_CONFIG_DEFERRED) begin
          case (beat_data[55:48])
            ADDR_RANGE_MIN: model_range_min = beat_data[15:0];
            ADDR_RING_SHIFT: model_ring_shift = beat_data[3:0];
            ADDR_OCC_MIN: model_occ_min = beat_data[7:0];
            ADDR_RHO_BASE: model_rho_base = beat_data[8:0];
            ADDR_RHO_STEP: model_rho_step = beat_data[3:0];
            ADDR_BOX_MIN: model_box_min = beat_data[15:0];
            ADDR_TRIG: begin
              trig_expected = 1'b1;
              trig_index_expected = beat_data[39:32];
              trig_data_expected = beat_data[31:0];
            end
            default: begin
            end
          endcase
        end
      end
      beat_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // a core reset flushes everything accepted before the fe side stops
  logic core_reset_fe_seen = 1'b0;

  always @(negedge clk_fe) begin
    if (dut.core_reset_fe && !core_reset_fe_seen) begin
      minimum_epoch = (dut.fe_state == 2'd0) ? epoch + 1 : epoch;
    end
    core_reset_fe_seen = dut.core_reset_fe;
  end

  // handshake checks against the core side's own state
  // a core reset that starts within four clk_fe cycles of a resume may not have reached the fe side yet,
  // so it excuses that resume and the beats accepted or dropped after it
  realtime core_reset_start = -1.0e9;
  realtime resume_time = 0.0;
  bit model_begun = 1'b0;
  bit model_core_reset = 1'b0;
  int resumes = 0;
  int marks_checked = 0;
  int marks_set = 0;

  function automatic bit core_reset_near(input realtime moment);
    return core_reset_start > moment - 4 * fe_period * 1ps;
  endfunction

  always @(negedge rst_n) begin
    core_reset_start = $realtime;
    model_core_reset = 1'b1;
  end

  // beats accepted and dropped, and the revolution they leave begun
  always @(posedge clk_fe) begin
    logic [3:0] kind;
    if (s_pt_tvalid && s_pt_tready && dut.core_state != 2'd0 && !core_reset_near(resume_time)) begin
      fail($sformatf("beat %h accepted while the core side is in state %0d", s_pt_tdata, dut.core_state));
    end
    if (dut.fe_rst_n && dut.in_valid && dut.in_keep && !dut.fe_write && !core_reset_near(resume_time)) begin
      fail($sformatf("beat %h dropped without a core reset", dut.in_head[63:0]));
    end
    kind = s_pt_tdata[63:60];
    if (!dut.fe_rst_n) begin
      model_begun = 1'b0;
      model_core_reset = 1'b0;
    end else if (s_pt_tvalid && s_pt_tready) begin
      if ((kind == 4'd0 && s_pt_tlast) || kind == 4'd2) begin
        model_begun = 1'b0;
      end else if (kind == 4'd0) begin
        model_begun = 1'b1;
      end
    end
  end

  // each resume, with the revolution mark it carries
  logic [1:0] resume_state_seen = 2'd1;

  always @(negedge clk_fe) begin
    bit expected_mark;
    if (resume_state_seen != 2'd0 && dut.fe_state == 2'd0 && dut.fe_rst_n) begin
      resumes++;
      expected_mark = model_core_reset && model_begun;
      if (core_reset_near($realtime)) begin
        // the new core reset marks the revolution at the next resume
      end else if (dut.core_state != 2'd0) begin
        fail($sformatf("fe side resumed while the core side is in state %0d", dut.core_state));
      end else begin
        marks_checked++;
        marks_set += expected_mark;
        if (dut.discarding != expected_mark) begin
          fail($sformatf("revolution mark %0b at the resume, expected %0b", dut.discarding, expected_mark));
        end
        model_core_reset = 1'b0;
      end
      resume_time = $realtime;
    end
    resume_state_seen = dut.fe_state;
  end

  // second core resets seen in the hold state, and by how many edges the request trails their release
  int hold_resets = 0;
  int request_gaps [3] = '{0, 0, 0};
  bit hold_reset_open = 1'b0;
  int fe_edges = 0;
  int release_edge = 0;
  logic core_reset_fe_before = 1'b0;
  logic request_fe_before = 1'b0;

  always @(negedge clk_fe) begin
    fe_edges++;
    if (dut.core_reset_fe && !core_reset_fe_before && dut.fe_state == 2'd3) begin
      hold_resets++;
      hold_reset_open = 1'b1;
    end
    if (!dut.core_reset_fe && core_reset_fe_before) begin
      release_edge = fe_edges;
    end
    if (hold_reset_open && dut.core_request_fe && !request_fe_before) begin
      if (dut.core_reset_fe) begin
        request_gaps[0]++;
      end else begin
        request_gaps[(fe_edges - release_edge >= 2) ? 2 : fe_edges - release_edge]++;
      end
      hold_reset_open = 1'b0;
    end
    if (!dut.fe_rst_n) begin
      hold_reset_open = 1'b0;
    end
    core_reset_fe_before = dut.core_reset_fe;
    request_fe_before = dut.core_request_fe;
  end

  // scenarios
  task automatic wait_fe(input int cycles);
    repeat (cycles) @(posedge clk_fe);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_running(input string what);
    int guard;
    guard = 0;
    while (!(dut.fe_state == 2'd0 && dut.core_state == 2'd0 && rst_fe_n && rst_core_n)) begin
      @(posedge clk_core);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("handshake did not complete after %s", what));
        return;
      end
    end
  endtask

  task automatic pulse_fe_reset(input int cycles);
    @(posedge clk_fe);
    rst_fe_n <= 1'b0;
    wait_fe(cycles);
    rst_fe_n <= 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    wait_core(cycles);
    rst_core_n <= 1'b1;
  endtask

  int fe_resets = 0;
  int core_resets = 0;

  task automatic scenario(input int kind, input int offset_ps, input int length);
    int abandons_before;
    abandons_before = abandons;
    #(offset_ps * 1ps);
    case (kind)
      0: begin
        fe_resets++;
        pulse_fe_reset(length);
      end
      1: begin
        core_resets++;
        pulse_core_reset(length);
      end
      default: begin
        fe_resets++;
        core_resets++;
        fork
          pulse_fe_reset(length);
          begin
            #(($urandom_range(0, 8) * fe_period) * 1ps);
            pulse_core_reset(length + $urandom_range(0, 6));
          end
        join
      end
    endcase
    wait_running($sformatf("scenario %0d", kind));
    wait_fe($urandom_range(20, 200));
    if (kind == 0 && abandons == abandons_before) begin
      fail("no fe_abandon pulse after an fe reset");
    end
    if (kind == 1 && abandons != abandons_before) begin
      fail("fe_abandon pulse after a core reset alone");
    end
  endtask

  // two core resets close together, the first after a begun revolution
  task automatic core_reset_pair(input int first, input int gap, input int second);
    int guard;
    guard = 0;
    while (!model_begun) begin
      @(posedge clk_fe);
      guard++;
      if (guard > 1000) begin
        fail("no revolution begun before a core reset pair");
        return;
      end
    end
    core_resets += 2;
    pulse_core_reset(first);
    wait_core(gap);
    pulse_core_reset(second);
    wait_running($sformatf("core resets %0d apart", gap));
    wait_fe($urandom_range(20, 60));
  endtask

  task automatic drain();
    int guard;
    source_on = 1'b0;
    ready_percent = 100;
    wait_fe(10);
    guard = 0;
    while (s_pt_tvalid || beat_valid || !dut.fifo_empty || dut.in_valid) begin
      @(posedge clk_core);
      guard++;
      if (guard > 5000) begin
        fail("stream did not drain");
        break;
      end
    end
    wait_core(20);
  endtask

  initial begin
    int kind;
    int missing;
    // power-up with both resets
    wait_core(30);
    rst_fe_n <= 1'b1;
    rst_core_n <= 1'b1;
    wait_running("power-up");
    if (beat_valid !== 1'b0 || s_pt_tready === 1'bx || fe_abandon !== 1'b0 || trig_write !== 1'b0) begin
      fail("control outputs not clean after reset");
    end

    // plain traffic
    source_on = 1'b1;
    wait_fe(3000);
    ready_percent = 100;
    wait_fe(1000);
    ready_percent = 20;
    wait_fe(1000);
    ready_percent = 60;

    // each reset alone, both together, swept over the phase of the transfer
    for (int i = 0; i < scenarios; i++) begin
      kind = i % 3;
      valid_percent = (i % 4 == 0) ? 100 : 80;
      ready_percent = (i % 5 == 0) ? 100 : 60;
      scenario(kind, (i * 1337) % (2 * fe_period), (i % 2 == 0) ? 16 : $urandom_range(16, 60));
    end

    // back to back, no waiting between resets of the other side
    valid_percent = 100;
    ready_percent = 100;
    scenario(0, 0, 16);
    scenario(1, 0, 16);
    scenario(2, 500, 16);

    // one beat in flight, reset in each cycle of its way through
    drain();
    for (int k = 0; k < 3; k++) begin
      for (int delay = 0; delay < 16; delay++) begin
        single_pending = 1;
        if (k == 1) begin
          wait_core(delay);
        end else begin
          wait_fe(delay);
        end
        scenario(k, 0, 16);
        single_pending = 1;
        wait_fe(60);
        if (expected.exists(epoch) && expected[epoch].size() != 0) begin
          fail($sformatf("beat after reset %0d at delay %0d not taken", k, delay));
        end
      end
    end

    // second core reset at each point of the first one's handshake
    source_on = 1'b1;
    valid_percent = 100;
    ready_percent = 70;
    for (int gap = 0; gap <= 44; gap++) begin
      core_reset_pair(16 + gap % 3, gap, 16 + gap % 2);
    end

    wait_fe(500);
    drain();

    missing = expected.exists(epoch) ? expected[epoch].size() : 0;
    if (missing != 0) begin
      fail($sformatf("%0d beats of the last epoch never came out", missing));
    end
    if (hold_resets == 0) begin
      fail("no core reset reached the fe side in its hold state");
    end
    $display("accepted %0d taken %0d filtered %0d revolution drops %0d epochs %0d core stops %0d abandons %0d fe resets %0d core resets %0d",
             accepted, taken, filtered, revolution_drops, epoch, core_stops, abandons, fe_resets, core_resets);
    $display("resumes %0d marks checked %0d set %0d hold resets %0d requests trailing their release by 0 1 2+ edges %0d %0d %0d",
             resumes, marks_checked, marks_set, hold_resets, request_gaps[0], request_gaps[1], request_gaps[2]);
    if (errors == 0) begin
      $display("PASS ingress fe %0d ps core %0d ps late %s", fe_period, core_period, late);
      $finish;
    end
    $display("FAIL ingress fe %0d ps core %0d ps late %s, %0d errors, the first: %s", fe_period, core_period, late, errors, first_error);
    $fatal(1, "ingress bench failed");
  end

  initial begin
    #(200ms);
    $display("FAIL ingress fe %0d ps core %0d ps late %s, time-out", fe_period, core_period, late);
    $fatal(1, "time-out");
  end

endmodule
