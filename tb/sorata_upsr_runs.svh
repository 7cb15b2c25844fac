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
    int adjusted;
    bit [47:0] all_paths;
    all_paths = {48{1'b1}};
    use_mock = 1;
    selector.holdoff = 0;
    selector.wtr = 0;
    set_ppm(0, 300.0);
    set_ppm(1, -300.0);
    set_ppm(2, 120.0);
    set_ppm(3, -60.0);

    // The behavioral read side counts a byte 500 ns after its launch and
    // decides at the H1 beat itself, so the bound is judged on that timing.
    fabric.sample_lead = 21.0 * sys_period;
    for (p = 0; p < 4; p++)
      fabric.write_lag[p] = 500.0;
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

    // Paths 24 to 35 go to protection with path 6 and come back. Until a
    // path has switched, the far end of its protection copy sends an
    // increment in every frame, so that the copy asks for an increment at
    // every H1 and makes one inside the switch NDF.
    adjusted = 0;
    for (int n = 24; n < 36; n++)
      adjusted -= fabric.resync_inc_count[n];
    line[0].mode[6] = TX_AIS;
    for (int m = 24; m < 36; m++)
      line[0].mode[m] = TX_AIS;
    fork
      for (int k = 0; k < 8; k++) begin
        wait_line(1, 1, 1);
        for (int m = 24; m < 36; m++)
          if (mock.selected[m] == 0)
            line[1].post(m, EV_INC, 0);
      end
    join_none
    wait_sof(6);
    if (fabric.move_count[3] != 1 || fabric.move_count[52] != 1)
      report::fail("checker: J1 moves not seen");
    if (fabric.switch_count[6] != 1)
      report::fail("checker: switch not seen");
    line[0].mode[6] = TX_NORMAL;
    for (int m = 24; m < 36; m++)
      line[0].mode[m] = TX_NORMAL;
    wait_sof(5);
    if (fabric.switch_count[6] != 2)
      report::fail("checker: switch back not seen");
    for (int n = 24; n < 36; n++) begin
      if (fabric.switch_count[n] != 2)
        report::fail($sformatf("checker: output path %0d switched %0d times, expected 2", n, fabric.switch_count[n]));
      adjusted += fabric.resync_inc_count[n];
    end
    $display("checker: %0d increments inside the NDFs of 12 switches to a copy that asks for one", adjusted);
    if (adjusted != 12)
      report::fail($sformatf("checker: %0d of 12 switch NDFs seen with their increment", adjusted));
    expect_all_synced("checker");
    $display("checker: %0d increments, %0d decrements on path 0", fabric.inc_count[0], fabric.dec_count[0]);
    if (fabric.dec_count[0] == 0 || fabric.inc_count[48] + fabric.inc_count[0] + fabric.dec_count[1] == 0)
      report::fail("checker: no justification seen at the frequency offsets");

    // A far-end J1 move, two far-end decrements and another move in four
    // line frames. The second NDF comes three frames after the first, and
    // the copy, whose fill the decrements raised, justifies inside it.
    wait_line(0, 1, 1);
    for (int k = 0; k < 4; k++) begin
      for (int m = 8; m < 16; m++)
        line[0].post(m, (k == 0 || k == 3) ? EV_NDF : EV_DEC, line[0].ptr[m] + 2);
      wait_line(0, 1, 1);
    end
    wait_sof(2);
    errors = 0;
    for (int n = 8; n < 16; n++)
      errors += fabric.fold_dec_count[n];
    $display("checker: %0d decrements inside the NDFs of 8 J1 moves", errors);
    if (errors == 0)
      report::fail("checker: no justification seen inside the NDF of a J1 move");

    // faults the checker must report
    clean = report::errors;
    errors = report::errors;
    report::quiet = 1;
    mock.fault = 1;
    wait_sof(1);
    if (report::errors == errors)
      report::fail("checker: a slipped byte was not found");
    $display("checker: slipped byte on output path %0d raised %0d errors", mock.fault_path, report::errors - errors);
    errors = report::errors;
    mock.fault = 2;
    mock.fault_path = 20;
    wait_sof(2);
    if (report::errors == errors)
      report::fail("checker: a wrong pointer was not found");
    $display("checker: wrong pointer on output path %0d raised %0d errors", mock.fault_path, report::errors - errors);
    errors = report::errors;
    mock.fault = 3;
    mock.fault_path = 9;
    line[0].post(9, EV_NDF, line[0].ptr[9] + 2);
    wait_sof(3);
    if (report::errors == errors)
      report::fail("checker: an NDF pointer one above the moved J1 without its stuff byte was not found");
    $display("checker: NDF pointer one above the moved J1 on output path %0d raised %0d errors", mock.fault_path, report::errors - errors);
    errors = report::errors;
    mock.stuff_fault = 30;
    mock.h3_fault = 31;
    line[0].mode[30] = TX_AIS;
    line[0].mode[31] = TX_AIS;
    for (int k = 0; k < 10 && mock.selected[30] + mock.selected[31] != 2; k++)
      wait_sof(1);
    wait_sof(2);
    if (report::errors == errors || fabric.mode[30] != fabric.OM_DESYNC)
      report::fail("checker: an increment inside the NDF of a switch, announced with the pointer before it, was not found");
    if (report::errors == errors || fabric.mode[31] != fabric.OM_DESYNC)
      report::fail("checker: a decrement inside the NDF of a switch with a wrong H3 byte was not found");
    $display("checker: a switch NDF pointer one below its J1 after a stuff byte on output path 30 and a wrong H3 byte of a decrement in a switch NDF on output path 31 raised %0d errors", report::errors - errors);
    report::errors = clean;
    report::quiet = 0;
    mock.fault = 0;
    mock.stuff_fault = -1;
    mock.h3_fault = -1;
  endtask

  // common steps

  // a point in the next output frame
  task automatic wait_frame_point(input real fraction);
    @(output_frame);
    wait_ns(fraction * FRAME_NS);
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
      if (ports[p]) begin
        line[p].quick_frames = 2;
        set_paths(p, {48{1'b1}});
      end
    set_ctrl(ports);
  endtask

  // wait until every path of the provisioned rings, except those skipped, is sent from a usable copy
  task automatic await_traffic(input bit [3:0] ports, input bit [95:0] skip, input int holdoff, input int wtr);
    int steps;
    bit [95:0] wanted;
    wanted = ~skip & {{48{ports[2] || ports[3]}}, {48{ports[0] || ports[1]}}};
    for (steps = 0; steps < 64 && unsynced(wanted) != 0; steps++)
      #(FRAME_NS / 8.0);
    if (unsynced(wanted) != 0)
      report::fail($sformatf("bring-up: %0d output paths carry no checked traffic", unsynced(wanted)));
    $display("bring-up: traffic on every path at %0.0f ns, in output frame %0d", $realtime, fabric.frame);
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
      next_row(p);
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

  // each expectation counts as met once it is seen at a check, eight times a
  // frame, after the earlier expectations of the same path
  task automatic await_wants(input int frames);
    int step;
    int k;
    int j;
    bit all;
    bit ready;
    bit met[128];
    for (k = 0; k < want_count; k++)
      met[k] = 0;
    for (step = 0; step < 8 * frames; step++) begin
      #(FRAME_NS / 8.0);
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

  // register checks against the model; the SD bit is compared only where
  // the model's flag is settled, and such reads are counted by value
  int sd_compared[COPIES][2];

  task automatic check_copy_status(input int c, input string what);
    bit [31:0] data;
    int n;
    int expected;
    bit degraded;
    n = out_path_of(c);
    read_ok(A_COPY_STATUS + 4 * c, data);
    expected = line[c / 48].status_bits(c % 48);
    if (data[2:0] !== expected[2:0])
      report::fail($sformatf("%s: COPY_STATUS%0d lock/AIS/LOP %b, model %b", what, c, data[2:0], expected[2:0]));
    degraded = book.degraded(c, $realtime, 0);
    if (degraded == book.degraded(c, $realtime, 1)) begin
      sd_compared[c][degraded]++;
      if (data[3] !== degraded)
        report::fail($sformatf("%s: COPY_STATUS%0d SD %b, model %b", what, c, data[3], degraded));
    end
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

  // The counts move at the generator visits, from 0.36 to 0.72 of a frame,
  // after the pointer events at its H1s. A read after them, or before the
  // next H1, sees every event sent.
  task automatic wait_counts_settled();
    real into = $realtime - fabric.sof_time[fabric.frame % HISTORY];
    if (into > 0.3 * FRAME_NS && into < 0.75 * FRAME_NS)
      wait_ns(0.75 * FRAME_NS - into);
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
    wait_ns(visit - $realtime);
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
    int adjustments;
    int events_before[OUT_PATHS];
    real load_from;
    real load_to;
    // pointers below 150 put every J1 early in its frame, so that each switch
    // below is sent in full within the frame that carries it; each copy locks
    // at its pointer of the lanes run with bits 6 to 0 inverted, so that a
    // candidate bit stuck at either value stops one of the two locks
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        line[p].ptr[m] = lane_pointer(p, m) ^ 10'h07f;
    set_ppm(0, 300.0);
    set_ppm(1, 300.0);
    set_ppm(2, -300.0);
    set_ppm(3, -300.0);
    bring_up(4'hf, 2, 2);

    // Every output path is forced to its protection copy in the frame after
    // the NDF that ended its AIS-P. The switch must wait for three frames
    // without a pointer event, so no path switches before the fourth frame
    // after that NDF, and the frames in between carry the full load.
    for (n = 0; n < OUT_PATHS; n++) begin
      command_ok(n, CMD_FORCE_P);
      want(n, 1, "workload: forced switch to protection");
    end

    // full load: a whole output frame of plain traffic on every path, which
    // gives the activity for power
    wait_sof(1);
    expect_ring_synced(0, "workload: start of the full load");
    expect_ring_synced(1, "workload: start of the full load");
    for (n = 0; n < OUT_PATHS; n++)
      events_before[n] = fabric.ndf_count[n] + fabric.ais_frames[n];
    load_from = $realtime;
    wait_sof(1);
    load_to = $realtime;
    expect_ring_synced(0, "workload: end of the full load");
    expect_ring_synced(1, "workload: end of the full load");
    for (n = 0; n < OUT_PATHS; n++)
      if (fabric.ndf_count[n] + fabric.ais_frames[n] != events_before[n] || fabric.switch_count[n] != 0)
        report::fail($sformatf("workload: output path %0d sent an NDF or AIS-P during the full load", n));
    $display("load: window from %0.0f ns", load_from);
    $display("load: window to %0.0f ns", load_to);
    $display("FIGURE load_from_ns %0.0f", load_from);
    $display("FIGURE load_to_ns %0.0f", load_to);
    adjustments = 0;
    for (n = 0; n < OUT_PATHS; n++) begin
      adjustments += fabric.inc_count[n] + fabric.dec_count[n];
      if ((n < 48 && fabric.inc_count[n] + fabric.fold_inc_count[n] + fabric.resync_inc_count[n] != 0) || (n >= 48 && fabric.dec_count[n] + fabric.fold_dec_count[n] + fabric.resync_dec_count[n] != 0))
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

    // the forced switches, none of them earlier than the NDF allows
    await_wants(3);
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
  bit wants_done;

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
    longint last_checked[2];
    real checked_from;
    int traffic_frame;
    // ring B's J1 bytes leave the stores early in the output frame, so that
    // a path switched at an H1 is sent again within that frame
    for (m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 30 + 5 * m;
      line[1].ptr[m] = 60 + 4 * m;
      line[2].ptr[m] = 245 + 2 * m;
      line[3].ptr[m] = 245 + 2 * m;
    end
    line[0].ptr[42] = 778;
    line[0].ptr[43] = 100;

    // the working copies of the paths that switch back last send their J1
    // early in the output frame as well
    line[0].ptr[11] = 230;
    line[0].ptr[20] = 235;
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
        // invalid pointers, AIS-P on working copies and protection of path
        // 40 locking, from the frame after lock
        // Paths 44 and 45 reach the AIS state in line frame 6 ahead of their
        // visits in the output frame that overlaps it, so that their hold-off
        // ends in time for the earliest switch that the bring-up's NDF allows.
        wait_line_frame(0, 3);
        wait_line(0, 0, 5);
        line[0].mode[37] = TX_INV;
        line[1].mode[36] = TX_INV;
        line[0].mode[22] = TX_AIS;
        line[0].mode[41] = TX_AIS;
        line[0].mode[42] = TX_AIS;
        line[0].mode[43] = TX_AIS;
        line[0].mode[44] = TX_AIS;
        line[0].mode[45] = TX_AIS;
        line[1].mode[40] = TX_NORMAL;

        wait_line(0, 1, 5);
        line[0].post(1, EV_INC, 0);
        line[0].post(2, EV_DEC, 0);
        line[0].post(3, EV_NDF, 500);
        line[0].post(4, EV_NEWPTR, 434);
        line[0].post_word(9, 8'h81, 8'h10, 272);
        line[0].post_word(10, 8'h71, 8'h30, 304);
        line[1].post(8, EV_INC, 0);
        line[1].post(47, EV_INC, 0);
        line[3].post(47, EV_INC, 0);
        line[0].corrupt_b3(11, 8'hff, 3);
        line[1].corrupt_b3(12, 8'h81, 3);
        line[0].corrupt_b3(13, 8'h01, 1);
        line[0].corrupt_b3(14, 8'h07, 1);
        wait_line(0, 1, 5);
        line[0].post_word(10, 8'h71, 8'h30, -1);
        line[1].post(8, EV_DEC, 0);
        line[1].post(47, EV_DEC, 0);
        line[3].post(47, EV_DEC, 0);
        wait_line(0, 1, 5);
        line[0].post_word(10, 8'h71, 8'h30, -1);
        line[1].mode[25] = TX_AIS;

        // recoveries: R7 relock with J1 in the last bytes, a relock far away,
        // both copies failed, lockout with working failed
        wait_line(0, 1, 5);
        for (int path = 0; path < OUT_PATHS; path++)
          recovery_ndfs[path] = fabric.ndf_count[path];
        line[0].ptr[42] = 300;
        line[0].ptr[43] = 700;
        for (int path = 41; path < 44; path++) begin
          line[0].mode[path] = TX_NORMAL;
          line[1].mode[path] = TX_NORMAL;
        end
        line[0].mode[22] = TX_NORMAL;

        // working copies back once their hold-off has switched them away
        wait_line(0, 1, 5);
        line[0].mode[44] = TX_NORMAL;
        line[0].mode[45] = TX_NORMAL;
        wait_line(0, 2, 5);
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

    // ring B serves the visit sampling check and the protection copy of line
    // path 47 on port 3
    line[2].quick_frames = 2;
    line[3].quick_frames = 2;
    set_paths(2, {48{1'b1}});
    set_paths(3, {48{1'b1}});
    provision(4'b0011, 2);
    set_ctrl(4'b1111);
    wait_status(32'h200, 32'h200, "paths: state sweep");
    command_ok(40, CMD_FORCE_P);
    command_ok(42, CMD_LOCKOUT);
    command_ok(43, CMD_LOCKOUT);
    command_ok(47, CMD_FORCE_P);
    command_ok(95, CMD_FORCE_P);
    skip = '0;
    skip[14:1] = '1;
    skip[43:40] = '1;
    await_traffic(4'b1111, skip, 2, 1);
    traffic_frame = fabric.frame;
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

    // what each path must show, in order; checked eight times a frame from
    // now on, beside the steps below
    want(44, 1, "paths: AIS-P on working, after hold-off");
    want(44, 0, "paths: AIS-P cleared, after wait-to-restore");
    want(45, 1, "paths: AIS-P on working, after hold-off");
    want(45, 0, "paths: AIS-P cleared, after wait-to-restore");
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
    want(25, 1, "paths: manual to protection");
    want(25, 0, "paths: manual dropped by a protection failure");
    want(26, 1, "paths: the pending command");
    for (m = 30; m < 36; m++)
      want(m, 1, $sformatf("paths: R1 at frame offset %0d", m - 31));
    wants_done = 0;
    fork
      begin
        await_wants(11);
        wants_done = 1;
      end
    join_none

    // R3: manual switches at cycle offsets -3 to +3 around the visits
    command_latency(latency);
    $display("paths: a command write takes %0.1f ns", latency);
    for (k = 0; k < 7; k++)
      command_at_visit(r3_paths[k], k - 3, CMD_MANUAL_P, latency / 2.0);

    // visit sampling in the frame whose ring A visits end the hold-offs above
    plan_visit_sampling(traffic_frame + 4);

    // line events followed by the partition model
    wait_line_frame(0, 7);
    wait_line(0, 0, 5);
    if (line[0].active[9] != 272 || line[0].active[10] != 304 || line[0].active[4] != 434 || line[0].active[3] != 500)
      report::fail("paths: the model did not take the new pointers");
    check_b3(13, "paths: one B3 error");
    check_b3(14, "paths: three B3 errors");
    check_b3(14, "paths: B3 count cleared by its read");
    check_b3(48 + 12, "paths: B3 errors with signal degrade off");
    checked_from = $realtime;
    for (n = 47; n < OUT_PATHS; n += 48)
      last_checked[n / 48] = fabric.path_checked[n];

    // visit sampling on ring B, then manual switch back to working on path 20
    // and the R1 commands in the output frame after line frame 8's H1
    check_visit_sampling();

    // ring A's switches back, the last of which wait for three frames after
    // their switch away; the counts are read meanwhile, after the generator
    // visits of a frame
    for (int step = 0; step < 32 && !wants_done; step++)
      #(FRAME_NS / 16.0);
    wait_counts_settled();
    for (m = 0; m < 36; m++)
      check_path_count(m, "paths");
    for (m = 44; m < 46; m++)
      check_path_count(m, "paths");
    while (!wants_done)
      #(FRAME_NS / 16.0);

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

    // the protection copies of line path 47 took an increment and a decrement,
    // each sent from its own store without a break
    if (line[1].inc_events[47] != 1 || line[1].dec_events[47] != 1 || line[3].inc_events[47] != 1 || line[3].dec_events[47] != 1)
      report::fail("paths: the model did not take line path 47's justifications on ports 1 and 3");
    for (n = 47; n < OUT_PATHS; n += 48) begin
      expect_ndfs(n, ndf_before[n], 0, "paths: protection copy of line path 47");
      if (fabric.path_checked[n] - last_checked[n / 48] < longint'((sampling_end - checked_from) / FRAME_NS * SPE_BYTES) - 100)
        report::fail($sformatf("paths: output path %0d checked only %0d bytes after line path 47's justifications", n, fabric.path_checked[n] - last_checked[n / 48]));
    end

    check_copy_status(37, "paths: LOP-P by invalid pointers");
    check_copy_status(48 + 36, "paths: LOP-P by invalid pointers");
    check_copy_status(48 + 40, "paths: copy locked after LOP-P");
    for (n = 20; n < 28; n++)
      check_path_cmd(n, "paths");
    for (n = 40; n < 46; n++)
      check_path_cmd(n, "paths");
    for (n = 84; n < 92; n++)
      check_path_cmd(n, "paths: ring B beside ring A's commands");
    for (m = 48; m < 96; m += 12)
      expect_sent(m, -1, "paths: ring B unprovisioned");
  endtask

  // Visit sampling (review row T1). A visit judges both copies of its path by
  // their state at cycle 64n+28 of the output frame. Here the working copy of
  // a target path stops being usable at 64n+28+k, for every k from -4 to +6,
  // with and without a command taken at the same visit: a manual switch, or a
  // clear of a standing forced switch to working. The output beats of each
  // target's group give the cycle of its failure, which is checked against
  // the one aimed at, and the frame of every NDF follows from it. Each frame
  // has its own phase of hclk against sys_clk and rx_clk, so the plan is made
  // for the frame that runs the check.
  localparam int FRAME_CYCLES = 17010;
  sampling_plan plan = new();
  real case_edge[sampling_plan::CASES];
  real sampling_end;
  int sampling_frame;

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // start of cycle c of output frame f, as the pins count it; a frame to come
  // follows from the current one
  function automatic real cycle_start(int f, int c);
    int now = fabric.frame;
    return fabric.sof_time[now % HISTORY] - sys_period / 2.0 + (c + (f - now) * FRAME_CYCLES) * sys_period;
  endfunction

  // The data phase of a write ends on the hclk rising edge at time data_end. The
  // bus clock's low phase is stretched once, a cycle ahead, to put it there.
  task automatic write_at(input real data_end, input bit [11:0] addr, input bit [31:0] value);
    real fall;
    fall = hclk_fall + 20.0 * $floor((data_end - 50.0 - hclk_fall) / 20.0);
    if (fall < $realtime + 6.0) begin
      report::fail($sformatf("visit sampling: a write due at %0.3f ns comes too late", data_end));
      return;
    end
    wait_ns(fall - 5.0 - $realtime);
    hclk_stretch = data_end - 50.0 - fall;
    wait_ns(fall + 20.0 + hclk_stretch - 5.0 - $realtime);
    write_ok(addr, value);
  endtask

  // the cases are planned at least two frames ahead, so that each clear finds
  // the forced switch to working standing that it ends
  task automatic plan_visit_sampling(input int f);
    sampling_frame = f;
    if (fabric.frame > f - 2)
      report::fail($sformatf("visit sampling: planned in frame %0d for frame %0d", fabric.frame, f));
    if (!plan.make(cycle_start(f, 0), sys_period, rx_rise[2], 2.0 * rx_half[2])) begin
      report::fail($sformatf("visit sampling: no targets and anchors for output frame %0d", sampling_frame));
      sampling_frame = -1;
      return;
    end
    for (int c = 0; c < sampling_plan::CASES; c++)
      if (plan.kind[c] == sampling_plan::KIND_CLEAR)
        command_ok(plan.target[c], CMD_FORCE_W);
  endtask

  task automatic check_visit_sampling();
    int f;
    int c;
    int x;
    int low;
    int high;
    int expected;
    int sent;
    int order[sampling_plan::CASES];
    int members[5];
    int count;
    bit [47:0] paths;
    bit [31:0] data;
    int want_request;
    f = sampling_frame;
    if (f < 0)
      return;
    if (fabric.frame >= f)
      report::fail($sformatf("visit sampling: starts in frame %0d, planned for frame %0d", fabric.frame, f));
    while (fabric.frame < f)
      @(output_frame);

    // every case on a usable working copy, three frames without a pointer event
    if (fabric.frame != f)
      report::fail($sformatf("visit sampling: runs in frame %0d, planned for frame %0d", fabric.frame, f));
    for (c = 0; c < sampling_plan::CASES; c++) begin
      case_edge[c] = plan.edge_for(plan.landing[c]);
      for (int j = 0; j <= plan.anchors[c]; j++) begin
        x = (j == 0) ? plan.target[c] : plan.anchor[c][j - 1];
        if (sent_side(x) != 0 || fabric.last_event[x] > f - 4)
          report::fail($sformatf("visit sampling: output path %0d sends %0d with its last pointer event in frame %0d, before frame %0d", x, sent_side(x), fabric.last_event[x], f));
        fabric.watch(x, f);
      end
      if (plan.kind[c] == sampling_plan::KIND_MANUAL)
        command_ok(plan.target[c], CMD_MANUAL_P);
      if (plan.kind[c] == sampling_plan::KIND_CLEAR)
        command_ok(plan.target[c], CMD_CLEAR);
    end

    // hold-off 0 from here on, after ring A's visits of this frame
    if ($realtime < cycle_start(f, 64 * 48))
      wait_ns(cycle_start(f, 64 * 48) - $realtime);
    set_timers(0, 1);

    // one write per case, in the order of the failures
    for (c = 0; c < sampling_plan::CASES; c++)
      order[c] = c;
    order.sort() with (plan.landing[item]);
    for (int i = 0; i < sampling_plan::CASES; i++) begin
      c = order[i];
      x = plan.target[c];
      paths = path_en[2];
      paths[x - 48] = 1'b0;
      for (int j = 0; j < plan.anchors[c]; j++)
        paths[plan.anchor[c][j] - 48] = 1'b0;
      write_at(case_edge[c], (x < 80) ? A_PATH_EN + 16 : A_PATH_EN + 20, (x < 80) ? paths[31:0] : {16'd0, paths[47:32]});
      path_en[2] = paths;
      update_ports($realtime);
    end

    // the request that stands after the visit, before the next one
    for (c = 0; c < sampling_plan::CASES; c++) begin
      if (plan.kind[c] == sampling_plan::KIND_PLAIN)
        continue;
      read_ok(A_PATH_CMD + 4 * plan.target[c], data);
      if (plan.kind[c] == sampling_plan::KIND_MANUAL)
        want_request = (plan.offset[c] <= 0) ? 4 : 2;
      else
        want_request = (plan.offset[c] <= 0) ? 4 : 0;
      if (data[10:8] !== want_request[2:0])
        report::fail($sformatf("visit sampling: output path %0d with a %s taken at its visit and working unusable from cycle 64n+28%s reads request %0d, expected %0d", plan.target[c], plan.kind[c] == sampling_plan::KIND_MANUAL ? "manual switch" : "clear", signed_text(plan.offset[c]), data[10:8], want_request));
    end

    // manual switch back to working once path 20 is on protection
    for (int step = 0; step < 16 && sent_side(20) != 1; step++)
      #(FRAME_NS / 16.0);
    command_ok(20, CMD_MANUAL_W);

    // R1 commands in the output frame that trails line frame 8's H1
    while (line[1].frame < 8 || (line[1].frame == 8 && line[1].row < 4))
      next_row(1);
    wait_frame_point(0.02);
    for (int path = 30; path < 36; path++)
      command_ok(path, CMD_MANUAL_P);

    // the pointers of the next frame
    if ($realtime < cycle_start(f + 1, 0) + 0.4 * FRAME_NS)
      wait_ns(cycle_start(f + 1, 0) + 0.4 * FRAME_NS - $realtime);
    for (c = 0; c < sampling_plan::CASES; c++) begin
      members[0] = plan.target[c];
      count = 1;
      for (int j = 0; j < plan.anchors[c]; j++)
        members[count++] = plan.anchor[c][j];
      low = -1;
      high = -1;
      for (int j = 0; j < count; j++) begin
        x = members[j];
        if (fabric.last_data[x] > low)
          low = fabric.last_data[x];
        if (fabric.first_ais[x] >= 0 && (high < 0 || fabric.first_ais[x] < high))
          high = fabric.first_ais[x];
      end
      $display("visit sampling: output path %0d, %s, aimed at cycle %0d = 64n+28%s, failed in cycles %0d to %0d of frame %0d", plan.target[c], plan.kind[c] == sampling_plan::KIND_PLAIN ? "no command" : plan.kind[c] == sampling_plan::KIND_MANUAL ? "manual switch" : "clear", plan.landing[c], signed_text(plan.offset[c]), low + 1, high, f);
      if (high < 0 || low >= plan.landing[c] || high < plan.landing[c])
        report::fail($sformatf("visit sampling: output path %0d aimed at cycle %0d failed in cycles %0d to %0d", plan.target[c], plan.landing[c], low + 1, high));
      else if (plan.offset[c] >= 0 && plan.offset[c] <= 1 && (low != plan.landing[c] - 1 || high != plan.landing[c]))
        report::fail($sformatf("visit sampling: output path %0d aimed at cycle %0d failed in cycles %0d to %0d, which does not pin it to the cycle", plan.target[c], plan.landing[c], low + 1, high));

      // NDF frame of each path of the group
      for (int j = 0; j < count; j++) begin
        x = members[j];
        if (high <= 64 * x + 28) begin
          expected = f;
        end else if (low >= 64 * x + 28) begin
          expected = f + 1;
        end else begin
          report::fail($sformatf("visit sampling: output path %0d failed in cycles %0d to %0d of frame %0d, which leaves its visit's cycle %0d open", x, low + 1, high, f, 64 * x + 28));
          continue;
        end
        if (plan.kind[c] == sampling_plan::KIND_MANUAL && j == 0)
          expected = f;
        sent = -1;
        if (fabric.seen_kind[x][f % HISTORY] == EV_NDF)
          sent = f;
        else if (fabric.seen_side[x][f % HISTORY] == fabric.SEEN_AIS && fabric.seen_kind[x][(f + 1) % HISTORY] == EV_NDF)
          sent = f + 1;
        if (sent != expected)
          report::fail($sformatf("visit sampling: output path %0d, working copy unusable from a cycle in %0d to %0d of frame %0d and the visit judging cycle %0d: NDF due at the H1 of frame %0d, sent in %0s", x, low + 1, high, f, 64 * x + 28, expected, sent < 0 ? "neither frame" : $sformatf("frame %0d", sent)));
      end
    end

    // ring B stops again once every NDF frame has reached its J1, which also
    // saves simulation time
    for (int step = 0; step < 20; step++) begin
      count = 0;
      for (c = 0; c < sampling_plan::CASES; c++)
        for (int j = 0; j <= plan.anchors[c]; j++)
          if (sent_side((j == 0) ? plan.target[c] : plan.anchor[c][j - 1]) != 1)
            count++;
      if (count == 0)
        break;
      #(FRAME_NS / 16.0);
    end
    for (c = 0; c < sampling_plan::CASES; c++)
      for (int j = 0; j <= plan.anchors[c]; j++) begin
        x = (j == 0) ? plan.target[c] : plan.anchor[c][j - 1];
        if (sent_side(x) != 1)
          report::fail($sformatf("visit sampling: output path %0d sends %0d after its switch", x, sent_side(x)));
      end
    sampling_end = $realtime;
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
    wait_ns(ns / 2.0);
    read_reg(A_B3_COUNT + 4 * 48 * p, data, error);
    if (!error)
      report::fail($sformatf("resets: B3_COUNT of port %0d read while its rx side is in reset", p));
    wait_ns(ns / 2.0);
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
    int los_frame;
    // protection's J1 bytes come early in the frame, so that its paths are
    // sent again within the frame of the switch
    for (n = 0; n < PATHS; n++) begin
      line[0].ptr[n] = 30 + 4 * n;
      line[1].ptr[n] = 40 + 2 * n;
    end

    // ring A a little fast, so that its clock's phase against sys_clk moves
    set_ppm(0, 100.0);
    set_ppm(1, 100.0);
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
    // from the next frame while both copies are down; after the reset the
    // line restarts its frame and sends two short ones, so that protection
    // locks again within about 130 us
    set_timers(2, 20);
    pulse_rx_reset(1, 20000.0);
    #(1000.0);
    line[1].restart_frames(2);
    for (n = 0; n < 48; n++)
      if (fabric.ndf_count[n] != ndf_before[n])
        report::fail($sformatf("resets: output path %0d sent an NDF over hresetn and rx_rst_n1", n));

    // the loss of signal comes late in a frame, so that the visits of the next
    // one see it first and the hold-off of two frames ends in the third
    if ($realtime > fabric.sof_time[fabric.frame % HISTORY] + 0.9 * FRAME_NS)
      @(output_frame);
    wait_ns(fabric.sof_time[fabric.frame % HISTORY] + 0.9 * FRAME_NS - $realtime);
    los_frame = fabric.frame + 1;
    set_los(0, 1);
    for (n = 0; n < 48; n += 5)
      want(n, -1, "resets: AIS-P after loss of signal on working");
    await_wants(2);
    set_los(0, 0);

    // rx_rst_n0 alone while working relocks: protection comes back first and
    // ring A waits on it to restore; working locks again between the visits
    // that end the hold-off and those of the next frame, which start the
    // wait-to-restore
    while (fabric.frame < los_frame + 1)
      @(output_frame);
    #(0.04 * FRAME_NS);
    $display("resets: rx_rst_n0 alone while working relocks at %0.0f ns", $realtime);
    pulse_rx_reset(0, 20000.0);
    #(1000.0);
    line[0].restart_frames(2);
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

    // loss of signal on the only provisioned port keeps the fabric running
    // with AIS-P, tried in the first output frame after the last restart
    if (!fabric.started)
      @(output_frame);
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

    // that frame still holds every valid beat
    while (fabric.frames_seen < 1)
      @(output_frame);
    if (fabric.min_beats != FRAME_BEATS)
      report::fail($sformatf("resets: %0d beats between the first two frame starts", fabric.min_beats));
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
    int moves_before[OUT_PATHS];
    bit cut;
    for (p = 0; p < 4; p++) begin
      set_ppm(p, 300.0);
      for (m = 0; m < PATHS; m++)
        line[p].ptr[m] = 524;
    end
    // two input decrements after lock move every fill by two bytes the way the
    // offset does, and leave every pointer at 522
    fork
      begin
        for (int frame = 3; frame < 5; frame++) begin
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
      if (fabric.inc_count[n] + fabric.fold_inc_count[n] + fabric.resync_inc_count[n] != 0)
        report::fail($sformatf("offset: output path %0d incremented at +300 ppm", n));
    expect_ring_synced(0, "offset");
    expect_ring_synced(1, "offset");

    // short frames on the working copies of both rings, with every J1 in the
    // first payload beat of row 0 of the frame after the cut; the protection
    // copies are not needed from here on and stop, which saves simulation time
    set_ctrl(4'b0101);
    wait_line(0, 0, 7);
    $display("offset: line frames cut short at %0.0f ns", $realtime);
    line[0].cut_frame(8, 1078);
    line[2].cut_frame(8, 1070);
    for (n = 0; n < OUT_PATHS; n++)
      moves_before[n] = fabric.move_count[n];

    // counters after the generator visits of the adjustment frame
    f = fabric.frame;
    if ($realtime < fabric.sof_time[f % HISTORY] + 0.8 * FRAME_NS)
      wait_ns(fabric.sof_time[f % HISTORY] + 0.8 * FRAME_NS - $realtime);
    for (n = 0; n < OUT_PATHS; n += 19)
      check_path_count(n, "offset");

    // the beats cut from row 8 carried slot 521 of some paths, whose J1 then
    // comes one byte early: each of them announces the move at the next H1 and
    // sends its J1 at the new pointer before the following frame start
    while (line[0].cut_due || line[2].cut_due)
      next_row(0);
    wait_frame_point(0.4);
    wait_sof(1);
    for (n = 0; n < OUT_PATHS; n++) begin
      cut = (n < 48) ? (n % 48) / 4 >= 1078 % 12 : (n % 48) / 4 >= 1070 % 12;
      if (fabric.move_count[n] - moves_before[n] != int'(cut))
        report::fail($sformatf("offset: output path %0d sent %0d NDFs for a J1 move after the short frame, expected %0d", n, fabric.move_count[n] - moves_before[n], int'(cut)));
    end
    expect_ring_synced(0, "offset: after a short frame");
    expect_ring_synced(1, "offset: after a short frame");
    for (n = 0; n < OUT_PATHS; n += 7)
      check_path_count(n, "offset: after a short frame");
    for (m = 0; m < PATHS; m += 5) begin
      check_b3(m, "offset: after a short frame");
      check_b3(96 + m, "offset: after a short frame");
    end
    check_fill_latency();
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
          next_row(p);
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

  // Pointers from 96 to 127, so that after the rx reset no J1 comes before
  // the 87th byte and the first B3 after lock stays unchecked on every path.
  function automatic int lane_pointer(int p, int m);
    return 96 + (29 * m + 17 * p) % 32;
  endfunction

  // copies of port p outside the invalid groups whose SD flag was not yet
  // compared with each value
  function automatic int sd_missing(int p);
    int count = 0;
    for (int m = 0; m < PATHS; m++)
      if (!lane_invalid(p, m) && (sd_compared[48 * p + m][0] == 0 || sd_compared[48 * p + m][1] == 0))
        count++;
    return count;
  endfunction

  // reads of the copies whose settled SD flag has a value not yet compared
  task automatic fill_sd_reads(input int p, input string what);
    int c;
    bit degraded;
    for (int m = 0; m < PATHS; m++) begin
      c = 48 * p + m;
      degraded = book.degraded(c, $realtime, 0);
      if (!lane_invalid(p, m) && degraded == book.degraded(c, $realtime, 1) && sd_compared[c][degraded] == 0) begin
        wait_quiet(p);
        check_copy_status(c, what);
      end
    end
  endtask

  // the current line frame began with the end of a degrade window
  function automatic bit window_began(int p);
    return line[p].aligned && line[p].frame > line[p].aligned_frame && line[p].window_frames == 0;
  endfunction

  // pair group 0 of ports 0 and 3 in row 1 of a line frame, well after the
  // frame start and its window close
  task automatic check_group0_sd(input int frame);
    if (line[0].frame > frame || (line[0].frame == frame && line[0].row > 1)) begin
      report::fail($sformatf("lanes: pair group 0 not read in line frame %0d after the idle beat", frame));
      return;
    end
    while (line[0].frame < frame || line[0].row != 1)
      next_row(0);
    for (int p = 0; p < 4; p += 3)
      for (int m = 0; m < 4; m++)
        check_copy_status(48 * p + m, $sformatf("lanes: pair group 0 in line frame %0d after the idle beat", frame));
  endtask

  // every port: B3 errors on every path, signal degrade windows of two
  // frames, every B3 count and copy status, and pointer words on every path
  task automatic run_lanes();
    int p;
    int m;
    int k;
    int n;
    int frame;
    int gap_frame;
    longint last_checked[2];
    real checked_from;
    real ppm[4] = '{120.0, 120.0, -150.0, -150.0};
    for (p = 0; p < 4; p++) begin
      for (m = 0; m < PATHS; m++) begin
        line[p].ptr[m] = lane_pointer(p, m);
        line[p].b3_pattern[m] = 1;
      end
      set_sd(p, 2, 15);

      // an offset from sys_clk, so that status is sampled at every phase of rx_clk
      set_ppm(p, ppm[p]);
    end

    // started well ahead of the first frame start, so that the windows have
    // a known phase; every path is in LOP-P for the two frames before it
    // locks, which are cut short after their H3 bytes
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

        // a lone AIS pointer on every other path, which must not end the lock
        for (p = 0; p < 4; p++)
          for (m = 0; m < PATHS; m++)
            if (!lane_invalid(p, m))
              line[p].post_word(m, 8'hff, 8'hff, -1);
      end
    join_none
    for (k = 0; k < 2; k++) begin
      wait_line(0, 1, 0);
      check_port_status(2 * k, "lanes: before lock");
      check_port_status(2 * k + 1, "lanes: before lock");
    end
    await_traffic(4'b1111, '0, 8, 2);
    $display("lanes: traffic by line frame %0d", line[0].frame);
    wait_posted();

    // a round of pointer words in each frame, applied at its row 3, and one
    // idle beat ahead of a frame start, which moves every J1 by one beat; the
    // status of one port is read after each round, away from rows 3 to 5
    // The idle beat lengthens a frame that began with the end of a degrade
    // window, so the writer's row count wraps to row 0 one beat ahead of the
    // late frame start. That wrap must not close the window of pair group 0
    // again, which pair group 0 of ports 0 and 3 shows in the two frames
    // after it.
    gap_frame = -1;
    for (k = 0; k < 4; k++) begin
      for (p = 0; p < 4; p++)
        for (m = 0; m < PATHS; m++)
          lane_word(p, m, k);
      if (k == 1) begin
        checked_from = $realtime;
        for (n = 47; n < OUT_PATHS; n += 48)
          last_checked[n / 48] = fabric.path_checked[n];
      end
      if (gap_frame < 0 && k >= 2 && window_began(0) && window_began(3)) begin
        line[0].gap_beats = 1;
        line[3].gap_beats = 1;
        gap_frame = line[0].frame;
        $display("lanes: idle beat after line frame %0d of ports 0 and 3, which began a degrade window", gap_frame);
      end
      if (gap_frame >= 0 && line[0].frame <= gap_frame + 1)
        check_group0_sd(line[0].frame + 1);
      if (k == 1) begin
        check_port_b3(0, 2, "lanes: B3 since lock");
        for (p = 1; p < 4; p++)
          check_port_b3(p, 1, "lanes: B3 since lock");
        check_port_status(0, "lanes: after lock");
      end
      wait_posted();
      frame = line[0].frame;
      while (line[0].frame == frame && line[0].row < 6)
        next_row(0);
      check_port_status(k % 4, $sformatf("lanes: round %0d", k));
    end

    if (gap_frame < 0)
      report::fail("lanes: no round came in a frame that began a degrade window, so the idle beat was not sent");
    else if (line[0].frame <= gap_frame + 1)
      check_group0_sd(gap_frame + 2);
    fill_sd_reads(0, "lanes: signal degrade");

    // the words took effect in the model as planned
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        if (!lane_invalid(p, m) && (line[p].inc_events[m] != 1 + (m % 4 == 3) || line[p].dec_events[m] != 1 + (m % 4 == 1) || line[p].ndf_events[m] != 2 * (m % 4 == 2)))
          report::fail($sformatf("lanes: the model took %0d increments, %0d decrements and %0d NDFs on port %0d path %0d", line[p].inc_events[m], line[p].dec_events[m], line[p].ndf_events[m], p, m));

    // the last pair of a row has its decision before its H3 byte and its
    // slot-0 byte reach the writer: line path 47 of the working copies took an
    // increment in round 1 and a decrement in round 3, and the output sent
    // every byte of both without a break
    for (n = 47; n < OUT_PATHS; n += 48) begin
      expect_sent(n, 0, "lanes: line path 47 after its justifications");
      if (fabric.path_checked[n] - last_checked[n / 48] < longint'(($realtime - checked_from) / FRAME_NS * SPE_BYTES) - 100)
        report::fail($sformatf("lanes: output path %0d checked only %0d bytes in the %0.0f ns of line path 47's justifications", n, fabric.path_checked[n] - last_checked[n / 48], $realtime - checked_from));
    end

    for (p = 0; p < 4; p++)
      check_port_b3(p, (p == 0) ? 2 : 1, "lanes: B3 over the pointer words");
    wait_sof(1);
    expect_ring_synced(0, "lanes");

    // ring B less the four output paths of port 2's invalid group
    if (unsynced({{40{1'b1}}, 4'b0000, 4'b1111, {48{1'b0}}}) != 0)
      report::fail($sformatf("lanes: %0d output paths of ring 1 carry no checked traffic", unsynced({{40{1'b1}}, 4'b0000, 4'b1111, {48{1'b0}}})));
    for (n = 0; n < OUT_PATHS; n++)
      check_path_count(n, "lanes");

    // port 0 has no invalid group and stops, which saves simulation time,
    // once each of its copies was read with its SD flag both set and clear;
    // the other paths of ports 1 to 3 are read while the invalid groups wait
    // for their eighth invalid pointer
    for (k = 0; k < 3 && sd_missing(0) != 0; k++) begin
      if (k > 0)
        wait_line(0, 1, 1);
      fill_sd_reads(0, "lanes: signal degrade");
    end
    set_ctrl(4'b1110);
    for (p = 1; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        if (!lane_invalid(p, m)) begin
          wait_quiet(p);
          check_copy_status(48 * p + m, "lanes: beside the invalid pointers");
        end

    // eight invalid pointers in a row end the lock; meanwhile the copies of
    // ports 1 to 3 are read with the SD values not yet compared
    for (p = 1; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        while (lane_invalid(p, m) && line[p].state[m] != PI_LOP && line[p].frame < 16) begin
          if (sd_missing(1) + sd_missing(2) + sd_missing(3) != 0) begin
            for (int port = 1; port < 4; port++)
              fill_sd_reads(port, "lanes: signal degrade");
            wait_line(1, 1, 1);
          end else begin
            #(1000.0);
          end
        end
    for (k = 0; k < 3 && sd_missing(1) + sd_missing(2) + sd_missing(3) != 0; k++) begin
      if (k > 0)
        wait_line(1, 1, 1);
      for (p = 1; p < 4; p++)
        fill_sd_reads(p, "lanes: signal degrade");
    end
    for (p = 1; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        if (lane_invalid(p, m)) begin
          if (line[p].state[m] != PI_LOP)
            report::fail($sformatf("lanes: port %0d path %0d not in LOP-P after its invalid pointers (line frame %0d)", p, m, line[p].frame));
          wait_quiet(p);
          check_copy_status(48 * p + m, "lanes: after the invalid pointers");
        end

    // every copy outside the invalid groups was read with its SD flag both
    // set and clear
    for (p = 0; p < 4; p++) begin
      string missing = "";
      for (m = 0; m < PATHS; m++)
        if (!lane_invalid(p, m) && (sd_compared[48 * p + m][0] == 0 || sd_compared[48 * p + m][1] == 0))
          missing = {missing, $sformatf(" %0d (%0d clear, %0d set)", m, sd_compared[48 * p + m][0], sd_compared[48 * p + m][1])};
      if (missing != "")
        report::fail($sformatf("lanes: port %0d paths not read with SD both set and clear:%s", p, missing));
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
      "directed": run_directed();
      "adjust": run_adjust();
      default: report::fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end
