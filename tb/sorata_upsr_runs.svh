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
    fabric.bytes_checked = 1;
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

  initial begin : run
    #1;
    power_up();
    case (test_name)
      "model": run_model();
      "workload": run_workload();
      default: report::fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end
