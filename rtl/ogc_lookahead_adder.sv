module ogc_lookahead_adder #(
  parameter int WIDTH = 40,
  parameter int GROUP = 4
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int LOWER_GROUPS = GROUPS - 1;
  localparam int LEVELS = $clog2(LOWER_GROUPS);

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [GROUPS-1:0] group_carry;
  logic [WIDTH-1:0] carry;
  logic bit_run;

  // group and span signals kept through synthesis
  (* keep *) logic [LOWER_GROUPS-1:0] group_generate;
  (* keep *) logic [LOWER_GROUPS-1:0] group_propagate;
  (* keep *) logic [LEVELS:0][LOWER_GROUPS-1:0] span_generate;
  (* keep *) logic [LEVELS-1:0][LOWER_GROUPS-1:0] span_propagate;

  assign bit_generate = a & b;
  assign bit_propagate = a ^ b;

  // first level: generate and propagate of each group below the top one
  always_comb begin
    for (int j = 0; j < LOWER_GROUPS; j++) begin
      group_generate[j] = 1'b0;
      group_propagate[j] = 1'b1;
      for (int i = j * GROUP; i < (j + 1) * GROUP; i++) begin
        group_generate[j] = bit_generate[i] | (bit_propagate[i] & group_generate[j]);
        group_propagate[j] = group_propagate[j] & bit_propagate[i];
      end
    end
  end

  // second level: a prefix tree over the groups, whose spans double at each step
  assign span_generate[0] = group_generate;
  assign span_propagate[0] = group_propagate;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    assign span_generate[level][DISTANCE-1:0] = span_generate[level - 1][DISTANCE-1:0];
    assign span_generate[level][LOWER_GROUPS-1:DISTANCE] = span_generate[level - 1][LOWER_GROUPS-1:DISTANCE]
      | (span_propagate[level - 1][LOWER_GROUPS-1:DISTANCE] & span_generate[level - 1][LOWER_GROUPS-1-DISTANCE:0]);

    if (level < LEVELS) begin : g_propagate
      assign span_propagate[level][DISTANCE-1:0] = span_propagate[level - 1][DISTANCE-1:0];
      assign span_propagate[level][LOWER_GROUPS-1:DISTANCE] = span_propagate[level - 1][LOWER_GROUPS-1:DISTANCE]
        & span_propagate[level - 1][LOWER_GROUPS-1-DISTANCE:0];
    end
  end

  assign group_carry = {span_generate[LEVELS], 1'b0};

  // carries inside each group, from the group's carry in
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      carry[i] = 1'b0;
      bit_run = 1'b1;
      for (int k = i - 1; k >= (i / GROUP) * GROUP; k--) begin
        carry[i] = carry[i] | (bit_run & bit_generate[k]);
        bit_run = bit_run & bit_propagate[k];
      end
      carry[i] = carry[i] | (bit_run & group_carry[i / GROUP]);
    end
  end

  assign sum = bit_propagate ^ carry;

endmodule
