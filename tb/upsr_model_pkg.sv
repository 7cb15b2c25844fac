`timescale 1ns/1ps

package upsr_model_pkg;

  // frame geometry
  localparam int ROW_BEATS = 1080;
  localparam int FRAME_BEATS = 9720;
  localparam int TOH_BEATS = 36;
  localparam int PATHS = 48;
  localparam int SPE_BYTES = 783;
  localparam int COPIES = 192;
  localparam int OUT_PATHS = 96;
  localparam int DEPTH = 2048;
  localparam int HISTORY = 8;
  localparam int CHANGES = 16;
  localparam int VIEWS = 8;
  localparam bit [9:0] I_BITS = 10'h2aa;
  localparam bit [9:0] D_BITS = 10'h155;
  localparam real FRAME_NS = 125000.0;

  // timing allowances of the read side, in ns
  localparam real LAG_MIN = 250.0;
  localparam real LAG_MAX = 4500.0;
  localparam real READABLE_MIN = 50.0;
  localparam real READABLE_MAX = 3000.0;
  localparam real FAIL_MAX = 3000.0;
  localparam real FILL_BOUND = 56.9;
  localparam real SD_MARGIN = 3000.0;

  typedef enum int {EV_NONE, EV_INC, EV_DEC, EV_NDF, EV_NEWPTR, EV_WORD} event_kind;
  typedef enum int {TX_NORMAL, TX_AIS, TX_INV} tx_mode;
  typedef enum int {PI_NORM, PI_LOP, PI_AIS} pi_state;
  typedef enum int {PC_AIS, PC_NDF, PC_INC, PC_DEC, PC_NORM, PC_INV} pointer_class;

  // selector commands and standing requests
  localparam int CMD_NONE = 0;
  localparam int CMD_CLEAR = 1;
  localparam int CMD_LOCKOUT = 2;
  localparam int CMD_FORCE_W = 3;
  localparam int CMD_FORCE_P = 4;
  localparam int CMD_MANUAL_W = 5;
  localparam int CMD_MANUAL_P = 6;

  function automatic int working_copy(int n);
    return 96 * (n / 48) + n % 48;
  endfunction

  function automatic int copy_of(int n, int side);
    return working_copy(n) + 48 * side;
  endfunction

  function automatic int out_path_of(int c);
    return 48 * (c / 96) + c % 48;
  endfunction

  function automatic int side_of(int c);
    return (c / 48) % 2;
  endfunction

  function automatic int ones4(bit [3:0] x);
    return int'(x[0]) + int'(x[1]) + int'(x[2]) + int'(x[3]);
  endfunction

  function automatic int ones10(bit [9:0] x);
    int k;
    int total = 0;
    for (k = 0; k < 10; k++) total += int'(x[k]);
    return total;
  endfunction

  function automatic int ones8(bit [7:0] x);
    int k;
    int total = 0;
    for (k = 0; k < 8; k++) total += int'(x[k]);
    return total;
  endfunction

  // SPE byte i of SPE s on output path n. The J1 byte carries the side and
  // the low bits of s, so the two copies of a path can be told apart at a
  // resync, while every other payload byte is the same on both copies.
  function automatic bit [7:0] payload_byte(int n, int side, int s, int i);
    bit [31:0] x;
    if (i == 0)
      return {side[0], s[6:0]};
    x = (n + 1) * 32'h9e3779b1;
    x = x ^ (s * 32'h85ebca6b);
    x = x ^ (i * 32'hc2b2ae35);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // B3 errors of line path m in frame f of its degrade windows of w frames:
  // eight bits in every frame of alternate windows, phased by the path's
  // group, and 0 to 7 bits in the others
  function automatic bit [7:0] b3_error_mask(int m, int f, int w);
    int bits;
    int k;
    bit [7:0] mask = '0;
    bits = ((f / w + m / 4) % 2 == 0) ? 8 : (5 * m + 3 * f) % 8;
    for (k = 0; k < bits; k++)
      mask[(k + m + f) % 8] = 1'b1;
    return mask;
  endfunction

  class report;
    static int errors = 0;
    static string first = "";
    static int limit = 12;
    static bit quiet = 0;

    static function void fail(string message);
      errors++;
      if (errors == 1)
        first = message;
      if (errors <= limit && !quiet)
        $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    static function void note(string message);
      if (!quiet)
        $display("NOTE %0.1f ns: %s", $realtime, message);
    endfunction
  endclass

  // stored history of each copy and what the read side is allowed to do with it
  // Waits of computed length are built from fixed delays, one for each set
  // bit of the length in ps. A delay expression that depends on the DUT's
  // outputs, even through the bench's own variables, or a zero delay in a
  // process that reads them, makes the simulator evaluate the whole design
  // in its active region with a shadow copy of every register. The largest
  // delay comes last, so that the process wakes ahead of the clock edges due
  // at the same time, as after a single delay. A wait of zero returns at once.
  // A class task is not expanded where it is called, which keeps the
  // bench's processes small for the compiler.
  class bench_time;
    static task wait_ps(input longint ps);
      if (ps < 0 || ps >= 64'd8589934592)
        report::fail($sformatf("bench wait of %0d ps", ps));
      if (ps <= 0)
        return;
      if (ps[0]) #0.001;
      if (ps[1]) #0.002;
      if (ps[2]) #0.004;
      if (ps[3]) #0.008;
      if (ps[4]) #0.016;
      if (ps[5]) #0.032;
      if (ps[6]) #0.064;
      if (ps[7]) #0.128;
      if (ps[8]) #0.256;
      if (ps[9]) #0.512;
      if (ps[10]) #1.024;
      if (ps[11]) #2.048;
      if (ps[12]) #4.096;
      if (ps[13]) #8.192;
      if (ps[14]) #16.384;
      if (ps[15]) #32.768;
      if (ps[16]) #65.536;
      if (ps[17]) #131.072;
      if (ps[18]) #262.144;
      if (ps[19]) #524.288;
      if (ps[20]) #1048.576;
      if (ps[21]) #2097.152;
      if (ps[22]) #4194.304;
      if (ps[23]) #8388.608;
      if (ps[24]) #16777.216;
      if (ps[25]) #33554.432;
      if (ps[26]) #67108.864;
      if (ps[27]) #134217.728;
      if (ps[28]) #268435.456;
      if (ps[29]) #536870.912;
      if (ps[30]) #1073741.824;
      if (ps[31]) #2147483.648;
      if (ps[32]) #4294967.296;
    endtask
  endclass

  class copy_book;

    // bytes written into each copy's store, in order
    bit [7:0] data[COPIES][DEPTH];
    bit mark[COPIES][DEPTH];
    real stamp[COPIES][DEPTH];
    int era[COPIES][DEPTH];
    longint count[COPIES];
    int epoch[COPIES];
    bit writing[COPIES];

    // usability changes, each seen by the read side within [lo, hi]
    real use_lo[COPIES][CHANGES];
    real use_hi[COPIES][CHANGES];
    bit use_val[COPIES][CHANGES];
    int use_count[COPIES];
    int use_phase[COPIES];
    real read_lo[COPIES];
    real read_hi[COPIES];
    int open_change[COPIES];
    real stop_time[COPIES];

    // signal degrade changes
    real sd_lo[COPIES][CHANGES];
    real sd_hi[COPIES][CHANGES];
    bit sd_val[COPIES][CHANGES];
    int sd_count[COPIES];
    bit sd_state[COPIES];

    function new();
      int c;
      for (c = 0; c < COPIES; c++) begin
        count[c] = 0;
        epoch[c] = 0;
        writing[c] = 0;
        use_phase[c] = 0;
        open_change[c] = -1;
        sd_state[c] = 0;
        stop_time[c] = -1.0e18;
        use_count[c] = 0;
        sd_count[c] = 0;
      end
    endfunction

    function void push_use(int c, real lo, real hi, bit val);
      int e = use_count[c] % CHANGES;
      use_lo[c][e] = lo;
      use_hi[c][e] = hi;
      use_val[c][e] = val;
      use_count[c]++;
    endfunction

    function void push_sd(int c, real lo, real hi, bit val);
      int e = sd_count[c] % CHANGES;
      sd_lo[c][e] = lo;
      sd_hi[c][e] = hi;
      sd_val[c][e] = val;
      sd_count[c]++;
    endfunction

    // view 0 takes every change at its earliest time, view 1 at its latest
    function bit usable(int c, real t, int view);
      int k;
      int e;
      bit value = 0;
      for (k = (use_count[c] > CHANGES) ? use_count[c] - CHANGES : 0; k < use_count[c]; k++) begin
        e = k % CHANGES;
        if ((view == 0 ? use_lo[c][e] : use_hi[c][e]) <= t)
          value = use_val[c][e];
      end
      return value;
    endfunction

    function string history(int c);
      string text = "";
      int k;
      int e;
      for (k = (use_count[c] > CHANGES) ? use_count[c] - CHANGES : 0; k < use_count[c]; k++) begin
        e = k % CHANGES;
        text = {text, $sformatf(" %0d@[%0.0f,%0.0f]", use_val[c][e], use_lo[c][e], use_hi[c][e])};
      end
      return text;
    endfunction

    function bit surely_usable(int c, real t);
      return usable(c, t, 0) && usable(c, t, 1);
    endfunction

    function bit maybe_failing(int c, real t);
      return !writing[c] && stop_time[c] <= t;
    endfunction

    function bit degraded(int c, real t, int view);
      int k;
      int e;
      bit value = 0;
      for (k = (sd_count[c] > CHANGES) ? sd_count[c] - CHANGES : 0; k < sd_count[c]; k++) begin
        e = k % CHANGES;
        if ((view == 0 ? sd_lo[c][e] : sd_hi[c][e]) <= t)
          value = sd_val[c][e];
      end
      return value;
    endfunction

    // the store of copy c starts being written
    function void start(int c, real t, real extra);
      writing[c] = 1;
      epoch[c]++;
      use_phase[c] = 1;
      read_lo[c] = t + READABLE_MIN;
      read_hi[c] = t + READABLE_MAX + extra;
      open_change[c] = -1;
    endfunction

    // the store of copy c stops being written
    function void stop(int c, real t);
      if (!writing[c])
        return;
      writing[c] = 0;
      stop_time[c] = t;
      if (use_phase[c] == 1 && open_change[c] >= 0)
        use_hi[c][open_change[c] % CHANGES] = t + FAIL_MAX;
      if (use_phase[c] == 2 || open_change[c] >= 0)
        push_use(c, t, t + FAIL_MAX, 0);
      use_phase[c] = 0;
      open_change[c] = -1;
    endfunction

    function void write(int c, bit [7:0] value, bit j1, real t);
      int e = int'(count[c] % DEPTH);
      data[c][e] = value;
      mark[c][e] = j1;
      stamp[c][e] = t;
      era[c][e] = epoch[c];
      count[c]++;
      if (j1 && use_phase[c] == 1) begin
        // a J1 written before the copy can be readable is never read, one
        // written after it is read within the lag window, and one between the
        // two leaves the change open until the next J1
        if (t >= read_hi[c]) begin
          if (open_change[c] >= 0)
            use_hi[c][open_change[c] % CHANGES] = t + LAG_MAX;
          else
            push_use(c, t + LAG_MIN, t + LAG_MAX, 1);
          use_phase[c] = 2;
          open_change[c] = -1;
        end else if (t >= read_lo[c] && open_change[c] < 0) begin
          open_change[c] = use_count[c];
          push_use(c, t + LAG_MIN, 1.0e18, 1);
        end
      end
    endfunction

    // signal degrade flag as set or cleared at the end of a window
    function void set_sd(int c, bit value, real t);
      if (value != sd_state[c]) begin
        push_sd(c, t, t + SD_MARGIN, value);
        sd_state[c] = value;
      end
    endfunction

    function void sd_clear_all(int c, real t);
      if (sd_state[c]) begin
        push_sd(c, t, t + FAIL_MAX, 0);
        sd_state[c] = 0;
      end
    endfunction
  endclass

  // one line port: frame generator and the line-side model of the partition
  class line_port;
    int port;
    copy_book book;

    // position of the next beat
    int row;
    int col;
    int frame;

    // generator state per path
    tx_mode mode[PATHS];
    int ptr[PATHS];
    event_kind pend_kind[PATHS];
    int pend_value[PATHS];
    bit [9:0] pend_flip[PATHS];
    bit [7:0] pend_h1[PATHS];
    bit [7:0] pend_h2[PATHS];
    event_kind gen_kind[PATHS];
    int gen_j1[PATHS];
    int spe[PATHS];
    int index[PATHS];
    bit [7:0] bip[PATHS];
    bit [7:0] b3_send[PATHS];
    bit [7:0] err_mask[PATHS];
    int err_left[PATHS];
    bit [7:0] h2_word[PATHS];
    bit resume_ndf[PATHS];

    // partition model
    bit running;
    real run_since;
    bit [47:0] provisioned;
    int sd_window;
    int sd_threshold;
    pi_state state[PATHS];
    int active[PATHS];
    int cand[PATHS];
    int cand_count[PATHS];
    int inv_count[PATHS];
    int ais_count[PATHS];
    bit [7:0] h1_seen[PATHS];
    event_kind win_kind[PATHS];
    bit writable[PATHS];
    int lock_events[PATHS];
    int ndf_events[PATHS];
    int inc_events[PATHS];
    int dec_events[PATHS];

    // B3 model
    bit [7:0] b3_acc[PATHS];
    bit [7:0] b3_ref[PATHS];
    bit acc_valid[PATHS];
    bit check_due[PATHS];
    int since_j1[PATHS];
    int b3_count[PATHS];
    int b3_total[PATHS];
    real b3_last[PATHS];
    bit b3_pattern[PATHS];

    // the partition finds rows and counts its windows from the first frame
    // start after it starts running
    bit aligned;
    int aligned_frame;
    int window_errors[PATHS];
    int window_frames;

    // idle beats sent ahead of the next frame start
    int gap_beats;

    // a frame cut short: rx_fs sent in place of this row and beat
    bit cut_due;
    int cut_row;
    int cut_col;

    // frames that end after the H3 bytes, so that an unlocked port locks sooner
    int quick_frames;

    function new(int port_index, copy_book shared_book);
      int m;
      port = port_index;
      book = shared_book;
      // start just before a frame start, so that a port provisioned at power-up
      // sees its first rx_fs within about 10 us
      row = 8;
      col = 280;
      frame = 0;
      running = 0;
      provisioned = '0;
      aligned = 0;
      aligned_frame = 0;
      window_frames = 0;
      gap_beats = 0;
      cut_due = 0;
      quick_frames = 0;
      sd_window = 0;
      sd_threshold = 0;
      for (m = 0; m < PATHS; m++) begin
        mode[m] = TX_NORMAL;
        ptr[m] = 100 + 13 * m;
        pend_kind[m] = EV_NONE;
        pend_flip[m] = '0;
        gen_kind[m] = EV_NONE;
        gen_j1[m] = ptr[m];
        spe[m] = 0;
        index[m] = SPE_BYTES;
        bip[m] = 0;
        b3_send[m] = 0;
        err_mask[m] = 0;
        err_left[m] = 0;
        resume_ndf[m] = 0;
        b3_count[m] = 0;
        b3_total[m] = 0;
        b3_last[m] = -1.0e18;
        b3_pattern[m] = 0;
        window_errors[m] = 0;
        lock_events[m] = 0;
        ndf_events[m] = 0;
        inc_events[m] = 0;
        dec_events[m] = 0;
        reset_path(m);
      end
    endfunction

    function int copy_index(int m);
      return 48 * port + m;
    endfunction

    function void reset_path(int m);
      state[m] = PI_LOP;
      active[m] = 0;
      cand[m] = -1;
      cand_count[m] = 0;
      inv_count[m] = 0;
      ais_count[m] = 0;
      win_kind[m] = EV_NONE;
      acc_valid[m] = 0;
      check_due[m] = 0;
      since_j1[m] = 0;
    endfunction

    // the partition starts or stops (provisioning, loss of signal, resets)
    function void set_running(bit on, real t);
      int m;
      if (on == running)
        return;
      running = on;
      if (on) begin
        run_since = t;
      end else begin
        aligned = 0;
        for (m = 0; m < PATHS; m++) begin
          reset_path(m);
          b3_count[m] = 0;
          window_errors[m] = 0;
          book.sd_clear_all(copy_index(m), t);
        end
      end
      for (m = 0; m < PATHS; m++)
        update_writable(m, t);
    endfunction

    function void set_provisioned(bit [47:0] paths, real t);
      int m;
      provisioned = paths;
      for (m = 0; m < PATHS; m++) begin
        if (!paths[m])
          book.set_sd(copy_index(m), 0, t);
        update_writable(m, t);
      end
    endfunction

    // a line frame start aligns the partition, then ends a window every sd_window frames
    function void frame_start(real t);
      int m;
      if (!running)
        return;
      if (!aligned) begin
        // the partition leaves reset up to a few microseconds after the model's start
        if (sd_window > 1 && t - run_since < 5000.0)
          report::fail($sformatf("model: port %0d started %0.0f ns before a frame start, so its window phase is not known", port, t - run_since));
        aligned = 1;
        aligned_frame = frame;
        window_frames = 0;
        return;
      end
      if (window_frames != sd_window - 1) begin
        window_frames++;
        return;
      end
      window_frames = 0;
      for (m = 0; m < PATHS; m++) begin
        book.set_sd(copy_index(m), provisioned[m] && window_errors[m] >= sd_threshold, t);
        window_errors[m] = 0;
      end
    endfunction

    function void update_writable(int m, real t);
      bit now = running && provisioned[m] && state[m] == PI_NORM;
      int c = copy_index(m);
      if (now && !writable[m]) begin
        // the first lock after a start may be a frame late in the partition
        book.start(c, t, (t - run_since < 4 * FRAME_NS) ? FRAME_NS : 0.0);
      end else if (!now && writable[m]) begin
        book.stop(c, t);
      end
      writable[m] = now;
    endfunction

    // pointer interpretation
    function pointer_class classify(int m, bit [7:0] h1, bit [7:0] h2);
      bit [9:0] value = {h1[1:0], h2};
      bit [3:0] flag = h1[7:4];
      int i_diff;
      int d_diff;
      if (h1 == 8'hff && h2 == 8'hff)
        return PC_AIS;
      if (ones4(~(flag ^ 4'b1001)) >= 3 && value <= 782)
        return PC_NDF;
      if (ones4(~(flag ^ 4'b0110)) >= 3) begin
        i_diff = ones10((value ^ active[m][9:0]) & I_BITS);
        d_diff = ones10((value ^ active[m][9:0]) & D_BITS);
        if (state[m] == PI_NORM && i_diff >= 3 && d_diff <= 2)
          return PC_INC;
        if (state[m] == PI_NORM && d_diff >= 3 && i_diff <= 2)
          return PC_DEC;
        if (value <= 782)
          return PC_NORM;
      end
      return PC_INV;
    endfunction

    function void interpret(int m, bit [7:0] h1, bit [7:0] h2, real t);
      pointer_class kind = classify(m, h1, h2);
      int value = int'({h1[1:0], h2});
      win_kind[m] = EV_NONE;
      if (kind != PC_AIS)
        ais_count[m] = 0;
      case (state[m])
        PI_NORM: begin
          case (kind)
            PC_NORM: begin
              if (value == active[m]) begin
                cand_count[m] = 0;
                inv_count[m] = 0;
              end else begin
                if (value == cand[m]) begin
                  cand_count[m]++;
                end else begin
                  cand[m] = value;
                  cand_count[m] = 1;
                end
                inv_count[m]++;
                if (cand_count[m] == 3) begin
                  active[m] = value;
                  win_kind[m] = EV_NDF;
                  ndf_events[m]++;
                  cand_count[m] = 0;
                  inv_count[m] = 0;
                end else if (inv_count[m] == 8) begin
                  state[m] = PI_LOP;
                end
              end
            end
            PC_INC: begin
              active[m] = (active[m] == 782) ? 0 : active[m] + 1;
              win_kind[m] = EV_INC;
              inc_events[m]++;
              cand_count[m] = 0;
              inv_count[m] = 0;
            end
            PC_DEC: begin
              active[m] = (active[m] == 0) ? 782 : active[m] - 1;
              win_kind[m] = EV_DEC;
              dec_events[m]++;
              cand_count[m] = 0;
              inv_count[m] = 0;
            end
            PC_NDF: begin
              active[m] = value;
              win_kind[m] = EV_NDF;
              ndf_events[m]++;
              cand_count[m] = 0;
              inv_count[m] = 0;
            end
            PC_AIS: begin
              cand_count[m] = 0;
              inv_count[m] = 0;
              ais_count[m]++;
              if (ais_count[m] == 3)
                state[m] = PI_AIS;
            end
            default: begin
              cand_count[m] = 0;
              inv_count[m]++;
              if (inv_count[m] == 8)
                state[m] = PI_LOP;
            end
          endcase
        end
        default: begin
          case (kind)
            PC_NORM: begin
              inv_count[m] = 0;
              if (value == cand[m]) begin
                cand_count[m]++;
              end else begin
                cand[m] = value;
                cand_count[m] = 1;
              end
              if (cand_count[m] == 3) begin
                state[m] = PI_NORM;
                active[m] = value;
                cand_count[m] = 0;
                lock_events[m]++;
              end
            end
            PC_NDF: begin
              cand_count[m] = 0;
              inv_count[m] = 0;
              if (state[m] == PI_AIS) begin
                state[m] = PI_NORM;
                active[m] = value;
                lock_events[m]++;
              end
            end
            PC_AIS: begin
              cand_count[m] = 0;
              inv_count[m] = 0;
              ais_count[m]++;
              if (ais_count[m] == 3)
                state[m] = PI_AIS;
            end
            default: begin
              cand_count[m] = 0;
              if (state[m] == PI_AIS) begin
                inv_count[m]++;
                if (inv_count[m] == 8)
                  state[m] = PI_LOP;
              end
            end
          endcase
        end
      endcase
      if (state[m] != PI_NORM)
        acc_valid[m] = 0;
      update_writable(m, t);
    endfunction

    // store writer and B3 check for one SPE byte of a locked path
    function void take_spe_byte(int m, bit [7:0] value, bit j1, real t);
      int c = copy_index(m);
      int bits;
      if (j1) begin
        check_due[m] = acc_valid[m];
        b3_ref[m] = b3_acc[m];
        b3_acc[m] = 0;
        acc_valid[m] = 1;
        since_j1[m] = 0;
      end
      if (acc_valid[m]) begin
        if (since_j1[m] == 87 && check_due[m]) begin
          bits = ones8(b3_ref[m] ^ value);
          b3_count[m] = (b3_count[m] + bits > 65535) ? 65535 : b3_count[m] + bits;
          b3_total[m] += bits;
          b3_last[m] = t;
          window_errors[m] += bits;
        end
        b3_acc[m] ^= value;
        since_j1[m]++;
      end
      if (writable[m])
        book.write(c, value, j1, t);
    endfunction

    // generator: pointer word of path m at its H1
    function void start_frame_path(int m);
      event_kind kind;
      bit [9:0] word;
      bit [9:0] flip;
      bit [3:0] flag;
      int value;
      gen_kind[m] = EV_NONE;
      if (mode[m] == TX_AIS) begin
        h1_seen[m] = 8'hff;
        h2_word[m] = 8'hff;
        gen_j1[m] = -2;
        resume_ndf[m] = 1;
        return;
      end
      kind = pend_kind[m];
      value = pend_value[m];
      pend_kind[m] = EV_NONE;
      flip = pend_flip[m];
      pend_flip[m] = '0;
      if (resume_ndf[m] && kind == EV_NONE && mode[m] == TX_NORMAL) begin
        kind = EV_NDF;
        value = ptr[m];
      end
      if (mode[m] == TX_NORMAL)
        resume_ndf[m] = 0;
      flag = 4'b0110;
      word = ptr[m][9:0];
      case (kind)
        EV_INC: begin
          word = ptr[m][9:0] ^ I_BITS;
          ptr[m] = (ptr[m] == 782) ? 0 : ptr[m] + 1;
          gen_kind[m] = EV_INC;
        end
        EV_DEC: begin
          word = ptr[m][9:0] ^ D_BITS;
          ptr[m] = (ptr[m] == 0) ? 782 : ptr[m] - 1;
          gen_kind[m] = EV_DEC;
        end
        EV_NDF: begin
          flag = 4'b1001;
          word = value[9:0];
          ptr[m] = value;
        end
        EV_NEWPTR: begin
          word = value[9:0];
          ptr[m] = value;
        end
        default: ;
      endcase
      word ^= flip;
      if (mode[m] == TX_INV)
        flag = 4'b0000;
      h1_seen[m] = {flag, 2'b00, word[9:8]};
      h2_word[m] = word[7:0];
      if (kind == EV_WORD) begin
        h1_seen[m] = pend_h1[m];
        h2_word[m] = pend_h2[m];
        if (value >= 0)
          ptr[m] = value;
      end
      gen_j1[m] = ptr[m];
    endfunction

    // generator: next SPE (or gap) byte of path m
    function bit [7:0] next_data(int m, int slot);
      int n = out_path_of(copy_index(m));
      int side = side_of(copy_index(m));
      bit [7:0] value;
      if (slot == gen_j1[m]) begin
        b3_send[m] = bip[m];
        bip[m] = 0;
        spe[m]++;
        index[m] = 0;
      end
      if (index[m] >= SPE_BYTES) begin
        value = payload_byte(n, side, spe[m], 4096 + index[m]);
      end else if (index[m] == 87) begin
        value = b3_send[m];
        if (b3_pattern[m])
          value ^= b3_error_mask(m, frame - aligned_frame, (sd_window > 0) ? sd_window : 1);
        if (err_left[m] != 0) begin
          value ^= err_mask[m];
          if (err_left[m] > 0)
            err_left[m]--;
        end
      end else begin
        value = payload_byte(n, side, spe[m], index[m]);
      end
      bip[m] ^= value;
      index[m]++;
      return value;
    endfunction

    // one line beat: returns {rx_fs, rx_data} and feeds the partition model
    function bit [32:0] beat(real t);
      bit [31:0] word = '0;
      bit fs;
      int k;
      int m;
      int slot;
      bit [7:0] value;
      bit is_data;
      bit j1;
      if (cut_due && row == cut_row && col == cut_col) begin
        cut_due = 0;
        row = 0;
        col = 0;
      end
      if (quick_frames > 0 && row == 3 && col == TOH_BEATS) begin
        quick_frames--;
        row = 0;
        col = 0;
      end
      fs = (row == 0 && col == 0);
      if (row == 0 && col == 0 && gap_beats > 0) begin
        gap_beats--;
        return {1'b0, word};
      end
      if (fs) begin
        frame++;
        frame_start(t);
      end
      for (k = 0; k < 4; k++) begin
        m = 4 * (col % 12) + k;
        value = 8'h00;
        is_data = 0;
        slot = -1;
        if (col < TOH_BEATS) begin
          if (row == 3) begin
            if (col < 12) begin
              start_frame_path(m);
              value = h1_seen[m];
            end else if (col < 24) begin
              value = h2_word[m];
              if (running && aligned)
                interpret(m, h1_seen[m], value, t);
            end else begin
              if (mode[m] == TX_AIS) begin
                value = 8'hff;
              end else if (gen_kind[m] == EV_DEC) begin
                value = next_data(m, -1);
              end
              is_data = running && state[m] == PI_NORM && win_kind[m] == EV_DEC;
            end
          end
        end else begin
          slot = (row >= 3) ? (row - 3) * 87 + (col - TOH_BEATS) / 12 : 522 + row * 87 + (col - TOH_BEATS) / 12;
          if (mode[m] == TX_AIS) begin
            value = 8'hff;
          end else if (!(slot == 0 && gen_kind[m] == EV_INC)) begin
            value = next_data(m, slot);
          end
          is_data = running && state[m] == PI_NORM && !(slot == 0 && win_kind[m] == EV_INC);
        end
        if (is_data) begin
          j1 = (slot == active[m]);
          take_spe_byte(m, value, j1, t);
        end
        word[8 * k +: 8] = value;
      end
      col++;
      if (col == ROW_BEATS) begin
        col = 0;
        row = (row == 8) ? 0 : row + 1;
      end
      return {fs, word};
    endfunction

    // test controls
    function void post(int m, event_kind kind, int value);
      pend_kind[m] = kind;
      pend_value[m] = value;
      pend_flip[m] = '0;
    endfunction

    // a justification whose word has bits of the other half flipped as well
    function void post_flipped(int m, event_kind kind, bit [9:0] flip);
      pend_kind[m] = kind;
      pend_value[m] = 0;
      pend_flip[m] = flip;
    endfunction

    // a raw pointer word; the generator moves its J1 to value unless it is negative
    function void post_word(int m, bit [7:0] h1, bit [7:0] h2, int value);
      pend_kind[m] = EV_WORD;
      pend_h1[m] = h1;
      pend_h2[m] = h2;
      pend_value[m] = value;
    endfunction

    // the next frame start comes early, at the given row and beat of this frame
    function void cut_frame(int at_row, int at_col);
      cut_due = 1;
      cut_row = at_row;
      cut_col = at_col;
    endfunction

    // the next beat starts a frame, and the frames after it end early
    function void restart_frames(int count);
      cut_due = 1;
      cut_row = row;
      cut_col = col;
      quick_frames = count;
    endfunction

    function void corrupt_b3(int m, bit [7:0] mask, int spes);
      err_mask[m] = mask;
      err_left[m] = spes;
    endfunction

    function int read_b3(int m);
      int value = b3_count[m];
      b3_count[m] = 0;
      return value;
    endfunction

    function int status_bits(int m);
      if (!running || !provisioned[m])
        return 4;
      case (state[m])
        PI_NORM: return 1;
        PI_AIS: return 2;
        default: return 4;
      endcase
    endfunction
  endclass

  // per-path selector, run once per output frame at each path's visit
  class selector_model;
    copy_book book;
    int holdoff;
    int wtr;
    int selected[VIEWS][OUT_PATHS];
    int standing[VIEWS][OUT_PATHS];
    bit hold_on[VIEWS][OUT_PATHS];
    int hold_count[VIEWS][OUT_PATHS];
    bit wtr_on[VIEWS][OUT_PATHS];
    int wtr_count[VIEWS][OUT_PATHS];
    bit for_failure[VIEWS][OUT_PATHS];
    int request[VIEWS][OUT_PATHS];
    int decision[VIEWS][OUT_PATHS][HISTORY];
    bit sf_seen[VIEWS][OUT_PATHS][2];
    bit sd_seen[VIEWS][OUT_PATHS][2];

    // commands in flight: issue window and code
    real cmd_lo[OUT_PATHS][CHANGES];
    real cmd_hi[OUT_PATHS][CHANGES];
    int cmd_code[OUT_PATHS][CHANGES];
    int cmd_count[OUT_PATHS];
    int cmd_next[VIEWS][OUT_PATHS];

    int trace_path;

    function new(copy_book shared_book);
      book = shared_book;
      holdoff = 0;
      wtr = 0;
      if (!$value$plusargs("trace_path=%d", trace_path))
        trace_path = -1;
      reset();
    endfunction

    function void reset();
      int v;
      int n;
      int h;
      for (v = 0; v < VIEWS; v++)
        for (n = 0; n < OUT_PATHS; n++) begin
          selected[v][n] = 0;
          standing[v][n] = CMD_NONE;
          hold_on[v][n] = 0;
          hold_count[v][n] = 0;
          wtr_on[v][n] = 0;
          wtr_count[v][n] = 0;
          for_failure[v][n] = 0;
          request[v][n] = 0;
          cmd_next[v][n] = 0;
          for (h = 0; h < HISTORY; h++)
            decision[v][n][h] = 0;
        end
      for (n = 0; n < OUT_PATHS; n++)
        cmd_count[n] = 0;
    endfunction

    function void command(int n, int code, real lo, real hi);
      cmd_lo[n][cmd_count[n] % CHANGES] = lo;
      cmd_hi[n][cmd_count[n] % CHANGES] = hi;
      cmd_code[n][cmd_count[n] % CHANGES] = code;
      cmd_count[n]++;
    endfunction

    function int level(int v, int n, int side);
      if (sf_seen[v][n][side])
        return 2;
      if (sd_seen[v][n][side])
        return 1;
      return 0;
    endfunction

    function void visit(int v, int n, real t);
      int side;
      int code;
      int fail_w;
      int fail_p;
      int fail_sel;
      int other;
      // view bit 0 takes the working copy's changes late, bit 1 the
      // protection copy's, and bit 2 counts the timers one frame longer
      for (side = 0; side < 2; side++) begin
        sf_seen[v][n][side] = !book.usable(copy_of(n, side), t, (v >> side) & 1);
        sd_seen[v][n][side] = book.degraded(copy_of(n, side), t, (v >> side) & 1);
      end
      fail_w = level(v, n, 0);
      fail_p = level(v, n, 1);

      // command taken at this visit
      if (cmd_next[v][n] < cmd_count[n] && ((v & 1) == 0 ? cmd_lo[n][cmd_next[v][n] % CHANGES] : cmd_hi[n][cmd_next[v][n] % CHANGES]) <= t) begin
        code = cmd_code[n][cmd_next[v][n] % CHANGES];
        cmd_next[v][n]++;
        case (code)
          CMD_CLEAR: standing[v][n] = CMD_NONE;
          CMD_LOCKOUT: standing[v][n] = CMD_LOCKOUT;
          CMD_FORCE_W, CMD_FORCE_P: begin
            if (standing[v][n] != CMD_LOCKOUT)
              standing[v][n] = code;
          end
          CMD_MANUAL_W, CMD_MANUAL_P: begin
            if ((standing[v][n] == CMD_NONE || standing[v][n] == CMD_MANUAL_W || standing[v][n] == CMD_MANUAL_P) && fail_w == 0 && fail_p == 0)
              standing[v][n] = code;
          end
          default: ;
        endcase
      end

      // a manual switch is dropped by any failure
      if ((standing[v][n] == CMD_MANUAL_W || standing[v][n] == CMD_MANUAL_P) && (fail_w != 0 || fail_p != 0))
        standing[v][n] = CMD_NONE;

      if (standing[v][n] == CMD_LOCKOUT || standing[v][n] == CMD_FORCE_W || standing[v][n] == CMD_FORCE_P) begin
        selected[v][n] = (standing[v][n] == CMD_FORCE_P) ? 1 : 0;
        hold_on[v][n] = 0;
        wtr_on[v][n] = 0;
        for_failure[v][n] = 0;
        request[v][n] = (standing[v][n] == CMD_LOCKOUT) ? 6 : 5;
        return;
      end

      // failure of the selected copy, after hold-off
      fail_sel = selected[v][n] ? fail_p : fail_w;
      other = selected[v][n] ? fail_w : fail_p;
      if (fail_sel != 0) begin
        wtr_on[v][n] = 0;
        if (!hold_on[v][n]) begin
          hold_on[v][n] = 1;
          hold_count[v][n] = 0;
        end
        // a timer may end at the N-th or the (N+1)-th visit after it
        // starts, and bit 2 of the view takes the later
        if (hold_count[v][n] >= holdoff + (v >> 2)) begin
          if (other < fail_sel) begin
            selected[v][n] = 1 - selected[v][n];
            for_failure[v][n] = selected[v][n];
            hold_on[v][n] = 0;
          end
        end else begin
          hold_count[v][n]++;
        end
        request[v][n] = (fail_sel == 2) ? 4 : 3;
        return;
      end
      hold_on[v][n] = 0;

      // working failed while protection is selected
      if (selected[v][n] == 1 && fail_w != 0) begin
        for_failure[v][n] = 1;
        wtr_on[v][n] = 0;
        request[v][n] = (fail_w == 2) ? 4 : 3;
        return;
      end

      if (standing[v][n] == CMD_MANUAL_P || standing[v][n] == CMD_MANUAL_W) begin
        selected[v][n] = (standing[v][n] == CMD_MANUAL_P) ? 1 : 0;
        for_failure[v][n] = 0;
        wtr_on[v][n] = 0;
        request[v][n] = 2;
        return;
      end

      // wait-to-restore after a working failure
      if (selected[v][n] == 1 && for_failure[v][n]) begin
        if (!wtr_on[v][n]) begin
          wtr_on[v][n] = 1;
          wtr_count[v][n] = 0;
        end
        if (wtr_count[v][n] >= wtr + (v >> 2)) begin
          selected[v][n] = 0;
          for_failure[v][n] = 0;
          wtr_on[v][n] = 0;
          request[v][n] = 0;
        end else begin
          wtr_count[v][n]++;
          request[v][n] = 1;
        end
        return;
      end

      selected[v][n] = 0;
      for_failure[v][n] = 0;
      request[v][n] = 0;
    endfunction

    function void visit_frame(int frame, real t0, real period);
      int v;
      int n;
      for (n = 0; n < OUT_PATHS; n++)
        for (v = 0; v < VIEWS; v++) begin
          visit(v, n, t0 + (64 * n + 32) * period);
          decision[v][n][frame % HISTORY] = selected[v][n];
          if (n == trace_path)
            $display("trace: selector view %0d path %0d frame %0d at %0.0f: selected %0d request %0d sf %b%b hold %0d/%0d", v, n, frame, t0 + (64 * n + 32) * period, selected[v][n], request[v][n], sf_seen[v][n][1], sf_seen[v][n][0], hold_on[v][n], hold_count[v][n]);
        end
    endfunction

    function bit settled(int n, int frame);
      int v;
      for (v = 0; v < VIEWS; v++)
        if (decision[v][n][frame % HISTORY] != decision[0][n][frame % HISTORY] || decision[v][n][(frame + HISTORY - 1) % HISTORY] != decision[0][n][frame % HISTORY])
          return 0;
      return 1;
    endfunction
  endclass

  // output checker: decodes the fabric port and checks every output path
  class fabric_checker;
    copy_book book;
    selector_model selector;

    bit started;
    int beat;
    int frame;
    int min_beats;
    int frames_seen;
    real sof_time[HISTORY];
    bit check_selection;

    // path state
    localparam int OM_START = 0;
    localparam int OM_AIS = 1;
    localparam int OM_SYNC = 2;
    localparam int OM_RESYNC = 3;
    localparam int OM_DESYNC = 4;
    localparam int OM_AIS_MID = 5;
    int mode[OUT_PATHS];
    int pointer[OUT_PATHS];
    int win_j1[OUT_PATHS];
    event_kind win_kind[OUT_PATHS];
    bit [7:0] h1[OUT_PATHS];
    int side[OUT_PATHS];
    longint next_read[OUT_PATHS];
    longint last_j1[OUT_PATHS];
    int sync_era[OUT_PATHS];
    int ndf_frame[OUT_PATHS];
    bit moved[OUT_PATHS];
    int move_slot[OUT_PATHS];
    bit move_in_window[OUT_PATHS];
    int last_event[OUT_PATHS];
    bit resync_after_ais[OUT_PATHS];
    int last_side[OUT_PATHS];
    bit [7:0] held[OUT_PATHS][1024];
    int held_count[OUT_PATHS];
    bit [7:0] held_h3[OUT_PATHS];

    // readings of an NDF window and the H1 at which a fill is sampled
    localparam int READ_PLAIN = 0;
    localparam int READ_INC = 1;
    localparam int READ_DEC = 2;
    localparam int AT_H1 = 0;
    localparam int AT_MOVE = 1;
    localparam int AT_SWITCH = 2;
    localparam int AT_AIS_END = 3;

    // per-frame observations
    int seen_side[OUT_PATHS][HISTORY];
    real seen_time[OUT_PATHS][HISTORY];
    int seen_last_event[OUT_PATHS][HISTORY];
    int seen_copy[OUT_PATHS][HISTORY];
    int seen_kind[OUT_PATHS][HISTORY];

    // bounds of the fill latency implied by the justifications
    real latency_lo;
    real latency_hi;
    int latency_samples;
    bit latency_failed;

    // fill latency against its bound, from the write edge to the fill register
    real write_lag[4];
    real sample_lead;
    real sys_cycle;
    real missing_age;
    real counted_age;
    int bound_samples;
    bit bound_failed;
    longint sample_read[OUT_PATHS];

    // Fill of the copy sent at each H1 as the model sees it. A byte whose
    // pointer had not moved at the sample edge cannot be in the fill, and one
    // older than the latency bound must be. The estimate counts the bytes
    // older than the middle between the oldest byte found missing and the
    // youngest found counted, once the justifications have given both.
    int fill_samples[OUT_PATHS];
    int fill_est_min[OUT_PATHS];
    int fill_est_max[OUT_PATHS];
    int fill_sure_min[OUT_PATHS];
    int fill_sure_max[OUT_PATHS];
    int fill_maybe_min[OUT_PATHS];
    int fill_maybe_max[OUT_PATHS];
    int fill_floor[OUT_PATHS];
    int fill_ceiling[OUT_PATHS];
    int fill_failed[OUT_PATHS];
    int fill_fail_frame[OUT_PATHS];
    int fill_min_frame[OUT_PATHS];
    int fill_max_frame[OUT_PATHS];
    int fill_min_cause[OUT_PATHS];
    int fill_max_cause[OUT_PATHS];
    real fill_min_time[OUT_PATHS];
    real fill_max_time[OUT_PATHS];

    // extremes of the whole run, kept across restarts
    int run_samples;
    int run_low;
    int run_high;
    string run_low_place;
    string run_high_place;

    // counts of events sent
    int inc_count[OUT_PATHS];
    int dec_count[OUT_PATHS];
    int fold_inc_count[OUT_PATHS];
    int fold_dec_count[OUT_PATHS];
    int resync_inc_count[OUT_PATHS];
    int resync_dec_count[OUT_PATHS];
    int undecided_count[OUT_PATHS];
    int ndf_count[OUT_PATHS];
    int ais_frames[OUT_PATHS];
    int switch_count[OUT_PATHS];
    int move_count[OUT_PATHS];
    longint bytes_checked;
    longint path_checked[OUT_PATHS];

    localparam int SEEN_NONE = -3;
    localparam int SEEN_UNKNOWN = -2;
    localparam int SEEN_AIS = -1;

    // payload beats of watched paths in one frame: the last cycle that
    // carried a byte of the copy and the first cycle of AIS-P
    bit watched[OUT_PATHS];
    int watch_frame[OUT_PATHS];
    int last_data[OUT_PATHS];
    int first_ais[OUT_PATHS];

    int trace_path;

    function new(copy_book shared_book, selector_model shared_selector);
      book = shared_book;
      selector = shared_selector;
      check_selection = 1;
      if (!$value$plusargs("trace_path=%d", trace_path))
        trace_path = -1;
      restart();
      min_beats = 1 << 30;
      bytes_checked = 0;
      for (int n = 0; n < OUT_PATHS; n++)
        path_checked[n] = 0;
      latency_lo = -1.0e18;
      latency_hi = 1.0e18;
      latency_samples = 0;
      latency_failed = 0;
      for (int p = 0; p < 4; p++)
        write_lag[p] = 0.0;
      sample_lead = 0.0;
      sys_cycle = 0.0;
      missing_age = -1.0e18;
      counted_age = 1.0e18;
      bound_samples = 0;
      bound_failed = 0;
      run_samples = 0;
    endfunction

    function real stamp_at(int c, longint x);
      if (x >= book.count[c])
        return 1.0e18;
      return book.stamp[c][x % DEPTH];
    endfunction

    // The fill a copy samples at H1 counts the bytes that reached the line a
    // fixed time K earlier, less the bytes already sent. Every justification,
    // and every frame without one where one was allowed, bounds K; together
    // they must leave some K, give or take the sampling jitter. A frame
    // without a justification bounds K from each side on which one was
    // allowed: an increment not made means byte r+6 was counted, a decrement
    // not made that byte r+9 was not.
    function void justification_limits(int c, longint r, event_kind kind, bit inc_allowed, bit dec_allowed, real t, output real lower, output real upper, output longint counted, output longint missing);
      lower = -1.0e18;
      upper = 1.0e18;
      counted = -1;
      missing = -1;
      if (kind == EV_INC) begin
        lower = t - stamp_at(c, r + 6);
        missing = r + 6;
      end else if (kind == EV_DEC) begin
        upper = t - stamp_at(c, r + 9);
        counted = r + 9;
      end else begin
        if (inc_allowed) begin
          upper = t - stamp_at(c, r + 6);
          counted = r + 6;
        end
        if (dec_allowed) begin
          lower = t - stamp_at(c, r + 9);
          missing = r + 9;
        end
      end
    endfunction

    function void check_justification(int n, int c, longint r, event_kind kind, bit inc_allowed, bit dec_allowed, real t);
      real lower;
      real upper;
      longint counted;
      longint missing;
      if (kind == EV_NONE && !inc_allowed && !dec_allowed)
        return;
      justification_limits(c, r, kind, inc_allowed, dec_allowed, t, lower, upper, counted, missing);
      check_fill_bound(n, c, counted, missing, t);
      if (lower > latency_lo)
        latency_lo = lower;
      if (upper < latency_hi)
        latency_hi = upper;
      latency_samples++;
      if (latency_lo > latency_hi + 40.0 && !latency_failed) begin
        latency_failed = 1;
        report::fail($sformatf("%s: %s leaves no fill latency that fits every justification so far (%0.0f to %0.0f ns)", where(n), kind == EV_INC ? "increment" : kind == EV_DEC ? "decrement" : "no justification", latency_lo, latency_hi));
      end
    endfunction

    // a justification that the latency bound and the samples so far allow
    function bit latency_fits(int c, longint r, event_kind kind, bit inc_allowed, bit dec_allowed, real t);
      real lower;
      real upper;
      longint counted;
      longint missing;
      justification_limits(c, r, kind, inc_allowed, dec_allowed, t, lower, upper, counted, missing);
      if (missing >= 0 && byte_age(c, missing, t) + 2.0 * sys_cycle > FILL_BOUND)
        return 0;
      if (lower < latency_lo)
        lower = latency_lo;
      if (upper > latency_hi)
        upper = latency_hi;
      return lower <= upper + 40.0;
    endfunction

    function void note_fill(int n, int c, longint r, real t, int f, int cause);
      int sure = 0;
      int maybe = 0;
      int estimate = 0;
      real age;
      real split;
      longint x;
      if (sample_lead <= 0.0 || r < 0)
        return;
      split = (FILL_BOUND - 2.0 * sys_cycle) / 2.0;
      if (missing_age > 0.0 && counted_age < FILL_BOUND - 2.0 * sys_cycle && missing_age < counted_age)
        split = (missing_age + counted_age) / 2.0;
      for (x = r; x < book.count[c] && x < r + 24; x++) begin
        age = byte_age(c, x, t);
        if (age < 0.0)
          break;
        maybe++;
        if (age >= split)
          estimate++;
        if (age >= FILL_BOUND - 2.0 * sys_cycle)
          sure++;
      end
      if (run_samples == 0 || estimate < run_low) begin
        run_low = estimate;
        run_low_place = $sformatf("output path %0d frame %0d at %0.0f ns, %s, %0d to %0d bytes", n, f, t, cause_name(cause), sure, maybe);
      end
      if (run_samples == 0 || estimate > run_high) begin
        run_high = estimate;
        run_high_place = $sformatf("output path %0d frame %0d at %0.0f ns, %s, %0d to %0d bytes", n, f, t, cause_name(cause), sure, maybe);
      end
      run_samples++;
      if (fill_samples[n] == 0 || estimate < fill_est_min[n]) begin
        fill_est_min[n] = estimate;
        fill_min_frame[n] = f;
        fill_min_cause[n] = cause;
        fill_min_time[n] = t;
      end
      if (fill_samples[n] == 0 || estimate > fill_est_max[n]) begin
        fill_est_max[n] = estimate;
        fill_max_frame[n] = f;
        fill_max_cause[n] = cause;
        fill_max_time[n] = t;
      end
      if (fill_samples[n] == 0) begin
        fill_sure_min[n] = sure;
        fill_sure_max[n] = sure;
        fill_maybe_min[n] = maybe;
        fill_maybe_max[n] = maybe;
      end
      fill_samples[n]++;
      if (sure < fill_sure_min[n]) fill_sure_min[n] = sure;
      if (sure > fill_sure_max[n]) fill_sure_max[n] = sure;
      if (maybe < fill_maybe_min[n]) fill_maybe_min[n] = maybe;
      if (maybe > fill_maybe_max[n]) fill_maybe_max[n] = maybe;
      if (n == trace_path)
        $display("trace %0.0f ns: output path %0d frame %0d copy %0d fill sample %0d (%0d to %0d) at %s", $realtime, n, f, c, estimate, sure, maybe, cause_name(cause));
      if ((sure > fill_ceiling[n] || maybe < fill_floor[n]) && fill_failed[n] < 2) begin
        fill_failed[n]++;
        if (fill_fail_frame[n] < 0)
          fill_fail_frame[n] = f;
        report::fail($sformatf("output path %0d frame %0d: copy %0d samples a fill of %0d (%0d to %0d bytes) at the %s, outside %0d to %0d", n, f, c, estimate, sure, maybe, cause_name(cause), fill_floor[n], fill_ceiling[n]));
      end
    endfunction

    function string cause_name(int cause);
      case (cause)
        AT_MOVE: return "NDF of a J1 move";
        AT_SWITCH: return "NDF of a switch";
        AT_AIS_END: return "NDF that ends AIS-P";
        default: return "H1";
      endcase
    endfunction

    // where the lowest or the highest fill sample of output path n was taken
    function string sample_place(int n, bit highest);
      if (highest)
        return $sformatf("output path %0d frame %0d at %0.0f ns, %s", n, fill_max_frame[n], fill_max_time[n], cause_name(fill_max_cause[n]));
      return $sformatf("output path %0d frame %0d at %0.0f ns, %s", n, fill_min_frame[n], fill_min_time[n], cause_name(fill_min_cause[n]));
    endfunction

    // Age of a byte at the H1 sample, from the rx_clk edge that wrote it to
    // the sys_clk edge whose fill the generator takes. A byte missing from a
    // sample reaches the fill one cycle later at the earliest. The simulator
    // resolves every synchronizer stage in the cycle it samples, and silicon
    // can take one cycle more, so that cycle is added before the comparison.
    function real byte_age(int c, longint x, real t);
      return t - sample_lead - stamp_at(c, x) - write_lag[c / PATHS];
    endfunction

    function void check_fill_bound(int n, int c, longint counted, longint missing, real t);
      real age;
      real worst;
      if (sample_lead <= 0.0 || sys_cycle <= 0.0) begin
        if (!bound_failed)
          report::fail("fill latency bound: no sample timing given to the checker");
        bound_failed = 1;
        return;
      end
      bound_samples++;
      if (counted >= 0 && counted < book.count[c]) begin
        age = byte_age(c, counted, t);
        if (age < counted_age)
          counted_age = age;
      end
      if (missing >= 0) begin
        age = byte_age(c, missing, t);
        if (age > missing_age)
          missing_age = age;
        worst = age + 2.0 * sys_cycle;
        if (worst > FILL_BOUND && !bound_failed) begin
          bound_failed = 1;
          report::fail($sformatf("%s: fill latency past %0.1f ns, byte %0d of copy %0d is missing from the fill %0.1f ns after its write, so it counts %0.1f ns after it at the earliest", where(n), FILL_BOUND, missing, c, age, worst));
        end
      end
    endfunction

    // top region restarted: forget everything about the output
    function void restart();
      int n;
      int h;
      started = 0;
      beat = 0;
      frame = 0;
      frames_seen = 0;
      for (n = 0; n < OUT_PATHS; n++) begin
        watched[n] = 0;
        mode[n] = OM_START;
        pointer[n] = 0;
        win_j1[n] = 783;
        win_kind[n] = EV_NONE;
        last_event[n] = -100;
        last_side[n] = -1;
        moved[n] = 0;
        move_in_window[n] = 0;
        held_count[n] = 0;
        inc_count[n] = 0;
        dec_count[n] = 0;
        fold_inc_count[n] = 0;
        fold_dec_count[n] = 0;
        resync_inc_count[n] = 0;
        resync_dec_count[n] = 0;
        undecided_count[n] = 0;
        fill_samples[n] = 0;
        fill_floor[n] = -1;
        fill_ceiling[n] = 99;
        fill_failed[n] = 0;
        fill_fail_frame[n] = -1;
        ndf_count[n] = 0;
        ais_frames[n] = 0;
        switch_count[n] = 0;
        move_count[n] = 0;
        for (h = 0; h < HISTORY; h++) begin
          seen_side[n][h] = SEEN_NONE;
          seen_kind[n][h] = EV_NONE;
        end
      end
    endfunction

    function void watch(int n, int g);
      watched[n] = 1;
      watch_frame[n] = g;
      last_data[n] = -1;
      first_ais[n] = -1;
    endfunction

    // a payload byte of a watched path counts only where the copy's byte is
    // not all ones itself
    function void watch_byte(int n, int cycle, bit [7:0] value, int expected);
      if (!watched[n] || frame != watch_frame[n])
        return;
      if (expected >= 0 && expected != 8'hff && value == expected[7:0] && first_ais[n] < 0)
        last_data[n] = cycle;
      else if (value == 8'hff && (expected >= 0 ? expected != 8'hff : mode[n] == OM_AIS_MID) && first_ais[n] < 0)
        first_ais[n] = cycle;
    endfunction

    // byte that the selected copy would send next, or -1
    function int next_expected(int n);
      int c;
      if (mode[n] != OM_SYNC)
        return -1;
      c = copy_of(n, side[n]);
      if (next_read[n] >= book.count[c] || next_read[n] + DEPTH <= book.count[c])
        return -1;
      return int'(book.data[c][next_read[n] % DEPTH]);
    endfunction

    function string where(int n);
      return $sformatf("output path %0d frame %0d", n, frame);
    endfunction

    function void set_seen(int n, int value);
      seen_side[n][frame % HISTORY] = value;
      if (n == trace_path)
        $display("trace %0.0f ns: output path %0d frame %0d sends %0d, kind %0d, pointer %0d", $realtime, n, frame, value, seen_kind[n][frame % HISTORY], pointer[n]);
    endfunction

    // H1 and H2 of output path n
    function void take_pointer(int n, bit [7:0] h2, real t);
      bit [9:0] value = {h1[n][1:0], h2};
      int was = mode[n];
      seen_time[n][frame % HISTORY] = t;
      seen_last_event[n][frame % HISTORY] = last_event[n];
      seen_copy[n][frame % HISTORY] = last_side[n];
      seen_kind[n][frame % HISTORY] = EV_NONE;
      move_in_window[n] = 0;
      if (was == OM_RESYNC)
        report::fail($sformatf("%s: no J1 at the pointer %0d of the NDF frame before the next H1", where(n), pointer[n]));
      if (was == OM_AIS_MID)
        was = OM_AIS;
      win_kind[n] = EV_NONE;

      if (h1[n] == 8'hff && h2 == 8'hff) begin
        mode[n] = OM_AIS;
        win_j1[n] = 783;
        moved[n] = 0;
        ais_frames[n]++;
        set_seen(n, SEEN_AIS);
        return;
      end
      if (h1[n][3:2] != 2'b00)
        report::fail($sformatf("%s: SS bits %b in H1 %h", where(n), h1[n][3:2], h1[n]));

      if (h1[n][7:4] == 4'b1001) begin
        if (value > 782)
          report::fail($sformatf("%s: NDF with pointer %0d", where(n), value));
        ndf_count[n]++;
        seen_kind[n][frame % HISTORY] = EV_NDF;
        win_kind[n] = EV_NDF;
        pointer[n] = int'(value);
        win_j1[n] = int'(value);
        if (was == OM_SYNC && moved[n]) begin
          // J1 move of the selected copy: the NDF carries the slot where it
          // was read, or one above or below it where the copy justifies in
          // the NDF frame, which then skips the slot-0 byte or sends H3
          sample_read[n] = next_read[n];
          note_fill(n, copy_of(n, side[n]), next_read[n], t, frame, AT_MOVE);
          if (int'(value) == move_slot[n]) begin
            check_justification(n, copy_of(n, side[n]), next_read[n], EV_NONE, move_slot[n] != 782, move_slot[n] != 0, t);
          end else if (move_slot[n] != 782 && int'(value) == move_slot[n] + 1) begin
            check_justification(n, copy_of(n, side[n]), next_read[n], EV_INC, 1, 1, t);
            win_kind[n] = EV_INC;
            fold_inc_count[n]++;
          end else if (move_slot[n] != 0 && int'(value) == move_slot[n] - 1) begin
            check_justification(n, copy_of(n, side[n]), next_read[n], EV_DEC, 1, 1, t);
            win_kind[n] = EV_DEC;
            fold_dec_count[n]++;
          end else begin
            report::fail($sformatf("%s: NDF pointer %0d after a J1 move to slot %0d", where(n), value, move_slot[n]));
          end
          moved[n] = 0;
          move_count[n]++;
          set_seen(n, side[n]);
        end else begin
          resync_after_ais[n] = (was == OM_AIS || was == OM_START);
          ndf_frame[n] = frame;
          mode[n] = OM_RESYNC;
          held_count[n] = 0;
          set_seen(n, SEEN_UNKNOWN);
        end
        last_event[n] = frame;
        return;
      end

      if (h1[n][7:4] != 4'b0110) begin
        report::fail($sformatf("%s: NDF bits %b", where(n), h1[n][7:4]));
        mode[n] = OM_DESYNC;
        set_seen(n, SEEN_UNKNOWN);
        return;
      end
      if (was == OM_AIS || was == OM_START) begin
        if (was == OM_AIS)
          report::fail($sformatf("%s: AIS-P ends without an NDF (pointer %0d)", where(n), value));
        mode[n] = OM_DESYNC;
        set_seen(n, SEEN_UNKNOWN);
        return;
      end
      if (was == OM_DESYNC) begin
        set_seen(n, SEEN_UNKNOWN);
        return;
      end

      // synchronized path
      set_seen(n, side[n]);
      sample_read[n] = next_read[n];
      note_fill(n, copy_of(n, side[n]), next_read[n], t, frame, AT_H1);
      if (value == pointer[n][9:0]) begin
        win_j1[n] = pointer[n];
        check_justification(n, copy_of(n, side[n]), next_read[n], EV_NONE, frame - last_event[n] >= 4, frame - last_event[n] >= 4, t);
      end else if (value == (pointer[n][9:0] ^ I_BITS)) begin
        if (frame - last_event[n] < 4)
          report::fail($sformatf("%s: increment %0d frames after the previous pointer event", where(n), frame - last_event[n]));
        check_justification(n, copy_of(n, side[n]), next_read[n], EV_INC, 1, 1, t);
        win_kind[n] = EV_INC;
        seen_kind[n][frame % HISTORY] = EV_INC;
        inc_count[n]++;
        last_event[n] = frame;
        win_j1[n] = pointer[n] + 1;
        pointer[n] = (pointer[n] == 782) ? 0 : pointer[n] + 1;
      end else if (value == (pointer[n][9:0] ^ D_BITS)) begin
        if (frame - last_event[n] < 4)
          report::fail($sformatf("%s: decrement %0d frames after the previous pointer event", where(n), frame - last_event[n]));
        check_justification(n, copy_of(n, side[n]), next_read[n], EV_DEC, 1, 1, t);
        win_kind[n] = EV_DEC;
        seen_kind[n][frame % HISTORY] = EV_DEC;
        dec_count[n]++;
        last_event[n] = frame;
        win_j1[n] = pointer[n] - 1;
        pointer[n] = (pointer[n] == 0) ? 782 : pointer[n] - 1;
      end else begin
        report::fail($sformatf("%s: pointer %0d is neither %0d nor a justification of it", where(n), value, pointer[n]));
        mode[n] = OM_DESYNC;
        set_seen(n, SEEN_UNKNOWN);
      end
      if (moved[n] && mode[n] == OM_SYNC)
        report::fail($sformatf("%s: no NDF at the H1 after a J1 move to slot %0d", where(n), move_slot[n]));
      moved[n] = 0;
      if (n == trace_path)
        $display("trace %0.0f ns: output path %0d frame %0d word %h%h kind %0d pointer %0d last event %0d", $realtime, n, frame, h1[n], h2, win_kind[n], pointer[n], last_event[n]);
    endfunction

    // Match the bytes of an NDF window up to its J1 against the copies'
    // stores. The copy taken may adjust inside the NDF, so the window is read
    // plain, with a stuff byte sent as zero in slot 0, and with H3 carrying
    // the byte ahead of slot 0. The readings end at the same J1 and differ
    // only in the copy's read position at H1, never in a byte sent. Where
    // more than one fits, the fill latency so far picks one, and a frame that
    // it cannot decide gives no fill or latency sample.
    function void resync(int n, real t);
      int s;
      int c;
      int found = 0;
      int found_side = -1;
      longint found_at = 0;
      bit [2:0] found_fits = '0;
      bit [2:0] fits;
      bit [2:0] likely;
      longint start[3];
      event_kind kind[3];
      longint x;
      longint low;
      longint first;
      int length = held_count[n];
      int slot = win_j1[n];
      int reading;
      bit decided;
      bit same;
      bit stale = 0;
      real h1_time = seen_time[n][ndf_frame[n] % HISTORY];
      for (s = 0; s < 2; s++) begin
        c = copy_of(n, s);
        low = (book.count[c] > DEPTH) ? book.count[c] - DEPTH : 0;
        for (x = book.count[c] - 1; x >= low && x >= 0; x--) begin
          if (t - book.stamp[c][x % DEPTH] > LAG_MAX)
            break;
          first = x - length + 1;
          if (!book.mark[c][x % DEPTH] || book.data[c][x % DEPTH] != held[n][length - 1] || first + 1 < low)
            continue;
          same = 1;
          for (int k = 1; k < length && same; k++)
            if (book.data[c][(first + k) % DEPTH] != held[n][k])
              same = 0;
          if (!same)
            continue;
          fits = '0;
          if (first >= low && book.data[c][first % DEPTH] == held[n][0]) begin
            fits[READ_PLAIN] = (held_h3[n] == 8'h00);
            fits[READ_DEC] = slot != 782 && first > low && book.data[c][(first - 1) % DEPTH] == held_h3[n];
          end
          fits[READ_INC] = slot != 0 && held[n][0] == 8'h00 && held_h3[n] == 8'h00;
          if (fits != '0) begin
            found++;
            found_side = s;
            found_at = x;
            found_fits = fits;
          end
        end
      end
      if (found != 1) begin
        report::fail($sformatf("%s: the NDF frame up to its J1 (%0d bytes, J1 %h, H3 %h) matches %0d stored sequences", where(n), length, held[n][length - 1], held_h3[n], found));
        mode[n] = OM_DESYNC;
        return;
      end
      c = copy_of(n, found_side);
      first = found_at - length + 1;
      start = '{first, first + 1, first - 1};
      kind = '{EV_NONE, EV_INC, EV_DEC};

      // pick the reading
      reading = READ_PLAIN;
      decided = 1;
      likely = found_fits;
      if (found_fits != 3'b001 && found_fits != 3'b010 && found_fits != 3'b100)
        for (int k = 0; k < 3; k++)
          if (found_fits[k])
            likely[k] = latency_fits(c, start[k], kind[k], slot != 782, slot != 0, h1_time);
      if (likely == 3'b010)
        reading = READ_INC;
      else if (likely == 3'b100)
        reading = READ_DEC;
      else if (likely != 3'b001 && likely != 3'b000)
        decided = 0;

      for (x = start[reading]; x <= found_at; x++)
        if (book.era[c][x % DEPTH] != book.epoch[c])
          stale = 1;
      if (stale)
        report::fail($sformatf("%s: bytes written before the copy's last lock are sent after it", where(n)));
      if (t - book.stamp[c][found_at % DEPTH] < LAG_MIN)
        report::fail($sformatf("%s: J1 sent %0.0f ns after it reached the line", where(n), t - book.stamp[c][found_at % DEPTH]));
      if (last_side[n] >= 0 && found_side != last_side[n])
        switch_count[n]++;
      if (!resync_after_ais[n] && found_side == last_side[n])
        report::fail($sformatf("%s: NDF with neither a switch nor a J1 move", where(n)));
      if (!resync_after_ais[n] && found_side != last_side[n]) begin
        // the J1 of the NDF frame can come after the next frame start
        if (ndf_frame[n] - seen_last_event[n][ndf_frame[n] % HISTORY] < 4)
          report::fail($sformatf("%s: switch in frame %0d, %0d frames after the previous pointer event", where(n), ndf_frame[n], ndf_frame[n] - seen_last_event[n][ndf_frame[n] % HISTORY]));
      end
      side[n] = found_side;
      last_side[n] = found_side;

      // the adjustment as a justification of the copy taken
      if (decided) begin
        note_fill(n, c, start[reading], h1_time, ndf_frame[n], resync_after_ais[n] ? AT_AIS_END : AT_SWITCH);
        check_justification(n, c, start[reading], kind[reading], slot != 782, slot != 0, h1_time);
      end else begin
        undecided_count[n]++;
      end
      if (reading == READ_INC)
        resync_inc_count[n]++;
      if (reading == READ_DEC)
        resync_dec_count[n]++;
      if (n == trace_path)
        $display("trace %0.0f ns: output path %0d NDF of frame %0d read %0d of readings %b, first copy byte %0d", $realtime, n, ndf_frame[n], reading, found_fits, start[reading]);

      next_read[n] = found_at + 1;
      last_j1[n] = found_at;
      sync_era[n] = book.epoch[c];
      mode[n] = OM_SYNC;
      moved[n] = 0;
      set_seen(n, found_side);
      held_count[n] = 0;
    endfunction

    // one data byte of output path n at position pos (-1 is H3)
    function void take_data(int n, int pos, bit [7:0] value, real t);
      int c;
      longint r;
      int e;
      bit j1;
      case (mode[n])
        OM_START, OM_DESYNC: return;
        OM_AIS, OM_AIS_MID: begin
          if (value != 8'hff)
            report::fail($sformatf("%s: byte %h at slot %0d during AIS-P", where(n), value, pos));
          return;
        end
        OM_RESYNC: begin
          if (held_count[n] < 1024)
            held[n][held_count[n]] = value;
          held_count[n]++;
          if (pos == win_j1[n])
            resync(n, t);
          return;
        end
        default: ;
      endcase

      c = copy_of(n, side[n]);
      r = next_read[n];
      if (r >= book.count[c]) begin
        if (book.maybe_failing(c, t)) begin
          mode[n] = OM_DESYNC;
          return;
        end
        report::fail($sformatf("%s: slot %0d sent before the copy wrote it", where(n), pos));
        mode[n] = OM_DESYNC;
        return;
      end
      if (r + DEPTH <= book.count[c]) begin
        report::fail($sformatf("%s: reading %0d bytes behind the line", where(n), book.count[c] - r));
        mode[n] = OM_DESYNC;
        return;
      end
      e = int'(r % DEPTH);
      if (book.era[c][e] != sync_era[n]) begin
        report::fail($sformatf("%s: copy %0d read on across a relock", where(n), c));
        mode[n] = OM_DESYNC;
        return;
      end
      if (value != book.data[c][e]) begin
        if (value == 8'hff && !book.surely_usable(c, t)) begin
          mode[n] = OM_AIS_MID;
          return;
        end
        if (book.maybe_failing(c, t)) begin
          mode[n] = OM_DESYNC;
          return;
        end
        report::fail($sformatf("%s: slot %0d sent %h, copy %0d byte %0d is %h", where(n), pos, value, c, r, book.data[c][e]));
        mode[n] = OM_DESYNC;
        return;
      end
      if (t - book.stamp[c][e] > LAG_MAX || t - book.stamp[c][e] < LAG_MIN)
        report::fail($sformatf("%s: slot %0d sent %0.0f ns after the line", where(n), pos, t - book.stamp[c][e]));
      j1 = book.mark[c][e];
      // a decrement from pointer 0 carries J1 in H3 and again in slot 782
      if ((pos == win_j1[n] || (win_j1[n] == -1 && pos == 782)) && !move_in_window[n]) begin
        if (!j1 && r != last_j1[n] + SPE_BYTES)
          report::fail($sformatf("%s: no J1 at the announced pointer %0d (%0d bytes after the last J1)", where(n), pos, r - last_j1[n]));
      end else if (j1) begin
        if (r == last_j1[n] + SPE_BYTES && !move_in_window[n])
          report::fail($sformatf("%s: J1 at slot %0d, announced %0d", where(n), pos, win_j1[n]));
        moved[n] = 1;
        move_in_window[n] = 1;
        move_slot[n] = pos;
      end
      if (j1)
        last_j1[n] = r;
      next_read[n] = r + 1;
      bytes_checked++;
      path_checked[n]++;
    endfunction

    // judge the selected copy of every output path in frame g
    function void judge(int g);
      int n;
      int v;
      int h;
      int s;
      int seen;
      bit allowed;
      bit ais_possible;
      bit ais_needed;
      bit sent_usable;
      int pick;
      real t;
      if (g < 2 || !check_selection)
        return;
      for (n = 0; n < OUT_PATHS; n++) begin
        seen = seen_side[n][g % HISTORY];
        if (seen == SEEN_NONE)
          continue;
        t = seen_time[n][g % HISTORY];
        allowed = 0;
        ais_possible = 0;
        ais_needed = 1;
        for (v = 0; v <= VIEWS; v++)
          for (h = 0; h < 2; h++) begin
            // a switch can wait for three frames without a pointer event,
            // and the copy sent until then counts as selected, also where it
            // failed and the path went to AIS-P in the meantime
            if (v == VIEWS) begin
              if (h == 1 || g - seen_last_event[n][g % HISTORY] >= 4 || seen_copy[n][g % HISTORY] < 0)
                continue;
              pick = seen_copy[n][g % HISTORY];
            end else begin
              pick = selector.decision[v][n][(g - h) % HISTORY];
            end
            if (pick == seen)
              allowed = 1;
            for (s = 0; s < 2; s++)
              if (!book.usable(copy_of(n, pick), t, s))
                ais_possible = 1;
              else
                ais_needed = 0;
          end
        if (seen == SEEN_AIS) begin
          if (!ais_possible)
            report::fail($sformatf("output path %0d frame %0d: AIS-P while the selected copy is usable", n, g));
        end else begin
          if (ais_needed)
            report::fail($sformatf("output path %0d frame %0d: traffic sent at %0.0f while no selectable copy is usable (working%s; protection%s)", n, g, t, book.history(copy_of(n, 0)), book.history(copy_of(n, 1))));
          if (seen >= 0) begin
            if (!allowed)
              report::fail($sformatf("output path %0d frame %0d: copy %0d sent, selector gives %0d/%0d (working%s; protection%s)", n, g, seen, selector.decision[0][n][g % HISTORY], selector.decision[1][n][g % HISTORY], book.history(copy_of(n, 0)), book.history(copy_of(n, 1))));
            sent_usable = book.usable(copy_of(n, seen), t, 0) || book.usable(copy_of(n, seen), t, 1);
            if (!sent_usable)
              report::fail($sformatf("output path %0d frame %0d: copy %0d sent while not usable at %0.0f:%s", n, g, seen, t, book.history(copy_of(n, seen))));
          end
        end
      end
    endfunction

    // one cycle of the fabric port
    function void take_beat(bit sof, bit [63:0] data, real t, real period);
      int ring;
      int k;
      int m;
      int n;
      int row;
      int col;
      int slot;
      int expected;
      bit [7:0] value;
      if (sof) begin
        if (started) begin
          if (beat != FRAME_BEATS)
            report::fail($sformatf("frame %0d has %0d valid beats", frame, beat));
          if (beat < min_beats)
            min_beats = beat;
          frame++;
          frames_seen++;
        end
        started = 1;
        beat = 0;
        sof_time[frame % HISTORY] = t;
        if (frame >= 1)
          selector.visit_frame(frame - 1, sof_time[(frame - 1) % HISTORY], period);
        judge(frame - 2);
      end
      if (!started)
        return;
      if (beat >= FRAME_BEATS) begin
        if (beat == FRAME_BEATS)
          report::fail($sformatf("frame %0d runs past %0d beats", frame, FRAME_BEATS));
        beat++;
        return;
      end
      row = beat / ROW_BEATS;
      col = beat % ROW_BEATS;
      for (ring = 0; ring < 2; ring++)
        for (k = 0; k < 4; k++) begin
          value = data[32 * ring + 8 * k +: 8];
          m = 4 * (col % 12) + k;
          n = 48 * ring + m;
          if (col < TOH_BEATS) begin
            if (row == 3 && col < 12) begin
              h1[n] = value;
              // an AIS H1 bounds a watched path's failure as well
              if (value == 8'hff && watched[n] && frame == watch_frame[n] && first_ais[n] < 0 && mode[n] != OM_AIS)
                first_ais[n] = 7 * (beat / 4) + beat % 4;
            end else if (row == 3 && col < 24) begin
              take_pointer(n, value, t);
            end else if (row == 3) begin
              if (mode[n] == OM_RESYNC)
                held_h3[n] = value;
              else if (win_kind[n] == EV_DEC && mode[n] != OM_AIS)
                take_data(n, -1, value, t);
              else if (value != ((mode[n] == OM_AIS) ? 8'hff : 8'h00) && mode[n] != OM_START)
                report::fail($sformatf("%s: H3 byte %h", where(n), value));
            end else if (value != 8'h00) begin
              report::fail($sformatf("frame %0d row %0d beat %0d: overhead byte %h in lane %0d of ring %0d", frame, row, col, value, k, ring));
            end
          end else begin
            slot = (row >= 3) ? (row - 3) * 87 + (col - TOH_BEATS) / 12 : 522 + row * 87 + (col - TOH_BEATS) / 12;
            if (!(slot == 0 && win_kind[n] == EV_INC)) begin
              expected = watched[n] ? next_expected(n) : -1;
              take_data(n, slot, value, t);
              watch_byte(n, 7 * (beat / 4) + beat % 4, value, expected);
            end
          end
        end
      beat++;
    endfunction
  endclass

  // Targets, anchors and bus write times of the visit sampling check (review
  // row T1), for one output frame. The check fails the working copy of each
  // target at cycle 64n+28+k of the frame by a PATH_EN write that also
  // unprovisions anchor paths of ring B, whose payload beats pin the failure's
  // cycle. A class keeps the search a function of its own, which the
  // simulator would otherwise expand at every call.
  class sampling_plan;
    localparam int CASES = 15;
    localparam int KIND_PLAIN = 0;
    localparam int KIND_MANUAL = 1;
    localparam int KIND_CLEAR = 2;

    // targets whose visits come well after ring A's last one, so that
    // hold-off 0 is written between the two
    localparam int FIRST_TARGET = 53;

    // The partition takes PATH_EN through two rx_clk stages into its status
    // register, which is synchronized into sys_clk. A copy then stops being
    // usable at the output beat of cycle 6 after the first sys_clk cycle that
    // starts after that status register changed. Both numbers were measured
    // and every landing is checked by the bench.
    localparam int RX_EDGES = 3;
    localparam int SYS_CYCLES = 6;

    int kind[CASES] = '{0, 0, 1, 1, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int offset[CASES] = '{0, 1, 0, 1, 0, 1, -4, -3, -2, -1, 2, 3, 4, 5, 6};
    int target[CASES];
    int landing[CASES];
    int anchor[CASES][4];
    int anchors[CASES];
    int beat[CASES][2];

    // start of cycle 0 of the frame, sys_clk period, an rx_clk rising edge of
    // the port and its period
    real frame_start;
    real period;
    real rx_rise;
    real rx_period;

    function real cycle_start(int c);
      return frame_start + c * period;
    endfunction

    // output beat at cycle c: its ring B group of four paths, or -1 for none
    function int beat_group(int c);
      int b;
      if (c % 7 >= 4)
        return -1;
      b = 4 * (c / 7) + c % 7;
      if (b % ROW_BEATS < TOH_BEATS)
        return -1;
      return b % 12;
    endfunction

    // bus clock edge that ends the write for a copy failure at cycle c, or a
    // negative value where no rx_clk edge leads to that cycle
    function real edge_for(int c);
      real start = cycle_start(c - SYS_CYCLES);
      real rise;
      rise = rx_rise + $ceil((start - period + 0.3 - rx_rise) / rx_period) * rx_period;
      if (rise > start - 0.3)
        return -1.0;
      return rise - (RX_EDGES - 0.5) * rx_period;
    endfunction

    // a free ring B path of a beat group on the target's PATH_EN word, whose
    // own visit is well clear of the failure and comes before its H1
    function int free_anchor(int group, int n, int cycle, bit [95:0] used);
      int a;
      for (int j = 0; j < 4; j++) begin
        a = 48 + 4 * group + j;
        if (!used[a] && (a < 80) == (n < 80) && a <= 88 && (64 * a + 28 > cycle + 24 || 64 * a + 28 < cycle - 24))
          return a;
      end
      return -1;
    endfunction

    // Beats that pin a case's failure: at the aimed cycle and the valid cycle
    // before it next to the visit, else one beat between the failure and the
    // visit. The target covers a beat of its own group itself.
    function int pinning_path(int c, int n, int slot, bit [95:0] used);
      int aimed = 64 * n + 28 + offset[c];
      int visit = 64 * n + 28;
      int cycle;
      int a;
      int steps;
      if (offset[c] == 0 || offset[c] == 1) begin
        cycle = aimed - slot;
        beat[c][slot] = cycle;
        if (beat_group(cycle) < 0)
          return -1;
        if (beat_group(cycle) == (n - 48) / 4)
          return n;
        return free_anchor(beat_group(cycle), n, aimed, used);
      end
      steps = (offset[c] < 0) ? visit - aimed + 1 : aimed - visit;
      for (int i = 0; i < steps; i++) begin
        cycle = (offset[c] < 0) ? aimed + i : aimed - 1 - i;
        beat[c][slot] = cycle;
        if (beat_group(cycle) < 0)
          continue;
        if (beat_group(cycle) == (n - 48) / 4)
          return n;
        a = free_anchor(beat_group(cycle), n, aimed, used);
        if (a >= 0)
          return a;
      end
      return -1;
    endfunction

    // A second path on each pinning beat where one is free, because a beat
    // whose payload byte happens to be all ones tells nothing.
    function void add_spares();
      bit [95:0] used = '0;
      int a;
      used[95] = 1'b1;
      for (int c = 0; c < CASES; c++) begin
        used[target[c]] = 1'b1;
        for (int j = 0; j < anchors[c]; j++)
          used[anchor[c][j]] = 1'b1;
      end
      for (int c = 0; c < CASES; c++)
        for (int slot = 0; slot < ((offset[c] == 0 || offset[c] == 1) ? 2 : 1); slot++) begin
          a = free_anchor(beat_group(beat[c][slot]), target[c], landing[c], used);
          if (a >= 0) begin
            anchor[c][anchors[c]++] = a;
            used[a] = 1'b1;
          end
        end
    endfunction

    // one attempt: cases in the given order, each on the first target in the
    // given order of paths that has its pinning beats free
    function bit attempt(int first_path, bit descending, int rotation);
      bit [95:0] used = '0;
      int c;
      int n;
      int a;
      int slots;
      bit found;
      used[95] = 1'b1;
      for (int i = 0; i < CASES; i++) begin
        c = (i < 6) ? i : 6 + (i - 6 + rotation) % (CASES - 6);
        found = 0;
        for (int j = 0; j < 41 && !found; j++) begin
          n = descending ? 48 + (first_path - 48 - j + 41) % 41 : 48 + (first_path - 48 + j) % 41;
          if (used[n] || n < FIRST_TARGET || edge_for(64 * n + 28 + offset[c]) < 0.0)
            continue;
          used[n] = 1'b1;
          anchors[c] = 0;
          slots = (offset[c] == 0 || offset[c] == 1) ? 2 : 1;
          found = 1;
          for (int slot = 0; slot < slots && found; slot++) begin
            a = pinning_path(c, n, slot, used);
            if (a < 0)
              found = 0;
            else if (a != n) begin
              anchor[c][anchors[c]++] = a;
              used[a] = 1'b1;
            end
          end
          if (!found) begin
            used[n] = 1'b0;
            for (int k = 0; k < anchors[c]; k++)
              used[anchor[c][k]] = 1'b0;
          end else begin
            target[c] = n;
            landing[c] = 64 * n + 28 + offset[c];
          end
        end
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    // the first attempt that finds room
    function bit make(real start, real sys_period, real rise, real rise_period);
      frame_start = start;
      period = sys_period;
      rx_rise = rise;
      rx_period = rise_period;
      for (int order = 0; order < 4; order++)
        for (int rotation = 0; rotation < CASES - 6; rotation++)
          if (attempt((order < 2) ? ((order == 0) ? 48 : 88) : ((order == 2) ? 80 : 79), order % 2 == 1, rotation)) begin
            add_spares();
            return 1;
          end
      return 0;
    endfunction
  endclass

  // behavioral read side for checking the fabric checker itself
  class mock_read_side;
    copy_book book;
    int cycle;
    int beat;
    bit reading[COPIES];
    bit j1_seen[COPIES];
    bit was_writing[COPIES];
    longint read_at[COPIES];
    longint visible[COPIES];
    int out_ptr[COPIES];
    event_kind adjust[COPIES];
    bit moved[COPIES];
    int selected[OUT_PATHS];
    bit ais[OUT_PATHS];
    int path_quiet[OUT_PATHS];
    bit [7:0] h2_out[OUT_PATHS];
    bit spoil_h3[OUT_PATHS];
    int fault;
    int fault_path;
    int stuff_fault;
    int h3_fault;

    function new(copy_book shared_book);
      int c;
      int n;
      book = shared_book;
      cycle = 0;
      beat = 0;
      fault = 0;
      fault_path = 5;
      stuff_fault = -1;
      h3_fault = -1;
      for (c = 0; c < COPIES; c++) begin
        reading[c] = 0;
        j1_seen[c] = 0;
        was_writing[c] = 0;
        visible[c] = 0;
        adjust[c] = EV_NONE;
        moved[c] = 0;
      end
      for (n = 0; n < OUT_PATHS; n++) begin
        selected[n] = 0;
        ais[n] = 1;
        path_quiet[n] = 0;
        spoil_h3[n] = 0;
      end
    endfunction

    function bit usable(int c);
      return reading[c] && j1_seen[c];
    endfunction

    function void follow_writes(int c, real t);
      while (visible[c] < book.count[c] && book.stamp[c][visible[c] % DEPTH] <= t - 500.0)
        visible[c]++;
      if (book.writing[c] && !was_writing[c]) begin
        read_at[c] = book.count[c];
        reading[c] = 0;
        j1_seen[c] = 0;
      end
      if (!book.writing[c]) begin
        reading[c] = 0;
        j1_seen[c] = 0;
      end
      was_writing[c] = book.writing[c];
      if (book.writing[c] && !reading[c] && visible[c] - read_at[c] >= 8)
        reading[c] = 1;
    endfunction

    function bit [7:0] read_byte(int c, int slot);
      int e = int'(read_at[c] % DEPTH);
      bit [7:0] value = book.data[c][e];
      if (book.mark[c][e] && slot >= 0) begin
        if (j1_seen[c] && slot != out_ptr[c])
          moved[c] = 1;
        j1_seen[c] = 1;
        out_ptr[c] = slot;
      end
      read_at[c]++;
      return value;
    endfunction

    // H1 of output path n: selection, justification of both copies, pointer word
    function bit [7:0] pointer_h1(int n);
      int s;
      int c;
      int fill;
      int want;
      bit quiet_path;
      bit switched = 0;
      bit sent_usable;
      bit announce;
      bit move_ndf;
      bit sent;
      bit [9:0] word;
      bit [3:0] flag = 4'b0110;

      // A switch waits for three whole frames without a pointer event.
      want = usable(copy_of(n, 0)) ? 0 : (usable(copy_of(n, 1)) ? 1 : 0);
      quiet_path = (path_quiet[n] == 0);
      if (path_quiet[n] > 0)
        path_quiet[n]--;
      if (quiet_path && want != selected[n]) begin
        selected[n] = want;
        switched = 1;
      end
      c = copy_of(n, selected[n]);
      sent_usable = usable(c);
      announce = sent_usable && (switched || ais[n] || moved[c]);
      move_ndf = announce && moved[c] && !switched && !ais[n];

      // A copy that is not sent justifies at any H1. The one sent justifies
      // after three quiet frames, or inside any NDF of its path.
      for (s = 0; s < 2; s++) begin
        c = copy_of(n, s);
        adjust[c] = EV_NONE;
        if (!reading[c])
          continue;
        sent = (s == selected[n]) && sent_usable;
        if (sent && !(announce || quiet_path))
          continue;
        fill = int'(visible[c] - read_at[c]);
        if (fill <= 6 && !(sent && announce && out_ptr[c] == 782))
          adjust[c] = EV_INC;
        else if (fill >= 10 && !(sent && announce && out_ptr[c] == 0))
          adjust[c] = EV_DEC;
      end

      c = copy_of(n, selected[n]);

      // planted faults in the NDF of a switch: an increment announced with
      // the pointer before it, and a decrement whose H3 byte is not the copy's
      if (switched && sent_usable && n == stuff_fault && out_ptr[c] != 782)
        adjust[c] = EV_INC;
      if (switched && sent_usable && n == h3_fault && out_ptr[c] != 0) begin
        adjust[c] = EV_DEC;
        spoil_h3[n] = 1;
      end

      if (!sent_usable) begin
        ais[n] = 1;
        h2_out[n] = 8'hff;
        for (s = 0; s < 2; s++)
          step_pointer(copy_of(n, s));
        return 8'hff;
      end
      ais[n] = 0;
      moved[c] = 0;
      word = out_ptr[c][9:0];
      if (announce) begin
        flag = 4'b1001;
        path_quiet[n] = 3;
      end else if (adjust[c] != EV_NONE) begin
        path_quiet[n] = 3;
        word = out_ptr[c][9:0] ^ ((adjust[c] == EV_INC) ? I_BITS : D_BITS);
      end
      for (s = 0; s < 2; s++)
        step_pointer(copy_of(n, s));
      if (announce)
        word = out_ptr[c][9:0];
      if (fault == 2 && n == fault_path)
        word = word + 1;
      if (fault == 3 && n == fault_path && move_ndf)
        word = word + 1;
      if (n == stuff_fault && switched)
        word = word - 1;
      h2_out[n] = word[7:0];
      return {flag, 2'b00, word[9:8]};
    endfunction

    function void step_pointer(int c);
      if (adjust[c] == EV_INC)
        out_ptr[c] = (out_ptr[c] == 782) ? 0 : out_ptr[c] + 1;
      else if (adjust[c] == EV_DEC)
        out_ptr[c] = (out_ptr[c] == 0) ? 782 : out_ptr[c] - 1;
    endfunction

    // byte of output path n at a payload slot or at H3 (-1)
    function bit [7:0] data_byte(int n, int slot);
      int s;
      int c;
      bit [7:0] value = 8'h00;
      bit [7:0] picked = 8'h00;
      for (s = 0; s < 2; s++) begin
        c = copy_of(n, s);
        if (!reading[c])
          continue;
        if (slot < 0 && adjust[c] != EV_DEC)
          continue;
        if (slot == 0 && adjust[c] == EV_INC)
          continue;
        value = read_byte(c, slot);
        if (fault == 1 && n == fault_path && slot == 300 && s == selected[n])
          read_at[c]--;
        if (s == selected[n])
          picked = value;
      end
      if (slot < 0 && spoil_h3[n]) begin
        picked = {~picked[7:1], 1'b1};
        spoil_h3[n] = 0;
      end
      if (ais[n])
        return 8'hff;
      return picked;
    endfunction

    // one sys_clk cycle: {sof, valid, data}
    function bit [65:0] tick(real t);
      bit [63:0] data = '0;
      bit valid = (cycle % 7) < 4;
      bit sof;
      int row;
      int col;
      int ring;
      int k;
      int n;
      int c;
      int slot;
      bit [7:0] value;
      sof = valid && beat == 0;
      for (c = 0; c < COPIES; c++)
        follow_writes(c, t);
      if (valid) begin
        row = beat / ROW_BEATS;
        col = beat % ROW_BEATS;
        for (ring = 0; ring < 2; ring++)
          for (k = 0; k < 4; k++) begin
            n = 48 * ring + 4 * (col % 12) + k;
            value = 8'h00;
            if (col < TOH_BEATS) begin
              if (row == 3 && col < 12)
                value = pointer_h1(n);
              else if (row == 3 && col < 24)
                value = h2_out[n];
              else if (row == 3)
                value = ais[n] ? 8'hff : data_byte(n, -1);
            end else begin
              slot = (row >= 3) ? (row - 3) * 87 + (col - TOH_BEATS) / 12 : 522 + row * 87 + (col - TOH_BEATS) / 12;
              value = data_byte(n, slot);
            end
            data[32 * ring + 8 * k +: 8] = value;
          end
        beat = (beat == FRAME_BEATS - 1) ? 0 : beat + 1;
      end
      cycle = (cycle == 17009) ? 0 : cycle + 1;
      return {sof, valid, valid ? data : 64'd0};
    endfunction
  endclass

endpackage
