`timescale 1ns/1ps

module labeler_tb;
  import ogc_pkg::*;

  localparam int CELLS = RINGS * AZ_COLS;

  logic clk_core = 1'b0;
  always #4.3475 clk_core = ~clk_core;

  logic rst_n;
  logic scan_mode;
  logic [7:0] cfg_occ_min;
  logic [8:0] cfg_rho_base;
  logic [3:0] cfg_rho_step;
  logic trig_write;
  logic [7:0] trig_index;
  logic [31:0] trig_data;

  logic frame_ready;
  logic scan_done;
  logic [19:0] frame_bin_cycles;
  logic [15:0] frame_dropped_points;
  logic [3:0] frame_abandoned;
  logic grid_rd_en;
  logic [2:0] grid_rd_bank;
  logic [8:0] grid_rd_word;
  logic [63:0] grid_rd_data;
  logic grid_clr_en;
  logic [2:0] grid_clr_bank;
  logic [8:0] grid_clr_word;

  logic labeler_busy;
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

  logic scan_active;
  logic cell_start;
  logic cell_hold;
  logic [7:0] cell_count;
  logic [RING_BITS-1:0] cell_ring;
  logic [COL_BITS-1:0] cell_column;
  logic update_valid;
  logic update_first;
  logic update_merge;
  logic [8:0] update_label;
  logic [8:0] update_child;
  logic [7:0] update_count;
  logic [11:0] update_hmin;
  logic [11:0] update_hmax;
  logic [23:0] stamp;

  ogc_labeler u_labeler (.*);
  ogc_moments u_moments (.*);

  // grid banks with the binner's read latency
  logic [63:0] grid [8][512];
  logic [63:0] read_pipe [3];
  int last_read_cycle;
  int last_clear_cycle;
  int cycle;
  int errors;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    read_pipe[0] <= grid_rd_en ? grid[grid_rd_bank][grid_rd_word] : {$urandom, $urandom};
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    grid_rd_data <= read_pipe[2];
    if (rst_n && grid_rd_en) begin
      if (cycle - last_read_cycle < 2) begin
        $display("ERROR grid reads %0d cycles apart", cycle - last_read_cycle);
        errors++;
      end
      last_read_cycle <= cycle;
    end
    if (rst_n && grid_clr_en) begin
      grid[grid_clr_bank][grid_clr_word] <= 64'd0;
      if (cycle - last_clear_cycle < 2) begin
        $display("ERROR grid clears %0d cycles apart", cycle - last_clear_cycle);
        errors++;
      end
      last_clear_cycle <= cycle;
    end
    if (rst_n && grid_rd_en && grid_clr_en && grid_rd_bank == grid_clr_bank) begin
      $display("ERROR read and clear of bank %0d in one cycle", grid_rd_bank);
      errors++;
    end
  end

  // frame content
  int cell_n [RINGS][AZ_COLS];
  int cell_lo [RINGS][AZ_COLS];
  int cell_hi [RINGS][AZ_COLS];
  int cos_table [AZ_COLS];
  int sin_table [AZ_COLS];

  // golden results, two frames deep
  int gold_parent [2][512];
  int gold_labels [2];
  int gold_unlabeled [2];
  int gold_merges [2];
  int gold_two_reads [2];
  longint gold_n [2][512];
  longint gold_sx [2][512];
  longint gold_sy [2][512];
  longint gold_sxx [2][512];
  longint gold_syy [2][512];
  longint gold_sxy [2][512];
  int gold_hmin [2][512];
  int gold_hmax [2][512];
  int gold_bin [2];
  int gold_dropped [2];
  int gold_abandoned [2];
  int gold_occ_min [2];

  int label_of [RINGS][AZ_COLS];
  int parent [512];

  function automatic int find_root(int label);
    int l = label;
    while (parent[l] != l) begin
      l = parent[l];
    end
    return l;
  endfunction

  function automatic int occupied_at(int r, int c, int occ);
    return (cell_n[r][c] >= occ) ? 1 : 0;
  endfunction

  task automatic golden(input int slot, input int occ_min, input int rho_base, input int rho_step);
    int occ;
    int next;
    int prev_labeled;
    int roots [5];
    int root_count;
    int nr [5];
    int nc [5];
    int count;
    occ = (occ_min == 0) ? 1 : occ_min;
    next = 0;
    prev_labeled = 0;
    gold_unlabeled[slot] = 0;
    gold_merges[slot] = 0;
    gold_two_reads[slot] = 0;
    for (int l = 0; l < 512; l++) begin
      parent[l] = l;
      gold_n[slot][l] = 0;
      gold_sx[slot][l] = 0;
      gold_sy[slot][l] = 0;
      gold_sxx[slot][l] = 0;
      gold_syy[slot][l] = 0;
      gold_sxy[slot][l] = 0;
      gold_hmin[slot][l] = 2047;
      gold_hmax[slot][l] = -2048;
    end
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < AZ_COLS; c++) begin
        label_of[r][c] = -1;
        if (!occupied_at(r, c, occ)) begin
          prev_labeled = 0;
          continue;
        end
        count = 0;
        if (c > 0) begin
          nr[count] = r;
          nc[count] = c - 1;
          count++;
        end
        if (r > 0) begin
          nr[count] = r - 1;
          nc[count] = (c > 0) ? c - 1 : AZ_COLS - 1;
          count++;
          nr[count] = r - 1;
          nc[count] = c;
          count++;
          nr[count] = r - 1;
          nc[count] = (c < AZ_COLS - 1) ? c + 1 : 0;
          count++;
        end
        if (c == AZ_COLS - 1) begin
          nr[count] = r;
          nc[count] = 0;
          count++;
        end
        root_count = 0;
        for (int k = 0; k < count; k++) begin
          int lab;
          int root;
          int seen;
          lab = label_of[nr[k]][nc[k]];
          if (lab < 0) continue;
          root = find_root(lab);
          seen = 0;
          for (int j = 0; j < root_count; j++) begin
            if (roots[j] == root) seen = 1;
          end
          if (!seen) begin
            roots[root_count] = root;
            root_count++;
          end
        end
        if (root_count == 0) begin
          if (next < 512) begin
            label_of[r][c] = next;
            next++;
          end else begin
            gold_unlabeled[slot]++;
          end
        end else begin
          int a;
          a = roots[0];
          for (int j = 1; j < root_count; j++) begin
            if (roots[j] < a) a = roots[j];
          end
          if (root_count > 2) begin
            $display("ERROR golden: %0d roots meet at (%0d,%0d)", root_count, r, c);
            errors++;
          end
          if (root_count >= 2) begin
            gold_merges[slot]++;
            if (!prev_labeled) gold_two_reads[slot]++;
            for (int j = 0; j < root_count; j++) begin
              parent[roots[j]] = a;
            end
          end
          label_of[r][c] = a;
        end
        prev_labeled = (label_of[r][c] >= 0) ? 1 : 0;
      end
    end
    gold_labels[slot] = next;
    for (int l = 0; l < 512; l++) begin
      gold_parent[slot][l] = parent[l];
    end
    // sums per root
    for (int r = 0; r < RINGS; r++) begin
      int rho;
      rho = rho_base + r * rho_step;
      if (rho > 511) rho = 511;
      for (int c = 0; c < AZ_COLS; c++) begin
        int root;
        longint x;
        longint y;
        longint n;
        if (label_of[r][c] < 0) continue;
        root = find_root(label_of[r][c]);
        x = (longint'(rho) * longint'(cos_table[c])) >>> 15;
        y = (longint'(rho) * longint'(sin_table[c])) >>> 15;
        n = cell_n[r][c];
        gold_n[slot][root] += n;
        gold_sx[slot][root] += n * x;
        gold_sy[slot][root] += n * y;
        gold_sxx[slot][root] += n * x * x;
        gold_syy[slot][root] += n * y * y;
        gold_sxy[slot][root] += n * x * y;
        if (cell_lo[r][c] < gold_hmin[slot][root]) gold_hmin[slot][root] = cell_lo[r][c];
        if (cell_hi[r][c] > gold_hmax[slot][root]) gold_hmax[slot][root] = cell_hi[r][c];
      end
    end
  endtask

  // frame builders
  task automatic clear_frame();
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < AZ_COLS; c++) begin
        cell_n[r][c] = 0;
        cell_lo[r][c] = $urandom_range(4095) - 2048;
        cell_hi[r][c] = cell_lo[r][c];
      end
    end
  endtask

  task automatic set_cell(input int r, input int c);
    int a;
    int b;
    cell_n[r][c] = $urandom_range(255, 1);
    a = $urandom_range(4095) - 2048;
    b = $urandom_range(4095) - 2048;
    cell_lo[r][c] = (a < b) ? a : b;
    cell_hi[r][c] = (a < b) ? b : a;
  endtask

  task automatic random_frame(input int percent);
    clear_frame();
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < AZ_COLS; c++) begin
        if ($urandom_range(99) < percent) set_cell(r, c);
      end
    end
  endtask

  // merges against the pending write at several distances, W larger and smaller
  task automatic merge_frame();
    clear_frame();
    set_cell(0, 10);
    for (int c = 6; c <= 9; c++) set_cell(1, c);
    set_cell(4, 40);
    set_cell(4, 50);
    for (int c = 41; c <= 49; c++) set_cell(5, c);
    // NW and NE with different roots, W and N empty, last write d cells before
    for (int d = 2; d <= 9; d++) begin
      int base;
      base = 8 * d;
      set_cell(8, base);
      set_cell(8, base + 2);
      set_cell(9, base + 1);
      if (base + 1 - d >= 0 && (base + 1 - d) != base - 1 && (base + 1 - d) != base) set_cell(10, base + 1 - d);
      // a labeled cell two slots after the fold, whose read meets the fold write
      if (d % 2 == 0) set_cell(9, base + 3);
    end
    // the same with the earlier write to one of the roots
    for (int d = 2; d <= 6; d++) begin
      int base;
      base = 12 * d;
      set_cell(12, base);
      set_cell(12, base + 2);
      set_cell(13, base - 1);
      set_cell(13, base + 1);
    end
    // runs meeting an older root from the right, W the larger root
    for (int k = 0; k < 6; k++) begin
      set_cell(16, 20 * k + 12);
      for (int c = 20 * k + 2; c <= 20 * k + 11; c++) set_cell(17, c);
    end
    // back to back merges
    for (int c = 0; c < AZ_COLS; c += 2) set_cell(20, c);
    for (int c = 0; c < AZ_COLS; c++) set_cell(21, c);
    for (int c = 1; c < AZ_COLS; c += 2) set_cell(24, c);
    for (int c = 0; c < AZ_COLS; c += 4) set_cell(25, c);
  endtask

  // every diagonal and straight pair across the seam
  task automatic seam_frame();
    int last;
    last = AZ_COLS - 1;
    clear_frame();
    set_cell(5, last);
    set_cell(6, 0);
    set_cell(9, 0);
    set_cell(10, last);
    set_cell(13, 0);
    set_cell(13, last);
    set_cell(16, last);
    set_cell(17, last);
    set_cell(20, 0);
    set_cell(21, 0);
    // seam merges at the last column with W from another object
    set_cell(24, 0);
    for (int c = last - 6; c <= last; c++) set_cell(25, c);
    set_cell(28, 0);
    set_cell(29, last - 3);
    set_cell(30, last - 2);
    set_cell(30, last - 1);
    set_cell(30, last);
    set_cell(29, 0);
    // NW at column 0 meeting NE
    set_cell(33, last);
    set_cell(33, 1);
    set_cell(34, 0);
    // a ring closing on itself
    for (int c = 0; c < AZ_COLS; c++) if (c != 64) set_cell(40, c);
    set_cell(41, 64);
    set_cell(41, 63);
    set_cell(41, 65);
    for (int r = 50; r < RINGS; r++) begin
      if ($urandom_range(1)) set_cell(r, 0);
      if ($urandom_range(1)) set_cell(r, 1);
      if ($urandom_range(1)) set_cell(r, last);
      if ($urandom_range(1)) set_cell(r, last - 1);
    end
  endtask

  // labels 0 and 511 both live, then exhaustion
  task automatic label_frame(input int extra);
    int placed;
    clear_frame();
    placed = 0;
    for (int r = 0; r < RINGS; r += 2) begin
      for (int c = 0; c < AZ_COLS; c += 2) begin
        if (placed < 512 + extra) begin
          set_cell(r, c);
          placed++;
        end
      end
    end
    if (extra > 0) begin
      // cells joining exhausted neighbors and an unlabeled cell that must act as empty
      set_cell(1, 1);
      set_cell(RINGS - 1, 5);
      set_cell(RINGS - 3, 7);
    end else begin
      // fold label 511 into label 510 from below, with labels 0 and 511 allocated
      set_cell(2 * (511 / (AZ_COLS / 2)) + 1, 2 * (511 % (AZ_COLS / 2)) - 1);
    end
  endtask

  task automatic full_frame();
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < AZ_COLS; c++) begin
        set_cell(r, c);
      end
    end
  endtask

  task automatic bound_frame();
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < AZ_COLS; c++) begin
        cell_n[r][c] = 255;
        cell_lo[r][c] = -2048;
        cell_hi[r][c] = 2047;
      end
    end
  endtask

  task automatic load_grid();
    for (int r = 0; r < RINGS; r++) begin
      for (int c = 0; c < AZ_COLS; c++) begin
        int index;
        int half;
        logic [31:0] value;
        index = r * AZ_COLS + c;
        half = (c / 8) % 2;
        value = {12'(cell_hi[r][c]), 12'(cell_lo[r][c]), 8'(cell_n[r][c])};
        if (cell_n[r][c] == 0) value[31:8] = 24'($urandom);
        if (half == 0) grid[c % 8][index / 16][31:0] = value;
        else grid[c % 8][index / 16][63:32] = value;
      end
    end
  endtask

  task automatic check_grid_clear();
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < CELLS / 16; w++) begin
        if (grid[b][w] != 64'd0) begin
          $display("ERROR grid bank %0d word %0d not cleared", b, w);
          errors++;
          return;
        end
      end
    end
  endtask

  // box extractor side: read every label and compare
  int frames_checked;
  int frames_started;
  int frame_label_cycles [32];
  int frame_merges [32];
  int frame_two_reads [32];
  int frame_cells_occupied [32];

  task automatic read_eq(input int addr, output logic [15:0] value);
    @(negedge clk_core);
    eq_rd_en = 1'b1;
    eq_rd_addr = 9'(addr);
    @(negedge clk_core);
    eq_rd_en = 1'b0;
    repeat (2) @(negedge clk_core);
    value = eq_rd_data;
  endtask

  task automatic read_entry(input int addr, output logic [255:0] value);
    @(negedge clk_core);
    mom_rd_en = 1'b1;
    mom_rd_addr = 9'(addr);
    @(negedge clk_core);
    mom_rd_en = 1'b0;
    repeat (2) @(negedge clk_core);
    value = mom_rd_data;
  endtask

  task automatic extract(input int slot);
    logic [15:0] parent_value;
    logic [255:0] entry;
    int bad;
    bad = 0;
    if (label_count != 10'(gold_labels[slot])) begin
      $display("ERROR frame %0d: label_count %0d, expected %0d", frames_checked, label_count, gold_labels[slot]);
      bad++;
    end
    if (stat_unlabeled != 14'(gold_unlabeled[slot])) begin
      $display("ERROR frame %0d: unlabeled %0d, expected %0d", frames_checked, stat_unlabeled, gold_unlabeled[slot]);
      bad++;
    end
    if (stat_merges != 14'(gold_merges[slot])) begin
      $display("ERROR frame %0d: merges %0d, expected %0d", frames_checked, stat_merges, gold_merges[slot]);
      bad++;
    end
    if (stat_bin_cycles != 20'(gold_bin[slot]) || stat_dropped_points != 16'(gold_dropped[slot]) || stat_abandoned != 4'(gold_abandoned[slot])) begin
      $display("ERROR frame %0d: binner fields not copied", frames_checked);
      bad++;
    end
    for (int l = 0; l < gold_labels[slot]; l++) begin
      read_eq(l, parent_value);
      if ((parent_value[8:0] == 9'(l)) != (gold_parent[slot][l] == l)) begin
        $display("ERROR frame %0d: label %0d parent %0d, golden parent %0d", frames_checked, l, parent_value[8:0], gold_parent[slot][l]);
        bad++;
      end
      if (parent_value[8:0] != 9'(gold_parent[slot][l])) begin
        $display("ERROR frame %0d: label %0d parent %0d, golden %0d", frames_checked, l, parent_value[8:0], gold_parent[slot][l]);
        bad++;
      end
      if (gold_parent[slot][l] != l) continue;
      read_entry(l, entry);
      if (entry[23:0] != 24'(gold_n[slot][l]) ||
          entry[63:24] != 40'(gold_sx[slot][l]) ||
          entry[103:64] != 40'(gold_sy[slot][l]) ||
          entry[143:104] != 40'(gold_sxx[slot][l]) ||
          entry[183:144] != 40'(gold_syy[slot][l]) ||
          entry[223:184] != 40'(gold_sxy[slot][l]) ||
          entry[235:224] != 12'(gold_hmin[slot][l]) ||
          entry[247:236] != 12'(gold_hmax[slot][l]) ||
          entry[255:248] != 8'd0) begin
        $display("ERROR frame %0d: entry %0d N %0d/%0d Sx %0d/%0d Sy %0d/%0d Sxx %0d/%0d Syy %0d/%0d Sxy %0d/%0d h %0d..%0d/%0d..%0d",
          frames_checked, l,
          entry[23:0], gold_n[slot][l], $signed(entry[63:24]), gold_sx[slot][l],
          $signed(entry[103:64]), gold_sy[slot][l], $signed(entry[143:104]), gold_sxx[slot][l],
          $signed(entry[183:144]), gold_syy[slot][l], $signed(entry[223:184]), gold_sxy[slot][l],
          $signed(entry[235:224]), $signed(entry[247:236]), gold_hmin[slot][l], gold_hmax[slot][l]);
        bad++;
      end
      if (bad > 12) break;
    end
    errors += bad;
  endtask

  always @(posedge clk_core) begin
    if (rst_n && extract_start) begin
      fork
        begin
          int slot;
          slot = frames_checked % 2;
          @(negedge clk_core);
          boxer_busy = 1'b1;
          frame_label_cycles[frames_checked] = int'(stat_label_cycles);
          extract(slot);
          $display("frame %0d: labels %0d merges %0d (two reads %0d) unlabeled %0d label_cycles %0d expected %0d",
            frames_checked, label_count, stat_merges, gold_two_reads[slot], stat_unlabeled, stat_label_cycles,
            2 * CELLS + 16 + 4 * gold_two_reads[slot]);
          if (int'(stat_label_cycles) > 2 * CELLS + 16 + 6 * gold_merges[slot]) begin
            $display("ERROR frame %0d: label_cycles over the specification's limit", frames_checked);
            errors++;
          end
          frames_checked++;
          repeat ($urandom_range(5)) @(negedge clk_core);
          boxer_busy = 1'b0;
        end
      join_none
    end
  end

  // frame sequence toward the labeler
  task automatic send_frame(input int occ_min, input int rho_base, input int rho_step);
    int slot;
    slot = frames_started % 2;
    wait (!frame_ready);
    // the golden of the frame before must stay until it has been extracted
    wait (frames_checked >= frames_started - 1);
    @(negedge clk_core);
    check_grid_clear();
    // deferred configuration waits for labeling and extraction to end
    if (cfg_occ_min != 8'(occ_min) || cfg_rho_base != 9'(rho_base) || cfg_rho_step != 4'(rho_step)) begin
      wait (!labeler_busy && !boxer_busy);
      @(negedge clk_core);
    end
    cfg_occ_min = 8'(occ_min);
    cfg_rho_base = 9'(rho_base);
    cfg_rho_step = 4'(rho_step);
    golden(slot, occ_min, rho_base, rho_step);
    gold_bin[slot] = $urandom_range(20'hfffff);
    gold_dropped[slot] = $urandom_range(16'hffff);
    gold_abandoned[slot] = $urandom_range(15);
    gold_occ_min[slot] = occ_min;
    load_grid();
    frame_bin_cycles = 20'(gold_bin[slot]);
    frame_dropped_points = 16'(gold_dropped[slot]);
    frame_abandoned = 4'(gold_abandoned[slot]);
    frame_ready = 1'b1;
    frames_started++;
    @(posedge clk_core iff scan_done);
    @(negedge clk_core);
    frame_ready = 1'b0;
    frame_bin_cycles = 20'($urandom);
  endtask

  task automatic load_trig(input int mode);
    for (int c = 0; c < AZ_COLS; c++) begin
      real angle;
      angle = 6.283185307179586 * (real'(c) + 0.5) / real'(AZ_COLS);
      if (mode == 0) begin
        cos_table[c] = int'($cos(angle) * 32767.0);
        sin_table[c] = int'($sin(angle) * 32767.0);
      end else if (mode == 1) begin
        cos_table[c] = -32768;
        sin_table[c] = (c % 2) ? -32768 : 32767;
      end else begin
        cos_table[c] = $urandom_range(65535) - 32768;
        sin_table[c] = $urandom_range(65535) - 32768;
      end
    end
    wait (!labeler_busy);
    for (int c = 0; c < 256; c++) begin
      @(negedge clk_core);
      trig_write = 1'b1;
      trig_index = 8'(c);
      trig_data = (c < AZ_COLS) ? {16'(sin_table[c]), 16'(cos_table[c])} : $urandom;
    end
    @(negedge clk_core);
    trig_write = 1'b0;
  endtask

  // contribution of every occupied cell against its coordinates
  int queue_ring [$];
  int queue_column [$];
  int queue_count [$];
  int contribution_errors;

  always @(posedge clk_core) begin
    if (rst_n && u_moments.fire[0]) begin
      queue_ring.push_back(int'(cell_ring));
      queue_column.push_back(int'(cell_column));
      queue_count.push_back(int'(cell_count));
    end
    if (rst_n && u_moments.fire[9]) begin
      int r;
      int c;
      int n;
      int rho;
      longint x;
      longint y;
      r = queue_ring.pop_front();
      c = queue_column.pop_front();
      n = queue_count.pop_front();
      rho = int'(cfg_rho_base) + r * int'(cfg_rho_step);
      if (rho > 511) rho = 511;
      x = (longint'(rho) * longint'(cos_table[c])) >>> 15;
      y = (longint'(rho) * longint'(sin_table[c])) >>> 15;
      if (longint'(u_moments.nx_late) != n * x || longint'(u_moments.ny_late) != n * y ||
          longint'(u_moments.nxx_q) != n * x * x || longint'(u_moments.nyy_q) != n * y * y ||
          longint'(u_moments.nxy_q) != n * x * y) begin
        if (contribution_errors < 10) begin
          $display("ERROR contribution of (%0d,%0d) n %0d: nx %0d/%0d ny %0d/%0d nxx %0d/%0d at cycle %0d hold %0d",
            r, c, n, u_moments.nx_late, n * x, u_moments.ny_late, n * y, u_moments.nxx_q, n * x * x, cycle, cell_hold);
        end
        contribution_errors++;
        errors++;
      end
    end
  end

  string test_name;

  initial begin
    errors = 0;
    contribution_errors = 0;
    cycle = 0;
    last_read_cycle = -10;
    last_clear_cycle = -10;
    frames_checked = 0;
    frames_started = 0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    cfg_occ_min = 8'd1;
    cfg_rho_base = 9'd4;
    cfg_rho_step = 4'd8;
    trig_write = 1'b0;
    trig_index = '0;
    trig_data = '0;
    frame_ready = 1'b0;
    frame_bin_cycles = '0;
    frame_dropped_points = '0;
    frame_abandoned = '0;
    boxer_busy = 1'b0;
    eq_rd_en = 1'b0;
    eq_rd_addr = '0;
    mom_rd_en = 1'b0;
    mom_rd_addr = '0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        grid[b][w] = 64'd0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    repeat (16) @(negedge clk_core);
    rst_n = 1'b1;
    @(negedge clk_core);
    if (labeler_busy !== 1'b0 || extract_start !== 1'b0 || scan_done !== 1'b0 || grid_rd_en !== 1'b0 || grid_clr_en !== 1'b0) begin
      $display("ERROR control outputs after reset");
      errors++;
    end
    load_trig(0);

    if (test_name == "all" || test_name == "merge") begin
      merge_frame();
      send_frame(1, 4, 8);
    end
    if (test_name == "all" || test_name == "seam") begin
      seam_frame();
      send_frame(1, 4, 8);
    end
    if (test_name == "all" || test_name == "labels") begin
      label_frame(0);
      send_frame(1, 100, 3);
      label_frame(300);
      send_frame(1, 7, 15);
    end
    if (test_name == "all" || test_name == "random") begin
      for (int k = 0; k < 6; k++) begin
        random_frame(15 + 12 * k);
        send_frame(k % 3, $urandom_range(511), $urandom_range(15));
      end
    end
    if (test_name == "all" || test_name == "dense") begin
      clear_frame();
      full_frame();
      send_frame(1, 4, 8);
      random_frame(60);
      send_frame(1, 4, 8);
    end
    if (test_name == "all" || test_name == "bound") begin
      wait (frames_checked == frames_started);
      load_trig(1);
      bound_frame();
      send_frame(1, 511, 0);
      wait (frames_checked == frames_started);
      load_trig(2);
      random_frame(45);
      send_frame(1, 300, 9);
    end
    if (test_name == "all" || test_name == "reset") begin
      // core reset in the middle of a scan, then a clean frame
      for (int at = 3000; at <= 3003; at++) begin
        wait (frames_checked == frames_started);
        random_frame(50);
        golden(frames_started % 2, 1, 4, 8);
        load_grid();
        cfg_occ_min = 8'd1;
        cfg_rho_base = 9'd4;
        cfg_rho_step = 4'd8;
        @(negedge clk_core);
        frame_ready = 1'b1;
        repeat (at) @(negedge clk_core);
        rst_n = 1'b0;
        repeat (2) @(negedge clk_core);
        frame_ready = 1'b0;
        repeat (14) @(negedge clk_core);
        for (int b = 0; b < 8; b++) begin
          for (int w = 0; w < 512; w++) begin
            grid[b][w] = 64'd0;
          end
        end
        rst_n = 1'b1;
        @(negedge clk_core);
        if (labeler_busy !== 1'b0 || extract_start !== 1'b0 || scan_done !== 1'b0 || grid_rd_en !== 1'b0 ||
            grid_clr_en !== 1'b0 || cell_start !== 1'b0 || update_valid !== 1'b0 || cell_hold !== 1'b0) begin
          $display("ERROR control outputs after a reset in mid-scan");
          errors++;
        end
        queue_ring.delete();
        queue_column.delete();
        queue_count.delete();
        random_frame(40);
        send_frame(1, 4, 8);
      end
    end
    wait (frames_checked == frames_started);
    repeat (20) @(negedge clk_core);
    if (errors == 0) begin
      $display("PASS %0d frames", frames_checked);
    end else begin
      $fatal(1, "FAIL %0d errors in %0d frames", errors, frames_checked);
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL time-out");
    $finish;
  end

endmodule
