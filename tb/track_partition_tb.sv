module track_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trg_pkg::*;
  import trg_model_pkg::*;

  // clock, sampled just before each rising edge and driven just after it
  realtime period = 7.142;
  realtime sample_lead = 0.2;
  bit clock_on = 0;
  longint edge_count = 0;
  logic clk_trg = 1'b0;
  event sample;
  event drive;

  initial begin
    wait (clock_on);
    forever begin
      #(period / 2.0 - sample_lead);
      -> sample;
      #(sample_lead);
      clk_trg = 1'b1;
      edge_count++;
      #(sample_lead);
      -> drive;
      #(period / 2.0 - sample_lead);
      clk_trg = 1'b0;
    end
  end

  // design
  logic rst_n = 1'b1;
  logic fw_valid = 1'b0;
  logic [9:0] fw_addr = '0;
  logic [63:0] fw_data = '0;
  logic rd_start = 1'b0;
  logic [4:0] rd_slot = '0;
  logic [4:0] rd_depth = '0;
  logic thr_valid = 1'b0;
  logic [3:0] thr_row = '0;
  logic [COLUMNS*SUM_BITS-1:0] thr_data = '0;
  logic cfg_valid = 1'b0;
  logic [2:0] cfg_addr = '0;
  logic [RATE_BITS-1:0] cfg_data = '0;
  logic res_valid;
  logic [3:0] res_row;
  logic [COUNT_BITS-1:0] res_count;
  logic [LANE_BITS-1:0] res_lane;
  logic [3:0] res_column;
  logic [SUM_BITS-1:0] res_sum;
  logic [SUM_BITS-1:0] res_excess;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;

  track_partition dut (
    .clk_trg    (clk_trg),
    .rst_n      (rst_n),
    .fw_valid   (fw_valid),
    .fw_addr    (fw_addr),
    .fw_data    (fw_data),
    .rd_start   (rd_start),
    .rd_slot    (rd_slot),
    .rd_depth   (rd_depth),
    .thr_valid  (thr_valid),
    .thr_row    (thr_row),
    .thr_data   (thr_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .res_valid  (res_valid),
    .res_row    (res_row),
    .res_count  (res_count),
    .res_lane   (res_lane),
    .res_column (res_column),
    .res_sum    (res_sum),
    .res_excess (res_excess),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int mismatches = 0;

  function automatic void bench_fail(string text);
    mismatches++;
    $error("%0.3f ns: %s", $realtime, text);
  endfunction

  // row results
  typedef struct packed {
    logic [3:0]            row;
    logic [COUNT_BITS-1:0] count;
    logic [LANE_BITS-1:0]  lane;
    logic [3:0]            column;
    logic [SUM_BITS-1:0]   sum;
    logic [SUM_BITS-1:0]   excess;
  } result_t;

  result_t results [$];

  always @(sample)
    if (res_valid === 1'b1)
      results.push_back({res_row, res_count, res_lane, res_column, res_sum, res_excess});

  function automatic string result_text(result_t result);
    return $sformatf("row %0d count %0d lane %0d column %0d sum %0d excess %0d", result.row, result.count,
                     result.lane, result.column, result.sum, result.excess);
  endfunction

  // history as written, and the rates in the pending copies
  frame_store history;
  logic [RATE_BITS-1:0] vertical_rate;
  logic [RATE_BITS-1:0] lane_rate [LANES];

  // Row y of a read of the given slot, with one threshold for every column. Ties go to the
  // lower lane and then to the lower column. The loop bounds come from the store, so that the
  // simulator does not unroll the sums.
  function automatic result_t expected_row(int y, int slot, int depth, int threshold);
    result_t result;
    int best;
    result = '0;
    result.row = 4'(y);
    best = 0;
    for (int lane = 0; lane < history.hypotheses / PARTITIONS; lane++)
      for (int x = 0; x < history.columns; x++) begin
        int sum;
        sum = 0;
        for (int k = 0; k < depth; k++) begin
          int source_row;
          int source_column;
          source_row = y - rate_offset(vertical_rate, k);
          source_column = x - rate_offset(lane_rate[lane], k);
          if (source_row >= 0 && source_row < history.rows && source_column >= 0 && source_column < history.columns)
            sum += int'(history.slots[(slot - k + history.ages) % history.ages][source_row * history.columns + source_column]);
        end
        if (sum > threshold) begin
          result.count++;
          if (sum - threshold > best) begin
            best = sum - threshold;
            result.lane = LANE_BITS'(lane);
            result.column = 4'(x);
            result.sum = SUM_BITS'(sum);
            result.excess = SUM_BITS'(best);
          end
        end
      end
    return result;
  endfunction

  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(drive);
  endtask

  // port writes
  task automatic write_frame(int slot, frame_t frame);
    for (int w = 0; w < WORDS; w++) begin
      fw_valid = 1'b1;
      fw_addr = {5'(slot), 5'(w)};
      fw_data = frame_word(frame, w);
      @(drive);
    end
    fw_valid = 1'b0;
    history.slots[slot] = frame;
  endtask

  task automatic write_rates(logic [RATE_BITS-1:0] vertical, int horizontal [LANES]);
    for (int address = 0; address <= LANES; address++) begin
      cfg_valid = 1'b1;
      cfg_addr = 3'(address);
      cfg_data = (address == 0) ? vertical : RATE_BITS'(horizontal[address - 1]);
      @(drive);
    end
    cfg_valid = 1'b0;
    vertical_rate = vertical;
    foreach (lane_rate[lane])
      lane_rate[lane] = RATE_BITS'(horizontal[lane]);
  endtask

  // One read with the thresholds at the edges where the top broadcasts them, relative to the
  // rd_ boundary register. A reset of reset_edges edges on the last age of row reset_row drops
  // that row and every later one, while the row end is still in the lane pipeline.
  task automatic read_history(int slot, int depth, int threshold, int reset_row, int reset_edges);
    longint start;
    result_t expected [$];
    results.delete();
    start = edge_count + 1;
    rd_start = 1'b1;
    rd_slot = 5'(slot);
    rd_depth = 5'(depth);
    @(drive);
    rd_start = 1'b0;

    for (int y = 0; y < ROWS; y++) begin
      if (y == reset_row) begin
        wait_edge(start + 17 + 18 * y);
        rst_n = 1'b0;
        repeat (reset_edges)
          @(drive);
        rst_n = 1'b1;
        break;
      end
      expected.push_back(expected_row(y, slot, depth, threshold));
      wait_edge(start + 22 + 18 * y);
      thr_valid = 1'b1;
      thr_row = 4'(y);
      thr_data = {COLUMNS{SUM_BITS'(threshold)}};
      @(drive);
      thr_valid = 1'b0;
    end
    wait_edge(start + 320);

    if (results.size() != expected.size())
      bench_fail($sformatf("read of slot %0d: %0d row results, expected %0d", slot, results.size(), expected.size()));
    foreach (results[i])
      if (i < expected.size() && results[i] != expected[i])
        bench_fail($sformatf("read of slot %0d: %s, expected %s", slot, result_text(results[i]),
                             result_text(expected[i])));
  endtask

  // The reset is registered at the boundary like the write strobe, so a write offered at the
  // first edge with rst_n high still meets the reset. The write at the next edge is taken.
  task automatic reset_with_writes(int reset_edges, int dropped_slot, int taken_slot);
    frame_t dropped;
    frame_t taken;
    dropped = history.slots[dropped_slot];
    taken = history.slots[taken_slot];
    for (int x = 0; x < 8; x++) begin
      dropped[3 * COLUMNS + x] = 8'd200;
      taken[9 * COLUMNS + 8 + x] = 8'(60 + x);
    end

    fw_valid = 1'b1;
    fw_addr = {5'(dropped_slot), 5'(2 * 3)};
    fw_data = frame_word(dropped, 2 * 3);
    rst_n = 1'b0;
    repeat (reset_edges)
      @(drive);
    rst_n = 1'b1;
    @(drive);
    fw_addr = {5'(taken_slot), 5'(2 * 9 + 1)};
    fw_data = frame_word(taken, 2 * 9 + 1);
    @(drive);
    fw_valid = 1'b0;
    history.slots[taken_slot] = taken;
    repeat (4)
      @(drive);
  endtask

  task automatic test_resets();
    int still [LANES];
    int apart [LANES];
    int slot;
    foreach (still[lane]) begin
      still[lane] = 0;
      apart[lane] = (lane % 2 == 1) ? 8 * (lane / 2 + 1) : -8 * (lane / 2);
    end

    // first reset, with the design's assertions held off until it has acted
    $assertoff(0, dut);
    repeat (4)
      @(drive);
    rst_n = 1'b0;
    repeat (8)
      @(drive);
    rst_n = 1'b1;
    $asserton(0, dut);
    repeat (4)
      @(drive);

    // two dark slots, then writes on both sides of a reset
    write_rates('0, still);
    write_frame(0, '0);
    write_frame(1, '0);
    repeat (4)
      @(drive);
    reset_with_writes(6, 0, 1);
    read_history(0, 1, 50, -1, 0);
    read_history(1, 1, 50, -1, 0);

    // short resets with a row end in the lanes, each followed by a full read
    read_history(1, 1, 50, 2, 1);
    read_history(1, 1, 50, -1, 0);
    read_history(1, 1, 50, 9, 2);
    read_history(1, 1, 50, -1, 0);
    read_history(1, 1, 50, 15, 5);
    read_history(1, 1, 50, -1, 0);

    // Lane 0 stands still and the others move a column a frame, lane 2 to the left. A spot
    // that only lane 2 follows over nine frames gives it an excess of 2285 in column 4, which
    // needs bit 11 of the excess.
    write_rates('0, apart);
    slot = 12;
    for (int k = 0; k < 9; k++) begin
      frame_t frame;
      frame = '0;
      frame[6 * COLUMNS + 4 + k] = 8'd255;
      write_frame((slot - k + AGES) % AGES, frame);
    end
    read_history(slot, 9, 10, -1, 0);
  endtask

  // run selection
  string test_name = "resets";
  realtime watchdog = 2.0e5;

  initial begin
    realtime value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", value))
      period = value;
    history = new();
    clock_on = 1;
    $display("test %s, clk_trg %0.3f ns", test_name, period);

    case (test_name)
      "resets": test_resets();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("mismatches: %0d", mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(watchdog);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
