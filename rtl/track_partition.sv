module track_partition
  import trg_pkg::*;
(
  input  logic                      clk_trg,
  input  logic                      rst_n,

  input  logic                      fw_valid,
  input  logic [9:0]                fw_addr,
  input  logic [63:0]               fw_data,

  input  logic                      rd_start,
  input  logic [4:0]                rd_slot,
  input  logic [4:0]                rd_depth,

  input  logic                      thr_valid,
  input  logic [3:0]                thr_row,
  input  logic [COLUMNS*SUM_BITS-1:0] thr_data,

  input  logic                      cfg_valid,
  input  logic [2:0]                cfg_addr,
  input  logic [RATE_BITS-1:0]      cfg_data,

  output logic                      res_valid,
  output logic [3:0]                res_row,
  output logic [COUNT_BITS-1:0]     res_count,
  output logic [LANE_BITS-1:0]      res_lane,
  output logic [3:0]                res_column,
  output logic [SUM_BITS-1:0]       res_sum,
  output logic [SUM_BITS-1:0]       res_excess,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out
);

  localparam int ROW_BITS = COLUMNS * PIXEL_BITS;
  localparam int THRESHOLD_BITS = COLUMNS * SUM_BITS;

  // boundary registers
  logic                      reset_n;
  logic                      write_valid;
  logic [9:0]                write_address;
  logic [63:0]               write_data;
  logic                      start;
  logic [4:0]                start_slot;
  logic [4:0]                start_depth;
  logic                      threshold_valid;
  logic [3:0]                threshold_row;
  logic [THRESHOLD_BITS-1:0] threshold_data;
  logic                      rate_valid;
  logic [2:0]                rate_register;
  logic [RATE_BITS-1:0]      rate_data;

  always_ff @(posedge clk_trg) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk_trg) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      start <= 1'b0;
      threshold_valid <= 1'b0;
      rate_valid <= 1'b0;
    end else begin
      write_valid <= fw_valid;
      start <= rd_start;
      threshold_valid <= thr_valid;
      rate_valid <= cfg_valid;
    end
  end

  // each group loads only with its strobe, since nothing reads it otherwise
  logic write_clk;
  logic start_clk;
  logic threshold_input_clk;
  logic rate_clk;

  clock_gate u_write_gate (
    .clk       (clk_trg),
    .enable    (fw_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= fw_addr;
    write_data <= fw_data;
  end

  clock_gate u_start_gate (
    .clk       (clk_trg),
    .enable    (rd_start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_slot <= rd_slot;
    start_depth <= rd_depth;
  end

  clock_gate u_threshold_input_gate (
    .clk       (clk_trg),
    .enable    (thr_valid),
    .scan_en   (scan_en),
    .gated_clk (threshold_input_clk)
  );

  always_ff @(posedge threshold_input_clk) begin
    threshold_row <= thr_row;
    threshold_data <= thr_data;
  end

  clock_gate u_rate_gate (
    .clk       (clk_trg),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_register <= cfg_addr;
    rate_data <= cfg_data;
  end

  // pending rate writes
  logic             vertical_rate_write;
  logic [LANES-1:0] horizontal_rate_write;

  assign vertical_rate_write = rate_valid && rate_register == 3'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rate_write
    assign horizontal_rate_write[lane] = rate_valid && rate_register == 3'(lane + 1);
  end

  // sequencer and access registers (S0)
  logic [7:0]  memory_address;
  logic [1:0]  memory_enable_low;
  logic [1:0]  memory_enable_high;
  logic        memory_write;
  logic        memory_read;
  logic [63:0] memory_data;
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_select;
  logic        read_contributes;

  read_sequencer u_sequencer (
    .clk                (clk_trg),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .start              (start),
    .start_slot         (start_slot),
    .start_depth        (start_depth),
    .rate_write         (vertical_rate_write),
    .rate_data          (rate_data),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .memory_address     (memory_address),
    .memory_enable_low  (memory_enable_low),
    .memory_enable_high (memory_enable_high),
    .memory_write       (memory_write),
    .memory_read        (memory_read),
    .memory_data        (memory_data),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_select        (read_select),
    .read_contributes   (read_contributes)
  );

  // history banks, 0 left and 1 right (S1)
  logic [1:0][63:0] read_data_low;
  logic [1:0][63:0] read_data_high;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    history_bank u_bank (
      .clk            (clk_trg),
      .test_mode      (test_mode),
      .enable_low     (memory_enable_low[bank]),
      .enable_high    (memory_enable_high[bank]),
      .write          (memory_write),
      .read           (memory_read),
      .address        (memory_address),
      .write_data     (memory_data),
      .read_data_low  (read_data_low[bank]),
      .read_data_high (read_data_high[bank])
    );
  end

  // read data, bank mux and row (S2, S3)
  logic                data_valid;
  logic                data_first;
  logic                row_valid;
  logic                row_first;
  logic                row_last;
  logic [ROW_BITS-1:0] row;

  read_path u_read_path (
    .clk              (clk_trg),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_select      (read_select),
    .read_contributes (read_contributes),
    .read_data_low    (read_data_low),
    .read_data_high   (read_data_high),
    .data_valid       (data_valid),
    .data_first       (data_first),
    .row_valid        (row_valid),
    .row_first        (row_first),
    .row_last         (row_last),
    .row              (row)
  );

  // thresholds in use by the lanes
  logic                             threshold_clk;
  logic [3:0]                       lane_row;
  logic [COLUMNS-1:0][SUM_BITS-1:0] lane_threshold;

  clock_gate u_threshold_gate (
    .clk       (clk_trg),
    .enable    (threshold_valid),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    lane_row <= threshold_row;
    lane_threshold <= threshold_data;
  end

  // lane stage strobes
  logic accumulate_load;
  logic accumulate_first;
  logic accumulate_last;
  logic flag_load;
  logic group_load;
  logic lane_load;
  logic result_load;

  always_ff @(posedge clk_trg) begin
    if (!reset_n) begin
      accumulate_load <= 1'b0;
      flag_load <= 1'b0;
      group_load <= 1'b0;
      lane_load <= 1'b0;
      result_load <= 1'b0;
    end else begin
      accumulate_load <= row_valid;
      flag_load <= accumulate_load && accumulate_last;
      group_load <= flag_load;
      lane_load <= group_load;
      result_load <= lane_load;
    end
  end

  always_ff @(posedge clk_trg) begin
    accumulate_first <= row_first;
    accumulate_last <= row_last;
  end

  // lanes (S4 to S8)
  logic [LANES-1:0][SUM_BITS-1:0] lane_excess;
  logic [LANES-1:0][SUM_BITS-1:0] lane_sum;
  logic [LANES-1:0][3:0]          lane_column;
  logic [LANES-1:0][4:0]          lane_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    track_lane u_lane (
      .clk              (clk_trg),
      .scan_en          (scan_en),
      .rate_write       (horizontal_rate_write[lane]),
      .rate_data        (rate_data),
      .rate_load        (start),
      .offset_step      (data_valid),
      .offset_restart   (data_first),
      .shift_load       (row_valid),
      .row              (row),
      .accumulate_load  (accumulate_load),
      .accumulate_first (accumulate_first),
      .threshold        (lane_threshold),
      .flag_load        (flag_load),
      .group_load       (group_load),
      .lane_load        (lane_load),
      .best_excess      (lane_excess[lane]),
      .best_sum         (lane_sum[lane]),
      .best_column      (lane_column[lane]),
      .flag_count       (lane_count[lane])
    );
  end

  // row result (S9)
  row_reduce u_row_reduce (
    .clk            (clk_trg),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .result_load    (result_load),
    .row            (lane_row),
    .lane_excess    (lane_excess),
    .lane_sum       (lane_sum),
    .lane_column    (lane_column),
    .lane_count     (lane_count),
    .result_valid   (res_valid),
    .result_row     (res_row),
    .result_count   (res_count),
    .result_lane    (res_lane),
    .result_column  (res_column),
    .result_sum     (res_sum),
    .result_excess  (res_excess)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // S6 and S7 read the lanes' thresholds and S9 their row, so none reloads then
  thresholds_held: assert property (@(posedge clk_trg) disable iff (!reset_n) !((flag_load || group_load || result_load) && threshold_valid));

endmodule
