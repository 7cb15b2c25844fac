  // the including bench declares CHAINS, CLOCKS, clocks, scan_in, scan_out and clock_index()

  localparam real SHIFT_PERIOD = 50.0;
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 384;
  localparam int PATTERN_BITS = 2 * WALK_BITS + RANDOM_BITS;
  localparam int SPARE_CYCLES = 64;

  // GATES and gate_output, one bit per clock gate of the netlist
  `include "gates.svh"

  // chains and gates as traced in the netlist
  string chain_clock [CHAINS];
  int traced_length [CHAINS];
  int length_limit [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int clock_flops [CLOCKS];
  string clock_name [CLOCKS];
  int learned_length [CHAINS];
  logic [GATES-1:0] gates_on [CLOCKS];
  string gate_name [GATES];

  bit pattern [CHAINS][PATTERN_BITS];
  logic seen [CHAINS][$];
  logic [GATES-1:0] gate_missed;
  int failures;

  function automatic void verdict(bit pass, string what);
    $display("%s %s", pass ? "PASS" : "FAIL", what);
    if (!pass)
      failures++;
  endfunction

  function automatic void read_chains(string path);
    int file;
    int index;
    string clock;
    int traced;
    int limit;
    int flipped;
    int flops;
    file = $fopen(path, "r");
    if (file == 0) begin
      verdict(0, $sformatf("chain table %s cannot be read", path));
      return;
    end
    while ($fscanf(file, "%d %s %d %d %d %d", index, clock, traced, limit, flipped, flops) == 6) begin
      if (index < 0 || index >= CHAINS || clock_index(clock) < 0) begin
        verdict(0, $sformatf("chain %0d on %s is not a chain of this bench", index, clock));
        continue;
      end
      chain_clock[index] = clock;
      traced_length[index] = traced;
      length_limit[index] = limit;
      inverted[index] = flipped != 0;
      listed[index] = 1;
      clock_flops[clock_index(clock)] = flops;
      clock_name[clock_index(clock)] = clock;
    end
    $fclose(file);
  endfunction

  function automatic void read_gates(string path);
    int file;
    int index;
    int count;
    string clock;
    string name;
    foreach (gates_on[clock_bit])
      gates_on[clock_bit] = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      verdict(0, $sformatf("gate list %s cannot be read", path));
      return;
    end
    count = 0;
    while ($fscanf(file, "%d %s %s", index, clock, name) == 3) begin
      if (index < 0 || index >= GATES || clock_index(clock) < 0) begin
        verdict(0, $sformatf("clock gate %s on %s is not a gate of this bench", name, clock));
        continue;
      end
      gates_on[clock_index(clock)][index] = 1'b1;
      gate_name[index] = name;
      count++;
    end
    $fclose(file);
    if (count != GATES)
      verdict(0, $sformatf("gate list %s names %0d of %0d gates", path, count, GATES));
  endfunction

  // a walking 1, a walking 0, then a pseudo-random run seeded by the chain
  function automatic void make_patterns();
    int c;
    int i;
    bit [31:0] lfsr;
    for (c = 0; c < CHAINS; c++) begin
      lfsr = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
      for (i = 0; i < WALK_BITS; i++) begin
        pattern[c][i] = (i == 0);
        pattern[c][WALK_BITS + i] = (i != 0);
      end
      for (i = 2 * WALK_BITS; i < PATTERN_BITS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c][i] = lfsr[0];
      end
    end
  endfunction

  // every gate of the shifting clock must follow it, high and low
  function automatic void watch_gates(int clock, logic level);
    logic [GATES-1:0] expected;
    expected = level ? gates_on[clock] : '0;
    if (((gate_output ^ expected) & gates_on[clock]) !== '0)
      gate_missed |= gates_on[clock] & ~(gate_output ~^ expected);
  endfunction

  // one clock shifts all of its chains while every other clock rests low, bit i enters before
  // rising edge i, and scan_out is sampled a quarter period after that edge
  task automatic shift_clock(int clock);
    int c;
    int cycle;
    int cycles;
    cycles = 0;
    for (c = 0; c < CHAINS; c++)
      if (listed[c] && clock_index(chain_clock[c]) == clock)
        cycles = (length_limit[c] > cycles) ? length_limit[c] : cycles;
    if (cycles == 0)
      return;
    cycles += PATTERN_BITS + SPARE_CYCLES;
    for (cycle = 0; cycle < cycles; cycle++) begin
      for (c = 0; c < CHAINS; c++)
        if (listed[c] && clock_index(chain_clock[c]) == clock)
          scan_in[c] = (cycle < PATTERN_BITS) ? pattern[c][cycle] : 1'b0;
      #(SHIFT_PERIOD / 4.0);
      watch_gates(clock, 1'b0);
      #(SHIFT_PERIOD / 4.0);
      clocks[clock] = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      watch_gates(clock, 1'b1);
      for (c = 0; c < CHAINS; c++)
        if (listed[c] && clock_index(chain_clock[c]) == clock)
          seen[c].push_back(scan_out[c]);
      #(SHIFT_PERIOD / 4.0);
      clocks[clock] = 1'b0;
    end
  endtask

  // every flop starts unknown, so the first known bit at scan_out is the first pattern bit, and
  // the number of edges that brought it there is the chain's length
  function automatic void judge_chain(int c);
    int first;
    int length;
    int i;
    int wrong;
    int first_wrong;
    logic expected;
    first = -1;
    for (i = 0; i < seen[c].size(); i++)
      if (!$isunknown(seen[c][i])) begin
        first = i;
        break;
      end
    if (first < 0) begin
      verdict(0, $sformatf("chain %0d on %s: scan_out never known in %0d cycles", c, chain_clock[c], seen[c].size()));
      return;
    end
    length = first + 1;
    learned_length[c] = length;
    wrong = 0;
    first_wrong = -1;
    for (i = 0; i < PATTERN_BITS; i++) begin
      expected = pattern[c][i] ^ inverted[c];
      if (first + i >= seen[c].size() || seen[c][first + i] !== expected) begin
        if (wrong == 0)
          first_wrong = i;
        wrong++;
      end
    end
    if (wrong > 0)
      verdict(0, $sformatf("chain %0d on %s: %0d of %0d pattern bits wrong after %0d cycles, first bit %0d",
                           c, chain_clock[c], wrong, PATTERN_BITS, length, first_wrong));
    else if (length != traced_length[c])
      verdict(0, $sformatf("chain %0d on %s: pattern out after %0d cycles, the netlist has %0d flops",
                           c, chain_clock[c], length, traced_length[c]));
    else
      verdict(1, $sformatf("chain %0d on %s: %0d pattern bits out after exactly %0d cycles", c, chain_clock[c],
                           PATTERN_BITS, length));
  endfunction

  initial begin : flush
    string folder;
    int c;
    int clock;
    int missed;
    int first_missed;
    clocks = '0;
    scan_in = '0;
    gate_missed = '0;
    if (!$value$plusargs("scan_dir=%s", folder))
      folder = ".";
    read_chains({folder, "/chains.txt"});
    read_gates({folder, "/gates.txt"});
    make_patterns();
    for (c = 0; c < CHAINS; c++)
      if (!listed[c])
        verdict(0, $sformatf("chain %0d is not in the chain table", c));

    #(SHIFT_PERIOD);
    for (clock = 0; clock < CLOCKS; clock++)
      shift_clock(clock);

    for (c = 0; c < CHAINS; c++)
      if (listed[c])
        judge_chain(c);

    // the learned lengths of a clock's chains add up to its scan flops
    for (clock = 0; clock < CLOCKS; clock++) begin
      int shifted;
      string names;
      shifted = 0;
      names = "";
      for (c = 0; c < CHAINS; c++)
        if (listed[c] && clock_index(chain_clock[c]) == clock) begin
          shifted += learned_length[c];
          names = {names, $sformatf(" %0d", c)};
        end
      if (names != "")
        verdict(shifted == clock_flops[clock], $sformatf("%s: chains%s shift %0d of its %0d scan flops", clock_name[clock],
                                                         names, shifted, clock_flops[clock]));
    end

    missed = 0;
    first_missed = -1;
    for (c = 0; c < GATES; c++)
      if (gate_missed[c] !== 1'b0) begin
        if (missed == 0)
          first_missed = c;
        missed++;
      end
    if (missed > 0)
      verdict(0, $sformatf("%0d of %0d clock gates did not follow their clock in shift, first %s", missed, GATES,
                           gate_name[first_missed]));
    else
      verdict(GATES > 0, $sformatf("%0d clock gates followed their clock on every shift cycle", GATES));

    $display("SCAN FLUSH %s, %0d failed", failures ? "FAIL" : "PASS", failures);
    $finish;
  end
