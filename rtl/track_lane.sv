module track_lane
  import trg_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  input  logic                                rate_write,
  input  logic [RATE_BITS-1:0]                rate_data,
  input  logic                                rate_load,

  input  logic                                offset_step,
  input  logic                                offset_restart,

  input  logic                                shift_load,
  input  logic [COLUMNS*PIXEL_BITS-1:0]       row,

  input  logic                                accumulate_load,
  input  logic                                accumulate_first,

  input  logic [COLUMNS-1:0][SUM_BITS-1:0]   threshold,

  input  logic                                flag_load,
  input  logic                                group_load,
  input  logic                                lane_load,

  output logic [SUM_BITS-1:0]                 best_excess,
  output logic [SUM_BITS-1:0]                 best_sum,
  output logic [3:0]                          best_column,
  output logic [4:0]                          flag_count
);

  localparam int ROW_BITS = COLUMNS * PIXEL_BITS;
  localparam int WINDOW_BITS = 2 * ROW_BITS;
  localparam int OFFSET_BITS = 11;  // -540 to 531
  localparam int FRACTION_BITS = 3;
  localparam logic [OFFSET_BITS-1:0] ROUNDING = OFFSET_BITS'(4);

  // pending rate and rate in use
  logic                 pending_clk;
  logic                 rate_clk;
  logic [RATE_BITS-1:0] pending_rate;
  logic [RATE_BITS-1:0] rate;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (rate_write),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_rate <= rate_data;
  end

  clock_gate u_rate_gate (
    .clk       (clk),
    .enable    (rate_load),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= pending_rate;
  end

  // vx * k + 4 for the age in the row register, whose upper bits are dx(k)
  logic                   offset_clk;
  logic [OFFSET_BITS-1:0] offset;

  clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_step),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (offset_restart) begin
      offset <= ROUNDING;
    end else begin
      offset <= offset + {{(OFFSET_BITS - RATE_BITS){rate[RATE_BITS-1]}}, rate};
    end
  end

  // shift by dx (S4)
  logic [7:0]             column_offset;
  logic [4:0]             shift_amount;
  logic                   shift_inside;
  logic [WINDOW_BITS-1:0] window;
  logic                   shift_clk;
  logic [ROW_BITS-1:0]    shifted;

  assign column_offset = offset[OFFSET_BITS-1:FRACTION_BITS];
  assign shift_amount = column_offset[4:0];
  assign shift_inside = column_offset[7:4] == {4{column_offset[4]}};

  // The row is padded with 16 zero pixels and rotated left by dx mod 32.
  // For dx within -16 to 15 every source outside the row lands in the
  // padding, so one rotator serves both directions.
  always_comb begin
    window = {{ROW_BITS{1'b0}}, row};
    for (int level = 0; level < 5; level++) begin
      if (shift_amount[level]) begin
        window = WINDOW_BITS'({window, window} >> (WINDOW_BITS - (PIXEL_BITS << level)));
      end
    end
  end

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_load),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (shift_inside) begin
      shifted <= window[ROW_BITS-1:0];
    end else begin
      shifted <= '0;
    end
  end

  // accumulators (S5)
  logic                              accumulate_clk;
  logic [COLUMNS-1:0][SUM_BITS-1:0]  sum;

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_load),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (accumulate_first) begin
        sum[column] <= SUM_BITS'(shifted[column*PIXEL_BITS +: PIXEL_BITS]);
      end else begin
        sum[column] <= sum[column] + SUM_BITS'(shifted[column*PIXEL_BITS +: PIXEL_BITS]);
      end
    end
  end

  // flag and excess (S6), zero where the sum is not over its threshold
  logic [COLUMNS-1:0][SUM_BITS-1:0] flag_excess;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_compare
    logic [SUM_BITS:0] difference;
    logic              flagged;

    assign difference = {1'b0, sum[column]} - {1'b0, threshold[column]};
    assign flagged = !difference[SUM_BITS] && difference[SUM_BITS-1:0] != '0;
    assign flag_excess[column] = flagged ? difference[SUM_BITS-1:0] : '0;
  end

  logic                             flag_clk;
  logic [COLUMNS-1:0][SUM_BITS-1:0] excess;

  clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (flag_load),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    excess <= flag_excess;
  end

  // column maximum (S7, S8)
  column_maximum u_column_maximum (
    .clk         (clk),
    .scan_en     (scan_en),
    .group_load  (group_load),
    .lane_load   (lane_load),
    .excess      (excess),
    .threshold   (threshold),
    .best_excess (best_excess),
    .best_sum    (best_sum),
    .best_column (best_column),
    .flag_count  (flag_count)
  );

endmodule
