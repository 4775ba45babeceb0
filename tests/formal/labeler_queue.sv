module ogc_labeler_queue_check
  import ogc_pkg::*;
(
  input logic clk_core,
  input logic rst_n,
  input logic scan_mode,
  input logic [7:0] cfg_occ_min,
  input logic frame_ready,
  input logic [19:0] frame_bin_cycles,
  input logic [15:0] frame_dropped_points,
  input logic [3:0] frame_abandoned,
  input logic [63:0] grid_rd_data,
  input logic boxer_busy,
  input logic eq_rd_en,
  input logic [8:0] eq_rd_addr
);

  localparam int CELLS = RINGS * AZ_COLS;
  localparam logic [1:0] STATE_RUN = 2'd1;

  logic [2:0] fifo_count;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] reserved;
  logic fetch_token;
  logic [4:1] fetch_delay;
  logic [1:0] state;
  logic drain;
  logic [12:0] fetch_index;
  logic [3:0] stage_valid;
  logic [RING_BITS-1:0] pop_ring;
  logic [COL_BITS-1:0] pop_column;
  logic [RING_BITS-1:0] decide_ring;
  logic [COL_BITS-1:0] decide_column;

  ogc_labeler u_labeler (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .cfg_occ_min(cfg_occ_min),
    .frame_ready(frame_ready),
    .frame_bin_cycles(frame_bin_cycles),
    .frame_dropped_points(frame_dropped_points),
    .frame_abandoned(frame_abandoned),
    .grid_rd_data(grid_rd_data),
    .boxer_busy(boxer_busy),
    .eq_rd_en(eq_rd_en),
    .eq_rd_addr(eq_rd_addr),
    .fifo_count(fifo_count),
    .fifo_write(fifo_write),
    .fifo_read(fifo_read),
    .reserved(reserved),
    .fetch_token(fetch_token),
    .fetch_delay(fetch_delay),
    .state(state),
    .drain(drain),
    .fetch_index(fetch_index),
    .stage_valid(stage_valid),
    .pop_ring(pop_ring),
    .pop_column(pop_column),
    .decide_ring(decide_ring),
    .decide_column(decide_column)
  );

  // cells fetched, consumed and decided in this pass, and fetches whose data is still on its way
  int in_flight;
  int staged;
  int consumed;
  int decided;

  always_comb begin
    in_flight = int'(fetch_token) + int'(fetch_delay[1]) + int'(fetch_delay[2]) + int'(fetch_delay[3])
              + int'(fetch_delay[4]);
    staged = int'(stage_valid[0]) + int'(stage_valid[1]) + int'(stage_valid[2]) + int'(stage_valid[3]);
    consumed = int'(pop_ring) * AZ_COLS + int'(pop_column);
    decided = int'(decide_ring) * AZ_COLS + int'(decide_column);
  end

  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  // start in reset, then leave every input free, the reset included
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (!fifo_count[2]);
      assert (fifo_write != 2'd3 && fifo_read != 2'd3);

      // every fetch holds its credit until its cell is consumed
      assert (int'(reserved) == int'(fifo_count) + in_flight);
      assert (reserved <= 3'd3);

      // a pass consumes every cell it fetched before the labeler leaves the run state
      assert (state == STATE_RUN || (reserved == 3'd0 && !drain));
      assert (state != STATE_RUN || (int'(fetch_index) <= CELLS && int'(fetch_index) == int'(reserved) + consumed
                                     && consumed == decided + staged));
      assert (int'(pop_column) < AZ_COLS && int'(decide_column) < AZ_COLS);
      assert (drain || state != STATE_RUN || int'(decide_ring) < RINGS);
      assert (!drain || (state == STATE_RUN && reserved == 3'd0 && int'(fetch_index) == CELLS && stage_valid == 4'd0));
    end
  end

endmodule
