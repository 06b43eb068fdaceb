module moonsnail_trg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trg_pkg::*;
  import trg_model_pkg::*;
  import stimulus_pkg::*;

  // clocks
  realtime trg_period = 7.142;
  realtime ring_period = 50.0;
  realtime ro_period = 10.0;
  realtime sample_lead = 0.2;
  realtime trg_phase = 0.0;
  realtime ring_phase = 0.0;
  realtime ro_phase = 0.0;
  realtime trg_last_rise = 0.0;
  realtime ring_last_rise = 0.0;
  realtime ro_last_rise = 0.0;
  bit clocks_on = 0;

  logic clk_trg = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_ro = 1'b0;

  // Outputs are sampled just before each rising edge and inputs change just after it,
  // so neither side depends on the order in which the simulator runs the edge.
  event trg_sample;
  event trg_drive;
  event ring_sample;
  event ring_drive;
  event ro_sample;
  event ro_drive;

  initial begin
    wait (clocks_on);
    #(trg_phase);
    forever begin
      #(trg_period / 2.0 - sample_lead);
      -> trg_sample;
      #(sample_lead);
      clk_trg = 1'b1;
      trg_last_rise = $realtime;
      #(sample_lead);
      -> trg_drive;
      #(trg_period / 2.0 - sample_lead);
      clk_trg = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0 - sample_lead);
      -> ring_sample;
      #(sample_lead);
      clk_ring = 1'b1;
      ring_last_rise = $realtime;
      #(sample_lead);
      -> ring_drive;
      #(ring_period / 2.0 - sample_lead);
      clk_ring = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(ro_phase);
    forever begin
      #(ro_period / 2.0 - sample_lead);
      -> ro_sample;
      #(sample_lead);
      clk_ro = 1'b1;
      ro_last_rise = $realtime;
      #(sample_lead);
      -> ro_drive;
      #(ro_period / 2.0 - sample_lead);
      clk_ro = 1'b0;
    end
  end

  // design
  logic rst_trg_n = 1'b1;
  logic rst_ro_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [63:0] pix_data = '0;
  logic pix_first = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [47:0] trg_data;
  logic trg_valid;
  logic trg_ready = 1'b0;
  logic [127:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  logic [127:0] pt_out_data;
  logic pt_out_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  moonsnail_trg dut (
    .clk_trg        (clk_trg),
    .clk_ro         (clk_ro),
    .clk_ring       (clk_ring),
    .rst_trg_n      (rst_trg_n),
    .rst_ro_n       (rst_ro_n),
    .rst_ring_n     (rst_ring_n),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .trg_data       (trg_data),
    .trg_valid      (trg_valid),
    .trg_ready      (trg_ready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // reference model
  crossing_log crossing;
  trigger_model trigger;
  ring_model ring;
  passthrough_model passthrough;
  bit models_on = 0;
  int bench_mismatches = 0;

  random_source stimulus_random;
  random_source sender_random;
  random_source sink_random;
  random_source ring_random;
  random_source readout_random;
  random_source scene_random;
  scene frames;

  function automatic void bench_fail(string text);
    bench_mismatches++;
    $error("%0.3f ns: %s", $realtime, text);
  endfunction

  // checkers
  bit pix_accepted = 0;

  always @(trg_sample) begin
    pix_accepted = pix_valid === 1'b1 && pix_ready === 1'b1;
    if (models_on)
      trigger.step(rst_trg_n, pix_valid, pix_first, pix_data, pix_ready, trg_ready, trg_valid, trg_data,
                   $realtime + sample_lead);
  end

  always @(ring_sample) begin
    if (models_on)
      ring.step(rst_ring_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, $realtime + sample_lead);
  end

  always @(ro_sample) begin
    if (models_on)
      passthrough.step(rst_ro_n, pt_in_valid, pt_in_data, pt_out_valid, pt_out_data);
  end

  always @(negedge rst_trg_n)
    if (models_on)
      trigger.reset_asserted($realtime);

  always @(posedge rst_trg_n)
    if (models_on)
      trigger.reset_released($realtime);

  always @(negedge rst_ring_n)
    if (models_on)
      ring.reset_asserted($realtime);

  always @(posedge rst_ring_n)
    if (models_on)
      ring.reset_released($realtime);

  always @(negedge rst_ro_n)
    if (models_on)
      passthrough.reset_asserted();

  // pixel stream
  int abort_count = 0;
  int stall_percent = 0;
  int stall_longest = 4;
  int gap_percent = 0;
  int gap_longest = 40;
  int stall_before_30 = 0;
  int stall_before_31 = 0;
  int frames_sent = 0;
  bit stream_stop = 0;
  int track_target = 0;
  int track_amplitude = 50;
  config_t track_settings;

  // Offer one word from a drive point until it is taken, or until a reset aborts the frame.
  task automatic offer_word(logic [63:0] data, logic first, output bit taken);
    int abort_seen;
    abort_seen = abort_count;
    pix_data = data;
    pix_first = first;
    pix_valid = 1'b1;
    taken = 0;
    forever begin
      @(trg_drive);
      if (pix_accepted) begin
        taken = 1;
        break;
      end
      if (abort_count != abort_seen)
        break;
    end
    pix_valid = 1'b0;
  endtask

  task automatic pixel_idle(int edges);
    pix_valid = 1'b0;
    repeat (edges)
      @(trg_drive);
  endtask

  task automatic send_frame(frame_t frame, output bit complete);
    complete = 0;
    for (int w = 0; w < WORDS; w++) begin
      int pause;
      bit taken;
      pause = 0;
      if (w == 0 && gap_percent > 0 && sender_random.chance(gap_percent))
        pause = sender_random.between(1, gap_longest);
      if (w > 0 && stall_percent > 0 && sender_random.chance(stall_percent))
        pause = sender_random.between(1, stall_longest);
      if (w == 30)
        pause += stall_before_30;
      if (w == 31)
        pause += stall_before_31;
      if (pause > 0)
        pixel_idle(pause);
      offer_word(frame_word(frame, w), w == 0, taken);
      if (!taken)
        return;
    end
    complete = 1;
  endtask

  task automatic stream(int count);
    int sent;
    sent = 0;
    @(trg_drive);
    while (sent < count && !stream_stop) begin
      frame_t frame;
      bit complete;
      if (frames.live_tracks() < track_target)
        frames.add_matching_track(track_settings, track_amplitude);
      frame = frames.next();
      send_frame(frame, complete);
      if (complete) begin
        sent++;
        frames_sent++;
      end
    end
  endtask

  task automatic wait_frames(int count);
    int target;
    target = trigger.frames_committed_total + count;
    while (trigger.frames_committed_total < target)
      @(trg_drive);
  endtask

  task automatic wait_trg_edges(int count);
    repeat (count)
      @(trg_drive);
  endtask

  // record sink
  int ready_percent = 100;
  bit ready_low = 0;

  always @(trg_drive)
    if (sink_random != null)
      trg_ready = !ready_low && sink_random.chance(ready_percent);

  // pass-through traffic
  int readout_percent = 60;
  bit readout_manual = 0;

  always @(ro_drive)
    if (readout_random != null && !readout_manual) begin
      pt_in_valid = readout_random.chance(readout_percent);
      pt_in_data = readout_random.wide();
    end

  // register ring
  typedef logic [7:0] byte_queue_t [$];

  function automatic byte_queue_t packet(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    byte_queue_t bytes;
    bytes.push_back(header);
    bytes.push_back(address);
    bytes.push_back(data);
    return bytes;
  endfunction

  semaphore ring_lock = new(1);
  bit ring_traffic = 0;
  logic [7:0] ring_returned = '0;

  // one run of valid bytes after a gap; returns what the node put out for the last byte
  task automatic ring_run(byte_queue_t bytes);
    ring_lock.get(1);
    @(ring_drive);
    ring_in_valid = 1'b0;
    @(ring_drive);
    foreach (bytes[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(ring_drive);
    end
    ring_in_valid = 1'b0;
    @(ring_sample);
    ring_returned = ring_out_data;
    ring_lock.put(1);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    ring_run(packet(8'h80, address, data));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_run(packet(8'h00, address, 8'h00));
    value = ring_returned;
  endtask

  task automatic ring_configure(config_t settings);
    ring_write(ADDRESS_GAIN, settings.gain);
    ring_write(ADDRESS_OFF_LO, settings.offset[7:0]);
    ring_write(ADDRESS_OFF_HI, {4'h0, settings.offset[11:8]});
    ring_write(ADDRESS_ALPHA, {4'h0, settings.alpha});
    for (int p = 0; p < PARTITIONS; p++)
      ring_write(ADDRESS_VY + 8'(p), {2'b00, settings.vy[p]});
    for (int h = 0; h < HYPOTHESES; h++)
      ring_write(ADDRESS_VX + 8'(h), {2'b00, settings.vx[h]});
  endtask

  task automatic ring_apply();
    ring_write(ADDRESS_APPLY, 8'h01);
  endtask

  // writes only the registers that differ from the shadow set
  task automatic ring_stage(config_t settings);
    config_t shadow;
    shadow = ring.shadow;
    if (settings.gain != shadow.gain)
      ring_write(ADDRESS_GAIN, settings.gain);
    if (settings.offset[7:0] != shadow.offset[7:0])
      ring_write(ADDRESS_OFF_LO, settings.offset[7:0]);
    if (settings.offset[11:8] != shadow.offset[11:8])
      ring_write(ADDRESS_OFF_HI, {4'h0, settings.offset[11:8]});
    if (settings.alpha != shadow.alpha)
      ring_write(ADDRESS_ALPHA, {4'h0, settings.alpha});
    for (int p = 0; p < PARTITIONS; p++)
      if (settings.vy[p] != shadow.vy[p])
        ring_write(ADDRESS_VY + 8'(p), {2'b00, settings.vy[p]});
    for (int h = 0; h < HYPOTHESES; h++)
      if (settings.vx[h] != shadow.vx[h])
        ring_write(ADDRESS_VX + 8'(h), {2'b00, settings.vx[h]});
  endtask

  task automatic ring_change(config_t settings);
    ring_stage(settings);
    ring_apply();
  endtask

  function automatic logic [7:0] any_register();
    logic [7:0] choices [$];
    choices = '{ADDRESS_ID, ADDRESS_GAIN, ADDRESS_OFF_LO, ADDRESS_OFF_HI, ADDRESS_ALPHA, ADDRESS_APPLY,
                ADDRESS_FRAMES0, ADDRESS_FRAMES1, ADDRESS_ERRORS, ADDRESS_STATE,
                8'h05, 8'h0C, 8'h1F, 8'h30, 8'h3F, 8'h44, 8'h80, 8'hFF};
    if (ring_random.chance(40)) begin
      if (ring_random.chance(30))
        return ADDRESS_VY + 8'(ring_random.below(PARTITIONS));
      return ADDRESS_VX + 8'(ring_random.below(HYPOTHESES));
    end
    return choices[ring_random.below(choices.size())];
  endfunction

  function automatic logic [7:0] ignored_register();
    logic [7:0] choices [$];
    choices = '{ADDRESS_ID, ADDRESS_FRAMES0, ADDRESS_FRAMES1, ADDRESS_ERRORS, ADDRESS_STATE,
                8'h01, 8'h07, 8'h0C, 8'h0E, 8'h14, 8'h1F, 8'h30, 8'h3F, 8'h44, 8'h7F, 8'hFF};
    return choices[ring_random.below(choices.size())];
  endfunction

  // reads, packets for other nodes, ignored writes and odd runs; never a write that acts
  task automatic ring_random_packet();
    int choice;
    byte_queue_t bytes;
    choice = ring_random.below(10);
    if (choice < 4) begin
      bytes = packet(8'h00, any_register(), 8'(ring_random.next()));
    end else if (choice < 7) begin
      bytes = packet({ring_random.chance(50) ? 1'b1 : 1'b0, 7'(ring_random.between(1, 127))},
                     8'(ring_random.next()), 8'(ring_random.next()));
    end else if (choice == 7) begin
      bytes = packet(8'h80, ignored_register(), 8'(ring_random.next()));
    end else if (choice == 8) begin
      bytes.push_back(8'(ring_random.next()));
      if (ring_random.chance(50))
        bytes.push_back(8'(ring_random.next()));
    end else begin
      if (ring_random.chance(50))
        bytes = packet(8'h00, any_register(), 8'(ring_random.next()));
      else
        bytes = packet(8'h80, ignored_register(), 8'(ring_random.next()));
      repeat (ring_random.between(1, 3))
        bytes.push_back(8'(ring_random.next()));
    end
    ring_run(bytes);
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      wait (ring_traffic);
      repeat (ring_random.between(2, 12))
        @(ring_drive);
      if (ring_traffic)
        ring_random_packet();
    end
  end

  // resets, each asserted at a falling edge of its own clock
  task automatic trg_reset(realtime length);
    abort_count++;
    @(negedge clk_trg);
    rst_trg_n = 1'b0;
    #(length);
    rst_trg_n = 1'b1;
  endtask

  task automatic ring_reset(realtime length);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  task automatic ro_reset(realtime length);
    @(negedge clk_ro);
    rst_ro_n = 1'b0;
    #(length);
    rst_ro_n = 1'b1;
  endtask

  localparam realtime TRG_RESET_MIN = 200.0;
  localparam realtime RING_RESET_MIN = 100.0;
  localparam realtime RO_RESET_MIN = 20.0;

  // keep asynchronous reset edges at least 0.3 ns from any rising clock edge
  function automatic bit near_edge(realtime now);
    realtime gap;
    gap = now - trg_last_rise;
    if (gap < 0.3 || trg_period - gap < 0.3)
      return 1;
    gap = now - ring_last_rise;
    if (gap < 0.3 || ring_period - gap < 0.3)
      return 1;
    gap = now - ro_last_rise;
    if (gap < 0.3 || ro_period - gap < 0.3)
      return 1;
    return 0;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #(0.45);
  endtask

  // The reset pins start high, so that every synchronized reset net is high before the pins
  // fall. A net that powers up low would otherwise see no falling edge, and flops behind a
  // clock gate that powers up closed would keep their power-up values through the reset.
  // The design's assertions wait for the first reset, since a run from a random state has no
  // defined history before it.
  task automatic power_up(config_t settings, bit configure);
    $assertoff(0, dut);
    #(200.0);
    rst_trg_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_ro_n = 1'b0;
    #(300.0);
    @(negedge clk_ro);
    rst_ro_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3)
      @(ring_drive);
    if (configure) begin
      ring_configure(settings);
      ring_apply();
    end
    @(negedge clk_trg);
    rst_trg_n = 1'b1;
    $asserton(0, dut);
  endtask

  // register sets
  function automatic config_t workload_config();
    config_t settings;
    int lane_rates [4];
    settings = default_config();
    settings.vy[0] = 6'(0);
    settings.vy[1] = 6'(8);
    settings.vy[2] = -6'sd8;
    settings.vy[3] = 6'(4);
    lane_rates = '{-8, 0, 8, 4};
    for (int h = 0; h < HYPOTHESES; h++)
      settings.vx[h] = 6'(lane_rates[h % LANES] + ((h / LANES == 3) ? -2 : 0));
    return settings;
  endfunction

  function automatic config_t random_config(config_t base, bit keep_alpha);
    config_t settings;
    settings = base;
    settings.gain = 8'(stimulus_random.between(10, 40));
    settings.offset = 12'(stimulus_random.between(20, 300));
    if (!keep_alpha)
      settings.alpha = 4'(stimulus_random.between(0, 6));
    for (int p = 0; p < PARTITIONS; p++)
      settings.vy[p] = 6'(stimulus_random.between(-20, 20));
    for (int h = 0; h < HYPOTHESES; h++)
      settings.vx[h] = 6'(stimulus_random.between(-20, 20));
    return settings;
  endfunction

  task automatic new_set(config_t settings);
    track_settings = settings;
    ring_change(settings);
  endtask

  // ends the run once every record has left
  task automatic finish_run();
    int total;
    int waited;
    stream_stop = 1;
    abort_count++;
    ready_low = 0;
    ready_percent = 100;
    waited = 0;
    while (trigger.pending_records() > 0 && waited < 4000) begin
      @(trg_drive);
      waited++;
    end
    wait_trg_edges(20);
    if (trigger.pending_records() > 0)
      bench_fail($sformatf("%0d records never left the block", trigger.pending_records()));
    if (trigger.records_total == 0)
      bench_fail("no record was compared");
    if (ring.bytes_forwarded == 0)
      bench_fail("no ring byte was compared");
    if (passthrough.words_forwarded == 0)
      bench_fail("no pass-through word was compared");
    $display("frames committed %0d, records compared %0d, ring bytes %0d (reads %0d, writes %0d), pass-through words %0d",
             trigger.frames_committed_total, trigger.records_total, ring.bytes_forwarded, ring.reads_taken,
             ring.writes_taken, passthrough.words_forwarded);
    total = bench_mismatches + trigger.mismatches + ring.mismatches + passthrough.mismatches;
    $display("mismatches: bench %0d, trigger %0d, ring %0d, pass-through %0d",
             bench_mismatches, trigger.mismatches, ring.mismatches, passthrough.mismatches);
    models_on = 0;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // sustained traffic without stalls, for throughput and power
  task automatic test_workload();
    config_t settings;
    realtime first_word0;
    settings = workload_config();
    track_settings = settings;
    track_target = 2;
    track_amplitude = 45;
    frames.base = 2;
    frames.noise = 12;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(40);
    join_none
    while (trigger.frames_committed_total == 0)
      @(trg_drive);
    first_word0 = trigger.word0_time;
    while (frames_sent < 40)
      @(trg_drive);
    $display("FIGURE workload_start_ns %0d", int'(first_word0));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE frame_interval_cycles %0d", trigger.interval_max);
    $display("FIGURE record_latency_cycles %0d", trigger.latency_max);
    if (trigger.interval_max != 320)
      bench_fail($sformatf("sustained frame interval is %0d cycles, not 320", trigger.interval_max));
    if (trigger.latency_max != 337)
      bench_fail($sformatf("record latency is %0d cycles, not 337", trigger.latency_max));
  endtask

  // stalls on both streams
  task automatic test_stalls();
    config_t settings;
    settings = workload_config();
    track_settings = settings;
    track_target = 2;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(1000);
    join_none

    stall_percent = 15;
    stall_longest = 6;
    gap_percent = 30;
    ready_percent = 60;
    wait_frames(5);

    // pix_valid low just before words 30 and 31
    stall_before_30 = 1;
    wait_frames(2);
    stall_before_30 = 0;
    stall_before_31 = 1;
    wait_frames(2);
    stall_before_30 = 37;
    stall_before_31 = 5;
    wait_frames(2);
    stall_before_30 = 0;
    stall_before_31 = 0;

    // fill the record FIFO and hold word 0 back
    ready_low = 1;
    wait_trg_edges(1400);
    if (trigger.held != RECORD_FIFO_DEPTH)
      bench_fail($sformatf("record FIFO holds %0d records after a long stall, expected %0d",
                           trigger.held, RECORD_FIFO_DEPTH));
    ready_low = 0;
    wait_frames(3);
    ready_percent = 20;
    wait_frames(3);
    ready_percent = 100;
    stall_percent = 40;
    stall_longest = 2;
    gap_percent = 0;
    wait_frames(3);

    // ties under stalls, on a dark cell after a trigger reset
    track_target = 0;
    frames.tracks.delete();
    frames.noise = 0;
    trg_reset(TRG_RESET_MIN);
    wait_frames(2);
    frames.sparks = 4;
    ready_percent = 50;
    wait_frames(6);
  endtask

  // register traffic and configuration changes in traffic
  task automatic test_config();
    config_t settings;
    logic [7:0] value;
    settings = workload_config();
    track_settings = settings;
    track_target = 3;
    track_amplitude = 50;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(1000);
    join_none
    wait_frames(4);

    // rate change between back-to-back frames
    settings.vx[1] = 6'(12);
    settings.vx[6] = -6'sd12;
    settings.vy[2] = -6'sd4;
    new_set(settings);
    frames.tracks.delete();
    wait_frames(4);

    // vy = +7 on partition 0, back to back
    settings.vy[0] = 6'(7);
    settings.vx[0] = 6'(0);
    settings.vx[1] = 6'(7);
    settings.vx[2] = -6'sd7;
    settings.vx[3] = 6'(3);
    new_set(settings);
    frames.add_track(1, 8, 7, 0, 60);
    frames.add_track(0, 2, 7, 7, 60);
    wait_frames(6);

    // reload of every register, then one APPLY
    settings = random_config(settings, 1);
    ring_configure(settings);
    track_settings = settings;
    ring_apply();
    wait_frames(4);

    // gain and offset together, offset above 255
    settings.gain = 8'(44);
    settings.offset = 12'(700);
    new_set(settings);
    wait_frames(4);

    // shadow writes without APPLY read back and change nothing
    ring_write(ADDRESS_VX + 8'd5, 8'(-6'sd17));
    ring_write(ADDRESS_GAIN, 8'd200);
    ring_read(ADDRESS_VX + 8'd5, value);
    if (value != 8'h2F)
      bench_fail($sformatf("VX5 reads %h after a write of -17", value));
    ring_read(ADDRESS_APPLY, value);
    wait_frames(3);
    ring_write(ADDRESS_GAIN, settings.gain);
    ring_write(ADDRESS_VX + 8'd5, {2'b00, settings.vx[5]});

    // alpha change, so the background follows one of two branches until a record decides
    settings.alpha = 4'd1;
    new_set(settings);
    wait_frames(4);

    // APPLY at random points of the frame
    repeat (3) begin
      settings = random_config(settings, 0);
      track_settings = settings;
      ring_configure(settings);
      repeat (stimulus_random.between(0, 40))
        @(ring_drive);
      ring_apply();
      wait_frames(3);
    end
  endtask

  // ring packet whose header reaches the node at the k-th clk_ring edge after the reset pin rises
  task automatic ring_reset_access(int k, logic [7:0] gain);
    logic [7:0] value;
    ring_lock.get(1);
    ring_in_valid = 1'b0;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #(RING_RESET_MIN);
    rst_ring_n = 1'b1;
    repeat (k - 1)
      @(ring_drive);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h80;
    @(ring_drive);
    ring_in_data = ADDRESS_GAIN;
    @(ring_drive);
    ring_in_data = gain;
    @(ring_drive);
    ring_in_valid = 1'b0;
    ring_lock.put(1);
    ring_read(ADDRESS_GAIN, value);
    if (k <= BLIND_EDGES && value != 8'd18)
      bench_fail($sformatf("GAIN reads %0d after a write at ring edge %0d of the blind window", value, k));
    if (k > BLIND_EDGES && value != gain)
      bench_fail($sformatf("GAIN reads %0d after a write at ring edge %0d after reset, expected %0d", value, k, gain));
  endtask

  // one pass-through word at the k-th clk_ro edge after the reset pin rises
  task automatic ro_reset_access(int k);
    readout_manual = 1;
    @(ro_drive);
    pt_in_valid = 1'b0;
    @(negedge clk_ro);
    rst_ro_n = 1'b0;
    #(RO_RESET_MIN);
    rst_ro_n = 1'b1;
    repeat (k - 1)
      @(ro_drive);
    pt_in_valid = 1'b1;
    pt_in_data = readout_random.wide();
    @(ro_drive);
    pt_in_valid = 1'b0;
    repeat (6)
      @(ro_drive);
    readout_manual = 0;
  endtask

  // each reset alone in traffic, at its minimum length
  task automatic test_reset_alone();
    config_t settings;
    settings = workload_config();
    settings.gain = 8'd24;
    track_settings = settings;
    track_target = 2;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(1000);
    join_none
    wait_frames(3);

    // trigger reset inside a frame; word 0 is offered at every edge after it
    while (!(trigger.frame_open && trigger.word_count > 12))
      @(trg_drive);
    trg_reset(TRG_RESET_MIN);
    wait_frames(3);

    // trigger reset in a read phase, with one record held and one pending
    ready_low = 1;
    while (!(trigger.held == 1 && trigger.store.commits - trigger.transfers == 2))
      @(trg_drive);
    wait_trg_edges(100);
    trg_reset(TRG_RESET_MIN);
    wait_trg_edges(5);
    ready_low = 0;
    wait_frames(3);

    // ring reset, with a write at each of the first four edges after it
    ring_traffic = 0;
    for (int k = 1; k <= 4; k++) begin
      ring_reset_access(k, 8'(60 + k));
      wait_frames(1);
    end
    track_settings = default_config();
    wait_frames(2);
    new_set(settings);
    ring_traffic = 1;
    wait_frames(3);

    // readout reset, with a word at each of the first four edges after it
    for (int k = 1; k <= 4; k++) begin
      ro_reset_access(k);
      wait_trg_edges(30);
    end
    wait_frames(2);
  endtask

  // ring reset alone in sustained traffic
  task automatic test_reset_ring_traffic();
    config_t settings;
    settings = workload_config();
    settings.gain = 8'd30;
    settings.offset = 12'd60;
    track_settings = settings;
    track_target = 2;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(24);
    join_none
    wait_frames(4);
    ring_traffic = 0;
    ring_lock.get(1);
    ring_reset(RING_RESET_MIN);
    ring_lock.put(1);
    track_settings = default_config();
    ring_traffic = 1;
    wait_frames(4);
    new_set(settings);
    wait_frames(4);

    // a long one, over several frames
    ring_traffic = 0;
    ring_lock.get(1);
    ring_reset(10000.0);
    ring_lock.put(1);
    track_settings = default_config();
    ring_traffic = 1;
    while (frames_sent < 24)
      @(trg_drive);
    $display("FIGURE frame_interval_cycles %0d", trigger.interval_max);
    if (trigger.interval_max != 320)
      bench_fail($sformatf("frame interval is %0d cycles across ring resets, not 320", trigger.interval_max));
  endtask

  // all three resets at one instant from a random stimulus state
  task automatic test_reset_together();
    config_t settings;
    settings = workload_config();
    track_settings = settings;
    track_target = 2;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(1000);
    join_none
    wait_frames(2);
    for (int round = 0; round < 5; round++) begin
      realtime trg_length;
      realtime ring_length;
      realtime ro_length;
      stall_percent = stimulus_random.between(0, 25);
      gap_percent = stimulus_random.between(0, 50);
      ready_percent = stimulus_random.between(20, 100);
      readout_percent = stimulus_random.between(10, 100);
      frames.noise = stimulus_random.between(4, 30);
      wait_trg_edges(stimulus_random.between(10, 700));
      #(real'(stimulus_random.between(10, 50000)) / 1000.0);
      clear_of_edges();
      abort_count++;
      rst_trg_n = 1'b0;
      rst_ring_n = 1'b0;
      rst_ro_n = 1'b0;
      trg_length = TRG_RESET_MIN + real'(stimulus_random.between(0, 400));
      ring_length = RING_RESET_MIN + real'(stimulus_random.between(0, 400));
      ro_length = RO_RESET_MIN + real'(stimulus_random.between(0, 400));
      fork
        begin
          #(trg_length);
          clear_of_edges();
          rst_trg_n = 1'b1;
        end
        begin
          #(ring_length);
          clear_of_edges();
          rst_ring_n = 1'b1;
        end
        begin
          #(ro_length);
          clear_of_edges();
          rst_ro_n = 1'b1;
        end
      join
      track_settings = default_config();
      if (round % 2 == 0) begin
        settings = random_config(workload_config(), 0);
        new_set(settings);
      end
      wait_frames(3);
    end
    stall_percent = 0;
    gap_percent = 0;
    ready_percent = 100;
    wait_frames(2);
  endtask

  // each reset in every phase of both exchanges; both must still complete afterwards
  task automatic test_handshake();
    config_t settings;
    int kind;
    settings = workload_config();
    track_settings = settings;
    track_target = 2;
    track_amplitude = 55;
    power_up(settings, 1);
    fork
      stream(1000);
    join_none
    wait_frames(2);
    for (int point = 0; point < 36; point++) begin
      logic [7:0] frames_early;
      logic [7:0] frames_late;
      logic [7:0] state;
      int commits;
      kind = point % 3;

      // read start of the next frame, then a reset up to 450 ns later
      commits = trigger.frames_committed_total;
      while (trigger.frames_committed_total == commits)
        @(trg_drive);
      #(2.0 + 42.0 * real'(point / 3));
      if (kind == 0) begin
        ring_lock.get(1);
        ring_reset(RING_RESET_MIN);
        ring_lock.put(1);
        track_settings = default_config();
      end else if (kind == 1) begin
        trg_reset(TRG_RESET_MIN);
      end else begin
        ro_reset(RO_RESET_MIN);
      end

      // a later APPLY takes effect, and the status still moves
      wait_frames(1);
      settings.gain = (settings.gain == 8'd18) ? 8'd34 : 8'd18;
      settings.offset = (settings.offset == 12'd40) ? 12'd90 : 12'd40;
      settings.vx[point % HYPOTHESES] = 6'(stimulus_random.between(-12, 12));
      new_set(settings);
      ring_read(ADDRESS_FRAMES0, frames_early);
      wait_frames(3);
      ring_read(ADDRESS_FRAMES0, frames_late);
      ring_read(ADDRESS_STATE, state);
      if (frames_late == frames_early)
        bench_fail($sformatf("FRAMES0 still reads %0d three frames later", frames_late));
      if (state[0] !== 1'b1)
        bench_fail("STATE bit 0 is clear while frames are accepted");
    end
  endtask

  // trigger reset in the read phase of rows 7, 0 and 15; the background restarts from its first load
  task automatic test_reset_trg_mid();
    config_t settings;
    int rows [3];
    settings = workload_config();
    track_settings = settings;
    power_up(settings, 1);
    ring_traffic = 1;
    rows = '{7, 0, 15};
    fork
      stream(1000);
    join_none
    foreach (rows[r]) begin
      longint commit_edge;
      int commits;
      frames.base = 100;
      frames.noise = 30;
      track_target = 0;
      frames.tracks.delete();
      wait_frames(4);

      // background window of row y is C + 3 + 18y to C + 20 + 18y
      commits = trigger.frames_committed_total;
      while (trigger.frames_committed_total == commits)
        @(trg_drive);
      commit_edge = trigger.last_commit_edge;
      while (trigger.edge_count < commit_edge + 3 + 18 * rows[r] + 8)
        @(trg_drive);
      frames.base = 2;
      frames.noise = 8;
      track_target = 3;
      track_amplitude = 60;
      trg_reset(TRG_RESET_MIN);
      wait_frames(6);
    end
  endtask

  // framing errors
  task automatic send_stray(int count);
    bit taken;
    for (int i = 0; i < count; i++)
      offer_word(64'(sender_random.next()), 1'b0, taken);
  endtask

  task automatic send_broken_frame(int restart_word);
    frame_t first;
    frame_t second;
    bit taken;
    first = frames.next();
    second = frames.next();
    for (int w = 0; w < restart_word; w++)
      offer_word(frame_word(first, w), w == 0, taken);
    for (int w = 0; w < WORDS; w++)
      offer_word(frame_word(second, w), w == 0, taken);
  endtask

  task automatic check_errors(int expected);
    logic [7:0] value;
    #(3500.0);
    ring_read(ADDRESS_ERRORS, value);
    if (value != 8'(expected))
      bench_fail($sformatf("ERRORS reads %0d, expected %0d", value, expected));
  endtask

  task automatic test_framing();
    config_t settings;
    bit complete;
    settings = workload_config();
    track_settings = settings;
    track_target = 2;
    power_up(settings, 1);
    ring_traffic = 1;
    @(trg_drive);
    repeat (3) begin
      send_frame(frames.next(), complete);
    end
    send_stray(3);
    send_frame(frames.next(), complete);
    send_broken_frame(17);
    send_broken_frame(1);
    send_broken_frame(31);
    send_frame(frames.next(), complete);
    send_stray(1);
    send_frame(frames.next(), complete);
    fork
      check_errors(7);
      repeat (2)
        send_frame(frames.next(), complete);
    join
    if (trigger.errors != 7)
      bench_fail($sformatf("model counted %0d framing errors, the run made 7", trigger.errors));

    // saturation
    send_stray(260);
    send_frame(frames.next(), complete);
    fork
      check_errors(255);
      repeat (2)
        send_frame(frames.next(), complete);
    join

    // the trigger reset clears the count
    fork
      trg_reset(TRG_RESET_MIN);
    join_none
    @(trg_drive);
    send_frame(frames.next(), complete);
    fork
      check_errors(0);
      repeat (3)
        send_frame(frames.next(), complete);
    join
    send_broken_frame(9);
    send_stray(2);
    repeat (2)
      send_frame(frames.next(), complete);
    check_errors(3);
  endtask

  // extreme rates, tracks that leave the cell, bright borders
  task automatic test_rates();
    config_t settings;
    int vx_rates [16];
    settings = default_config();
    settings.vy[0] = -6'sd32;
    settings.vy[1] = 6'(31);
    settings.vy[2] = -6'sd9;
    settings.vy[3] = 6'(9);
    vx_rates = '{-32, 31, -1, 1, -8, 8, -17, 17, 0, 7, -7, 15, -15, 24, -24, 3};
    for (int h = 0; h < HYPOTHESES; h++)
      settings.vx[h] = 6'(vx_rates[h % 16]);
    track_settings = settings;
    track_target = 3;
    track_amplitude = 70;
    frames.border = 90;
    frames.noise = 10;
    power_up(settings, 1);
    ring_traffic = 1;
    fork
      stream(1000);
    join_none
    wait_frames(14);

    settings.vy[0] = 6'(31);
    settings.vy[1] = -6'sd32;
    settings.vy[2] = 6'(0);
    settings.vy[3] = -6'sd1;
    for (int h = 0; h < HYPOTHESES; h++)
      settings.vx[h] = 6'(vx_rates[15 - (h % 16)]);
    settings.gain = 8'd12;
    new_set(settings);
    frames.tracks.delete();
    wait_frames(12);

    // ties on a dark cell, then one bright frame for a saturated count; the trigger reset
    // empties the history, and the dark first frame loads a zero background
    track_target = 0;
    frames.tracks.delete();
    frames.border = 0;
    frames.noise = 0;
    trg_reset(TRG_RESET_MIN);
    wait_frames(2);
    frames.sparks = 5;
    wait_frames(10);
    frames.sparks = 0;
    wait_frames(3);
    frames.flood = 1;
    wait_frames(3);
  endtask

  // strongest flag on every hypothesis and column
  bit winners [HYPOTHESES][COLUMNS];

  always @(trg_sample)
    if (trg_valid === 1'b1 && trg_ready === 1'b1 && trg_data[35:26] != '0)
      winners[trg_data[25:21]][trg_data[16:13]] = 1'b1;

  // Hypothesis right moves one column a frame to the right along a row, left one column to the
  // left. Every other hypothesis moves by whole pixels in another direction, so it takes at most
  // one spot of any trail, while the two targets take every spot of their own.
  function automatic config_t sweep_config(int right, int left);
    config_t settings;
    int partition_rates [4];
    int lane_rates [5];
    partition_rates = '{16, -16, 24, -24};
    lane_rates = '{16, -16, 24, -24, -32};
    settings = default_config();
    settings.gain = 8'd0;
    settings.offset = 12'd300;
    for (int p = 0; p < PARTITIONS; p++)
      settings.vy[p] = 6'(partition_rates[p]);
    for (int h = 0; h < HYPOTHESES; h++)
      settings.vx[h] = 6'(lane_rates[h % LANES]);
    if (right >= 0) begin
      settings.vy[right / LANES] = 6'(0);
      settings.vx[right] = 6'(8);
    end
    if (left >= 0) begin
      settings.vy[left / LANES] = 6'(0);
      settings.vx[left] = -6'sd8;
    end
    return settings;
  endfunction

  // Each hypothesis in turn carries a spot from column 0 to 15, which gives it the strongest
  // flag in columns 1 to 15, and then a two-frame spot from column 1 to 0 at rate -8 for
  // column 0. The second trail starts in the last frame of the first, and the next hypothesis
  // starts in the frame that ends the second. With the gain at 0 every threshold is OFF (300),
  // above any single spot, so only sums of two or more spots are flagged.
  task automatic test_sweep();
    frame_t plan [];
    int base;
    int missing;
    plan = new[HYPOTHESES * COLUMNS + 4];
    foreach (plan[n])
      plan[n] = '0;

    // Frame 0 stays dark and loads a zero background. Trails that meet in the history run on
    // separate rows, and the first two spots of a trail are bright, so that its two-spot sums
    // stand above any pair of dim spots.
    for (int h = 0; h < HYPOTHESES; h++) begin
      int start;
      int row;
      start = 1 + h * COLUMNS;
      row = (5 * h) % ROWS;
      for (int x = 0; x < COLUMNS; x++) begin
        int amplitude;
        amplitude = (x < 2) ? stimulus_random.between(200, 250) : stimulus_random.between(90, 130);
        plan[start + x][row * COLUMNS + x] = 8'(amplitude);
      end
      row = (5 * h + 8) % ROWS;
      plan[start + COLUMNS - 1][row * COLUMNS + 1] = 8'(stimulus_random.between(200, 250));
      plan[start + COLUMNS][row * COLUMNS] = 8'(stimulus_random.between(200, 250));
    end

    power_up(sweep_config(0, -1), 1);
    base = trigger.frames_committed_total;

    // The next set must be applied after the exchange that serves the last frame of a sweep,
    // which follows the commit of the frame before it, and before the next commit.
    fork
      for (int h = 0; h < HYPOTHESES; h++) begin
        ring_stage(sweep_config((h + 1 < HYPOTHESES) ? h + 1 : -1, h));
        while (trigger.frames_committed_total < base + (h + 1) * COLUMNS)
          @(trg_drive);
        wait_trg_edges(100);
        ring_apply();
      end
    join_none

    @(trg_drive);
    foreach (plan[n]) begin
      bit complete;
      send_frame(plan[n], complete);
    end
    while (trigger.pending_records() > 0)
      @(trg_drive);

    missing = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      for (int x = 0; x < COLUMNS; x++)
        if (!winners[h][x]) begin
          missing++;
          if (missing <= 10)
            bench_fail($sformatf("hypothesis %0d never held the strongest flag in column %0d", h, x));
        end
    $display("strongest flag in %0d of %0d hypothesis and column pairs", HYPOTHESES * COLUMNS - missing,
             HYPOTHESES * COLUMNS);
  endtask

  // ties of the strongest flag
  typedef struct {
    int row;
    int hypothesis;
    int column;
  } place_t;

  // Row, partition, lane and column of each flag that shares the strongest excess, and -1 after
  // the last flag of a frame. Where the cell allows, the flag that must win lies in a higher
  // column than the others, and for row ties on a higher hypothesis too, so that no other order
  // gives the same winner. Two spots of one row must not stand as far apart as the column steps
  // of two lanes differ, since the other lane then reads both and joins the tie. The plan check
  // in tie_event rejects such a table.
  int tie_table [$] = '{
    // two partitions
    6, 0, 2, 11,   6, 1, 0, 4,   -1,
    9, 0, 1, 7,    9, 1, 1, 7,   -1,
    9, 0, 1, 13,   9, 2, 0, 2,   -1,
    3, 0, 0, 5,    3, 2, 2, 5,   -1,
    4, 0, 0, 9,    4, 3, 2, 3,   -1,
    12, 0, 2, 10,  12, 3, 0, 10, -1,
    7, 1, 2, 12,   7, 2, 0, 3,   -1,
    2, 1, 0, 8,    2, 2, 2, 8,   -1,
    10, 1, 1, 14,  10, 3, 0, 1,  -1,
    13, 1, 2, 6,   13, 3, 1, 6,  -1,
    5, 2, 2, 11,   5, 3, 1, 5,   -1,
    11, 2, 1, 0,   11, 3, 1, 0,  -1,

    // three and four partitions
    8, 0, 2, 14,   8, 1, 1, 6,   8, 2, 1, 1,   -1,
    12, 0, 1, 11,  12, 1, 0, 5,  12, 3, 0, 1,  -1,
    6, 0, 0, 13,   6, 2, 2, 9,   6, 3, 1, 3,   -1,
    11, 1, 2, 13,  11, 2, 0, 9,  11, 3, 1, 0,  -1,
    13, 0, 2, 12,  13, 1, 1, 8,  13, 2, 0, 4,  13, 3, 2, 3,  -1,
    7, 0, 1, 9,    7, 1, 0, 9,   7, 2, 2, 9,   7, 3, 0, 9,   -1,

    // lanes of one partition
    6, 1, 0, 9,    6, 1, 1, 2,   -1,
    9, 2, 0, 12,   9, 2, 2, 4,   -1,
    7, 3, 1, 11,   7, 3, 2, 5,   -1,
    10, 0, 0, 13,  10, 0, 1, 7,  10, 0, 2, 3,  -1,
    4, 2, 1, 8,    4, 2, 2, 8,   -1,
    5, 0, 0, 12,   5, 0, 2, 6,   -1,
    3, 3, 0, 11,   3, 3, 1, 1,   -1,
    12, 1, 1, 15,  12, 1, 2, 7,  -1,

    // columns of one lane, for every comparator of the 16 to 4 and 4 to 1 stages
    3, 1, 1, 0,    3, 1, 1, 1,   -1,
    8, 0, 0, 2,    8, 0, 0, 3,   -1,
    10, 2, 2, 4,   10, 2, 2, 5,  -1,
    5, 3, 0, 6,    5, 3, 0, 7,   -1,
    12, 0, 2, 8,   12, 0, 2, 9,  -1,
    4, 2, 0, 10,   4, 2, 0, 11,  -1,
    9, 3, 2, 12,   9, 3, 2, 13,  -1,
    13, 2, 1, 14,  13, 2, 1, 15, -1,
    6, 3, 1, 1,    6, 3, 1, 2,   -1,
    11, 1, 0, 5,   11, 1, 0, 6,  -1,
    2, 1, 2, 9,    2, 1, 2, 10,  -1,
    14, 0, 1, 13,  14, 0, 1, 14, -1,
    7, 2, 1, 3,    7, 2, 1, 4,   -1,
    9, 0, 0, 11,   9, 0, 0, 12,  -1,
    4, 1, 1, 7,    4, 1, 1, 8,   -1,
    1, 0, 1, 0,    1, 0, 1, 15,  -1,
    10, 3, 1, 4,   10, 3, 1, 12, -1,

    // rows
    3, 3, 2, 14,   12, 0, 0, 1,  -1,
    0, 3, 1, 9,    15, 0, 1, 4,  -1,
    8, 1, 2, 12,   9, 0, 2, 3,   -1,
    2, 2, 1, 6,    8, 0, 1, 11,  13, 1, 0, 0,  -1
  };

  // Every hypothesis has its own age-1 offset: vy gives each partition a row step of +1, -1, +2
  // or -2, and vx gives the lanes column steps that differ by 2, 3 and 5. The gain is 0, so
  // every threshold is OFF once its row has been loaded.
  function automatic config_t tie_config();
    config_t settings;
    int partition_rates [4];
    int lane_rates [5];
    partition_rates = '{8, -8, 16, -16};
    lane_rates = '{-16, 0, 24, -32, 31};
    settings = default_config();
    settings.gain = 8'd0;
    settings.offset = 12'd300;
    for (int p = 0; p < PARTITIONS; p++)
      settings.vy[p] = 6'(partition_rates[p]);
    for (int h = 0; h < HYPOTHESES; h++)
      settings.vx[h] = 6'(lane_rates[h % LANES]);
    return settings;
  endfunction

  function automatic bit earlier(place_t first, place_t second);
    if (first.row != second.row)
      return first.row < second.row;
    if (first.hypothesis != second.hypothesis)
      return first.hypothesis < second.hypothesis;
    return first.column < second.column;
  endfunction

  // Flags of a history of two frames, and the places that share the largest excess. The loop
  // bounds come from the model's store, to keep the simulator from unrolling the loops.
  bit tie_strongest [ROWS][HYPOTHESES][COLUMNS];

  function automatic void two_frame_flags(frame_t older, frame_t newer, config_t settings,
                                          output int count, output int best_sum, output int tied);
    int rows;
    int columns;
    int hypotheses;
    rows = trigger.store.rows;
    columns = trigger.store.columns;
    hypotheses = trigger.store.hypotheses;
    count = 0;
    best_sum = 0;
    tied = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int y = 0; y < rows; y++)
        for (int h = 0; h < hypotheses; h++)
          for (int x = 0; x < columns; x++) begin
            int sum;
            int source_row;
            int source_column;
            sum = int'(newer[y * columns + x]);
            source_row = y - rate_offset(settings.vy[h / LANES], 1);
            source_column = x - rate_offset(settings.vx[h], 1);
            if (source_row >= 0 && source_row < rows && source_column >= 0 && source_column < columns)
              sum += int'(older[source_row * columns + source_column]);
            if (pass == 0 && sum > int'(settings.offset)) begin
              count++;
              if (sum > best_sum)
                best_sum = sum;
            end
            if (pass == 1) begin
              tie_strongest[y][h][x] = count > 0 && sum == best_sum;
              if (tie_strongest[y][h][x])
                tied++;
            end
          end
  endfunction

  record_t last_record;
  int tie_events = 0;

  always @(trg_sample)
    if (trg_valid === 1'b1 && trg_ready === 1'b1)
      last_record = trg_data;

  // One frame lights the age-1 source of every planned flag and the next its age-0 pixel. A
  // trigger reset ahead of the pair leaves no older frame in the sums, and no single spot
  // reaches OFF, so the planned places are the only flags.
  task automatic tie_event(config_t settings, place_t places [$]);
    frame_t older;
    frame_t newer;
    int newer_value;
    int older_value;
    int count;
    int best_sum;
    int tied;
    int planned;
    place_t winner;
    string text;
    bit complete;
    older = '0;
    newer = '0;
    newer_value = stimulus_random.between(160, 250);
    older_value = stimulus_random.between(160, 250);
    winner = places[0];
    text = "";
    foreach (places[i]) begin
      int source_row;
      int source_column;
      source_row = places[i].row - rate_offset(settings.vy[places[i].hypothesis / LANES], 1);
      source_column = places[i].column - rate_offset(settings.vx[places[i].hypothesis], 1);
      text = {text, $sformatf(" (row %0d hyp %0d col %0d)", places[i].row, places[i].hypothesis, places[i].column)};
      if (source_row < 0 || source_row >= ROWS || source_column < 0 || source_column >= COLUMNS) begin
        bench_fail($sformatf("tie plan%s: the source of hypothesis %0d lies outside the cell", text,
                             places[i].hypothesis));
        return;
      end
      newer[places[i].row * COLUMNS + places[i].column] = 8'(newer_value);
      older[source_row * COLUMNS + source_column] = 8'(older_value);
      if (earlier(places[i], winner))
        winner = places[i];
    end

    // the plan must make exactly these places the strongest
    two_frame_flags(older, newer, settings, count, best_sum, tied);
    planned = 0;
    foreach (places[i])
      if (tie_strongest[places[i].row][places[i].hypothesis][places[i].column])
        planned++;
    if (best_sum != newer_value + older_value || planned != places.size() || tied != places.size()) begin
      bench_fail($sformatf("tie plan%s: strongest sum %0d, reached by %0d places, %0d of them planned", text,
                           best_sum, tied, planned));
      return;
    end

    trg_reset(TRG_RESET_MIN);
    @(trg_drive);
    send_frame(older, complete);
    send_frame(newer, complete);
    while (trigger.pending_records() > 0)
      @(trg_drive);
    wait_trg_edges(2);
    if (last_record[47:36] != 12'd1 || last_record[35:26] != 10'(count) || last_record[25:21] != 5'(winner.hypothesis)
        || last_record[20:17] != 4'(winner.row) || last_record[16:13] != 4'(winner.column)
        || last_record[12:0] != 13'(best_sum))
      bench_fail($sformatf("tie of%s: record %s, expected hyp %0d row %0d col %0d sum %0d count %0d", text,
                           record_text(last_record), winner.hypothesis, winner.row, winner.column, best_sum, count));
    tie_events++;
  endtask

  task automatic test_ties();
    config_t settings;
    place_t places [$];
    int index;
    settings = tie_config();
    while (trigger.pending_records() > 0)
      @(trg_drive);
    new_set(settings);

    index = 0;
    while (index < tie_table.size()) begin
      if (tie_table[index] < 0) begin
        tie_event(settings, places);
        places.delete();
        index++;
      end else begin
        place_t place;
        place.row = tie_table[index];
        place.hypothesis = tie_table[index + 1] * LANES + tie_table[index + 2];
        place.column = tie_table[index + 3];
        places.push_back(place);
        index += 4;
      end
    end
    $display("ties checked in %0d frames", tie_events);
  endtask

  // slot sequence across the wrap of the frame number; over a minute, so outside the regular set
  task automatic test_wrap();
    config_t settings;
    settings = workload_config();
    track_settings = settings;
    track_target = 2;
    power_up(settings, 1);
    ring_traffic = 1;
    stream(4120);
  endtask

  // run selection
  string test_name = "workload";
  int seed = 1;
  realtime watchdog = 3.0e6;

  initial begin
    realtime period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      trg_period = period;
    stimulus_random = new(seed);
    sender_random = new(seed + 101);
    sink_random = new(seed + 202);
    ring_random = new(seed + 303);
    readout_random = new(seed + 404);
    scene_random = new(seed + 505);
    frames = new(scene_random);
    trg_phase = real'(stimulus_random.below(7000)) / 1000.0 + 0.37;
    ring_phase = real'(stimulus_random.below(50000)) / 1000.0 + 0.11;
    ro_phase = real'(stimulus_random.below(10000)) / 1000.0 + 0.23;
    crossing = new();
    trigger = new(crossing);
    ring = new(crossing);
    passthrough = new();
    trigger.verbose = $test$plusargs("verbose");
    track_settings = default_config();
    models_on = 1;
    clocks_on = 1;
    if (test_name == "wrap")
      watchdog = 1.2e7;
    $display("test %s, seed %0d, clk_trg %0.3f ns", test_name, seed, trg_period);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "config": test_config();
      "reset_alone": test_reset_alone();
      "reset_ring_traffic": test_reset_ring_traffic();
      "reset_together": test_reset_together();
      "handshake": test_handshake();
      "reset_trg_mid": test_reset_trg_mid();
      "framing": test_framing();
      "rates": test_rates();
      "sweep": begin
        test_sweep();
        test_ties();
      end
      "wrap": test_wrap();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog));
    models_on = 0;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
