module background_unit
  import trg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,

  input  logic                        read_start,
  input  logic                        word_valid,
  input  logic [4:0]                  word_index,
  input  logic [63:0]                 word_data,

  input  logic [7:0]                  gain,
  input  logic [11:0]                 offset,
  input  logic [3:0]                  alpha,

  output logic                        thr_valid,
  output logic [3:0]                  thr_row,
  output logic [COLUMNS*SUM_BITS-1:0] thr_data
);

  // the right macro runs four edges behind the left one
  localparam logic [4:0] RIGHT_DELAY = 5'd4;
  localparam logic [4:0] LAST_SLOT = 5'(AGES - 1);
  localparam logic [4:0] FLAG_SLOT = 5'd1;
  localparam logic [4:0] THRESHOLD_SLOT = 5'd3;

  logic                             run;
  logic [3:0]                       row;
  logic [4:0]                       slot;
  logic [ROWS-1:0]                  row_valid;
  logic                             row_fresh;
  logic                             right_active;
  logic [4:0]                       right_phase;
  logic [63:0]                      left_word;
  logic [63:0]                      right_word;
  logic                             threshold_run;
  logic [3:0]                       threshold_index;
  logic                             product_valid;
  logic                             product_last;
  logic                             row_settle;
  logic                             row_align;
  logic [SUM_BITS-1:0]              threshold;
  logic [3:0]                       product_index;
  logic                             fresh_clk;
  logic                             row_clk;

  // row windows, where the macros take access s of the row two edges after the slot counter shows s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      row <= 4'd0;
      slot <= 5'd0;
    end else if (read_start) begin
      run <= 1'b1;
      row <= 4'd0;
      slot <= 5'd0;
    end else if (run) begin
      if (slot == LAST_SLOT) begin
        slot <= 5'd0;
        row <= row + 4'd1;
        if (row == 4'(ROWS - 1))
          run <= 1'b0;
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  // row flags, read and set at the first edge of the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_valid <= '0;
    else if (run && slot == FLAG_SLOT)
      row_valid[row] <= 1'b1;
  end

  clock_gate u_fresh_gate (
    .clk       (clk),
    .enable    (run && slot == FLAG_SLOT),
    .scan_en   (scan_en),
    .gated_clk (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    row_fresh <= ~row_valid[row];
  end

  // the two macros
  assign right_active = run & (slot >= RIGHT_DELAY);
  assign right_phase = slot - RIGHT_DELAY;

  background_half u_left (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .active    (run),
    .phase     (slot),
    .row       (row),
    .row_fresh (row_fresh),
    .alpha     (alpha),
    .raw_write (word_valid & ~word_index[0]),
    .raw_row   (word_index[4:1]),
    .raw_data  (word_data),
    .read_word (left_word)
  );

  background_half u_right (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .active    (right_active),
    .phase     (right_phase),
    .row       (row),
    .row_fresh (row_fresh),
    .alpha     (alpha),
    .raw_write (word_valid & word_index[0]),
    .raw_row   (word_index[4:1]),
    .raw_data  (word_data),
    .read_word (right_word)
  );

  // thresholds, one pixel an edge over 16 edges of the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_run <= 1'b0;
      threshold_index <= 4'd0;
    end else if (run && slot == THRESHOLD_SLOT) begin
      threshold_run <= 1'b1;
      threshold_index <= 4'd0;
    end else if (threshold_run) begin
      threshold_index <= threshold_index + 4'd1;
      if (threshold_index == 4'(COLUMNS - 1))
        threshold_run <= 1'b0;
    end
  end

  threshold_unit u_threshold (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (threshold_run),
    .index      (threshold_index[2:0]),
    .left_word  (left_word),
    .right_word (right_word),
    .row_fresh  (row_fresh),
    .gain       (gain),
    .offset     (offset),
    .threshold  (threshold)
  );

  // threshold source registers, one a pixel, each loaded once a row so that
  // the long broadcast nets to both pipes change only once a row; the entry
  // register keeps the threshold unit's output at one load, as the chain's
  // first stage did
  logic                entry_clk;
  logic                entry_valid;
  logic [3:0]          entry_index;
  logic [SUM_BITS-1:0] entry_threshold;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_threshold <= threshold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_index <= 4'd0;
    end else begin
      entry_valid <= product_valid;
      entry_index <= product_index;
    end
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    localparam int X = 8 * ((j >> 2) & 1) + 4 * (j >> 3) + (j & 3);
    logic                column_clk;
    logic [SUM_BITS-1:0] column_threshold;

    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (entry_valid && entry_index == 4'(j)),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_threshold <= entry_threshold;
    end

    assign thr_data[SUM_BITS * X +: SUM_BITS] = column_threshold;
  end

  // the row strobe waits one edge after the last load, to keep the broadcast on its schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= 4'd0;
      product_last <= 1'b0;
      row_settle <= 1'b0;
      row_align <= 1'b0;
      thr_valid <= 1'b0;
    end else begin
      product_valid <= threshold_run;
      product_index <= threshold_index;
      product_last <= threshold_run && threshold_index == 4'(COLUMNS - 1);
      row_settle <= product_last;
      row_align <= row_settle;
      thr_valid <= row_align;
    end
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_align),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n)
      thr_row <= 4'(ROWS - 1);
    else
      thr_row <= thr_row + 4'd1;
  end

  // the pipes sample the source on the strobe, so no pixel may load then
  source_stable_at_strobe: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(thr_valid && entry_valid)
  );

  window_clear_of_raw_writes: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(run && word_valid)
  );

endmodule
