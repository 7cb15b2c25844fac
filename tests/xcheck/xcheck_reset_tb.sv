`timescale 1ns/1ps

module xcheck_reset_tb;
  import xcheck_pkg::*;

  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_PATH_EN = 12'h040;
  localparam bit [11:0] ADDRESS_PATH_CMD = 12'h100;
  localparam bit [11:0] ADDRESS_PATH_COUNT = 12'h300;
  localparam bit [11:0] ADDRESS_COPY_STATUS = 12'h600;

  localparam real SYS_PERIOD = 7.348;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RX_PERIOD = 12.86;
  localparam int FRAME_BEATS = 9720;
  localparam int ROW_BEATS = 1080;

  // store reads that each port must return before the run ends
  localparam int STORE_READS_WANTED = 400;

  logic sys_clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic sys_rst_n;
  logic hresetn;
  logic [3:0] rx_rst_n;
  logic [3:0] rx_los;
  logic [31:0] rx_data [4];
  logic [3:0] rx_fs;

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

  wire [63:0] fab_data;
  wire fab_valid;
  wire fab_sof;
  logic scan_en;
  logic test_mode;
  logic [14:0] scan_in;
  wire [14:0] scan_out;

  sorata_upsr dut (
    .rx_clk0   (rx_clk[0]),
    .rx_rst_n0 (rx_rst_n[0]),
    .rx_data0  (rx_data[0]),
    .rx_fs0    (rx_fs[0]),
    .rx_los0   (rx_los[0]),
    .rx_clk1   (rx_clk[1]),
    .rx_rst_n1 (rx_rst_n[1]),
    .rx_data1  (rx_data[1]),
    .rx_fs1    (rx_fs[1]),
    .rx_los1   (rx_los[1]),
    .rx_clk2   (rx_clk[2]),
    .rx_rst_n2 (rx_rst_n[2]),
    .rx_data2  (rx_data[2]),
    .rx_fs2    (rx_fs[2]),
    .rx_los2   (rx_los[2]),
    .rx_clk3   (rx_clk[3]),
    .rx_rst_n3 (rx_rst_n[3]),
    .rx_data3  (rx_data[3]),
    .rx_fs3    (rx_fs[3]),
    .rx_los3   (rx_los[3]),
    .sys_clk   (sys_clk),
    .sys_rst_n (sys_rst_n),
    .fab_data  (fab_data),
    .fab_valid (fab_valid),
    .fab_sof   (fab_sof),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bind RM_IHPSG13_2P_256x16_c2_bm_bist xcheck_ram_probe #(.WIDTH(16), .READ_MASK(16'h03ff)) u_xcheck_probe (.*);
  bind RM_IHPSG13_2P_256x32_c2_bm_bist xcheck_ram_probe #(.WIDTH(32)) u_xcheck_probe (.*);

  // clocks, each line clock a little off the nominal rate and phase
  always #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  for (genvar p = 0; p < 4; p++) begin : line_port
    real half_period = RX_PERIOD * (1.0 + 20.0e-6 * (p - 1.5)) / 2.0;
    int beat;
    bit [31:0] payload;

    initial begin
      #(1.9 * p + 0.4);
      forever
        #(half_period) rx_clk[p] = ~rx_clk[p];
    end

    // frame starts apart by port
    initial begin
      beat = 2417 * p;
      payload = 32'h1234_5678 + p;
    end

    // STS-48 beats from the falling edge, every path at pointer 0 with random payload
    always @(negedge rx_clk[p]) begin : launch
      int row;
      int row_beat;
      logic [31:0] word;

      row = beat / ROW_BEATS;
      row_beat = beat % ROW_BEATS;
      if (row_beat >= 36) begin
        payload = {payload[30:0], payload[31] ^ payload[21] ^ payload[1] ^ payload[0]};
        word = payload;
      end else if (row == 3 && row_beat < 12) begin
        word = {4{8'h60}};
      end else begin
        word = 32'd0;
      end
      if (rx_rst_n[p] === 1'b0 || rx_rst_n[p] === 1'b1) begin
        rx_data[p] <= #1.0 word;
        rx_fs[p] <= #1.0 (beat == 0);
      end
      beat = (beat + 1) % FRAME_BEATS;
    end
  end

  // control outputs, sampled half a cycle after their clock
  int unknown_count [string];
  real first_unknown [string];
  real last_unknown [string];
  string last_value [string];
  int fabric_beats;

  function automatic void expect_known(string name, logic [63:0] value, int width = 1);
    if (!checking || !$isunknown(value))
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    last_unknown[name] = $realtime;
    last_value[name] = $sformatf("%b", value);
    last_value[name] = last_value[name].substr(64 - width, 63);
  endfunction

  always @(negedge sys_clk) begin
    expect_known("fab_valid", fab_valid);
    expect_known("fab_sof", fab_sof);
    expect_known("irq", irq);
    expect_known("scan_out", scan_out, 15);
    if (fab_valid === 1'b1) begin
      expect_known("fab_data while fab_valid", fab_data, 64);
      fabric_beats++;
    end
  end

  always @(negedge hclk) begin
    expect_known("hreadyout", hreadyout);
    expect_known("hresp", hresp);
    expect_known("irq", irq);
  end

  // store data returns four sys_clk edges after the top's read enable, so the data that the top
  // takes is seen three falling edges after the enable
  int store_reads [4];
  int store_unknown [4];
  real store_first_unknown [4];
  logic [3:0] read_enable [4][3];
  wire [3:0] store_enable [4];
  wire [63:0] store_data [4];

  assign store_enable[0] = dut.u_port0.st_rd_en;
  assign store_enable[1] = dut.u_port1.st_rd_en;
  assign store_enable[2] = dut.u_port2.st_rd_en;
  assign store_enable[3] = dut.u_port3.st_rd_en;
  assign store_data[0] = dut.u_port0.st_rd_data;
  assign store_data[1] = dut.u_port1.st_rd_data;
  assign store_data[2] = dut.u_port2.st_rd_data;
  assign store_data[3] = dut.u_port3.st_rd_data;

  always @(negedge sys_clk) begin : store_reads_known
    int p;
    int lane;
    for (p = 0; p < 4; p++) begin
      for (lane = 0; lane < 4; lane++) begin
        if (checking && read_enable[p][2][lane] === 1'b1) begin
          store_reads[p]++;
          if ($isunknown(store_data[p][16 * lane +: 10])) begin
            if (store_unknown[p] == 0)
              store_first_unknown[p] = $realtime;
            store_unknown[p]++;
          end
        end
      end
      read_enable[p][2] = read_enable[p][1];
      read_enable[p][1] = read_enable[p][0];
      read_enable[p][0] = store_enable[p];
    end
  end

  // AHB-Lite master, driven on the falling edge
  int bus_faults;
  string first_bus_fault;

  function automatic void bus_fault(string what);
    if (bus_faults == 0)
      first_bus_fault = $sformatf("%s at %0.1f ns", what, $realtime);
    bus_faults++;
  endfunction

  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data_out,
                          output logic [31:0] data_in, output bit error);
    int waits;
    @(negedge hclk);
    for (waits = 0; hreadyout !== 1'b1 && waits < 1000; waits++)
      @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_out;
    for (waits = 0; hreadyout !== 1'b1 && waits < 1000; waits++)
      @(negedge hclk);
    if (waits == 1000)
      bus_fault($sformatf("transfer at 0x%03h never ends", address));
    error = hresp !== 1'b0;
    data_in = hrdata;
    if (!write && !error && $isunknown(hrdata))
      bus_fault($sformatf("read of 0x%03h returns unknown data", address));
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    logic [31:0] ignored;
    bit error;
    int tries;
    for (tries = 0; tries < 20; tries++) begin
      transfer(1, address, data, ignored, error);
      if (!error)
        return;
      #(10 * HCLK_PERIOD);
    end
    bus_fault($sformatf("write of 0x%03h refused", address));
  endtask

  task automatic read_register(input bit [11:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, 32'd0, data, error);
  endtask

  // reset and run
  real provisioned_at;
  real sweep_at;
  real lock_at;
  int records_read;
  int copies_read;

  initial begin : run
    logic [31:0] status;
    logic [31:0] word;
    bit error;
    int p;
    int n;
    bit reads_done;

    // power-up: every input unknown while the clocks run
    #100.0;
    sys_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = 4'b0;
    rx_los = 4'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 15'd0;
    #200.0;
    checking = 1;

    // releases in no particular order, hresetn on the bus clock
    #200.0;
    rx_rst_n[2] = 1'b1;
    #13.1;
    rx_rst_n[0] = 1'b1;
    #7.7;
    sys_rst_n = 1'b1;
    #5.3;
    rx_rst_n[3] = 1'b1;
    rx_rst_n[1] = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // provision every path of every port, then the ports
    for (p = 0; p < 4; p++) begin
      write_register(ADDRESS_PATH_EN + 8 * p, 32'hffff_ffff);
      write_register(ADDRESS_PATH_EN + 8 * p + 4, 32'h0000_ffff);
    end
    write_register(ADDRESS_CTRL, 32'h0000_000f);
    provisioned_at = $realtime;

    // every region running and the state RAM swept
    status = 32'd0;
    while (status[9:4] !== 6'h3f && $realtime < provisioned_at + 20000.0) begin
      #(50 * HCLK_PERIOD);
      read_register(ADDRESS_STATUS, status, error);
    end
    sweep_at = $realtime;

    // state RAM records as AHB sees them
    for (n = 0; n < 96; n++) begin
      read_register(ADDRESS_PATH_CMD + 4 * n, word, error);
      if (error)
        bus_fault($sformatf("PATH_CMD%0d read ends with ERROR after the sweep", n));
      else
        records_read++;
    end
    for (n = 0; n < 96; n += 19) begin
      read_register(ADDRESS_PATH_COUNT + 4 * n, word, error);
      if (error)
        bus_fault($sformatf("PATH_COUNT%0d read ends with ERROR after the sweep", n));
    end

    // run until every port has locked and its store has been read
    reads_done = 0;
    while (!reads_done && $realtime < 1.0e6) begin
      #(1000.0);
      reads_done = 1;
      for (p = 0; p < 4; p++)
        if (store_reads[p] < STORE_READS_WANTED)
          reads_done = 0;
    end
    lock_at = $realtime;

    // copy status after lock
    for (n = 0; n < 192; n += 13) begin
      read_register(ADDRESS_COPY_STATUS + 4 * n, word, error);
      if (error)
        bus_fault($sformatf("COPY_STATUS%0d read ends with ERROR", n));
      else
        copies_read++;
    end
    #(2000.0);
    report();
    $finish;
  end

  // verdict lines
  int failures;

  function automatic void verdict(bit pass, string what);
    if (pass) begin
      $display("PASS %s", what);
    end else begin
      $display("FAIL %s", what);
      failures++;
    end
  endfunction

  function automatic void report();
    string names [$];
    string line;
    int p;
    bit reads_known;

    names = '{"fab_valid", "fab_sof", "hreadyout", "hresp", "irq", "scan_out"};
    foreach (names[i]) begin
      if (unknown_count.exists(names[i]))
        verdict(0, $sformatf("%s unknown after reset: %0d samples from %0.1f to %0.1f ns, last %s", names[i],
                             unknown_count[names[i]], first_unknown[names[i]], last_unknown[names[i]],
                             last_value[names[i]]));
      else
        verdict(1, $sformatf("%s known from reset on", names[i]));
    end
    if (unknown_count.exists("fab_data while fab_valid"))
      verdict(0, $sformatf("fab_data unknown while fab_valid: %0d beats, first at %0.1f ns",
                           unknown_count["fab_data while fab_valid"], first_unknown["fab_data while fab_valid"]));
    else
      verdict(fabric_beats > 0, $sformatf("fab_data known while fab_valid (%0d beats)", fabric_beats));

    verdict(sweep_at < provisioned_at + 20000.0,
            $sformatf("regions running and state RAM swept %0.1f us after provisioning", (sweep_at - provisioned_at) / 1000.0));
    verdict(records_read == 96, $sformatf("%0d of 96 selector records read over AHB after the sweep", records_read));

    line = "";
    reads_known = 1;
    for (p = 0; p < 4; p++) begin
      line = {line, $sformatf(" port %0d %0d", p, store_reads[p])};
      if (store_unknown[p] > 0) begin
        reads_known = 0;
        line = {line, $sformatf(" (%0d unknown, first at %0.1f ns)", store_unknown[p], store_first_unknown[p])};
      end
      if (store_reads[p] < STORE_READS_WANTED)
        reads_known = 0;
    end
    verdict(reads_known, $sformatf("store reads after first lock known, by %0.1f us:%s", lock_at / 1000.0, line));
    verdict(copies_read > 0, $sformatf("%0d copy status words read after lock", copies_read));

    if (ram_faults > 0)
      verdict(0, $sformatf("RAM pins: %0d faults, first %s", ram_faults, first_ram_fault));
    else
      verdict(ram_reads > 0, $sformatf("RAM controls, written bits and %0d reads known", ram_reads));

    if (bus_faults > 0)
      verdict(0, $sformatf("AHB: %0d faults, first %s", bus_faults, first_bus_fault));
    else
      verdict(1, "AHB transfers complete with known read data");

    $display("XCHECK %s, %0d failed, %0.1f us simulated", failures ? "FAIL" : "PASS", failures, $realtime / 1000.0);
  endfunction

endmodule
