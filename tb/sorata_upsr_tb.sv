`timescale 1ns/1ps

module sorata_upsr_tb;
  import upsr_model_pkg::*;

  // register map
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_IRQ_STATUS = 12'h00c;
  localparam bit [11:0] A_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] A_HOLDOFF = 12'h014;
  localparam bit [11:0] A_WTR = 12'h018;
  localparam bit [11:0] A_SD_CFG = 12'h020;
  localparam bit [11:0] A_PATH_EN = 12'h040;
  localparam bit [11:0] A_PATH_CMD = 12'h100;
  localparam bit [11:0] A_PATH_COUNT = 12'h300;
  localparam bit [11:0] A_COPY_STATUS = 12'h600;
  localparam bit [11:0] A_B3_COUNT = 12'h900;

  // clocks and resets
  real sys_period;
  real rx_half[4];
  real rx_ppm[4];
  real rx_start[4];
  logic sys_clk;
  logic hclk;
  logic rx_clk[4];
  logic sys_rst_n;
  logic hresetn;
  logic rx_rst_n[4];
  logic rx_los[4];
  logic [31:0] rx_data[4];
  logic rx_fs[4];

  // AHB master
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  // fabric and scan
  wire [63:0] fab_data;
  wire fab_valid;
  wire fab_sof;
  logic scan_en;
  logic test_mode;
  logic [14:0] scan_in;
  wire [14:0] scan_out;

  sorata_upsr dut (
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_fs0(rx_fs[0]),
    .rx_los0(rx_los[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_fs1(rx_fs[1]),
    .rx_los1(rx_los[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_fs2(rx_fs[2]),
    .rx_los2(rx_los[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .rx_fs3(rx_fs[3]),
    .rx_los3(rx_los[3]),
    .sys_clk(sys_clk),
    .sys_rst_n(sys_rst_n),
    .fab_data(fab_data),
    .fab_valid(fab_valid),
    .fab_sof(fab_sof),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference model
  copy_book book;
  line_port line[4];
  selector_model selector;
  fabric_checker fabric;
  mock_read_side mock;
  bit use_mock;
  event line_row[4];
  event line_row_any;
  int row_count[4] = '{0, 0, 0, 0};
  event output_frame;

  // what the bench has set, as the model sees it
  bit [3:0] port_en;
  bit [47:0] path_en[4];
  bit top_on;
  real top_change;
  bit monitor_on;
  string test_name;
  real watchdog_ns;

  initial begin : build
    int p;
    book = new();
    for (p = 0; p < 4; p++)
      line[p] = new(p, book);
    selector = new(book);
    fabric = new(book, selector);
    mock = new(book);
    use_mock = 0;
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 7.348;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (p = 0; p < 4; p++) begin
      rx_ppm[p] = 0.0;
      rx_half[p] = sys_period * 0.875;
      rx_start[p] = 1.3 + 2.9 * p;
      path_en[p] = '0;
    end

    // The pointer of a byte moves 27 rx_clk cycles after the rising edge that
    // captures its beat, and an H1 at the pins is decided from the fill of
    // the sys_clk edge three cycles before the one that launches it. The
    // checker sees H2, 21 cycles after H1, on a falling edge.
    fabric.sample_lead = 24.5 * sys_period;
    fabric.sys_cycle = sys_period;
    for (p = 0; p < 4; p++)
      fabric.write_lag[p] = 27.5 * 2.0 * rx_half[p];

    // Ports whose lines run at one frequency offset share their clock's phase,
    // which saves the simulator a share of its time steps. Each port's phase
    // against sys_clk still sweeps every value while the offset runs, and no
    // logic crosses from one rx_clk to another.
    if (test_name == "offset")
      for (p = 1; p < 4; p++)
        rx_start[p] = rx_start[0];
    if (test_name == "workload" || test_name == "lanes" || test_name == "resets")
      rx_start[1] = rx_start[0];
    if (test_name == "workload" || test_name == "lanes" || test_name == "paths")
      rx_start[3] = rx_start[2];

    // The resets run never provisions ports 2 and 3, and the directed run
    // stops port 1 for most of its length. Those lines serve only register
    // reads and the lock state after a restart, so they share a phase.
    if (test_name == "resets")
      rx_start[3] = rx_start[2];
    if (test_name == "directed")
      rx_start[1] = rx_start[0];
    port_en = '0;
    top_on = 0;
    top_change = 0.0;
    monitor_on = 0;
  end

  // rounded to the ps as a delay expression is
  task automatic wait_ns(input real ns);
    bench_time::wait_ps(longint'(ns * 1000.0));
  endtask

  // half periods of the line clocks at the offsets of the runs, as single delays
  task automatic line_wait(input real ns);
    longint ps;
    ps = longint'(ns * 1000.0);
    case (ps)
      64'd6397: #6.397;
      64'd6398: #6.398;
      64'd6427: #6.427;
      64'd6428: #6.428;
      64'd6429: #6.429;
      64'd6430: #6.430;
      64'd6431: #6.431;
      64'd6432: #6.432;
      default: bench_time::wait_ps(ps);
    endcase
  endtask

  // clocks
  initial begin : sys_clock
    longint half;
    sys_clk = 1'b0;
    #0.7;
    forever begin
      half = longint'((sys_period / 2.0) * 1000.0);
      if (half == 3674)
        #3.674;
      else
        bench_time::wait_ps(half);
      sys_clk = ~sys_clk;
    end
  end

  // The low phase after a falling edge can be stretched once, which puts the
  // next bus cycles at a chosen time (see write_at).
  real hclk_stretch = 0.0;

  initial begin : bus_clock
    hclk = 1'b0;
    #2.1;
    forever begin
      #10.0 hclk = ~hclk;
      if (!hclk && hclk_stretch > 0.0) begin
        wait_ns(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  // last edges, from which the coming ones are found
  real hclk_fall;
  real rx_rise[4];

  always @(negedge hclk)
    hclk_fall = $realtime;

  for (genvar p = 0; p < 4; p++) begin : line_side
    initial begin : line_clock
      real next;
      rx_clk[p] = 1'b0;
      #0.1;
      next = rx_start[p];
      forever begin
        line_wait(next - $realtime);
        rx_clk[p] = ~rx_clk[p];
        next = next + rx_half[p];
      end
    end

    if (p == 2) begin : rise
      always @(posedge rx_clk[p])
        rx_rise[p] = $realtime;
    end

    // beats launched on the falling edge
    always @(negedge rx_clk[p]) begin : launch
      bit [32:0] word;
      word = line[p].beat($realtime);
      rx_fs[p] <= word[32];
      rx_data[p] <= word[31:0];
      if (line[p].col == 0) begin
        row_count[p]++;
        -> line_row[p];
        -> line_row_any;
      end
    end
  end

  function automatic void set_ppm(int p, real ppm);
    rx_ppm[p] = ppm;
    rx_half[p] = sys_period * 0.875 / (1.0 + ppm * 1.0e-6);
    fabric.write_lag[p] = 27.5 * 2.0 * rx_half[p];
  endfunction

  // fabric monitor: valid pattern, idle output and the checker
  int cycle_in_frame;
  bit pattern_known;
  int valid_run;
  real last_valid_time;

  // the model run takes the fabric from a behavioral read side instead
  logic mon_valid;
  logic mon_sof;
  logic [63:0] mon_data;

  real last_negedge;

  always @(negedge sys_clk) begin : fabric_monitor
    real t;
    bit [65:0] word;
    t = $realtime;
    last_negedge = t;
    if (use_mock) begin
      word = mock.tick(t);
      mon_sof = word[65];
      mon_valid = word[64];
      mon_data = word[63:0];
    end else begin
      mon_sof = fab_sof;
      mon_valid = fab_valid;
      mon_data = fab_data;
    end
    if (mon_valid === 1'b1)
      last_valid_time = t;
    if (monitor_on) begin
      if (!top_on && t - top_change > 3000.0) begin
        if (mon_valid !== 1'b0 || mon_sof !== 1'b0 || mon_data !== 64'd0)
          report::fail($sformatf("fabric not idle while the top region is stopped (valid %b sof %b)", mon_valid, mon_sof));
      end
      if (top_on) begin
        if (mon_sof === 1'b1) begin
          if (mon_valid !== 1'b1)
            report::fail("fab_sof without fab_valid");
          if (pattern_known && cycle_in_frame != 17010)
            report::fail($sformatf("output frame of %0d cycles", cycle_in_frame));
          pattern_known = 1;
          cycle_in_frame = 0;
          -> output_frame;
        end
        if (pattern_known) begin
          if (cycle_in_frame < 17010 && mon_valid !== (((cycle_in_frame % 7) < 4) ? 1'b1 : 1'b0))
            report::fail($sformatf("fab_valid %b at cycle %0d of the output frame", mon_valid, cycle_in_frame));
          if (cycle_in_frame >= 17010 && mon_valid === 1'b1)
            report::fail("valid beat after the end of the output frame");
          cycle_in_frame++;
        end
        if (mon_valid === 1'b1) begin
          if ($isunknown(mon_data) || $isunknown(mon_sof))
            report::fail("unknown fabric data on a valid beat");
          fabric.take_beat(mon_sof === 1'b1, mon_data, t, sys_period);
        end else if (mon_valid === 1'b0) begin
          if (mon_data !== 64'd0 && t - top_change > 3000.0)
            report::fail($sformatf("fab_data %h while fab_valid is low", mon_data));
        end else if (t - top_change > 3000.0) begin
          report::fail("fab_valid unknown while the top region runs");
        end
      end
    end
  end

  // model side of the configuration
  function automatic void update_ports(real t);
    int p;
    bit on;
    for (p = 0; p < 4; p++) begin
      on = port_en[p] && !rx_los[p] && rx_rst_n[p] && sys_rst_n;
      line[p].set_provisioned(path_en[p], t);
      line[p].set_running(on, t);
    end
    on = (port_en != 4'd0) && sys_rst_n;
    if (on != top_on) begin
      top_on = on;
      top_change = t;
      pattern_known = 0;
      fabric.restart();
      selector.reset();
    end
  endfunction

  // AHB-Lite master: single transfers, address phase driven on the falling
  // edge. One process makes every transfer, so that the simulator compiles
  // the transfer once rather than at each of the runs' register accesses.
  // The caller waits for the first falling edge itself, which keeps its
  // order against a clock edge due at the same time.
  bit bus_busy;
  bit bus_write;
  bit [11:0] bus_addr;
  bit [31:0] bus_wdata;
  bit [2:0] bus_size;
  bit [31:0] bus_rdata;
  bit bus_error;
  event bus_start;
  event bus_done;

  initial begin : bus_master
    int waits;
    forever begin
      @(bus_start);
      waits = 0;
      while (hreadyout !== 1'b1 && waits < 2000) begin
        @(negedge hclk);
        waits++;
      end
      if (waits == 2000)
        report::fail("AHB slave never ready");
      hsel = 1'b1;
      haddr = bus_addr;
      htrans = 2'b10;
      hwrite = bus_write;
      hsize = bus_size;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = bus_wdata;
      waits = 0;
      while (hreadyout !== 1'b1) begin
        if (hresp === 1'b1 && waits == 0) begin
          @(negedge hclk);
          waits++;
          if (hresp !== 1'b1 || hreadyout !== 1'b1)
            report::fail($sformatf("ERROR response at %h is not two cycles", bus_addr));
          break;
        end
        @(negedge hclk);
        waits++;
        if (waits > 2000) begin
          report::fail($sformatf("AHB transfer at %h never ends", bus_addr));
          break;
        end
      end
      bus_error = (hresp === 1'b1);
      bus_rdata = hrdata;
      if (hresp === 1'b0 && waits == 0 && hreadyout === 1'b1 && $isunknown(hrdata) && !bus_write)
        report::fail($sformatf("unknown read data at %h", bus_addr));
      bus_busy = 0;
      -> bus_done;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [2:0] size, output bit [31:0] rdata, output bit error);
    if (bus_busy)
      report::fail($sformatf("AHB transfer at %h while another is under way", addr));
    bus_busy = 1;
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_size = size;
    @(negedge hclk);
    -> bus_start;
    @(bus_done);
    rdata = bus_rdata;
    error = bus_error;
  endtask

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    ahb_transfer(1'b1, addr, data, 3'b010, unused, error);
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] data, output bit error);
    ahb_transfer(1'b0, addr, 32'd0, 3'b010, data, error);
  endtask

  // transfers that must end with OKAY
  task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
    bit error;
    write_reg(addr, data, error);
    if (error)
      report::fail($sformatf("write of %h to %h ended with ERROR", data, addr));
  endtask

  task automatic read_ok(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    read_reg(addr, data, error);
    if (error)
      report::fail($sformatf("read of %h ended with ERROR", addr));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (value & mask))
      report::fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // configuration writes that the model follows
  task automatic set_ctrl(input bit [3:0] ports);
    write_ok(A_CTRL, {28'd0, ports});
    port_en = ports;
    update_ports($realtime);
  endtask

  task automatic set_paths(input int p, input bit [47:0] paths);
    write_ok(A_PATH_EN + 8 * p, paths[31:0]);
    write_ok(A_PATH_EN + 8 * p + 4, {16'd0, paths[47:32]});
    path_en[p] = paths;
    update_ports($realtime);
  endtask

  task automatic set_timers(input int holdoff, input int wtr);
    write_ok(A_HOLDOFF, holdoff);
    write_ok(A_WTR, wtr);
    selector.holdoff = holdoff;
    selector.wtr = wtr;
  endtask

  task automatic set_sd(input int p, input int window, input int threshold);
    write_ok(A_SD_CFG + 4 * p, {threshold[15:0], window[15:0]});
    line[p].sd_window = window;
    line[p].sd_threshold = threshold;
  endtask

  task automatic command(input int n, input int code, output bit error);
    real t0;
    t0 = $realtime;
    write_reg(A_PATH_CMD + 4 * n, code, error);
    if (!error && code != CMD_NONE)
      selector.command(n, code, t0, $realtime + 100.0);
  endtask

  task automatic command_ok(input int n, input int code);
    bit error;
    command(n, code, error);
    if (error)
      report::fail($sformatf("command %0d to output path %0d ended with ERROR", code, n));
  endtask

  task automatic set_los(input int p, input bit value);
    rx_los[p] = value;
    update_ports($realtime);
  endtask

  // waiting

  // Every wait for a line row goes through one event. A wait on line_row[p]
  // inside a task gives the simulator a trigger of its own at each call, and
  // every trigger is evaluated at every time step.
  task automatic next_row(input int p);
    int seen;
    seen = row_count[p];
    while (row_count[p] == seen)
      @(line_row_any);
  endtask

  task automatic wait_sof(input int frames);
    int k;
    for (k = 0; k < frames; k++)
      @(output_frame);
  endtask

  // wait for the start of a row of line frames to come
  task automatic wait_line(input int p, input int frames, input int row);
    int target;
    target = line[p].frame + frames;
    while (line[p].frame < target || line[p].row != row)
      next_row(p);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    int tries;
    for (tries = 0; tries < 200; tries++) begin
      read_ok(A_STATUS, data);
      if ((data & mask) == (value & mask))
        return;
      #(500.0);
    end
    report::fail($sformatf("%s: STATUS stays %h", what, data));
  endtask

  // line pointers on or off for every path of a port
  task automatic line_mode(input int p, input tx_mode value);
    int m;
    for (m = 0; m < PATHS; m++)
      line[p].mode[m] = value;
  endtask

  // resets at power-up
  task automatic power_up();
    int p;
    sys_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    for (p = 0; p < 4; p++) begin
      rx_rst_n[p] = 1'b0;
      rx_los[p] = 1'b0;
    end
    #(400.0);
    for (p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b1;
    sys_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4)
      @(posedge hclk);
    monitor_on = 1;
  endtask

  // every output path carries checked traffic from a usable copy
  task automatic expect_all_synced(input string what);
    int n;
    int missing = 0;
    for (n = 0; n < OUT_PATHS; n++)
      if (fabric.mode[n] != fabric.OM_SYNC)
        missing++;
    if (missing != 0)
      report::fail($sformatf("%s: %0d output paths carry no checked traffic", what, missing));
  endtask

  task automatic finish_run();
    int folded;
    int resynced;
    int undecided;
    if (fabric.bytes_checked == 0 && test_name != "idle")
      report::fail("no output byte was checked");
    $display("checked %0d output bytes in %0d output frames, run ends at %0.0f ns", fabric.bytes_checked, fabric.frames_seen, $realtime);
    folded = 0;
    resynced = 0;
    undecided = 0;
    for (int n = 0; n < OUT_PATHS; n++) begin
      folded += fabric.fold_inc_count[n] + fabric.fold_dec_count[n];
      resynced += fabric.resync_inc_count[n] + fabric.resync_dec_count[n];
      undecided += fabric.undecided_count[n];
    end
    if (folded > 0)
      $display("justifications inside the NDF of a J1 move: %0d", folded);
    if (resynced > 0)
      $display("justifications inside the NDF of a switch or of the end of AIS-P: %0d", resynced);
    if (undecided > 0)
      $display("NDF frames that read alike with and without an adjustment, left without a fill sample: %0d", undecided);
    if (fabric.run_samples > 0)
      $display("fill of the copy sent at H1: %0d samples from %0d (%s) to %0d (%s)", fabric.run_samples, fabric.run_low, fabric.run_low_place, fabric.run_high, fabric.run_high_place);
    if (fabric.latency_samples > 0)
      $display("fill latency from %0d justification samples: %0.0f to %0.0f ns", fabric.latency_samples, fabric.latency_lo, fabric.latency_hi);
    if (fabric.bound_samples > 0)
      $display("fill latency bound: %0d samples, oldest byte missing %0.1f ns, youngest counted %0.1f ns after the write", fabric.bound_samples, fabric.missing_age, fabric.counted_age);
    if (report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", report::errors, report::first);
    end
    $finish(0);
  endtask

  initial begin : watchdog
    real limit;
    #1;
    if (!$value$plusargs("watchdog_ns=%f", limit))
      limit = (test_name == "model") ? 8.0e6 : (test_name == "adjust") ? 5.0e6 : 4.0e6;
    wait_ns(limit);
    report::fail($sformatf("watchdog after %0.0f ns in run %s", limit, test_name));
    finish_run();
  end

  `include "sorata_upsr_directed.svh"
  `include "sorata_upsr_runs.svh"
  `include "sorata_upsr_adjust.svh"

endmodule
