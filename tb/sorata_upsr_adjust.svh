  // The adjust run keeps both rings busy in the same frames. Ring A: port 0
  // runs 290 ppm fast, and its far end moves the J1 of every path by an NDF
  // in every fourth frame, so the selected copy can justify only inside the
  // NDFs of its own J1 moves. Ring B: port 2 at +300 ppm, port 3 at -300 ppm,
  // and every path is forced to the other copy every fourth frame. Pairs of
  // port 0 paths outside the moves lose and regain their lock meanwhile, and
  // PATH_CMD is read across the visits that take a forced switch.

  // port 0 paths whose lock changes come one line beat apart, and one pair
  // two beats apart, taken in turn
  localparam int LOCK_PAIRS = 5;
  int lock_pair[LOCK_PAIRS][2] = '{'{36, 40}, '{37, 41}, '{38, 42}, '{39, 43}, '{38, 46}};
  int lock_turns = 8;
  bit [47:0] lock_paths;
  bit lock_done;

  // output frames of the two scenarios, from ring B's first forced switch
  int adjust_frames = 20;

  // cycles of the PATH_CMD reads against each path's visit, from the first read
  int sweep_first = -44;

  // Bounds of the fill sampled at H1, checked from the first forced switch
  // on. A copy that is not sent justifies at every H1, and the one sent
  // waits at most three frames, in which 300 ppm moves its fill by less than
  // one byte, so the sample never passes the bound that the justification
  // rule itself keeps.
  int fill_floor = 6;
  int fill_ceiling = 10;

  // The lock changes read IRQ_STATUS beside the main sequence, so each
  // group of transfers holds the bus.
  bit bus_held;

  task automatic hold_bus();
    while (bus_held)
      #(100.0);
    bus_held = 1;
  endtask

  task automatic wait_cycle(input int f, input int c, input string what);
    real t;
    t = cycle_start(f, c);
    if (t < $realtime)
      report::fail($sformatf("%s: cycle %0d of output frame %0d has passed", what, c, f));
    else
      wait_ns(t - $realtime);
  endtask

  // A read whose address phase is sampled by the hclk rising edge at
  // address_edge. The bus clock's low phase is stretched once, as for write_at.
  task automatic read_at(input real address_edge, input bit [11:0] addr, output bit [31:0] data);
    real data_end;
    real fall;
    data_end = address_edge + 20.0;
    fall = hclk_fall + 20.0 * $floor((data_end - 50.0 - hclk_fall) / 20.0);
    if (fall < $realtime + 6.0) begin
      report::fail($sformatf("PATH_CMD reads: a read due at %0.3f ns comes too late", address_edge));
      data = 32'hxxxx_xxxx;
      return;
    end
    wait_ns(fall - 5.0 - $realtime);
    hclk_stretch = data_end - 50.0 - fall;
    wait_ns(fall + 20.0 + hclk_stretch - 5.0 - $realtime);
    read_ok(addr, data);
  endtask

  // Path first+i is read with its address phase in cycle 64n+32+sweep_first+i
  // of output frame f, after a forced switch written in the frame before.
  // Each read returns the path before its visit or after it, and the reads
  // placed later give the later state.
  task automatic sweep_path_cmd(input int first, input int f, input bit [31:0] earlier, input bit [31:0] later, input string what);
    bit [31:0] data;
    int n;
    int offset;
    int last_before;
    int first_after;
    int wrong;
    string others;
    others = "";
    last_before = sweep_first - 1;
    first_after = sweep_first + 48;
    wrong = 0;
    hold_bus();
    for (int i = 0; i < 48; i++) begin
      n = first + i;
      offset = sweep_first + i;
      read_at(cycle_start(f, 64 * n + 32 + offset) + 0.5 * sys_period, A_PATH_CMD + 4 * n, data);
      if (data === earlier) begin
        last_before = offset;
        if (first_after < offset)
          report::fail($sformatf("%s: PATH_CMD%0d read at 64n+32%s gives %h, the state before the visit, after a read at 64n+32%s gave the state after it", what, n, signed_text(offset), data, signed_text(first_after)));
      end else if (data === later) begin
        if (first_after > offset)
          first_after = offset;
      end else begin
        wrong++;
        others = {others, $sformatf(" %h at %s", data, signed_text(offset))};
        report::fail($sformatf("%s: PATH_CMD%0d read with its address phase at cycle 64n+32%s of the frame of its visit gives %h, expected %h before the visit or %h after it", what, n, signed_text(offset), data, earlier, later));
      end
    end
    bus_held = 0;
    $display("%s: PATH_CMD reads at 64n+32%s to 64n+32%s: %h up to %s, %h from %s, %0d other words%s", what, signed_text(sweep_first), signed_text(sweep_first + 47), earlier, signed_text(last_before), later, signed_text(first_after), wrong, others);
    if (last_before < sweep_first || first_after >= sweep_first + 48)
      report::fail($sformatf("%s: the PATH_CMD reads do not span the visit", what));
  endtask

  // forced switches to the other copy on every path of ring B, written after
  // ring B's visits of output frame f
  task automatic force_ring_b(input int f, input int code);
    wait_cycle(f, 64 * OUT_PATHS + 64, "adjust: ring B commands");
    hold_bus();
    for (int n = 48; n < OUT_PATHS; n++)
      command_ok(n, code);
    bus_held = 0;
  endtask

  // far end of port 0: every path outside the lock pairs moves its J1 up by
  // one to three slots in every fourth line frame
  task automatic far_end_moves(input int first_frame, input int rounds);
    for (int k = 0; k < rounds; k++) begin
      wait_line_frame(0, first_frame + 4 * k);
      for (int m = 0; m < PATHS; m++)
        if (!lock_paths[m])
          line[0].post(m, EV_NDF, line[0].ptr[m] + 1 + (m + k) % 3);
    end
  endtask

  task automatic expect_lock_event(input int turn, input string change);
    bit [31:0] data;
    int pair;
    pair = turn % LOCK_PAIRS;
    read_ok(A_IRQ_STATUS, data);
    $display("adjust: lock turn %0d, port 0 paths %0d and %0d %s in line frame %0d: IRQ_STATUS %h", turn, lock_pair[pair][0], lock_pair[pair][1], change, line[0].frame, data);
    if (data[4] !== 1'b1)
      report::fail($sformatf("adjust: port 0 paths %0d and %0d %s, their pointers %0d line beats apart, and IRQ_STATUS reads %h without bit 4", lock_pair[pair][0], lock_pair[pair][1], change, lock_pair[pair][1] / 4 - lock_pair[pair][0] / 4, data));
    write_ok(A_IRQ_STATUS, 32'h010);
    read_ok(A_IRQ_STATUS, data);
    if (data[4] !== 1'b0)
      report::fail($sformatf("adjust: IRQ_STATUS reads %h after bit 4 was cleared", data));
  endtask

  // Turn k sends AIS pointers on its pair in line frames 2k to 2k+2, counted
  // from the first, so the pair loses its lock in frame 2k+2 and regains it
  // at the NDF of frame 2k+3. From frame 2 on one pair changes its lock in
  // each frame, and IRQ_STATUS bit 4 is read in row 5 after it and cleared.
  task automatic lock_changes(input int first_frame);
    bit [31:0] data;
    int k;
    int m;
    for (int r = 0; r < 2 * lock_turns + 2; r++) begin
      wait_line_frame(0, first_frame + r);
      if (r % 2 == 0 && r / 2 < lock_turns)
        for (int j = 0; j < 2; j++)
          line[0].mode[lock_pair[(r / 2) % LOCK_PAIRS][j]] = TX_AIS;
      if (r % 2 == 1 && r >= 3)
        for (int j = 0; j < 2; j++)
          line[0].mode[lock_pair[((r - 3) / 2) % LOCK_PAIRS][j]] = TX_NORMAL;
      wait_line(0, 0, 5);
      hold_bus();
      if (r < 2) begin
        read_ok(A_IRQ_STATUS, data);
        bus_held = 0;
        if (data[4] !== 1'b0)
          report::fail($sformatf("adjust: IRQ_STATUS reads %h with no lock change on port 0", data));
        continue;
      end
      k = (r % 2 == 0) ? (r - 2) / 2 : (r - 3) / 2;
      for (int j = 0; j < 2; j++) begin
        m = lock_pair[k % LOCK_PAIRS][j];
        if (line[0].state[m] != ((r % 2 == 0) ? PI_AIS : PI_NORM))
          report::fail($sformatf("adjust: port 0 path %0d in interpreter state %0d after turn %0d", m, line[0].state[m], k));
      end
      expect_lock_event(k, (r % 2 == 0) ? "lost their lock" : "locked again");
      bus_held = 0;
    end
    lock_done = 1;
  endtask

  // lowest and highest fill samples of a set of output paths
  task automatic report_fill(input int first, input int last, input string what);
    int low_est = 99;
    int high_est = -1;
    int low_sure = 99;
    int low_maybe = 99;
    int high_sure = -1;
    int high_maybe = -1;
    int low_path = -1;
    int high_path = -1;
    int samples = 0;
    int outside = 0;
    int outside_frame = -1;
    for (int n = first; n <= last; n++) begin
      if (n < 48 && lock_paths[n] || fabric.fill_samples[n] == 0)
        continue;
      samples += fabric.fill_samples[n];
      if (fabric.fill_fail_frame[n] >= 0) begin
        outside++;
        if (outside_frame < 0 || fabric.fill_fail_frame[n] < outside_frame)
          outside_frame = fabric.fill_fail_frame[n];
      end
      if (fabric.fill_est_min[n] < low_est) begin
        low_est = fabric.fill_est_min[n];
        low_path = n;
      end
      if (fabric.fill_est_max[n] > high_est) begin
        high_est = fabric.fill_est_max[n];
        high_path = n;
      end
      if (fabric.fill_sure_min[n] < low_sure) low_sure = fabric.fill_sure_min[n];
      if (fabric.fill_maybe_min[n] < low_maybe) low_maybe = fabric.fill_maybe_min[n];
      if (fabric.fill_sure_max[n] > high_sure) high_sure = fabric.fill_sure_max[n];
      if (fabric.fill_maybe_max[n] > high_maybe) high_maybe = fabric.fill_maybe_max[n];
    end
    if (samples == 0) begin
      report::fail($sformatf("%s: no fill sample at H1", what));
      return;
    end
    $display("%s: %0d fill samples at H1, lowest %0d (%s, within %0d to %0d), highest %0d (%s, within %0d to %0d)", what, samples, low_est, fabric.sample_place(low_path, 0), low_sure, low_maybe, high_est, fabric.sample_place(high_path, 1), high_sure, high_maybe);
    if (outside > 0)
      $display("%s: %0d output paths sampled a fill outside %0d to %0d, the first in output frame %0d", what, outside, fill_floor, fill_ceiling, outside_frame);
  endtask

  function automatic void watch_fill(int first, int last);
    for (int n = first; n <= last; n++)
      if (n >= 48 || !lock_paths[n]) begin
        fabric.fill_floor[n] = fill_floor;
        fabric.fill_ceiling[n] = fill_ceiling;
      end
  endfunction

  task automatic run_adjust();
    int f;
    int g;
    int events[6];
    lock_paths = '0;
    lock_done = 0;
    bus_held = 0;
    for (int k = 0; k < LOCK_PAIRS; k++)
      for (int j = 0; j < 2; j++)
        lock_paths[lock_pair[k][j]] = 1'b1;
    for (int m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 100 + 7 * m;
      line[1].ptr[m] = 110 + 7 * m;
      line[2].ptr[m] = 60 + 9 * m;
      line[3].ptr[m] = 70 + 9 * m;
    end
    set_ppm(0, 290.0);
    set_ppm(2, 300.0);
    set_ppm(3, -300.0);
    bring_up(4'hf, 100000, 100000);
    write_ok(A_IRQ_STATUS, 32'h1ff);
    expect_reg(A_IRQ_STATUS, 32'h010, 32'h000, "adjust: IRQ_STATUS cleared");

    f = fabric.frame + 1;
    fork
      far_end_moves(line[0].frame + 1, adjust_frames / 4 + 1);
      lock_changes(line[0].frame + 1);
    join_none

    // ring B: forced switch to protection, with reads across the visits
    // that take it. Before the visit the command is pending (bits 2 and
    // 6:4), after it the forced request stands (10:8) with protection
    // selected.
    force_ring_b(f, CMD_FORCE_P);
    sweep_path_cmd(48, f + 1, 32'h0000_0044, 32'h0000_0501, "adjust: ring B, every port running, forced switch to protection");
    watch_fill(0, OUT_PATHS - 1);
    for (int k = 1; k < adjust_frames / 4; k++)
      force_ring_b(f + 4 * k, (k % 2 == 1) ? CMD_FORCE_W : CMD_FORCE_P);

    // the last switches have reached the J1 of their NDF frames
    wait_sof(3);
    for (int step = 0; step < 16 && unsynced({96{1'b1}} & ~{48'd0, lock_paths}) != 0; step++)
      #(FRAME_NS / 8.0);

    // what the scenarios sent
    for (int k = 0; k < 6; k++)
      events[k] = 0;
    for (int n = 0; n < OUT_PATHS; n++) begin
      if (n < 48 && lock_paths[n])
        continue;
      events[3 * (n / 48)] += fabric.inc_count[n] + fabric.dec_count[n];
      events[3 * (n / 48) + 1] += fabric.fold_inc_count[n] + fabric.fold_dec_count[n];
      events[3 * (n / 48) + 2] += fabric.resync_inc_count[n] + fabric.resync_dec_count[n];
    end
    $display("adjust: ring A sent %0d justifications on their own, %0d inside J1 move NDFs and %0d inside switch or end of AIS-P NDFs, ring B %0d, %0d and %0d", events[0], events[1], events[2], events[3], events[4], events[5]);
    for (int n = 0; n < 48; n++)
      if (!lock_paths[n] && fabric.dec_count[n] + fabric.fold_dec_count[n] + fabric.resync_dec_count[n] == 0)
        report::fail($sformatf("adjust: output path %0d sent no decrement in %0d frames at +290 ppm", n, adjust_frames));
    if (events[5] == 0)
      report::fail("adjust: ring B sent no justification inside the NDF of a forced switch");
    for (int n = 48; n < OUT_PATHS; n++)
      if (fabric.switch_count[n] < adjust_frames / 4 - 1)
        report::fail($sformatf("adjust: output path %0d switched %0d times", n, fabric.switch_count[n]));
    report_fill(0, 47, "adjust: ring A, J1 moves every fourth frame at +290 ppm");
    report_fill(48, 95, "adjust: ring B, forced switches every fourth frame at +300 and -300 ppm");
    if (unsynced({96{1'b1}} & ~{48'd0, lock_paths}) != 0)
      report::fail($sformatf("adjust: %0d output paths outside the lock pairs carry no checked traffic", unsynced({96{1'b1}} & ~{48'd0, lock_paths})));

    // port 0 alone: forced switch to working, with reads across its visits;
    // protection, stopped, is in SF (bit 14) throughout
    while (!lock_done)
      next_row(0);
    set_ctrl(4'b0001);
    wait_sof(1);
    g = fabric.frame + 1;
    wait_cycle(g, 64 * 48 + 64, "adjust: ring A commands");
    for (int n = 0; n < 48; n++)
      command_ok(n, CMD_FORCE_W);
    sweep_path_cmd(0, g + 1, 32'h0000_4034, 32'h0000_4500, "adjust: ring A, port 0 alone, forced switch to working");
  endtask
