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

  // the fabric checker against the behavioural read side, with faults it must find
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

  // sustained traffic on all four ports
  task automatic run_workload();
    int p;
    int m;
    int frames;
    for (p = 0; p < 4; p++)
      for (m = 0; m < PATHS; m++)
        line[p].ptr[m] = (37 + 97 * m + 211 * p) % 700 + 30;
    set_ppm(0, 20.0);
    set_ppm(1, -35.0);
    set_ppm(2, 45.0);
    set_ppm(3, -10.0);
    bring_up(4'hf, 2, 4);
    expect_all_synced("workload after lock");
    if (!$value$plusargs("frames=%d", frames))
      frames = 6;
    wait_sof(frames);
    expect_all_synced("workload");
    $display("FIGURE fabric_beats_per_frame %0d", fabric.min_beats);
    if (fabric.min_beats != FRAME_BEATS)
      report::fail($sformatf("lowest beat count %0d per frame", fabric.min_beats));
  endtask


  // register checks against the model

  // a point in the current output frame, after the generator visits
  task automatic wait_frame_point(input real fraction);
    @(output_frame);
    #(fraction * FRAME_NS);
  endtask

  task automatic check_copy_status(input int c, input string what);
    bit [31:0] data;
    int p;
    int m;
    int n;
    int expected;
    p = c / 48;
    m = c % 48;
    n = out_path_of(c);
    read_ok(A_COPY_STATUS + 4 * c, data);
    expected = line[p].status_bits(m);
    if (data[2:0] !== expected[2:0])
      report::fail($sformatf("%s: COPY_STATUS%0d lock/AIS/LOP %b, model %b", what, c, data[2:0], expected[2:0]));
    if (book.surely_usable(c, $realtime) && data[5:4] !== 2'b11)
      report::fail($sformatf("%s: COPY_STATUS%0d reading/J1 seen %b for a usable copy", what, c, data[5:4]));
    if (!book.writing[c] && $realtime - book.stop_time[c] > FAIL_MAX && data[4] !== 1'b0)
      report::fail($sformatf("%s: COPY_STATUS%0d reading while unlocked", what, c));
    if (data[4] && (data[11:8] < 2 || data[11:8] > 15))
      report::fail($sformatf("%s: COPY_STATUS%0d fill %0d", what, c, data[11:8]));
    if (data[4] && data[25:16] > 782)
      report::fail($sformatf("%s: COPY_STATUS%0d output pointer %0d", what, c, data[25:16]));
    if (data[5] && fabric.mode[n] == fabric.OM_SYNC && fabric.side[n] == side_of(c) && fabric.last_event[n] < fabric.frame - 1 && data[25:16] != fabric.pointer[n])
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
    if (fabric.mode[n] == fabric.OM_AIS && fabric.frame - fabric.last_event[n] > 1 && data[1] !== 1'b1)
      report::fail($sformatf("%s: PATH_CMD%0d shows no AIS-P while AIS-P is sent", what, n));
    if (data[2] !== 1'b0)
      report::fail($sformatf("%s: PATH_CMD%0d still pending", what, n));
    if (data[0] && fabric.mode[n] == fabric.OM_SYNC && fabric.side[n] != 1 && fabric.frame - fabric.last_event[n] > 4)
      report::fail($sformatf("%s: PATH_CMD%0d selects protection, working is sent", what, n));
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

  // lock the lines of the working ports a frame ahead of the protection ports
  task automatic start_lines(input bit [3:0] ports);
    int p;
    for (p = 0; p < 4; p += 2)
      if (ports[p])
        line_mode(p, TX_NORMAL);
    wait_line(0, 1, 5);
    for (p = 1; p < 4; p += 2)
      if (ports[p])
        line_mode(p, TX_NORMAL);
  endtask

  task automatic provision(input bit [3:0] ports, input int holdoff, input int wtr);
    int p;
    set_timers(holdoff, wtr);
    for (p = 0; p < 4; p++)
      if (ports[p])
        set_paths(p, {48{1'b1}});
    set_ctrl(ports);
    wait_status(32'h300 | {24'd0, ports, 4'd0}, 32'h300 | {24'd0, ports, 4'd0}, "provisioning");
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

  // pointer events on the line
  task automatic run_pointers();
    int m;
    int c;
    int ndf_before[OUT_PATHS];
    for (m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 60 + 14 * m;
      line[1].ptr[m] = 90 + 13 * m;
    end
    provision(4'b0011, 2, 3);
    start_lines(4'b0011);
    wait_sof(6);
    expect_all_synced_ring(0, "pointers after lock");

    // increment, decrement, NDF, new pointer without NDF, raw words
    wait_line(0, 1, 6);
    line[0].post(1, EV_INC, 0);
    line[0].post(2, EV_DEC, 0);
    line[0].post(3, EV_NDF, 500);
    line[0].post(4, EV_NEWPTR, 300);
    line[1].post(8, EV_INC, 0);
    line[0].post_word(9, 8'h80 | 8'h00 | 8'h01, 8'h10);
    for (m = 0; m < OUT_PATHS; m++)
      ndf_before[m] = fabric.ndf_count[m];
    wait_line(0, 1, 6);
    line[0].post(4, EV_NEWPTR, 300);
    line[1].post(8, EV_DEC, 0);
    line[0].post_word(10, 8'h70 | 8'h02, 8'h00);
    wait_line(0, 1, 6);
    line[0].post(4, EV_NEWPTR, 300);
    wait_line(0, 1, 6);
    if (line[0].active[9] != 272 || line[0].ndf_events[9] != 1)
      report::fail($sformatf("pointers: model took NDF 1000 as %0d", line[0].active[9]));
    wait_sof(3);
    if (fabric.ndf_count[3] - ndf_before[3] != 1 || fabric.move_count[3] < 1)
      report::fail($sformatf("pointers: path 3 sent %0d NDFs after an input NDF", fabric.ndf_count[3] - ndf_before[3]));
    if (fabric.ndf_count[4] - ndf_before[4] != 1)
      report::fail($sformatf("pointers: path 4 sent %0d NDFs after a new pointer", fabric.ndf_count[4] - ndf_before[4]));
    if (fabric.ndf_count[9] - ndf_before[9] != 1)
      report::fail($sformatf("pointers: path 9 sent %0d NDFs after NDF bits 1000", fabric.ndf_count[9] - ndf_before[9]));
    if (fabric.ndf_count[10] - ndf_before[10] != 0)
      report::fail("pointers: path 10 sent an NDF for a normal pointer with NDF bits 0111");
    for (m = 1; m <= 10; m++)
      expect_sent(m, 0, "pointers");

    // AIS-P on working, LOP-P on protection and on working
    line[0].mode[5] = TX_AIS;
    for (m = 6; m <= 7; m++)
      line[(m == 6) ? 1 : 0].mode[m] = TX_INV;
    wait_line(0, 4, 6);
    if (line[0].state[5] != PI_AIS)
      report::fail("pointers: model path 5 not in AIS");
    check_copy_status(5, "pointers AIS-P");
    wait_line(0, 5, 6);
    check_copy_status(48 + 6, "pointers LOP-P");
    check_copy_status(7, "pointers LOP-P");
    wait_sof(3);
    expect_sent(5, 1, "pointers AIS-P on working");
    expect_sent(6, 0, "pointers LOP-P on protection");
    expect_sent(7, 1, "pointers LOP-P on working");
    line[0].mode[5] = TX_NORMAL;
    line[1].mode[6] = TX_NORMAL;
    line[0].mode[7] = TX_NORMAL;
    wait_sof(9);
    for (m = 5; m <= 7; m++)
      expect_sent(m, 0, "pointers after recovery and wait-to-restore");

    // status and counters
    wait_frame_point(0.85);
    for (c = 0; c < 12; c++) begin
      check_copy_status(c, "pointers");
      check_copy_status(48 + c, "pointers");
    end
    for (m = 0; m < 12; m++)
      check_path_cmd(m, "pointers");
    wait_frame_point(0.85);
    for (m = 0; m < 12; m++)
      check_path_count(m, "pointers");
    for (m = 48; m < 52; m++)
      expect_sent(m, -1, "pointers, ring B unprovisioned");
  endtask

  task automatic expect_all_synced_ring(input int ring, input string what);
    int n;
    int missing = 0;
    for (n = 48 * ring; n < 48 * ring + 48; n++)
      if (fabric.mode[n] != fabric.OM_SYNC)
        missing++;
    if (missing != 0)
      report::fail($sformatf("%s: %0d output paths of ring %0d carry no checked traffic", what, missing, ring));
  endtask

  // B3 errors, counters and signal degrade
  task automatic run_b3();
    int m;
    bit error;
    set_sd(0, 2, 6);
    set_sd(1, 0, 6);
    provision(4'b0011, 1, 2);
    write_reg(A_SD_CFG, 32'h0001_0001, error);
    if (!error)
      report::fail("b3: SD_CFG0 written while port 0 runs");
    expect_reg(A_SD_CFG, 32'hffff_ffff, 32'h0006_0002, "b3: SD_CFG0 after a refused write");
    start_lines(4'b0011);
    wait_sof(6);
    expect_all_synced_ring(0, "b3 after lock");
    check_b3(10, "b3 clean");

    // below the threshold, above it on working, and on protection
    line[0].corrupt_b3(10, 8'h07, 1);
    line[0].corrupt_b3(11, 8'hff, -1);
    line[1].corrupt_b3(12, 8'h81, 3);
    line[0].corrupt_b3(13, 8'h01, 1);
    wait_line(0, 3, 6);
    check_b3(10, "b3 three bits");
    check_b3(10, "b3 cleared by read");
    check_b3(48 + 12, "b3 on protection");
    check_b3(13, "b3 one bit");
    wait_sof(4);
    expect_sent(11, 1, "b3 signal degrade on working");
    check_copy_status(11, "b3 signal degrade");
    check_path_cmd(11, "b3 signal degrade");
    expect_sent(10, 0, "b3 below threshold");
    line[0].corrupt_b3(11, 8'h00, 0);
    wait_sof(8);
    expect_sent(11, 0, "b3 after signal degrade and wait-to-restore");
    check_b3(12, "b3 protection path untouched");
    line[1].corrupt_b3(14, 8'hff, 4);
    wait_line(1, 4, 6);
    check_copy_status(48 + 14, "b3 with the check off");
    check_b3(48 + 14, "b3 counted with the check off");
    expect_sent(14, 0, "b3 on protection with the check off");
  endtask

  // frequency offset at the specification's extremes
  task automatic run_offset();
    int p;
    int m;
    int n;
    int f;
    int most;
    int adjusted[$];
    int adjusting;
    int inc_before[OUT_PATHS];
    int dec_before[OUT_PATHS];
    int frames;
    int expected;
    for (p = 0; p < 4; p++) begin
      set_ppm(p, 300.0);
      for (m = 0; m < PATHS; m++)
        line[p].ptr[m] = 522;
    end
    provision(4'b1111, 2, 3);
    for (p = 0; p < 4; p++)
      line_mode(p, TX_NORMAL);
    wait_sof(8);
    expect_all_synced("offset after lock");

    // every copy at one pointer and rate: count simultaneous adjustments
    most = 0;
    for (f = 0; f < 8; f++) begin
      wait_sof(1);
      adjusting = 0;
      for (n = 0; n < OUT_PATHS; n++)
        if (fabric.seen_kind[n][(fabric.frame - 1) % HISTORY] == EV_DEC)
          adjusting++;
      if (adjusting > most)
        most = adjusting;
    end
    $display("offset: at most %0d output paths adjusted in one frame", most);
    if (most < OUT_PATHS)
      report::fail($sformatf("offset: only %0d of 96 output paths adjusted in one frame", most));

    // +300 ppm on ring A and -300 ppm on ring B
    set_ppm(2, -300.0);
    set_ppm(3, -300.0);
    wait_sof(4);
    for (n = 0; n < OUT_PATHS; n++) begin
      inc_before[n] = fabric.inc_count[n];
      dec_before[n] = fabric.dec_count[n];
    end
    frames = 13;
    wait_sof(frames);
    for (n = 0; n < OUT_PATHS; n++) begin
      if (n < 48) begin
        expected = fabric.dec_count[n] - dec_before[n];
        if (fabric.inc_count[n] != inc_before[n] || expected < 2 || expected > 4)
          report::fail($sformatf("offset: path %0d at +300 ppm sent %0d decrements and %0d increments in %0d frames", n, expected, fabric.inc_count[n] - inc_before[n], frames));
      end else begin
        expected = fabric.inc_count[n] - inc_before[n];
        if (fabric.dec_count[n] != dec_before[n] || expected < 2 || expected > 4)
          report::fail($sformatf("offset: path %0d at -300 ppm sent %0d increments and %0d decrements in %0d frames", n, expected, fabric.dec_count[n] - dec_before[n], frames));
      end
    end
    expect_all_synced("offset");
    wait_frame_point(0.85);
    for (n = 0; n < 96; n += 19)
      check_path_count(n, "offset");
  endtask

  // a command written a number of cycles before or after the path's visit
  task automatic command_at_visit(input int n, input int offset, input int code, input real latency);
    real visit;
    visit = fabric.sof_time[fabric.frame % HISTORY] + (64 * n + 32 + offset) * sys_period - latency;
    while (visit < $realtime + 50.0)
      visit += FRAME_NS;
    #(visit - $realtime);
    command_ok(n, code);
  endtask

  // time from the start of a command write to its acknowledge
  task automatic command_latency(output real latency);
    real t0;
    t0 = $realtime;
    command_ok(95, CMD_NONE);
    latency = $realtime - t0;
  endtask

  // selector requests, timers and commands meeting the sequencer
  task automatic run_switch();
    int m;
    int k;
    int n;
    int r3_paths[7] = '{7, 13, 19, 37, 40, 43, 46};
    int r1_first;
    int ndf_before[OUT_PATHS];
    real latency;
    bit error;
    bit [31:0] data;
    for (m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 200 + 9 * m;
      line[1].ptr[m] = 50 + 11 * m;
    end
    set_ppm(1, 300.0);
    provision(4'b0011, 2, 3);
    start_lines(4'b0011);
    wait_sof(6);
    expect_all_synced_ring(0, "switch after lock");

    // manual, forced, lockout, a command while one is pending, a reserved code
    wait_frame_point(0.3);
    command_ok(20, CMD_MANUAL_P);
    command_ok(21, CMD_FORCE_P);
    command_ok(22, CMD_LOCKOUT);
    command_ok(26, CMD_MANUAL_P);
    command(26, CMD_MANUAL_W, error);
    if (!error)
      report::fail("switch: second command accepted while the first is pending");
    read_ok(A_PATH_CMD + 4 * 26, data);
    if (data[2] !== 1'b1 || data[6:4] !== 3'd6)
      report::fail($sformatf("switch: PATH_CMD26 reads %h with a manual switch pending", data));
    command(27, 7, error);
    if (!error)
      report::fail("switch: reserved command accepted");

    // R3: manual switches at cycle offsets -3 to +3 around the visits
    command_latency(latency);
    $display("switch: command write takes %0.1f ns", latency);
    for (k = 0; k < 7; k++)
      command_at_visit(r3_paths[k], k - 3, CMD_MANUAL_P, latency / 2.0);
    wait_sof(3);
    expect_sent(20, 1, "switch manual to protection");
    expect_sent(21, 1, "switch forced to protection");
    expect_sent(22, 0, "switch lockout");
    expect_sent(26, 1, "switch pending command");
    expect_sent(27, 0, "switch reserved command");
    for (k = 0; k < 7; k++)
      expect_sent(r3_paths[k], 1, $sformatf("switch R3 offset %0d", k - 3));
    wait_frame_point(0.4);
    for (n = 20; n < 28; n++)
      check_path_cmd(n, "switch commands");

    // failures under requests: AIS-P on working and protection
    command_ok(20, CMD_MANUAL_W);
    command_ok(21, CMD_CLEAR);
    command_ok(26, CMD_CLEAR);
    command_ok(25, CMD_MANUAL_P);
    for (k = 0; k < 7; k++)
      command_ok(r3_paths[k], CMD_CLEAR);
    line[0].mode[22] = TX_AIS;
    line[0].mode[24] = TX_AIS;

    // R1: input increment on port 1 in frame F, manual switches in F-1 to F+4
    r1_first = 30;
    for (n = 0; n < OUT_PATHS; n++)
      ndf_before[n] = fabric.ndf_count[n];
    wait_frame_point(0.05);
    command_ok(r1_first, CMD_MANUAL_P);
    wait_line(1, 1, 5);
    for (m = r1_first; m < r1_first + 6; m++)
      line[1].post(m, EV_INC, 0);
    for (k = 1; k < 6; k++) begin
      wait_frame_point(0.05);
      command_ok(r1_first + k, CMD_MANUAL_P);
      if (k == 2)
        line[1].mode[25] = TX_AIS;
    end
    wait_sof(4);
    expect_sent(24, 1, "switch hold-off after AIS-P on working");
    expect_sent(22, -1, "switch lockout with working failed");
    expect_sent(25, 0, "switch manual dropped by a protection failure");
    expect_sent(20, 0, "switch manual to working");
    expect_sent(21, 0, "switch forced cleared");
    for (m = r1_first; m < r1_first + 6; m++) begin
      expect_sent(m, 1, "switch R1");
      if (fabric.ndf_count[m] - ndf_before[m] != 1)
        report::fail($sformatf("switch R1: output path %0d sent %0d NDFs for one switch", m, fabric.ndf_count[m] - ndf_before[m]));
    end

    // recovery, wait-to-restore, clear
    line[0].mode[22] = TX_NORMAL;
    line[0].mode[24] = TX_NORMAL;
    line[1].mode[25] = TX_NORMAL;
    for (m = r1_first; m < r1_first + 6; m++)
      command_ok(m, CMD_CLEAR);
    for (k = 0; k < 7; k++)
      command_at_visit(r3_paths[(k + 3) % 7], k - 3, CMD_MANUAL_P, latency / 2.0);
    wait_sof(3);
    expect_sent(24, 1, "switch during wait-to-restore");
    expect_sent(22, 0, "switch lockout after recovery");
    wait_sof(3);
    expect_sent(24, 0, "switch after wait-to-restore");
    for (m = r1_first; m < r1_first + 6; m++)
      expect_sent(m, 0, "switch R1 cleared");
    for (k = 0; k < 7; k++)
      expect_sent(r3_paths[k], 1, "switch R3 second round");
    command_ok(22, CMD_CLEAR);
    wait_frame_point(0.85);
    for (n = 20; n < 36; n++)
      check_path_count(n, "switch");
  endtask

  // outages on selected copies
  task automatic run_failures();
    int m;
    int n;
    int ndf_before[OUT_PATHS];
    int switches_before[OUT_PATHS];
    for (m = 0; m < PATHS; m++) begin
      line[0].ptr[m] = 120 + 12 * m;
      line[1].ptr[m] = 70 + 15 * m;
    end
    line[0].ptr[42] = 778;
    line[0].ptr[43] = 100;
    line[0].ptr[44] = 200;
    provision(4'b0011, 12, 2);
    start_lines(4'b0011);
    wait_sof(6);
    expect_all_synced_ring(0, "failures after lock");
    command_ok(42, CMD_LOCKOUT);
    command_ok(43, CMD_LOCKOUT);

    // R8: loss of signal shorter than the hold-off
    for (n = 0; n < 48; n++)
      switches_before[n] = fabric.switch_count[n];
    line[1].mode[40] = TX_INV;
    line[1].mode[41] = TX_INV;
    wait_line(0, 1, 6);
    set_los(0, 1);
    wait_sof(2);
    for (n = 0; n < 48; n++)
      expect_sent(n, -1, "failures loss of signal on working");
    set_los(0, 0);
    wait_sof(6);
    for (n = 0; n < 48; n++) begin
      expect_sent(n, 0, "failures recovery within hold-off");
      if (fabric.switch_count[n] != switches_before[n])
        report::fail($sformatf("failures: output path %0d switched during a loss of signal shorter than the hold-off", n));
    end
    set_timers(2, 2);

    // R8: forced switch to an LOP-P copy, both copies failed; R7 and a far relock
    line[0].mode[41] = TX_INV;
    line[0].mode[42] = TX_INV;
    line[0].mode[43] = TX_INV;
    line[0].post(44, EV_NDF, 600);
    wait_sof(2);
    command_ok(40, CMD_FORCE_P);
    wait_sof(2);
    expect_sent(40, -1, "failures forced switch to an LOP-P copy");
    expect_sent(44, 0, "failures J1 move on the selected copy");
    if (fabric.move_count[44] != 1)
      report::fail($sformatf("failures: output path 44 sent %0d NDFs for one J1 move", fabric.move_count[44]));
    wait_line(0, 7, 6);
    expect_sent(41, -1, "failures both copies failed");
    expect_sent(42, -1, "failures lockout with working failed");
    expect_sent(43, -1, "failures lockout with working failed");
    check_copy_status(42, "failures LOP-P");
    for (n = 40; n < 44; n++)
      ndf_before[n] = fabric.ndf_count[n];
    line[0].ptr[42] = 300;
    line[0].ptr[43] = 700;
    for (m = 40; m < 44; m++) begin
      line[0].mode[m] = TX_NORMAL;
      line[1].mode[m] = TX_NORMAL;
    end
    wait_sof(6);
    expect_sent(40, 1, "failures forced switch after protection recovers");
    expect_sent(41, 0, "failures recovery of both copies");
    expect_sent(42, 0, "failures R7 relock");
    expect_sent(43, 0, "failures relock far from the old pointer");
    for (n = 41; n < 44; n++)
      if (fabric.ndf_count[n] - ndf_before[n] != 1)
        report::fail($sformatf("failures: output path %0d sent %0d NDFs on recovery", n, fabric.ndf_count[n] - ndf_before[n]));
    command_ok(40, CMD_CLEAR);
    command_ok(42, CMD_CLEAR);
    command_ok(43, CMD_CLEAR);
    wait_sof(2);
    expect_sent(40, 0, "failures forced switch cleared");
    wait_frame_point(0.85);
    for (n = 40; n < 45; n++)
      check_path_count(n, "failures");
  endtask

  // an access right after a reset: OKAY must have taken effect, ERROR must not
  task automatic first_access_write(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
    bit error;
    bit [31:0] data;
    write_reg(addr, value, error);
    read_ok(addr, data);
    if (!error && (data & mask) !== (value & mask))
      report::fail($sformatf("%s: write after the reset answered OKAY but reads back %h", what, data));
    if (error && (data & mask) === (value & mask))
      report::fail($sformatf("%s: write after the reset answered ERROR but took effect", what));
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    int n;
    int p;
    bit error;
    bit [31:0] data;
    int ndf_before[OUT_PATHS];
    provision(4'b0011, 2, 40);
    start_lines(4'b0011);
    wait_sof(6);
    expect_all_synced_ring(0, "resets after lock");
    write_ok(A_IRQ_ENABLE, 32'h1ff);

    // R4: hresetn alone, a write in the first cycle after it
    for (n = 0; n < 48; n++)
      ndf_before[n] = fabric.ndf_count[n];
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (3)
      @(posedge hclk);
    hresetn <= 1'b1;
    write_reg(A_HOLDOFF, 32'd5, error);
    if (error)
      report::fail("resets: first write after hresetn ended with ERROR");
    expect_reg(A_HOLDOFF, 32'h1ffff, 32'd5, "resets: HOLDOFF after hresetn");
    expect_reg(A_CTRL, 32'hf, 32'h3, "resets: provisioning kept over hresetn");
    expect_reg(A_IRQ_ENABLE, 32'h1ff, 32'h0, "resets: interrupt enables cleared by hresetn");
    selector.holdoff = 5;
    set_timers(2, 40);
    wait_sof(2);
    for (n = 0; n < 48; n++)
      if (fabric.ndf_count[n] != ndf_before[n])
        report::fail($sformatf("resets: output path %0d sent an NDF after hresetn", n));
    expect_all_synced_ring(0, "resets traffic over hresetn");

    // rx_rst_n1 alone: protection copies fail, then relock
    wait_line(1, 1, 6);
    rx_rst_n[1] = 1'b0;
    update_ports($realtime);
    #(200.0);
    read_reg(A_B3_COUNT + 4 * 48, data, error);
    if (!error)
      report::fail("resets: B3_COUNT of port 1 read while its rx side is in reset");
    #(20000.0);
    rx_rst_n[1] = 1'b1;
    update_ports($realtime);
    read_reg(A_B3_COUNT + 4 * 48, data, error);
    if (!error && data[15:0] != 0)
      report::fail($sformatf("resets: B3 count %0d right after the rx reset", data[15:0]));
    wait_sof(5);
    check_copy_status(48 + 3, "resets after rx_rst_n1");
    expect_all_synced_ring(0, "resets over rx_rst_n1");

    // rx_rst_n0 alone: working copies fail, ring A switches and waits to restore
    wait_line(0, 1, 6);
    rx_rst_n[0] = 1'b0;
    update_ports($realtime);
    #(20000.0);
    rx_rst_n[0] = 1'b1;
    update_ports($realtime);
    wait_sof(7);
    for (n = 0; n < 48; n += 7)
      expect_sent(n, 1, "resets waiting to restore after rx_rst_n0");

    // R5: sys_rst_n alone while ring A waits to restore on protection
    sys_rst_n = 1'b0;
    update_ports($realtime);
    #(300.0);
    write_reg(A_HOLDOFF, 32'd3, error);
    if (!error)
      report::fail("resets: configuration written while sys_rst_n is low");
    sys_rst_n = 1'b1;
    port_en = '0;
    for (p = 0; p < 4; p++)
      path_en[p] = '0;
    update_ports($realtime);
    first_access_write(A_HOLDOFF, 32'd3, 32'h1ffff, "resets: HOLDOFF after sys_rst_n");
    read_reg(A_PATH_CMD, data, error);
    if (!error)
      report::fail("resets: PATH_CMD read while the top region is stopped");
    expect_reg(A_STATUS, 32'h3f0, 32'h0, "resets: STATUS after sys_rst_n");
    provision(4'b0011, 2, 40);
    wait_sof(6);
    expect_all_synced_ring(0, "resets after sys_rst_n");
    for (n = 0; n < 48; n++)
      expect_sent(n, 0, "resets R5 working selected after sys_rst_n");
  endtask

  // gates, provisioning and loss of signal
  task automatic run_gates();
    int trial;
    int phase;
    bit [6:0] phases;
    int n;
    bit [31:0] data;
    provision(4'b0001, 2, 2);
    expect_reg(A_STATUS, 32'h3ff, 32'h310, "gates: STATUS with port 0");

    // R6: stop the last port at each phase of the valid pattern
    phases = '0;
    for (trial = 0; trial < 16 && phases != 7'h7f; trial++) begin
      wait_sof(1);
      #(1000.0 + 20.0 * trial);
      set_ctrl(4'b0000);
      phase = cycle_in_frame % 7;
      phases[phase] = 1'b1;
      #(5000.0);
      if (fab_valid !== 1'b0 || fab_sof !== 1'b0)
        report::fail($sformatf("gates: fabric flags %b%b after the last port stopped at phase %0d", fab_valid, fab_sof, phase));
      expect_reg(A_STATUS, 32'h1f0, 32'h0, "gates: STATUS with no port");
      set_ctrl(4'b0001);
      wait_sof(2);
      if (fabric.frames_seen < 1 || fabric.min_beats != FRAME_BEATS)
        report::fail($sformatf("gates: restart at phase %0d gives %0d beats", phase, fabric.min_beats));
    end
    $display("gates: stopped at phases %b", phases);
    if (phases != 7'h7f)
      report::fail($sformatf("gates: phases %b of the valid pattern not all reached", phases));

    // an unprovisioned path reads as LOP
    set_paths(0, {1'b0, {47{1'b1}}});
    line_mode(0, TX_NORMAL);
    wait_sof(5);
    check_copy_status(47, "gates: unprovisioned path");
    check_copy_status(46, "gates: provisioned path");

    // loss of signal on every provisioned port keeps the fabric running with AIS-P
    set_paths(2, {48{1'b1}});
    set_ctrl(4'b0101);
    line_mode(2, TX_NORMAL);
    wait_sof(5);
    write_ok(A_IRQ_STATUS, 32'h1ff);
    write_ok(A_IRQ_ENABLE, 32'h005);
    if (irq !== 1'b0)
      report::fail("gates: irq high with no event");
    set_los(0, 1);
    set_los(2, 1);
    wait_sof(3);
    expect_reg(A_STATUS, 32'h1ff, 32'h105, "gates: STATUS with both ports in loss of signal");
    for (n = 0; n < OUT_PATHS; n++)
      expect_sent(n, -1, "gates: loss of signal on every port");
    if (fabric.min_beats != FRAME_BEATS)
      report::fail("gates: fabric frames broken during loss of signal");
    expect_reg(A_IRQ_STATUS, 32'h00f, 32'h005, "gates: IRQ_STATUS after loss of signal");
    if (irq !== 1'b1)
      report::fail("gates: irq low with an enabled event");
    write_ok(A_IRQ_STATUS, 32'h005);
    #(200.0);
    if (irq !== 1'b0)
      report::fail("gates: irq high after the events were cleared");
    set_los(0, 0);
    set_los(2, 0);
    wait_sof(6);
    expect_all_synced_ring(0, "gates after loss of signal");
    expect_reg(A_IRQ_STATUS, 32'h0f5, 32'h015, "gates: IRQ_STATUS after recovery");
  endtask

  // every port unprovisioned with the clocks running; register map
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

    // refused transfers
    read_reg(A_PATH_CMD + 4 * 5, data, error);
    if (!error)
      report::fail("idle: PATH_CMD read with the top region stopped");
    read_reg(A_COPY_STATUS, data, error);
    if (!error)
      report::fail("idle: COPY_STATUS read with the top region stopped");
    read_reg(A_PATH_COUNT, data, error);
    if (!error)
      report::fail("idle: PATH_COUNT read with the top region stopped");
    read_reg(A_B3_COUNT + 4 * 100, data, error);
    if (!error)
      report::fail("idle: B3_COUNT read with its port stopped");
    write_reg(A_PATH_CMD, CMD_MANUAL_P, error);
    if (!error)
      report::fail("idle: PATH_CMD written with the top region stopped");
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

    // idle transfer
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
    fabric.bytes_checked = fabric.bytes_checked + 1;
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
      "pointers": run_pointers();
      "b3": run_b3();
      "offset": run_offset();
      "switch": run_switch();
      "failures": run_failures();
      "resets": run_resets();
      "gates": run_gates();
      "idle": run_idle();
      default: report::fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end
