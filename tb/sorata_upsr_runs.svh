  // model against itself: the line generator feeds the partition model
  task automatic run_model();
    int p;
    int m;
    int counted[4][PATHS];
    bit [47:0] all_paths;
    all_paths = {48{1'b1}};
    for (p = 0; p < 4; p++) begin
      line[p].set_provisioned(all_paths, $realtime);
      line[p].set_running(1, $realtime);
      line[p].sd_window = 2;
      line[p].sd_threshold = 4;
      line_mode(p, TX_NORMAL);
    end
    wait_line(0, 4, 5);
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++) begin
        if (line[p].state[m] != PI_NORM || line[p].active[m] != line[p].ptr[m])
          report::fail($sformatf("model: port %0d path %0d not locked at its pointer after three frames", p, m));
        counted[p][m] = book.count[line[p].copy_index(m)];
      end

    // one event of each kind on port 0
    line[0].post(1, EV_INC, 0);
    line[0].post(2, EV_DEC, 0);
    line[0].post(3, EV_NDF, 40);
    line[0].post(4, EV_NEWPTR, 600);
    line[0].corrupt_b3(5, 8'h0f, 2);
    wait_line(0, 1, 5);
    line[0].post(4, EV_NEWPTR, 600);
    for (m = 6; m < 14; m++)
      line[0].mode[m] = TX_INV;
    for (m = 14; m < 17; m++)
      line[0].mode[m] = TX_AIS;
    wait_line(0, 1, 5);
    line[0].post(4, EV_NEWPTR, 600);
    wait_line(0, 1, 5);
    if (line[0].inc_events[1] != 1 || line[0].active[1] != line[0].ptr[1])
      report::fail("model: increment not followed");
    if (line[0].dec_events[2] != 1 || line[0].active[2] != line[0].ptr[2])
      report::fail("model: decrement not followed");
    if (line[0].ndf_events[3] != 1 || line[0].active[3] != 40)
      report::fail("model: NDF not followed");
    if (line[0].ndf_events[4] != 1 || line[0].active[4] != 600)
      report::fail($sformatf("model: new pointer taken %0d times, active %0d", line[0].ndf_events[4], line[0].active[4]));
    wait_line(0, 6, 5);
    for (m = 14; m < 17; m++)
      if (line[0].state[m] != PI_AIS)
        report::fail($sformatf("model: path %0d not in AIS after three AIS pointers", m));
    for (m = 6; m < 14; m++)
      if (line[0].state[m] != PI_LOP)
        report::fail($sformatf("model: path %0d not in LOP after eight invalid pointers", m));
    if (line[0].b3_total[5] != 8)
      report::fail($sformatf("model: %0d B3 errors counted, 8 sent", line[0].b3_total[5]));
    for (m = 0; m < PATHS; m++)
      if (m != 5 && line[0].b3_total[m] != 0 && !(m >= 3 && m <= 4) && !(m >= 14 && m <= 16))
        report::fail($sformatf("model: %0d B3 errors on clean path %0d", line[0].b3_total[m], m));

    // recovery from AIS with an NDF and from LOP with three pointers
    for (m = 6; m < 17; m++)
      line[0].mode[m] = TX_NORMAL;
    wait_line(0, 4, 5);
    for (m = 6; m < 17; m++)
      if (line[0].state[m] != PI_NORM || line[0].active[m] != line[0].ptr[m])
        report::fail($sformatf("model: path %0d did not relock", m));

    // stores: J1 marks 783 bytes apart and carrying the copy's side
    wait_line(0, 2, 5);
    for (p = 1; p < 4; p++)
      for (m = 0; m < PATHS; m++) begin : stream_check
        int c;
        longint x;
        longint last;
        c = line[p].copy_index(m);
        last = -1;
        for (x = book.count[c] - DEPTH + 1; x < book.count[c]; x++)
          if (book.mark[c][x % DEPTH]) begin
            if (book.data[c][x % DEPTH][7] != side_of(c))
              report::fail($sformatf("model: J1 of copy %0d without its side", c));
            if (last >= 0 && x - last != SPE_BYTES)
              report::fail($sformatf("model: copy %0d J1 marks %0d bytes apart", c, x - last));
            last = x;
          end
        if (line[p].b3_total[m] != 0)
          report::fail($sformatf("model: %0d B3 errors on port %0d path %0d", line[p].b3_total[m], p, m));
      end
  endtask

  // the fabric checker against the behavioral read side, with faults it must find
  task automatic run_checker();
    int p;
    int errors;
    int clean;
    bit [47:0] all_paths;
    all_paths = {48{1'b1}};
    use_mock = 1;
    selector.holdoff = 0;
    selector.wtr = 0;
    set_ppm(0, 300.0);
    set_ppm(1, -300.0);
    set_ppm(2, 120.0);
    set_ppm(3, -60.0);
    for (p = 0; p < 4; p++) begin
      line[p].set_provisioned(all_paths, $realtime);
      line[p].set_running(1, $realtime);
      line_mode(p, TX_NORMAL);
    end
    port_en = 4'hf;
    top_on = 1;
    top_change = $realtime;
    fabric.restart();
    wait_sof(6);
    expect_all_synced("checker after lock");
    line[0].post(1, EV_INC, 0);
    line[0].post(2, EV_DEC, 0);
    line[0].post(3, EV_NDF, 500);
    line[2].post(4, EV_NDF, 30);
    line[0].mode[6] = TX_AIS;
    wait_sof(6);
    if (fabric.move_count[3] != 1 || fabric.move_count[52] != 1)
      report::fail("checker: J1 moves not seen");
    if (fabric.switch_count[6] != 1)
      report::fail("checker: switch not seen");
    line[0].mode[6] = TX_NORMAL;
    wait_sof(4);
    if (fabric.switch_count[6] != 2)
      report::fail("checker: switch back not seen");
    expect_all_synced("checker");
    $display("checker: %0d increments, %0d decrements on path 0", fabric.inc_count[0], fabric.dec_count[0]);
    if (fabric.dec_count[0] == 0 || fabric.inc_count[48] + fabric.inc_count[0] + fabric.dec_count[1] == 0)
      report::fail("checker: no justification seen at the frequency offsets");

    // faults the checker must report
    clean = report::errors;
    errors = report::errors;
    report::quiet = 1;
    mock.fault = 1;
    wait_sof(1);
    if (report::errors == errors)
      report::fail("checker: a slipped byte was not found");
    errors = report::errors;
    mock.fault = 2;
    mock.fault_path = 20;
    wait_sof(2);
    if (report::errors == errors)
      report::fail("checker: a wrong pointer was not found");
    report::errors = clean;
    report::quiet = 0;
    mock.fault = 0;
  endtask

  // common steps

  // a point in the next output frame
  task automatic wait_frame_point(input real fraction);
    @(output_frame);
    #(fraction * FRAME_NS);
  endtask

  task automatic expect_ring_synced(input int ring, input string what);
    int n;
    int missing = 0;
    for (n = 48 * ring; n < 48 * ring + 48; n++)
      if (fabric.mode[n] != fabric.OM_SYNC)
        missing++;
    if (missing != 0)
      report::fail($sformatf("%s: %0d output paths of ring %0d carry no checked traffic", what, missing, ring));
  endtask

  // output paths not yet carrying checked traffic
  function automatic int unsynced(bit [95:0] wanted);
    int n;
    int missing = 0;
    for (n = 0; n < OUT_PATHS; n++)
      if (wanted[n] && fabric.mode[n] != fabric.OM_SYNC)
        missing++;
    return missing;
  endfunction

  // provisioning with a long hold-off, so that no path switches while its copies lock
  task automatic provision(input bit [3:0] ports, input int wtr);
    int p;
    set_timers(8, wtr);
    for (p = 0; p < 4; p++)
      if (ports[p])
        set_paths(p, {48{1'b1}});
    set_ctrl(ports);
  endtask

  // wait until every path of the provisioned rings, except those skipped, is sent from a usable copy
  task automatic await_traffic(input bit [3:0] ports, input bit [95:0] skip, input int holdoff, input int wtr);
    int frames;
    bit [95:0] wanted;
    wanted = ~skip & {{48{ports[2] || ports[3]}}, {48{ports[0] || ports[1]}}};
    for (frames = 0; frames < 8 && unsynced(wanted) != 0; frames++)
      wait_sof(1);
    if (unsynced(wanted) != 0)
      report::fail($sformatf("bring-up: %0d output paths carry no checked traffic", unsynced(wanted)));
    $display("bring-up: traffic on every path after %0d output frames", fabric.frames_seen);
    set_timers(holdoff, wtr);
  endtask

  // provision and wait for traffic on every path
  task automatic bring_up(input bit [3:0] ports, input int holdoff, input int wtr);
    provision(ports, wtr);
    await_traffic(ports, '0, holdoff, wtr);
  endtask

  // selected copy as sent, -1 for AIS-P and -2 when not known
  function automatic int sent_side(int n);
    if (fabric.mode[n] == fabric.OM_SYNC)
      return fabric.side[n];
    if (fabric.mode[n] == fabric.OM_AIS || fabric.mode[n] == fabric.OM_AIS_MID)
      return -1;
    return -2;
  endfunction

  task automatic expect_sent(input int n, input int side, input string what);
    if (sent_side(n) != side)
      report::fail($sformatf("%s: output path %0d sends %0d, expected %0d", what, n, sent_side(n), side));
  endtask

  task automatic wait_line_frame(input int p, input int frame);
    while (line[p].frame < frame)
      @(line_row[p]);
  endtask

  // expectations that must hold within a number of output frames
  int want_path[128];
  int want_side[128];
  string want_what[128];
  int want_count = 0;

  function automatic void want(int n, int side, string what);
    want_path[want_count] = n;
    want_side[want_count] = side;
    want_what[want_count] = what;
    want_count++;
  endfunction

  // each expectation counts as met once it is seen at a frame start, after
  // the earlier expectations of the same path
  task automatic await_wants(input int frames);
    int f;
    int k;
    int j;
    bit all;
    bit ready;
    bit met[128];
    for (k = 0; k < want_count; k++)
      met[k] = 0;
    for (f = 0; f < frames; f++) begin
      wait_sof(1);
      all = 1;
      for (k = 0; k < want_count; k++) begin
        ready = 1;
        for (j = 0; j < k; j++)
          if (want_path[j] == want_path[k] && !met[j])
            ready = 0;
        if (ready && !met[k] && sent_side(want_path[k]) == want_side[k]) begin
          met[k] = 1;
          if (fabric.trace_path == -2)
            $display("await: %s met in frame %0d", want_what[k], fabric.frame);
        end
        all = all && met[k];
      end
      if (all)
        break;
    end
    for (k = 0; k < want_count; k++)
      if (!met[k])
        report::fail($sformatf("%s: output path %0d sends %0d, expected %0d within %0d frames", want_what[k], want_path[k], sent_side(want_path[k]), want_side[k], frames));
    want_count = 0;
  endtask

  task automatic expect_ndfs(input int n, input int earlier, input int count, input string what);
    if (fabric.ndf_count[n] - earlier != count)
      report::fail($sformatf("%s: output path %0d sent %0d NDFs, expected %0d", what, n, fabric.ndf_count[n] - earlier, count));
  endtask

  // register checks against the model
  task automatic check_copy_status(input int c, input string what);
    bit [31:0] data;
    int n;
    int expected;
    n = out_path_of(c);
    read_ok(A_COPY_STATUS + 4 * c, data);
    expected = line[c / 48].status_bits(c % 48);
    if (data[2:0] !== expected[2:0])
      report::fail($sformatf("%s: COPY_STATUS%0d lock/AIS/LOP %b, model %b", what, c, data[2:0], expected[2:0]));
    if (data[3] !== book.degraded(c, $realtime, 0) && book.degraded(c, $realtime, 0) == book.degraded(c, $realtime, 1))
      report::fail($sformatf("%s: COPY_STATUS%0d SD %b", what, c, data[3]));
    if (book.surely_usable(c, $realtime) && data[5:4] !== 2'b11)
      report::fail($sformatf("%s: COPY_STATUS%0d reading/J1 seen %b for a usable copy", what, c, data[5:4]));
    if (!book.writing[c] && $realtime - book.stop_time[c] > FAIL_MAX && data[4] !== 1'b0)
      report::fail($sformatf("%s: COPY_STATUS%0d reading while not readable", what, c));
    if (data[4] && (data[11:8] < 2 || data[11:8] > 15))
      report::fail($sformatf("%s: COPY_STATUS%0d fill %0d", what, c, data[11:8]));
    if (data[4] && data[25:16] > 782)
      report::fail($sformatf("%s: COPY_STATUS%0d output pointer %0d", what, c, data[25:16]));
    // a J1 read at a new slot moves the output pointer ahead of the NDF that announces it
    if (data[5] && fabric.mode[n] == fabric.OM_SYNC && fabric.side[n] == side_of(c) && fabric.last_event[n] < fabric.frame - 1 && !fabric.moved[n] && data[25:16] != fabric.pointer[n])
      report::fail($sformatf("%s: COPY_STATUS%0d output pointer %0d, sent %0d", what, c, data[25:16], fabric.pointer[n]));
  endtask

  task automatic check_path_cmd(input int n, input string what);
    bit [31:0] data;
    int f;
    read_ok(A_PATH_CMD + 4 * n, data);
    f = fabric.frame - 1;
    if (f >= 1 && selector.settled(n, f) && data[0] !== selector.decision[0][n][f % HISTORY][0])
      report::fail($sformatf("%s: PATH_CMD%0d selects %0d, model %0d", what, n, data[0], selector.decision[0][n][f % HISTORY]));
    if (fabric.mode[n] == fabric.OM_SYNC && data[1] !== 1'b0)
      report::fail($sformatf("%s: PATH_CMD%0d shows AIS-P while traffic is sent", what, n));
    if (fabric.mode[n] == fabric.OM_AIS && data[1] !== 1'b1)
      report::fail($sformatf("%s: PATH_CMD%0d shows no AIS-P while AIS-P is sent", what, n));
    if (data[2] !== 1'b0)
      report::fail($sformatf("%s: PATH_CMD%0d still pending", what, n));
    if (fabric.mode[n] == fabric.OM_SYNC && fabric.frame - fabric.last_event[n] > 4 && data[0] !== fabric.side[n][0])
      report::fail($sformatf("%s: PATH_CMD%0d selects %0d, copy %0d is sent", what, n, data[0], fabric.side[n]));
  endtask

  task automatic check_path_count(input int n, input string what);
    bit [31:0] data;
    read_ok(A_PATH_COUNT + 4 * n, data);
    if (data[7:0] !== fabric.inc_count[n][7:0] || data[15:8] !== fabric.dec_count[n][7:0] || data[23:16] !== fabric.ndf_count[n][7:0])
      report::fail($sformatf("%s: PATH_COUNT%0d %0d/%0d/%0d, sent %0d/%0d/%0d", what, n, data[7:0], data[15:8], data[23:16], fabric.inc_count[n], fabric.dec_count[n], fabric.ndf_count[n]));
  endtask

  task automatic check_b3(input int c, input string what);
    bit [31:0] data;
    int expected;
    expected = line[c / 48].read_b3(c % 48);
    read_ok(A_B3_COUNT + 4 * c, data);
    if (data[15:0] !== expected[15:0])
      report::fail($sformatf("%s: B3_COUNT%0d reads %0d, model %0d", what, c, data[15:0], expected));
  endtask

  // a command written a number of sys_clk cycles before or after the path's visit
  task automatic command_at_visit(input int n, input int offset, input int code, input real latency);
    real visit;
    visit = fabric.sof_time[fabric.frame % HISTORY] + (64 * n + 32 + offset) * sys_period - latency;
    while (visit < $realtime + 50.0)
      visit += FRAME_NS;
    #(visit - $realtime);
    command_ok(n, code);
  endtask

  // time from the start of a command write to its end
  task automatic command_latency(output real latency);
    real t0;
    t0 = $realtime;
    command_ok(95, CMD_NONE);
    latency = $realtime - t0;
  endtask

  // sustained traffic on all four ports, at the offset extremes
  task automatic run_workload();
    int p;
    int m;
    int n;
    int frames;
    int adjustments;
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        line[p].ptr[m] = (37 + 97 * m + 211 * p) % 420 + 30;
    set_ppm(0, 300.0);
    set_ppm(1, 300.0);
    set_ppm(2, -300.0);
    set_ppm(3, -300.0);
    bring_up(4'hf, 2, 2);
    if (!$value$plusargs("frames=%d", frames))
      frames = 1;
    wait_sof(frames);
    expect_ring_synced(0, "workload");
    expect_ring_synced(1, "workload");
    adjustments = 0;
    for (n = 0; n < OUT_PATHS; n++) begin
      adjustments += fabric.inc_count[n] + fabric.dec_count[n];
      if ((n < 48 && fabric.inc_count[n] != 0) || (n >= 48 && fabric.dec_count[n] != 0))
        report::fail($sformatf("workload: output path %0d adjusted against the offset", n));
    end
    $display("workload: %0d justifications sent", adjustments);
    for (m = 0; m < 4; m++) begin
      check_path_count(31 * m, "workload");
      check_copy_status(53 * m, "workload");
    end
    $display("FIGURE fabric_beats_per_frame %0d", fabric.min_beats);
    if (fabric.min_beats != FRAME_BEATS)
      report::fail($sformatf("lowest beat count %0d per frame", fabric.min_beats));

    // every output path forced to its protection copy, each switch waiting
    // for three frames without a justification of its own
    for (n = 0; n < OUT_PATHS; n++)
      command_ok(n, CMD_FORCE_P);
    for (n = 0; n < OUT_PATHS; n++)
      want(n, 1, "workload: forced switch to protection");
    await_wants(6);
    expect_ring_synced(0, "workload: on protection");
    expect_ring_synced(1, "workload: on protection");
    for (n = 0; n < OUT_PATHS; n++)
      if (fabric.switch_count[n] != 1)
        report::fail($sformatf("workload: output path %0d switched %0d times", n, fabric.switch_count[n]));
    for (n = 2; n < OUT_PATHS; n += 9) begin
      check_path_cmd(n, "workload: on protection");
      check_path_count(n, "workload: on protection");
    end

    // loss of signal on every port: no copy reads on
    for (p = 0; p < 4; p++)
      rx_los[p] = 1'b1;
    update_ports($realtime);
    #(4000.0);
    for (n = 0; n < COPIES; n++)
      check_copy_status(n, "workload: loss of signal on every port");
  endtask

  // pointer events, B3 and signal degrade, outages, and selector requests on single paths
  int recovery_ndfs[OUT_PATHS];
  bit sampling_done;

  task automatic run_paths();
    int m;
    int n;
    int k;
    int r3_paths[7] = '{7, 15, 16, 17, 18, 19, 28};
    int ndf_before[OUT_PATHS];
    bit [95:0] skip;
    real latency;
    bit error;
    bit [31:0] data;
    for (m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 30 + 5 * m;
      line[1].ptr[m] = 60 + 4 * m;
    end
    line[0].ptr[42] = 778;
    line[0].ptr[43] = 100;
    set_ppm(0, 300.0);
    set_ppm(1, -300.0);

    // LOP-P copies that never lock
    line[1].mode[40] = TX_INV;
    line[1].mode[41] = TX_INV;
    set_sd(0, 1, 6);
    set_sd(1, 0, 6);

    // line events from the frames after lock; new pointers are chosen so
    // that none of them looks like a justification of the active one
    fork
      begin
        wait_line_frame(0, 3);
        wait_line(0, 0, 5);
        line[0].mode[37] = TX_INV;
        line[1].mode[36] = TX_INV;
        wait_line(0, 1, 5);
        line[0].post(1, EV_INC, 0);
        line[0].post(2, EV_DEC, 0);
        line[0].post(3, EV_NDF, 500);
        line[0].post(4, EV_NEWPTR, 434);
        line[0].post_word(9, 8'h81, 8'h10, 272);
        line[0].post_word(10, 8'h71, 8'h30, 304);
        line[1].post(8, EV_INC, 0);
        line[0].mode[5] = TX_AIS;
        line[0].mode[41] = TX_AIS;
        line[0].mode[42] = TX_AIS;
        line[0].mode[43] = TX_AIS;
        line[0].corrupt_b3(11, 8'hff, 3);
        line[1].corrupt_b3(12, 8'h81, 3);
        line[0].corrupt_b3(13, 8'h01, 1);
        line[0].corrupt_b3(14, 8'h07, 1);
        wait_line(0, 1, 5);
        line[0].post_word(10, 8'h71, 8'h30, -1);
        line[1].post(8, EV_DEC, 0);
        wait_line(0, 1, 5);
        line[0].post_word(10, 8'h71, 8'h30, -1);
        line[1].mode[25] = TX_AIS;

        // recoveries: R7 relock with J1 in the last bytes, a relock far away,
        // both copies failed, forced switch to a copy that locks
        wait_line_frame(0, 9);
        wait_line(0, 0, 5);
        for (int path = 0; path < OUT_PATHS; path++)
          recovery_ndfs[path] = fabric.ndf_count[path];
        line[0].ptr[42] = 300;
        line[0].ptr[43] = 700;
        line[0].mode[5] = TX_NORMAL;
        for (int path = 40; path < 44; path++) begin
          line[0].mode[path] = TX_NORMAL;
          line[1].mode[path] = TX_NORMAL;
        end
        line[0].mode[22] = TX_NORMAL;
        line[0].mode[24] = TX_NORMAL;
        line[1].mode[25] = TX_NORMAL;
      end

      // R1: input increments on port 1 in line frames 9 down to 4 for paths 30
      // to 35; manual switches on all six in the output frame that trails line
      // frame 8, so each path sees its switch at F-1 to F+4 of its own increment
      begin
        for (int frame = 4; frame < 10; frame++) begin
          wait_line_frame(1, frame);
          wait_line(1, 0, 5);
          line[1].post(39 - frame, EV_INC, 0);
        end
      end
    join_none
    set_paths(2, sampling_paths());
    set_paths(3, sampling_paths());
    provision(4'b0011, 2);
    set_ctrl(4'b1111);
    wait_status(32'h200, 32'h200, "paths: state sweep");
    command_ok(40, CMD_FORCE_P);
    command_ok(42, CMD_LOCKOUT);
    command_ok(43, CMD_LOCKOUT);
    skip = '0;
    skip[14:1] = '1;
    skip[43:40] = '1;
    await_traffic(4'b0011, skip, 2, 1);
    write_reg(A_SD_CFG, 32'h0001_0002, error);
    if (!error)
      report::fail("paths: SD_CFG0 written while port 0 runs");
    expect_reg(A_SD_CFG, 32'hffff_ffff, 32'h0006_0001, "paths: SD_CFG0 after a refused write");
    for (n = 0; n < OUT_PATHS; n++)
      ndf_before[n] = fabric.ndf_count[n];

    // manual, forced, lockout, a command while one is pending, a reserved code
    command_ok(20, CMD_MANUAL_P);
    command_ok(21, CMD_FORCE_P);
    command_ok(22, CMD_LOCKOUT);
    command_ok(25, CMD_MANUAL_P);
    command_ok(26, CMD_MANUAL_P);
    command(26, CMD_MANUAL_W, error);
    if (!error)
      report::fail("paths: a command accepted while another is pending");
    read_ok(A_PATH_CMD + 4 * 26, data);
    if (data[2] !== 1'b1 || data[6:4] !== 3'd6)
      report::fail($sformatf("paths: PATH_CMD26 reads %h with a manual switch pending", data));
    command(27, 7, error);
    if (!error)
      report::fail("paths: reserved command accepted");
    line[0].mode[22] = TX_AIS;
    line[0].mode[24] = TX_AIS;

    // R3: manual switches at cycle offsets -3 to +3 around the visits
    command_latency(latency);
    $display("paths: a command write takes %0.1f ns", latency);
    for (k = 0; k < 7; k++)
      command_at_visit(r3_paths[k], k - 3, CMD_MANUAL_P, latency / 2.0);

    // manual switch back to working once path 20 is on protection, then
    // visit sampling on ring B while ring A waits on its timers; the two
    // share the bus, so they run in turn
    sampling_done = 0;
    fork
      begin
        for (int frame = 0; frame < 8 && sent_side(20) != 1; frame++)
          wait_sof(1);
        command_ok(20, CMD_MANUAL_W);
        check_visit_sampling();
        sampling_done = 1;
      end
    join_none

    // line events followed by the partition model
    wait_line_frame(0, 7);
    wait_line(0, 0, 5);
    if (line[0].active[9] != 272 || line[0].active[10] != 304 || line[0].active[4] != 434 || line[0].active[3] != 500)
      report::fail("paths: the model did not take the new pointers");
    check_b3(13, "paths: one B3 error");
    check_b3(14, "paths: three B3 errors");
    check_b3(14, "paths: B3 count cleared by its read");
    check_b3(48 + 12, "paths: B3 errors with signal degrade off");

    // R1 commands, before the visits of the output frame after line frame 8's H1
    wait_line_frame(1, 8);
    wait_line(1, 0, 4);
    wait_frame_point(0.02);
    for (m = 30; m < 36; m++)
      command_ok(m, CMD_MANUAL_P);

    // what each path must show, in order
    want(5, 1, "paths: AIS-P on working, after hold-off");
    want(5, 0, "paths: AIS-P cleared, after wait-to-restore");
    want(11, 1, "paths: signal degrade on working, after hold-off");
    want(11, 0, "paths: signal degrade cleared, after wait-to-restore");
    want(40, -1, "paths: forced switch to an LOP-P copy");
    want(40, 1, "paths: forced switch after protection locks");
    want(41, -1, "paths: both copies failed");
    want(41, 0, "paths: recovery of both copies");
    want(42, -1, "paths: lockout with working in AIS");
    want(42, 0, "paths: R7 relock");
    want(43, -1, "paths: lockout with working in AIS");
    want(43, 0, "paths: relock far from the old pointer");
    want(20, 1, "paths: manual to protection");
    want(20, 0, "paths: manual to working");
    want(21, 1, "paths: forced to protection");
    want(22, -1, "paths: lockout with working failed");
    want(22, 0, "paths: lockout after working recovers");
    want(24, 1, "paths: AIS-P on working after hold-off");
    want(24, 0, "paths: wait-to-restore ends");
    want(25, 1, "paths: manual to protection");
    want(25, 0, "paths: manual dropped by a protection failure");
    want(26, 1, "paths: the pending command");
    for (m = 30; m < 36; m++)
      want(m, 1, $sformatf("paths: R1 at frame offset %0d", m - 31));
    await_wants(9);
    wait (sampling_done);

    for (m = 1; m <= 4; m++)
      expect_sent(m, 0, "paths: justifications and new pointers on working");
    expect_sent(9, 0, "paths: NDF bits 1000");
    expect_sent(10, 0, "paths: NDF bits 0111");
    expect_sent(27, 0, "paths: reserved command");
    expect_sent(36, 0, "paths: LOP-P on protection");
    for (k = 0; k < 7; k++) begin
      expect_sent(r3_paths[k], 1, $sformatf("paths: R3 offset %0d", k - 3));
      expect_ndfs(r3_paths[k], ndf_before[r3_paths[k]], 1, $sformatf("paths: R3 offset %0d", k - 3));
    end
    for (m = 30; m < 36; m++)
      expect_ndfs(m, ndf_before[m], 1, $sformatf("paths: R1 at frame offset %0d", m - 31));
    for (m = 3; m <= 4; m++)
      if (fabric.move_count[m] != 1)
        report::fail($sformatf("paths: output path %0d sent %0d NDFs for one J1 move", m, fabric.move_count[m]));
    if (fabric.move_count[9] != 1 || fabric.move_count[10] != 1)
      report::fail("paths: J1 moves by NDF bits 1000 or by three pointers with NDF bits 0111 not sent once");
    for (n = 41; n < 44; n++)
      expect_ndfs(n, recovery_ndfs[n], 1, "paths: recovery");
    check_copy_status(37, "paths: LOP-P by invalid pointers");
    check_copy_status(48 + 36, "paths: LOP-P by invalid pointers");
    check_copy_status(48 + 40, "paths: copy locked after LOP-P");
    for (n = 20; n < 28; n++)
      check_path_cmd(n, "paths");
    for (n = 40; n < 44; n++)
      check_path_cmd(n, "paths");
    for (n = 84; n < 92; n++)
      check_path_cmd(n, "paths: ring B beside ring A's commands");
    for (m = 0; m < 36; m++)
      check_path_count(m, "paths");
    for (m = 48; m < 96; m += 12)
      expect_sent(m, -1, "paths: ring B unprovisioned");
  endtask

  // Visit sampling (review row T1). Each target path's working copy is
  // unprovisioned around cycle 64n+28, by one write that also unprovisions an
  // anchor path of ring B whose payload beat falls at exactly that cycle. The
  // anchor's beat shows whether the copies were still usable at 64n+28, so the
  // frame of each switch is known without any allowance.
  int sampling_target[10] = '{56, 57, 58, 63, 64, 65, 66, 77, 78, 79};
  int sampling_anchor[10] = '{49, 52, 58, 67, 68, 73, 76, 50, 53, 59};
  // Write times in cycles from 64n+28, less a lead of 15 cycles, for frame
  // 10. A write is taken on an hclk edge and the failure follows on an rx_clk
  // edge, so these values were found by trial. They put the failures, as the
  // beats show them, at 64n+28 offset by +5, +4, 0, -4, -1, +3, -3, -2, +2
  // and +1 in turn. No write reaches +6 on these paths in that frame.
  int sampling_aim[10] = '{4, 2, -2, -6, -2, 1, -5, -4, 0, -1};
  real sampling_lead = 15.0;
  int sampling_frame = 10;

  // ring B paths provisioned on ports 2 and 3
  function automatic bit [47:0] sampling_paths();
    bit [47:0] paths = '0;
    for (int k = 0; k < 10; k++) begin
      paths[sampling_target[k] - 48] = 1'b1;
      paths[sampling_anchor[k] - 48] = 1'b1;
    end
    return paths;
  endfunction

  task automatic check_visit_sampling();
    int k;
    int x;
    int n;
    int a;
    int f;
    int low;
    int high;
    int visit;
    int expected;
    int sent;
    int ring_paths[20];
    int partner[20];
    int count;
    int count_synced;
    real at;
    bit [47:0] paths;
    set_timers(0, 1);
    do
      wait_sof(1);
    while (fabric.frame < sampling_frame);
    f = fabric.frame;
    if (f != sampling_frame)
      report::fail($sformatf("visit sampling: started in frame %0d, while its write times hold for frame %0d", f, sampling_frame));

    // every path on a usable working copy, three frames without a pointer event
    count = 0;
    for (k = 0; k < 10; k++) begin
      ring_paths[count] = sampling_target[k];
      partner[count] = sampling_anchor[k];
      count++;
      if (sampling_anchor[k] != sampling_target[k]) begin
        ring_paths[count] = sampling_anchor[k];
        partner[count] = sampling_target[k];
        count++;
      end
    end
    for (k = 0; k < count; k++) begin
      x = ring_paths[k];
      if (sent_side(x) != 0 || fabric.last_event[x] > f - 4)
        report::fail($sformatf("visit sampling: output path %0d sends %0d with its last pointer event in frame %0d, before frame %0d", x, sent_side(x), fabric.last_event[x], f));
      fabric.watch(x, f);
    end

    // one write per target, timed from fab_sof of this frame
    for (k = 0; k < 10; k++) begin
      n = sampling_target[k];
      a = sampling_anchor[k];
      at = fabric.sof_time[f % HISTORY] + (64 * n + 28 + sampling_aim[k] - sampling_lead) * sys_period;
      if (at < $realtime)
        report::fail($sformatf("visit sampling: write for output path %0d due %0.1f ns ago", n, $realtime - at));
      else
        #(at - $realtime);
      paths = path_en[2];
      paths[n - 48] = 1'b0;
      paths[a - 48] = 1'b0;
      write_ok(A_PATH_EN + 16, paths[31:0]);
      path_en[2] = paths;
      update_ports($realtime);
    end

    // the pointers of the next frame
    wait_frame_point(0.4);
    for (k = 0; k < count; k++) begin
      x = ring_paths[k];
      a = partner[k];
      low = (fabric.last_data[x] > fabric.last_data[a]) ? fabric.last_data[x] : fabric.last_data[a];
      high = fabric.first_ais[x];
      if (high < 0 || (fabric.first_ais[a] >= 0 && fabric.first_ais[a] < high))
        high = fabric.first_ais[a];
      visit = 64 * x + 28;
      if (fabric.first_ais[x] < 0 || fabric.first_ais[a] < 0 || low >= high) begin
        report::fail($sformatf("visit sampling: output paths %0d and %0d give no common cycle for their failure in frame %0d (data to %0d and %0d, AIS-P from %0d and %0d)", x, a, f, fabric.last_data[x], fabric.last_data[a], fabric.first_ais[x], fabric.first_ais[a]));
        continue;
      end
      if (high <= visit) begin
        expected = f;
      end else if (low >= visit) begin
        expected = f + 1;
      end else begin
        report::fail($sformatf("visit sampling: output path %0d failed in cycles %0d to %0d of frame %0d, which leaves its visit's cycle %0d open", x, low + 1, high, f, visit));
        continue;
      end
      sent = -1;
      if (fabric.seen_kind[x][f % HISTORY] == EV_NDF)
        sent = f;
      else if (fabric.seen_side[x][f % HISTORY] == fabric.SEEN_AIS && fabric.seen_kind[x][(f + 1) % HISTORY] == EV_NDF)
        sent = f + 1;
      $display("visit sampling: output path %0d failed in cycles %0d to %0d of frame %0d, visit judges cycle %0d, NDF expected in frame %0d, sent in %0d", x, low + 1, high, f, visit, expected, sent);
      if (sent != expected)
        report::fail($sformatf("visit sampling: output path %0d, working copy unusable from a cycle in %0d to %0d of frame %0d and the visit judging cycle %0d: NDF due at the H1 of frame %0d, sent in %0s", x, low + 1, high, f, visit, expected, sent < 0 ? "neither frame" : $sformatf("frame %0d", sent)));
    end

    // ring B stops again once every NDF frame has reached its J1, which also
    // saves simulation time
    for (int step = 0; step < 12; step++) begin
      count_synced = 0;
      for (k = 0; k < count; k++)
        if (sent_side(ring_paths[k]) == 1)
          count_synced++;
      if (count_synced == count)
        break;
      #(FRAME_NS / 8.0);
    end
    for (k = 0; k < count; k++)
      if (sent_side(ring_paths[k]) != 1)
        report::fail($sformatf("visit sampling: output path %0d sends %0d after its switch", ring_paths[k], sent_side(ring_paths[k])));
    set_ctrl(4'b0011);
  endtask

  // an access right after a reset: an OKAY write must take effect, an ERROR must not
  task automatic first_access_write(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
    bit error;
    bit [31:0] data;
    write_reg(addr, value, error);
    read_ok(addr, data);
    if (!error && (data & mask) !== (value & mask))
      report::fail($sformatf("%s: the write after the reset answered OKAY but reads back %h", what, data));
    if (error && (data & mask) === (value & mask))
      report::fail($sformatf("%s: the write after the reset answered ERROR but took effect", what));
  endtask

  task automatic pulse_rx_reset(input int p, input real ns);
    bit error;
    bit [31:0] data;
    rx_rst_n[p] = 1'b0;
    update_ports($realtime);
    #(ns / 2.0);
    read_reg(A_B3_COUNT + 4 * 48 * p, data, error);
    if (!error)
      report::fail($sformatf("resets: B3_COUNT of port %0d read while its rx side is in reset", p));
    #(ns / 2.0);
    @(negedge hclk);
    rx_rst_n[p] = 1'b1;
    update_ports($realtime);
    read_reg(A_B3_COUNT + 4 * 48 * p, data, error);
    if (!port_en[p] && !error)
      report::fail($sformatf("resets: B3_COUNT of unprovisioned port %0d answered OKAY", p));
    if (!error && data[15:0] != 0)
      report::fail($sformatf("resets: B3 count %0d right after the rx reset of port %0d", data[15:0], p));
  endtask

  // each reset alone in mid-traffic, then gates and provisioning
  task automatic run_resets();
    int n;
    int p;
    int trial;
    int phase;
    bit [6:0] phases;
    bit error;
    bit [31:0] data;
    int ndf_before[OUT_PATHS];
    for (n = 0; n < PATHS; n++) begin
      line[0].ptr[n] = 30 + 4 * n;
      line[1].ptr[n] = 40 + 5 * n;
    end
    bring_up(4'b0011, 1, 20);
    write_ok(A_IRQ_ENABLE, 32'h1ff);

    // R4: hresetn alone, a write in the first cycle after it
    $display("resets: R4 at %0.0f ns", $realtime);
    for (n = 0; n < 48; n++)
      ndf_before[n] = fabric.ndf_count[n];
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (3)
      @(posedge hclk);
    hresetn <= 1'b1;
    write_reg(A_HOLDOFF, 32'd5, error);
    if (error)
      report::fail("resets: the first write after hresetn ended with ERROR");
    selector.holdoff = 5;
    expect_reg(A_HOLDOFF, 32'h1ffff, 32'd5, "resets: HOLDOFF written right after hresetn");
    expect_reg(A_CTRL, 32'hf, 32'h3, "resets: provisioning kept over hresetn");
    expect_reg(A_IRQ_ENABLE, 32'h1ff, 32'h0, "resets: interrupt enables cleared by hresetn");
    set_timers(1, 20);

    // rx_rst_n1 alone, then loss of signal on working within hold-off: AIS-P
    // from the next frame while both copies are down
    set_timers(2, 20);
    wait_line(1, 0, 6);
    pulse_rx_reset(1, 20000.0);
    for (n = 0; n < 48; n++)
      if (fabric.ndf_count[n] != ndf_before[n])
        report::fail($sformatf("resets: output path %0d sent an NDF over hresetn and rx_rst_n1", n));
    set_los(0, 1);
    for (n = 0; n < 48; n += 5)
      want(n, -1, "resets: AIS-P after loss of signal on working");
    await_wants(2);
    set_los(0, 0);

    // rx_rst_n0 alone while working relocks: protection comes back first and
    $display("resets: rx_rst_n0 alone while working relocks at %0.0f ns", $realtime);
    // ring A waits on it to restore
    wait_line(0, 0, 6);
    pulse_rx_reset(0, 20000.0);
    for (n = 0; n < 48; n += 5)
      want(n, 1, "resets: protection after its relock");
    await_wants(6);
    for (trial = 0; trial < 4; trial++) begin
      read_ok(A_PATH_CMD + 4 * 5, data);
      if (data[10:8] == 3'd1)
        break;
      wait_sof(1);
    end
    if (data[0] !== 1'b1 || data[10:8] !== 3'd1)
      report::fail($sformatf("resets: PATH_CMD5 reads %h, not waiting to restore on protection", data));
    for (n = 0; n < 48; n += 5)
      expect_sent(n, 1, "resets: waiting to restore on protection");

    // the wait-to-restore of 20 frames is still running three frames later
    wait_sof(3);
    for (n = 0; n < 48; n += 5)
      expect_sent(n, 1, "resets: three frames into wait-to-restore");
    read_ok(A_PATH_CMD + 4 * 5, data);
    if (data[0] !== 1'b1 || data[10:8] !== 3'd1)
      report::fail($sformatf("resets: PATH_CMD5 reads %h three frames into wait-to-restore", data));

    // interrupt status since hresetn: loss of signal on port 0, lock changes
    // on ports 0 and 1, a selector switch; cleared by writing ones
    expect_reg(A_IRQ_STATUS, 32'h1ff, 32'h131, "resets: IRQ_STATUS after the outages");
    write_ok(A_IRQ_STATUS, 32'h1ff);
    expect_reg(A_IRQ_STATUS, 32'h1ff, 32'h000, "resets: IRQ_STATUS after it was cleared");

    // R5: sys_rst_n alone while ring A waits to restore on protection
    $display("resets: R5 at %0.0f ns", $realtime);
    sys_rst_n = 1'b0;
    update_ports($realtime);
    #(300.0);
    write_reg(A_HOLDOFF, 32'd3, error);
    if (!error)
      report::fail("resets: configuration written while sys_rst_n is low");
    @(negedge hclk);
    sys_rst_n = 1'b1;
    port_en = '0;
    for (p = 0; p < 4; p++)
      path_en[p] = '0;
    update_ports($realtime);
    first_access_write(A_HOLDOFF, 32'd3, 32'h1ffff, "resets: HOLDOFF after sys_rst_n");
    read_reg(A_PATH_CMD, data, error);
    if (!error)
      report::fail("resets: PATH_CMD read with the top region stopped");
    expect_reg(A_STATUS, 32'h3f0, 32'h0, "resets: STATUS after sys_rst_n");
    pulse_rx_reset(2, 2000.0);
    pulse_rx_reset(3, 2000.0);
    set_paths(0, {48{1'b1}});
    set_ctrl(4'b0001);
    wait_status(32'h310, 32'h310, "resets: port 0 alone");
    for (n = 0; n < 48; n += 5) begin
      read_ok(A_PATH_CMD + 4 * n, data);
      if (data[0] !== 1'b0 || data[10:8] == 3'd1)
        report::fail($sformatf("resets: PATH_CMD%0d reads %h after sys_rst_n", n, data));
    end

    // R6: stop the last port at each phase of the valid pattern
    $display("resets: R6 at %0.0f ns", $realtime);
    phases = '0;
    for (trial = 0; trial < 21 && phases != 7'h7f; trial++) begin
      if (!pattern_known)
        @(output_frame);
      wait_phase(trial % 7);
      set_ctrl(4'b0000);
      phase = cycle_in_frame % 7;
      phases[phase] = 1'b1;
      #(3500.0);
      if (fab_valid !== 1'b0 || fab_sof !== 1'b0 || fab_data !== 64'd0)
        report::fail($sformatf("resets: fabric %b%b after the last port stopped at phase %0d", fab_valid, fab_sof, phase));
      set_ctrl(4'b0001);
      wait_status(32'h300, 32'h300, "resets: port 0 again");
    end
    $display("resets: stopped the top region at phases %b in %0d trials", phases, trial);
    if (phases != 7'h7f)
      report::fail($sformatf("resets: phases %b of the valid pattern not all reached", phases));
    wait_sof(2);
    if (fabric.frames_seen < 1 || fabric.min_beats != FRAME_BEATS)
      report::fail($sformatf("resets: %0d beats between the first two frame starts", fabric.min_beats));

    // loss of signal on the only provisioned port keeps the fabric running with AIS-P
    $display("resets: loss of signal on the only provisioned port keeps the fabric running with AIS-P at %0.0f ns", $realtime);
    write_ok(A_IRQ_STATUS, 32'h1ff);
    write_ok(A_IRQ_ENABLE, 32'h001);
    if (irq !== 1'b0)
      report::fail("resets: irq high with no event");
    set_los(0, 1);
    #(0.45 * FRAME_NS);
    expect_reg(A_STATUS, 32'h3ff, 32'h301, "resets: STATUS in loss of signal");
    for (n = 0; n < OUT_PATHS; n++)
      expect_sent(n, -1, "resets: loss of signal on every provisioned port");
    expect_reg(A_IRQ_STATUS, 32'h00f, 32'h001, "resets: IRQ_STATUS after loss of signal");
    if (irq !== 1'b1)
      report::fail("resets: irq low with an enabled event");
    write_ok(A_IRQ_STATUS, 32'h001);
    #(200.0);
    if (irq !== 1'b0)
      report::fail("resets: irq high after the event was cleared");
  endtask

  // wait until a write started now ends in the given phase of the valid pattern
  task automatic wait_phase(input int target);
    int k;
    int ahead;
    @(negedge hclk);
    for (k = 0; k < 21; k++) begin
      ahead = cycle_in_frame + int'(($realtime - last_negedge + 20.0 * k + 40.0) / sys_period - 0.5);
      if (ahead % 7 == target)
        break;
    end
    repeat (k)
      @(negedge hclk);
    #(1.0);
  endtask

  // R2: every copy at pointer 522 and +300 ppm, pushed to adjust in one frame
  task automatic run_offset();
    int p;
    int m;
    int n;
    int f;
    int adjusting;
    int most;
    for (p = 0; p < 4; p++) begin
      set_ppm(p, 300.0);
      for (m = 0; m < PATHS; m++)
        line[p].ptr[m] = 524;
    end
    // two input decrements after lock move every fill by two bytes the way the
    // offset does, and leave every pointer at 522
    fork
      begin
        for (int frame = 4; frame < 6; frame++) begin
          wait_line_frame(0, frame);
          wait_line(0, 0, 5);
          for (p = 0; p < 4; p++)
            for (m = 0; m < PATHS; m++)
              line[p].post(m, EV_DEC, 0);
        end
      end
    join_none
    bring_up(4'hf, 2, 2);
    // every H1 of a frame has been seen 40% into it
    most = 0;
    for (f = 0; f < 4 && most < OUT_PATHS; f++) begin
      wait_frame_point(0.4);
      adjusting = 0;
      for (n = 0; n < OUT_PATHS; n++)
        if (fabric.seen_kind[n][fabric.frame % HISTORY] == EV_DEC)
          adjusting++;
      if (adjusting > most)
        most = adjusting;
    end
    $display("offset: at most %0d output paths adjusted in one frame", most);
    if (most != OUT_PATHS)
      report::fail($sformatf("offset: at most %0d of 96 output paths adjusted in one frame", most));
    for (n = 0; n < OUT_PATHS; n++)
      if (fabric.inc_count[n] != 0)
        report::fail($sformatf("offset: output path %0d incremented at +300 ppm", n));
    expect_ring_synced(0, "offset");
    expect_ring_synced(1, "offset");

    // counters after the generator visits of this frame
    #(0.4 * FRAME_NS);
    for (n = 0; n < OUT_PATHS; n += 19)
      check_path_count(n, "offset");

    // short frames on the working copies of both rings, with every J1 in the
    // first payload beat of row 0 of the frame after the cut
    wait_line(0, 0, 7);
    $display("offset: line frames cut short at %0.0f ns", $realtime);
    line[0].cut_frame(8, 1078);
    line[2].cut_frame(8, 1070);
    wait_sof(3);
    expect_ring_synced(0, "offset: after a short frame");
    expect_ring_synced(1, "offset: after a short frame");
    for (n = 0; n < OUT_PATHS; n += 7)
      check_path_count(n, "offset: after a short frame");
    for (m = 0; m < PATHS; m += 5) begin
      check_b3(m, "offset: after a short frame");
      check_b3(96 + m, "offset: after a short frame");
    end
  endtask

  // every port unprovisioned with the clocks running, and the register map
  task automatic run_idle();
    bit error;
    bit [31:0] data;
    expect_reg(A_ID, 32'hffff_ffff, 32'h5550_5352, "idle: ID");
    write_ok(A_ID, 32'h0);
    expect_reg(A_ID, 32'hffff_ffff, 32'h5550_5352, "idle: ID after a write");
    expect_reg(A_STATUS, 32'h3f0, 32'h0, "idle: STATUS");
    write_ok(A_HOLDOFF, 32'hffff_ffff);
    expect_reg(A_HOLDOFF, 32'hffff_ffff, 32'h0001_ffff, "idle: HOLDOFF width");
    write_ok(A_WTR, 32'hffff_ffff);
    expect_reg(A_WTR, 32'hffff_ffff, 32'h00ff_ffff, "idle: WTR width");
    write_ok(A_IRQ_ENABLE, 32'hffff_ffff);
    expect_reg(A_IRQ_ENABLE, 32'hffff_ffff, 32'h0000_01ff, "idle: IRQ_ENABLE width");
    write_ok(A_IRQ_ENABLE, 32'h0);
    write_ok(A_SD_CFG + 12, 32'h1234_5678);
    expect_reg(A_SD_CFG + 12, 32'hffff_ffff, 32'h1234_5678, "idle: SD_CFG3");
    write_ok(A_PATH_EN + 8 * 3 + 4, 32'hffff_ffff);
    expect_reg(A_PATH_EN + 8 * 3 + 4, 32'hffff_ffff, 32'h0000_ffff, "idle: PATH_EN_HI3 width");
    write_ok(A_PATH_EN + 8 * 3 + 4, 32'h0);
    write_ok(A_CTRL, 32'hffff_fff0);
    expect_reg(A_CTRL, 32'hffff_ffff, 32'h0, "idle: CTRL reserved bits");

    // transfers that must end with ERROR
    read_reg(A_PATH_CMD + 4 * 5, data, error);
    if (!error)
      report::fail("idle: PATH_CMD read with the top region stopped");
    write_reg(A_PATH_CMD, CMD_MANUAL_P, error);
    if (!error)
      report::fail("idle: PATH_CMD written with the top region stopped");
    read_reg(A_COPY_STATUS, data, error);
    if (!error)
      report::fail("idle: COPY_STATUS read with the top region stopped");
    read_reg(A_PATH_COUNT, data, error);
    if (!error)
      report::fail("idle: PATH_COUNT read with the top region stopped");
    read_reg(A_B3_COUNT + 4 * 100, data, error);
    if (!error)
      report::fail("idle: B3_COUNT read with its port stopped");
    read_reg(12'h01c, data, error);
    if (!error)
      report::fail("idle: unmapped address 01c answered OKAY");
    read_reg(12'h060, data, error);
    if (!error)
      report::fail("idle: unmapped address 060 answered OKAY");
    read_reg(12'h480, data, error);
    if (!error)
      report::fail("idle: unmapped address 480 answered OKAY");
    read_reg(12'hc00, data, error);
    if (!error)
      report::fail("idle: unmapped address c00 answered OKAY");
    ahb_transfer(1'b1, A_HOLDOFF, 32'h7, 3'b001, data, error);
    if (!error)
      report::fail("idle: halfword write answered OKAY");
    ahb_transfer(1'b0, A_ID + 2, 32'h0, 3'b010, data, error);
    if (!error)
      report::fail("idle: unaligned read answered OKAY");
    expect_reg(A_HOLDOFF, 32'hffff_ffff, 32'h0001_ffff, "idle: HOLDOFF after a refused write");

    // an IDLE transfer gets a zero-wait OKAY
    @(negedge hclk);
    hsel = 1'b1;
    haddr = A_CTRL;
    htrans = 2'b00;
    @(negedge hclk);
    hsel = 1'b0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report::fail("idle: IDLE transfer not answered with a zero-wait OKAY");

    // idle window
    $display("idle: window from %0.0f ns", $realtime);
    #(40000.0);
    $display("idle: window to %0.0f ns", $realtime);
    if ($realtime - last_valid_time < 40000.0)
      report::fail("idle: fab_valid rose in the idle window");
    if (irq !== 1'b0)
      report::fail("idle: irq high");
  endtask

  // the lanes run reads registers in rows 6 to 2, away from its pointers in
  // row 3, J1 bytes in row 4 and B3 bytes in row 5
  task automatic wait_quiet(input int p);
    while ((line[p].row >= 3 && line[p].row <= 5) || (line[p].row == 2 && line[p].col > 1000))
      #(200.0);
  endtask

  // each count read once or twice, where the second read sees it cleared
  task automatic check_port_b3(input int p, input int reads, input string what);
    int m;
    int k;
    for (m = 0; m < PATHS; m++)
      for (k = 0; k < reads; k++) begin
        wait_quiet(p);
        check_b3(48 * p + m, what);
      end
  endtask

  task automatic check_port_status(input int p, input string what);
    int m;
    for (m = 0; m < PATHS; m++) begin
      wait_quiet(p);
      check_copy_status(48 * p + m, what);
    end
  endtask

  // every posted pointer word has been sent
  task automatic wait_posted();
    int p;
    int m;
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        while (line[p].pend_kind[m] != EV_NONE)
          @(line_row[p]);
  endtask

  function automatic bit justifies(int value, int pointer);
    int i_diff = ones10((value ^ pointer) & I_BITS);
    int d_diff = ones10((value ^ pointer) & D_BITS);
    return (i_diff >= 3) != (d_diff >= 3);
  endfunction

  // paths of one group on ports 1 to 3 that send only invalid pointers from
  // the frame after their lock, one path for each engine
  function automatic bit lane_invalid(int p, int m);
    int group[4] = '{-1, 6, 1, 10};
    return m / 4 == group[p];
  endfunction

  // round k of pointer words on path m of port p: justifications on alternate
  // groups, and on the others a word whose class depends on its engine
  task automatic lane_word(input int p, input int m, input int k);
    int pointer;
    int value;
    bit [3:0] flag;
    bit [3:0] ndf_flips[4] = '{4'b1000, 4'b1011, 4'b1101, 4'b0001};
    if (lane_invalid(p, m))
      return;
    pointer = line[p].ptr[m];
    if ((m / 4) % 2 == k % 2) begin
      line[p].post(m, (k < 2) ? EV_INC : EV_DEC, 0);
      return;
    end
    case (m % 4)
      0: begin
        if (k < 2) begin
          flag = 4'b0110;
          value = 783 + (7 * m) % 241;
          while (justifies(value, pointer))
            value++;
        end else begin
          flag = 4'b1001;
          value = 800 + m;
        end
        line[p].post_word(m, {flag, 2'b00, value[9:8]}, value[7:0], -1);
      end
      1: begin
        if (k < 2)
          line[p].post_word(m, {(m % 8 == 1) ? 4'b1010 : 4'b0101, 2'b00, pointer[9:8]}, pointer[7:0], -1);
        else if (k == 2)
          line[p].post_flipped(m, EV_DEC, 10'h202);
        else
          line[p].post_flipped(m, EV_DEC, 10'h140);
      end
      2: begin
        flag = ndf_flips[(m / 4 + k / 2) % 4];
        value = 90 + (pointer - 90 + 40) % 79;
        line[p].post_word(m, {flag, 2'b00, value[9:8]}, value[7:0], value);
      end
      default: begin
        if (k < 2) begin
          value = pointer ^ 10'h3ff;
          line[p].post_word(m, {4'b0110, 2'b00, value[9:8]}, value[7:0], -1);
        end else if (k == 2) begin
          line[p].post_flipped(m, EV_INC, 10'h101);
        end else begin
          line[p].post_flipped(m, EV_INC, 10'h280);
        end
      end
    endcase
  endtask

  // every port: B3 errors on every path, signal degrade windows of two
  // frames, every B3 count and copy status, and pointer words on every path
  task automatic run_lanes();
    int p;
    int m;
    int k;
    int n;
    real ppm[4] = '{120.0, -90.0, 60.0, -150.0};
    // pointers from 90, so that after the rx reset no J1 comes before the
    // 87th byte and the first B3 after lock stays unchecked on every path
    for (p = 0; p < 4; p++) begin
      for (m = 0; m < PATHS; m++) begin
        line[p].ptr[m] = 90 + (29 * m + 17 * p) % 79;
        line[p].b3_pattern[m] = 1;
      end
      set_sd(p, 2, 15);

      // an offset from sys_clk, so that status is sampled at every phase of rx_clk
      set_ppm(p, ppm[p]);
    end

    // started well ahead of the first frame start, so that the windows have
    // a known phase; every path is in LOP-P for the two frames before it locks
    provision(4'b1111, 2);
    fork
      begin
        wait_line_frame(2, 3);
        wait_line(2, 0, 6);
        for (p = 1; p < 4; p++)
          for (m = 0; m < PATHS; m++)
            if (lane_invalid(p, m)) begin
              if (line[p].state[m] != PI_NORM)
                report::fail($sformatf("lanes: port %0d path %0d not locked ahead of its invalid pointers", p, m));
              line[p].mode[m] = TX_INV;
            end
      end
    join_none
    for (k = 0; k < 2; k++) begin
      wait_line(0, 1, 6);
      check_port_status(2 * k, "lanes: before lock");
      check_port_status(2 * k + 1, "lanes: before lock");
    end
    await_traffic(4'b1111, '0, 8, 2);
    wait_line(0, 0, 6);
    $display("lanes: traffic by line frame %0d", line[0].frame);

    // a lone AIS pointer on every path, which must not end the lock
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        if (!lane_invalid(p, m))
          line[p].post_word(m, 8'hff, 8'hff, -1);
    check_port_b3(0, 2, "lanes: B3 since lock");
    for (p = 1; p < 4; p++)
      check_port_b3(p, 1, "lanes: B3 since lock");
    check_port_status(0, "lanes: after lock");
    wait_posted();

    // a round of pointer words in each frame, applied at its row 3, and one
    // idle beat ahead of a frame start, which moves every J1 by one beat
    for (k = 0; k < 4; k++) begin
      for (p = 0; p < 4; p++)
        for (m = 0; m < PATHS; m++)
          lane_word(p, m, k);
      if (k == 1) begin
        line[0].gap_beats = 1;
        line[3].gap_beats = 1;
      end
      wait_posted();
      wait_line(0, 0, 6);
      check_port_status(k % 4, $sformatf("lanes: round %0d", k));
    end

    // the words took effect in the model as planned
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        if (!lane_invalid(p, m) && (line[p].inc_events[m] != 1 + (m % 4 == 3) || line[p].dec_events[m] != 1 + (m % 4 == 1) || line[p].ndf_events[m] != 2 * (m % 4 == 2)))
          report::fail($sformatf("lanes: the model took %0d increments, %0d decrements and %0d NDFs on port %0d path %0d", line[p].inc_events[m], line[p].dec_events[m], line[p].ndf_events[m], p, m));
    for (p = 0; p < 4; p++)
      check_port_b3(p, (p == 0) ? 2 : 1, "lanes: B3 over the pointer words");
    wait_sof(1);
    expect_ring_synced(0, "lanes");

    // ring B less the four output paths of port 2's invalid group
    if (unsynced({{40{1'b1}}, 4'b0000, 4'b1111, {48{1'b0}}}) != 0)
      report::fail($sformatf("lanes: %0d output paths of ring 1 carry no checked traffic", unsynced({{40{1'b1}}, 4'b0000, 4'b1111, {48{1'b0}}})));
    for (n = 0; n < OUT_PATHS; n++)
      check_path_count(n, "lanes");

    // eight invalid pointers in a row end the lock
    for (p = 1; p < 4; p++) begin
      for (m = 0; m < PATHS; m++)
        if (lane_invalid(p, m) && line[p].state[m] != PI_LOP)
          report::fail($sformatf("lanes: port %0d path %0d not in LOP-P after its invalid pointers (line frame %0d)", p, m, line[p].frame));
      check_port_status(p, "lanes: after the invalid pointers");
    end
  endtask

  initial begin : run
    #1;
    power_up();
    case (test_name)
      "model": begin
        run_model();
        run_checker();
      end
      "workload": run_workload();
      "paths": run_paths();
      "resets": run_resets();
      "offset": run_offset();
      "idle": run_idle();
      "lanes": run_lanes();
      default: report::fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end
