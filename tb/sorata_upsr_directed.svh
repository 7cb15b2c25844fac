  // line frames cut short: cuts left (negative for no end), and the row and beat of the cut
  int cut_left[4] = '{0, 0, 0, 0};
  int cut_at_row[4] = '{4, 4, 4, 4};
  int cut_at_col[4] = '{0, 0, 0, 0};

  // armed between launch edges, so that a cut one beat ahead is never missed
  for (genvar p = 0; p < 4; p++) begin : cutting
    always @(posedge rx_clk[p])
      if (cut_left[p] != 0 && !line[p].cut_due) begin
        line[p].cut_frame(cut_at_row[p], cut_at_col[p]);
        if (cut_left[p] > 0)
          cut_left[p]--;
      end
  end

  // a frame start on every beat from a few beats on, which keeps the store
  // writer at path group 0
  task automatic frame_start_every_beat(input int p);
    cut_at_row[p] = 0;
    cut_at_col[p] = 1;
    cut_left[p] = -1;
    line[p].cut_frame(line[p].row, (line[p].col < 1070) ? line[p].col + 4 : 4);
  endtask

  function automatic bit [47:0] lane_paths(int lane);
    bit [47:0] paths = '0;
    for (int m = lane; m < PATHS; m += 4)
      paths[m] = 1'b1;
    return paths;
  endfunction

  // register checks
  task automatic expect_b3(input int c, input int expected, input string what);
    bit [31:0] data;
    read_ok(A_B3_COUNT + 4 * c, data);
    if (data[15:0] !== expected[15:0])
      report::fail($sformatf("%s: B3_COUNT%0d reads %0d, expected %0d", what, c, data[15:0], expected));
  endtask

  task automatic expect_copy_bit(input int c, input int position, input bit value, input string what);
    bit [31:0] data;
    read_ok(A_COPY_STATUS + 4 * c, data);
    if (data[position] !== value)
      report::fail($sformatf("%s: COPY_STATUS%0d bit %0d is %b, expected %b (%h)", what, c, position, data[position], value, data));
  endtask

  task automatic expect_no_irq(input bit [31:0] mask, input string what);
    bit [31:0] data;
    read_ok(A_IRQ_STATUS, data);
    if ((data & mask) != 0)
      report::fail($sformatf("%s: IRQ_STATUS %h", what, data));
  endtask

  // the negedge of port p's line clock that launches beat col of row, in the given frame or later
  task automatic wait_beat(input int p, input int frame, input int row, input int col);
    while (line[p].frame < frame || line[p].row != row)
      next_row(p);
    repeat (col + 1)
      @(negedge rx_clk[p]);
  endtask

  // first valid beat after the top region starts
  bit first_beat_seen;

  task automatic watch_first_beat(input real limit);
    real start;
    start = $realtime;
    first_beat_seen = 0;
    while (!first_beat_seen && $realtime - start < limit) begin
      @(negedge sys_clk);
      if (fab_valid === 1'b1) begin
        first_beat_seen = 1;
        if (fab_sof !== 1'b1)
          report::fail("directed: the first valid beat after the top region starts has no fab_sof");
      end else if (fab_data !== 64'd0) begin
        report::fail($sformatf("directed: fab_data %h ahead of the first valid beat", fab_data));
      end
    end
    if (!first_beat_seen)
      report::fail("directed: no valid beat after the top region starts");
  endtask

  // port 3 copies that see no J1, so that their output pointer moves only when they adjust
  int drift_paths[12] = '{21, 9, 13, 17, 25, 29, 33, 37, 41, 45, 10, 11};

  // Line beats from the row 8 event to the middle of the cycles in which the
  // B3 checks of beats 660 to 671 hold their error sums (beats 687 to 698).
  int b3_reset_beat = 692;

  // Signal degrade past a window count of 1023 on port 3 alone. Every B3 is
  // eight bits wrong. Four frames cut after H3 lock the paths, and the frames
  // after them are cut after row 1, each with a J1 in row 0 and its B3 in row
  // 1. A window of 134 frames then holds at least 129 checks, 1032 errors.
  int degrade_frames = 134;
  int degrade_threshold = 1024;

  task automatic check_sd_window();
    int p;
    int m;
    int n;
    int quick_beats;
    int short_beats;
    int beats;
    real hold;
    real nominal;

    // port 3 restarts from reset in functional mode, port 2 stops
    cut_left = '{0, 0, 0, 0};
    test_mode = 1'b0;
    set_ppm(3, 0.0);
    for (m = 0; m < PATHS; m++) begin
      line[3].ptr[m] = 522;
      line[3].corrupt_b3(m, 8'hff, -1);
    end
    set_sd(3, degrade_frames, degrade_threshold);
    set_paths(3, {48{1'b1}});

    // sys_rst_n cleared the timers, and ring B must hold on its stopped
    // working copy through the check of the fabric after the hold
    set_timers(100, 100);

    // the frame under way ends after H3 as well, at least 14 us after the start
    wait_line(3, 0, 1);
    line[3].quick_frames = 5;
    set_ctrl(4'b1000);
    wait_status(32'h0c0, 32'h080, "directed: port 3 alone for the degrade window");
    if (line[3].aligned)
      report::fail("directed: port 3 ran only after its first frame start, so its window phase is not known");

    // Every clock but rx_clk3 is held until the frame start that closes the
    // window, which leaves the simulator the rx side of port 3 alone. The
    // window count and the SD flag are rx_clk state, and they are read once
    // sys_clk and hclk run again.
    for (p = 0; p < 3; p++)
      rx_half[p] = 1.0e5;
    quick_beats = 3 * ROW_BEATS + TOH_BEATS;
    short_beats = ROW_BEATS + TOH_BEATS + 12;
    beats = (3 - line[3].row) * ROW_BEATS + TOH_BEATS - line[3].col;
    beats += 4 * quick_beats + (degrade_frames - 4) * short_beats;
    hold = beats * 2.0 * rx_half[3];
    nominal = sys_period;
    hclk_stretch = hold;
    sys_period = 2.0 * hold;
    @(sys_clk);
    sys_period = nominal;

    // the window closes as frame 135 starts, and the flags are read in its row 1
    forever begin
      next_row(3);
      if (line[3].quick_frames == 0 && line[3].row == 1)
        line[3].cut_frame(1, TOH_BEATS + 12);
      if (line[3].aligned && line[3].frame >= line[3].aligned_frame + degrade_frames && line[3].row == 1)
        break;
    end
    #(SD_MARGIN);
    for (m = 0; m < PATHS; m++) begin
      if (!book.degraded(144 + m, $realtime, 0) || !book.degraded(144 + m, $realtime, 1))
        report::fail($sformatf("directed: the model finds no signal degrade on port 3 path %0d", m));
      expect_copy_bit(144 + m, 3, 1'b1, "directed: SD of port 3 after a window of 1032 B3 errors or more");
    end
    $display("directed: degrade window of port 3 read at %0.0f ns", $realtime);

    // The fabric after the hold, checked from the next output frame start.
    // Ring A has no port, and ring B waits out its hold-off of 100 frames on
    // its stopped working copy, so every output path sends AIS-P while the
    // copies of port 3, which locked during the hold, start reading.
    selector.reset();
    fabric.restart();
    pattern_known = 0;
    monitor_on = 1;
    wait_sof(2);
    if (fabric.frames_seen != 1 || fabric.min_beats != FRAME_BEATS)
      report::fail($sformatf("directed: %0d output frames of at least %0d beats after the clock hold", fabric.frames_seen, fabric.min_beats));
    for (n = 0; n < OUT_PATHS; n++)
      expect_sent(n, -1, "directed: after the clock hold");
    for (m = 0; m < PATHS; m += 5)
      check_copy_status(144 + m, "directed: port 3 after the clock hold");
    $display("directed: fabric after the clock hold checked to %0.0f ns", $realtime);
  endtask

  task automatic run_directed();
    int p;
    int m;
    int k;
    int count_before[4];
    int path6_before;
    int path6_errors;
    int check_frame;
    int frame;
    bit [31:0] data;
    bit [47:0] port2_paths;

    // line set-up
    // port 0: B3 of every path in row 8, beats 660 to 671, and of path 1 in row 6
    // port 2: path 36 alone in lane 0, paths 1 to 3, 5 and 6 for counter reads
    // port 3: paths 4 to 7 with J1 in row 0 of its 4-row frames, the others with none
    for (m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 400;
      line[0].corrupt_b3(m, 8'hff, -1);
      line[3].ptr[m] = (m >= 4 && m < 8) ? 530 : 100;
    end
    line[0].ptr[1] = 200;
    line[2].ptr[5] = 200;
    for (m = 1; m < 7; m++)
      if (m != 5)
        line[2].ptr[m] = 300;
    for (m = 4; m < 8; m++)
      line[3].corrupt_b3(m, 8'h01, -1);
    set_ppm(3, 5000.0);
    port2_paths = ~lane_paths(0);
    port2_paths[36] = 1'b1;

    // ports 0 and 2 lock in two 4-row frames and run on whole ones, ports 1 and 3 keep 4-row frames
    set_timers(100, 100);
    set_sd(0, 1, 1);
    set_sd(3, 1, 1);
    set_paths(0, {48{1'b1}});
    set_paths(1, {48{1'b1}});
    set_paths(2, port2_paths);
    set_paths(3, {48{1'b1}});
    cut_left = '{2, -1, 2, -1};

    // Every region is first reset with its clock running, and port 1 stops
    // again. In test mode the pins alone reset the regions, so a stopped
    // region is only gated and keeps its state, while a running one goes on
    // as in functional mode.
    set_ctrl(4'b1111);
    wait_status(32'h0f0, 32'h0f0, "directed: every port running");
    set_ctrl(4'b1101);
    wait_status(32'h020, 32'h000, "directed: port 1 stopped");
    #(200.0);
    test_mode = 1'b1;

    // one SPE with B3 errors on each counter path, after the first B3 after lock has been sent
    wait_line_frame(2, 3);
    wait_line(2, 0, 8);
    for (m = 1; m < 4; m++) begin
      line[2].corrupt_b3(m, 8'h0f, 1);
      count_before[m] = line[2].b3_total[m];
    end
    line[2].corrupt_b3(5, 8'h0f, 1);
    line[2].corrupt_b3(6, 8'h3c, 1);
    path6_before = line[2].b3_total[6];
    check_frame = line[2].frame + 1;

    // The drift raises each fill by about five bytes a frame, so every
    // reading copy finds its fill out of 7 to 9 at one of its first two H1
    // bytes after lock, and adjusts.
    while (line[3].state[drift_paths[0]] != PI_NORM)
      next_row(3);
    @(output_frame);
    #(0.4 * FRAME_NS);
    for (k = 0; k < 12; k++) begin
      read_ok(A_COPY_STATUS + 4 * (144 + drift_paths[k]), data);
      if (data[4] !== 1'b1 || data[25:16] == 10'd0)
        report::fail($sformatf("directed: COPY_STATUS%0d %h, a reading copy at +5000 ppm that never adjusted", 144 + drift_paths[k], data));
    end

    // a path alone in its lane moves its own write pointer
    expect_copy_bit(96 + 36, 4, 1'b1, "directed: path 36 alone in lane 0 of port 2");

    // Counter reads after the B3 of path 5 and ahead of that of path 6. Path 6
    // is read last, and port 2's channel is left after an odd number of reads.
    wait_beat(2, check_frame, 6, 420);
    check_b3(1, "directed: port 0 path 1");
    expect_b3(96 + 5, 4, "directed: port 2 path 5");
    expect_b3(96 + 5, 0, "directed: port 2 path 5 read again");
    expect_b3(96 + 6, 0, "directed: port 2 path 6 ahead of its error");
    $display("directed: %0d output bytes checked by %0.0f ns", fabric.bytes_checked, $realtime);

    // Two frame starts on consecutive beats of port 0 close the windows of
    // pair group 0 twice in a row. Every SPE carries B3 errors, so the first
    // close sets SD, and the second must judge the empty window of the one-beat
    // frame and clear it. The rx reset amid the row 8 B3 checks below waits
    // for a frame of whole rows after it.
    frame = line[0].frame;
    line[0].cut_frame(0, 1);
    while (line[0].frame < frame + 2 || line[0].row != 1)
      next_row(0);
    #(SD_MARGIN);
    for (m = 0; m < 4; m++) begin
      if (book.degraded(m, $realtime, 0) || book.degraded(m, $realtime, 1))
        report::fail($sformatf("directed: the model finds signal degrade on port 0 path %0d after a one-beat frame", m));
      expect_copy_bit(m, 3, 1'b0, "directed: SD of pair group 0 after a one-beat frame");
    end
    wait_line_frame(0, frame + 3);

    // The model resets a port that stops, which test mode does not, so the
    // fabric checker ends here.
    monitor_on = 0;

    // port 1 was gated since it stopped, so it starts unlocked
    write_ok(A_IRQ_STATUS, 32'h1ff);
    set_ctrl(4'b1111);
    wait_status(32'h020, 32'h020, "directed: port 1 running");
    for (m = 0; m < 4; m++)
      expect_copy_bit(48 + 13 * m, 0, 1'b0, "directed: lock of port 1 right after it starts");
    expect_no_irq(32'h020, "directed: port 1 right after it starts");

    // a window of 0 clears the SD flags of every lane
    for (m = 4; m < 8; m++)
      expect_copy_bit(144 + m, 3, 1'b1, "directed: SD of port 3 with B3 errors in every window");
    set_ctrl(4'b0111);
    wait_status(32'h080, 32'h000, "directed: port 3 stopped");
    set_sd(3, 0, 0);
    set_ctrl(4'b1111);
    wait_status(32'h080, 32'h080, "directed: port 3 running again");
    #(1000.0);
    for (m = 4; m < 8; m++)
      expect_copy_bit(144 + m, 3, 1'b0, "directed: SD of port 3 with a window of 0");

    // rx reset of port 0 while the B3 checks of row 8 hold their error sums
    wait_beat(0, check_frame, 8, b3_reset_beat);
    rx_rst_n[0] = 1'b0;
    update_ports($realtime);
    #(100.0);
    rx_rst_n[0] = 1'b1;
    update_ports($realtime);
    wait_status(32'h010, 32'h010, "directed: port 0 after its rx reset");
    for (m = 0; m < 4; m++)
      expect_b3(m, 0, "directed: B3 count after an rx reset amid B3 errors");

    // port 3 stopped is gated on its sys_clk side as well, so an rx reset there leaves its status
    set_ctrl(4'b0111);
    wait_status(32'h080, 32'h000, "directed: port 3 stopped again");
    #(200.0);
    expect_copy_bit(144 + 21, 0, 1'b1, "directed: lock of stopped port 3");
    write_ok(A_IRQ_STATUS, 32'h1ff);
    rx_rst_n[3] = 1'b0;
    update_ports($realtime);
    #(200.0);
    rx_rst_n[3] = 1'b1;
    update_ports($realtime);
    #(2000.0);
    expect_no_irq(32'h080, "directed: rx reset of stopped port 3");
    expect_copy_bit(144 + 21, 0, 1'b1, "directed: lock of port 3 after an rx reset while stopped");

    // sys_rst_n falls after three valid beats in a row at the fabric, when the
    // beat registers ahead of the output hold a valid beat too. Port 2's rx
    // side runs on, and the restart must neither send a beat ahead of the
    // frame start nor clear the count of path 6.
    path6_errors = line[2].b3_total[6] - path6_before;
    if (path6_errors != 4)
      report::fail($sformatf("directed: the model counted %0d errors on port 2 path 6", path6_errors));
    k = 0;
    while (k < 3) begin
      @(negedge sys_clk);
      k = (fab_valid === 1'b1) ? k + 1 : 0;
    end
    sys_rst_n = 1'b0;
    update_ports($realtime);
    #(200.0);
    @(negedge hclk);
    sys_rst_n = 1'b1;
    port_en = '0;
    for (p = 0; p < 4; p++)
      path_en[p] = '0;
    update_ports($realtime);
    repeat (4)
      @(negedge hclk);
    set_paths(2, port2_paths);
    fork
      watch_first_beat(5000.0);
      set_ctrl(4'b0100);
    join
    wait_status(32'h040, 32'h040, "directed: port 2 after sys_rst_n");
    expect_b3(96 + 6, path6_errors, "directed: port 2 path 6 after sys_rst_n in test mode");

    // Counter reads of path group 0 with the store writer held there, so
    // that each read meets its path on two cycles in a row. They come ahead
    // of the B3 of the SPE that the stop cut short.
    for (m = 1; m < 4; m++)
      if (line[2].b3_total[m] - count_before[m] != 4)
        report::fail($sformatf("directed: the model counted %0d errors on port 2 path %0d", line[2].b3_total[m] - count_before[m], m));
    frame_start_every_beat(2);
    #(1000.0);
    for (m = 1; m < 4; m++)
      expect_b3(96 + m, 4, "directed: port 2 group 0 read with a frame start on every beat");

    check_sd_window();
    $display("directed: done at %0.0f ns", $realtime);
  endtask

  // stretch one high phase of rx_clk p, which delays every later byte of the port
  task automatic delay_line_clock(input int p, input real delay);
    real half;
    @(negedge rx_clk[p]);
    half = rx_half[p];
    rx_half[p] = half + delay;
    @(posedge rx_clk[p]);
    rx_half[p] = half;
  endtask

  // Fill latency at its bound. A byte that is missing from the fill at the
  // H1 sample, this long after its write, is counted one cycle later at the
  // earliest, and silicon can add a synchronizer cycle to that.
  task automatic check_fill_latency();
    real edge_age;
    real drift;
    real age;
    real delay;
    longint x;
    int frame;
    int tries;
    int n;
    int c;
    int p;
    int target;
    real into;
    real sample_point;
    edge_age = FILL_BOUND - 2.0 * sys_period + 0.8;

    // every H2 of row 3 has been seen 0.34 of a frame after its start
    sample_point = 0.34 * FRAME_NS;

    // An output path that sent no justification at its last H1 and may adjust
    // at the next is picked. Its copy's byte r+6 of that H1 is then delayed,
    // so that at the next H1 it is edge_age old, bytes r to r+5 older and
    // byte r+7 not yet written. A fill that counts the byte is 7, and one that
    // misses it is 6 and increments.
    target = -1;
    for (tries = 0; tries < 4 && target < 0; tries++) begin
      if (tries > 0)
        @(output_frame);
      into = $realtime - fabric.sof_time[fabric.frame % HISTORY];
      if (into < sample_point)
        wait_ns(sample_point - into);
      frame = fabric.frame;
      for (n = 0; n < OUT_PATHS && target < 0; n++) begin
        if (fabric.mode[n] != fabric.OM_SYNC || fabric.seen_kind[n][frame % HISTORY] != EV_NONE || frame - fabric.last_event[n] < 3)
          continue;
        c = copy_of(n, fabric.side[n]);
        p = c / PATHS;
        drift = 7 * FRAME_BEATS / 4 * sys_period - 2 * FRAME_BEATS * rx_half[p];
        x = fabric.sample_read[n] + 6;
        if (x >= book.count[c])
          continue;
        delay = fabric.byte_age(c, x, fabric.seen_time[n][frame % HISTORY]) + drift - edge_age;
        if (delay > 1.0 && delay < 3000.0)
          target = n;
      end
    end
    if (target < 0) begin
      report::fail("fill latency: no synchronized output path free to adjust");
      return;
    end
    n = target;
    delay_line_clock(p, delay);

    // the next H1 of the path
    @(output_frame);
    wait_ns(sample_point);
    if (fabric.frame != frame + 1 || fabric.mode[n] != fabric.OM_SYNC || copy_of(n, fabric.side[n]) != c) begin
      report::fail($sformatf("fill latency: output path %0d lost its copy %0d before the placed H1", n, c));
      return;
    end
    x = fabric.sample_read[n] + 6;
    age = fabric.byte_age(c, x, fabric.seen_time[n][fabric.frame % HISTORY]);
    if (age < edge_age - 0.2 || age > edge_age + 0.2 || fabric.byte_age(c, x + 1, fabric.seen_time[n][fabric.frame % HISTORY]) > 0.0)
      report::fail($sformatf("fill latency: byte %0d of copy %0d placed %0.2f ns after its write at the H1 of output path %0d, %0.2f ns wanted", x, c, age, n, edge_age));
    case (fabric.seen_kind[n][fabric.frame % HISTORY])
      EV_NONE: $display("fill latency: output path %0d counted byte %0d of copy %0d %0.2f ns after its write, within %0.1f ns", n, x, c, age, FILL_BOUND);
      EV_INC: report::fail($sformatf("fill latency: output path %0d incremented with byte %0d of copy %0d written %0.2f ns before the H1 sample, so its fill counts the byte past %0.1f ns", n, x, c, age, FILL_BOUND));
      default: report::fail($sformatf("fill latency: output path %0d sent event %0d at a fill of 6 or 7", n, fabric.seen_kind[n][fabric.frame % HISTORY]));
    endcase
  endtask
