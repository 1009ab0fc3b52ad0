`timescale 1ns / 1ps

module scan_capture_tb;

  import scan_capture_pkg::*;

  localparam realtime PERIOD = 40.0;
  localparam string PIPELINE [2] = '{"u_ig", "u_eg"};

  typedef enum {ZEROS, ONES, RANDOM, SPARSE, DENSE, WRITE, READ, BUS} fill_t;

  // A WRITE pattern is random, but holds a write to one table entry at the strobe stage of
  // both table command units, so that the entry's clock gate opens at the capture. READ holds
  // the end of a table read there, and BUS a bus write whose command enters one entry of the
  // command queue.
  typedef struct {
    string clock;
    fill_t fill;
    int    seed;
    string table_name;
    int    entry;
  } pattern_t;

  typedef struct {
    string name;
    int    entries;
  } table_t;

  localparam int TABLES = 7;
  localparam table_t TABLE [TABLES] = '{
    '{"spill", 20}, '{"l2", 64}, '{"profile", 16}, '{"pcp", 8}, '{"tpid", 4}, '{"root", 1}, '{"ctrl", 1}
  };

  localparam fill_t PATTERN_FILL [9] = '{ZEROS, ONES, RANDOM, RANDOM, RANDOM, RANDOM, RANDOM, SPARSE, DENSE};

  pattern_t patterns [$];

  logic core_clk = 0;
  logic hclk = 0;
  logic reference_core_clk = 0;
  logic reference_hclk = 0;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // input pins, held through each capture and shared by both copies
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        ig_key_valid;
  logic [4:0]  ig_key_port;
  logic [47:0] ig_key_da;
  logic [47:0] ig_key_sa;
  logic [31:0] ig_key_outer;
  logic [31:0] ig_key_inner;
  logic [15:0] ig_key_etype;
  logic        eg_key_valid;
  logic [4:0]  eg_key_port;
  logic [47:0] eg_key_da;
  logic [47:0] eg_key_sa;
  logic [31:0] eg_key_outer;
  logic [31:0] eg_key_inner;
  logic [15:0] eg_key_etype;

  // output pins of both copies, compared before each capture edge
  typedef struct packed {
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        ig_act_valid;
    logic        ig_act_hit;
    logic [1:0]  ig_act_op;
    logic [15:0] ig_act_tpid;
    logic [15:0] ig_act_outer_tci;
    logic [15:0] ig_act_inner_tci;
    logic [2:0]  ig_act_pcp;
    logic [8:0]  ig_act_ptr;
    logic        eg_act_valid;
    logic        eg_act_hit;
    logic [1:0]  eg_act_op;
    logic [15:0] eg_act_tpid;
    logic [15:0] eg_act_outer_tci;
    logic [15:0] eg_act_inner_tci;
    logic [2:0]  eg_act_pcp;
    logic [8:0]  eg_act_ptr;
  } outputs_t;

  wire outputs_t dut_outputs;
  wire outputs_t reference_outputs;

  vtu dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(dut_outputs.hreadyout),
    .hresp(dut_outputs.hresp),
    .hrdata(dut_outputs.hrdata),
    .ig_key_valid(ig_key_valid),
    .ig_key_port(ig_key_port),
    .ig_key_da(ig_key_da),
    .ig_key_sa(ig_key_sa),
    .ig_key_outer(ig_key_outer),
    .ig_key_inner(ig_key_inner),
    .ig_key_etype(ig_key_etype),
    .ig_act_valid(dut_outputs.ig_act_valid),
    .ig_act_hit(dut_outputs.ig_act_hit),
    .ig_act_op(dut_outputs.ig_act_op),
    .ig_act_tpid(dut_outputs.ig_act_tpid),
    .ig_act_outer_tci(dut_outputs.ig_act_outer_tci),
    .ig_act_inner_tci(dut_outputs.ig_act_inner_tci),
    .ig_act_pcp(dut_outputs.ig_act_pcp),
    .ig_act_ptr(dut_outputs.ig_act_ptr),
    .eg_key_valid(eg_key_valid),
    .eg_key_port(eg_key_port),
    .eg_key_da(eg_key_da),
    .eg_key_sa(eg_key_sa),
    .eg_key_outer(eg_key_outer),
    .eg_key_inner(eg_key_inner),
    .eg_key_etype(eg_key_etype),
    .eg_act_valid(dut_outputs.eg_act_valid),
    .eg_act_hit(dut_outputs.eg_act_hit),
    .eg_act_op(dut_outputs.eg_act_op),
    .eg_act_tpid(dut_outputs.eg_act_tpid),
    .eg_act_outer_tci(dut_outputs.eg_act_outer_tci),
    .eg_act_inner_tci(dut_outputs.eg_act_inner_tci),
    .eg_act_pcp(dut_outputs.eg_act_pcp),
    .eg_act_ptr(dut_outputs.eg_act_ptr),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The reference is never shifted. Its registers are set to the loaded state and it sees
  // only the capture edge.
  vtu_reference reference (
    .core_clk(reference_core_clk),
    .core_rst_n(1'b1),
    .hclk(reference_hclk),
    .hresetn(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(reference_outputs.hreadyout),
    .hresp(reference_outputs.hresp),
    .hrdata(reference_outputs.hrdata),
    .ig_key_valid(ig_key_valid),
    .ig_key_port(ig_key_port),
    .ig_key_da(ig_key_da),
    .ig_key_sa(ig_key_sa),
    .ig_key_outer(ig_key_outer),
    .ig_key_inner(ig_key_inner),
    .ig_key_etype(ig_key_etype),
    .ig_act_valid(reference_outputs.ig_act_valid),
    .ig_act_hit(reference_outputs.ig_act_hit),
    .ig_act_op(reference_outputs.ig_act_op),
    .ig_act_tpid(reference_outputs.ig_act_tpid),
    .ig_act_outer_tci(reference_outputs.ig_act_outer_tci),
    .ig_act_inner_tci(reference_outputs.ig_act_inner_tci),
    .ig_act_pcp(reference_outputs.ig_act_pcp),
    .ig_act_ptr(reference_outputs.ig_act_ptr),
    .eg_key_valid(eg_key_valid),
    .eg_key_port(eg_key_port),
    .eg_key_da(eg_key_da),
    .eg_key_sa(eg_key_sa),
    .eg_key_outer(eg_key_outer),
    .eg_key_inner(eg_key_inner),
    .eg_key_etype(eg_key_etype),
    .eg_act_valid(reference_outputs.eg_act_valid),
    .eg_act_hit(reference_outputs.eg_act_hit),
    .eg_act_op(reference_outputs.eg_act_op),
    .eg_act_tpid(reference_outputs.eg_act_tpid),
    .eg_act_outer_tci(reference_outputs.eg_act_outer_tci),
    .eg_act_inner_tci(reference_outputs.eg_act_inner_tci),
    .eg_act_pcp(reference_outputs.eg_act_pcp),
    .eg_act_ptr(reference_outputs.eg_act_ptr),
    .scan_en(1'b0),
    .scan_mode(1'b1),
    .scan_in(16'h0000),
    .scan_out()
  );

  // flop names, link inversions, the register map of the reference and the SRAM models
  scan_capture_map map ();

  logic state [CHAINS][MAX_LENGTH];
  logic captured_from [CHAINS][MAX_LENGTH];
  logic expected [CHAINS][MAX_LENGTH];
  logic captured_expected [CHAINS][MAX_LENGTH];
  bit aimed [CHAINS][MAX_LENGTH];
  bit captured_aimed [CHAINS][MAX_LENGTH];
  string entry_prefix [$];
  logic unloaded [CHAINS][MAX_LENGTH];
  logic [63:0] sram_read [SRAMS];
  bit ever_changed [CHAINS][MAX_LENGTH];
  bit captured_zero [CHAINS][MAX_LENGTH];
  bit captured_one [CHAINS][MAX_LENGTH];
  string failed_in [CHAINS][MAX_LENGTH];
  string first_fault [CHAINS][MAX_LENGTH];
  int bad_patterns;
  int setup_faults;
  int side_faults [int];
  int flop_at [string];

  // SRAM array contents, the same in both copies
  function automatic logic [63:0] sram_word(int seed, int sram, int address);
    automatic logic [63:0] word = 64'h9e37_79b9_7f4a_7c15 * (seed * 4099 + sram * 521 + address + 1);
    return word ^ (word >> 29);
  endfunction

  function automatic bit draw(fill_t fill);
    case (fill)
      ZEROS:   return 0;
      ONES:    return 1;
      SPARSE:  return $urandom_range(7) == 0;
      DENSE:   return $urandom_range(7) != 0;
      default: return $urandom_range(1);
    endcase
  endfunction

  function automatic logic [63:0] draw_word(fill_t fill);
    logic [63:0] word;
    for (int index = 0; index < 64; index++) word[index] = draw(fill);
    return word;
  endfunction

  function automatic void add_pattern(string clock, fill_t fill, string table_name = "", int entry = 0);
    patterns.push_back('{clock, fill, patterns.size() + 1, table_name, entry});
  endfunction

  // bits low to low + width - 1 of an RTL register, in the loaded state
  function automatic int set_register(string name, int low, int width, logic [31:0] value);
    for (int index = 0; index < width; index++) begin
      string key = width == 1 && low < 0 ? name : $sformatf("%s[%0d]", name, low + index);
      if (!flop_at.exists(key)) begin
        $display("FAIL pattern setup: no flop holds %s", key);
        return 1;
      end
      state[flop_at[key] / MAX_LENGTH][flop_at[key] % MAX_LENGTH] = value[index];
    end
    return 0;
  endfunction

  // a bus write in its data phase, with the command register full and queue entry free
  function automatic int hold_bus_write(int entry);
    logic [2:0] gray = 3'(entry ^ (entry >> 1));
    int missing = 0;
    missing += set_register("ahb_srst_n", -1, 1, 1'b1);
    missing += set_register("u_ahb.phase_q", 0, 3, reference.u_ahb.WRITE);
    missing += set_register("u_ahb.start_count_q", 0, 3, 3'd7);
    missing += set_register("u_ahb.cmd_valid_q", -1, 1, 1'b1);
    missing += set_register("u_cmd_fifo.wptr_q", 0, 3, gray);
    missing += set_register("u_cmd_fifo.u_rptr_sync.stage2_q", 0, 3, gray);
    {hsel, htrans, hready, hsize, haddr[1:0]} = {1'b1, 2'b10, 1'b1, 3'd2, 2'b00};
    entry_prefix = '{"u_ahb.cmd_q[", "u_ahb.word_q[", "u_ahb.write_q", "u_ahb.dir_q",
                     $sformatf("u_cmd_fifo.g_entry[%0d].", entry)};
    return missing;
  endfunction

  // the end of a table read in both table command units
  function automatic int hold_read();
    int missing = 0;
    foreach (PIPELINE[index]) begin
      string unit = {PIPELINE[index], ".u_tcmd"};
      missing += set_register({unit, ".token"}, 1, 10, '1);
      missing += set_register({unit, ".finish"}, 1, 10, '1);
      missing += set_register({unit, ".command_write"}, -1, 1, 1'b0);
      missing += set_register({unit, ".target"}, 0, 4, reference.u_ig.u_tcmd.TABLE_SPILL);
      entry_prefix.push_back({unit, ".rsp_rdata["});
      entry_prefix.push_back({unit, ".rsp_epoch"});
    end
    return missing;
  endfunction

  // address and target of a write to one entry, as the table command unit holds them
  function automatic int hold_write(pattern_t pattern);
    int missing = 0;
    logic [9:0] address;
    logic [3:0] target;
    case (pattern.table_name)
      "spill": begin
        address = {pattern.entry[4], 1'b0, pattern.entry[3:0], 4'd10};
        target = reference.u_ig.u_tcmd.TABLE_SPILL;
      end
      "l2": begin
        address = {3'd0, pattern.entry[5:0], 1'b1};
        target = reference.u_ig.u_tcmd.TABLE_L2;
      end
      "profile": begin
        address = {6'd0, pattern.entry[3:0]};
        target = reference.u_ig.u_tcmd.TABLE_PROFILE;
      end
      "pcp": begin
        address = {7'd0, pattern.entry[2:0]};
        target = reference.u_ig.u_tcmd.TABLE_PCP;
      end
      "tpid": begin
        address = {8'd0, pattern.entry[1:0]};
        target = reference.u_ig.u_tcmd.TABLE_TPID;
      end
      "root": begin
        address = '0;
        target = reference.u_ig.u_tcmd.TABLE_ROOT;
      end
      default: begin
        address = '0;
        target = reference.u_ig.u_tcmd.TABLE_CTRL;
      end
    endcase
    foreach (PIPELINE[index]) begin
      string unit = {PIPELINE[index], ".u_tcmd"};
      case (pattern.table_name)
        "spill":   entry_prefix.push_back($sformatf("%s.u_spill.g_entry[%0d].", PIPELINE[index], pattern.entry));
        "l2":      entry_prefix.push_back($sformatf("%s.u_cutwalk.g_l2[%0d].", PIPELINE[index], pattern.entry));
        "profile": entry_prefix.push_back($sformatf("%s.u_bucket.g_profile[%0d].", PIPELINE[index], pattern.entry));
        "pcp":     entry_prefix.push_back($sformatf("%s.u_resolve.g_pcp[%0d].", PIPELINE[index], pattern.entry));
        "tpid":    entry_prefix.push_back($sformatf("%s.u_keynorm.g_tpid[%0d].", PIPELINE[index], pattern.entry));
        "root":    entry_prefix.push_back($sformatf("%s.u_cutwalk.root[", PIPELINE[index]));
        default: begin
          entry_prefix.push_back($sformatf("%s.u_resolve.lookup_enable", PIPELINE[index]));
          entry_prefix.push_back($sformatf("%s.u_resolve.default_pointer[", PIPELINE[index]));
        end
      endcase
      missing += set_register({unit, ".token"}, 1, 10, '1);
      missing += set_register({unit, ".command_write"}, -1, 1, 1'b1);
      missing += set_register({unit, ".target"}, 0, 4, target);
      missing += set_register({unit, ".address"}, 0, 10, address);
    end
    return missing;
  endfunction

  // The flops that the command loads are given the complement of what it will give them,
  // found by clocking the reference alone. Flipping one of them can change what another
  // loads (the bus command register feeds the queue), so this repeats until none is left.
  task automatic aim_command(pattern_t pattern);
    int flipped;
    for (int round = 0; round < 4; round++) begin
      map.deposit_reference();
      map.deposit_srams(pattern.seed);
      #(PERIOD / 4);
      if (pattern.clock == "hclk") reference_hclk = 1;
      else reference_core_clk = 1;
      #(PERIOD / 4);
      map.sample_reference();
      reference_core_clk = 0;
      reference_hclk = 0;
      #(PERIOD / 4);
      flipped = 0;
      foreach (entry_prefix[index]) begin
        int found = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            string name = map.register_bit[chain][position];
            if (name.substr(0, entry_prefix[index].len() - 1) == entry_prefix[index]) begin
              aimed[chain][position] = 1;
              if (expected[chain][position] === state[chain][position]) begin
                state[chain][position] ^= 1'b1;
                flipped++;
              end
              found++;
            end
          end
        end
        if (found == 0 && round == 0) begin
          $display("FAIL pattern setup: no flop of %s", entry_prefix[index]);
          setup_faults++;
        end
      end
      if (flipped == 0) break;
    end
  endtask

  // flop state, SRAM read registers and input pins of one pattern
  function automatic void build_pattern(pattern_t pattern);
    logic [63:0] pins [7];
    void'($urandom(pattern.seed));
    aimed = '{default: '0};
    entry_prefix.delete();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        state[chain][position] = draw(pattern.fill);
      end
    end
    for (int sram = 0; sram < SRAMS; sram++) sram_read[sram] = draw_word(pattern.fill);
    foreach (pins[index]) pins[index] = draw_word(pattern.fill);
    {hsel, haddr, htrans, hwrite, hsize, hwdata, hready} = pins[0];
    {ig_key_valid, ig_key_port, ig_key_da} = pins[1];
    {ig_key_sa, ig_key_etype} = pins[2];
    {ig_key_outer, ig_key_inner} = pins[3];
    {eg_key_valid, eg_key_port, eg_key_da} = pins[4];
    {eg_key_sa, eg_key_etype} = pins[5];
    {eg_key_outer, eg_key_inner} = pins[6];
    case (pattern.fill)
      WRITE:   setup_faults += hold_write(pattern);
      READ:    setup_faults += hold_read();
      BUS:     setup_faults += hold_bus_write(pattern.entry);
      default: ;
    endcase
  endfunction

  // One shift cycle on both clocks. Before the edge scan_out shows flop length - 1 - cycle of
  // the last capture, and the bit for flop MAX_LENGTH - 1 - cycle of the next load goes in.
  task automatic shift_cycle(int cycle, bit unload, bit load);
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = MAX_LENGTH - 1 - cycle;
      scan_in[chain] = load && position < CHAIN_LENGTH[chain]
          ? state[chain][position] ^ map.load_invert[chain][position] : 1'b0;
    end
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = CHAIN_LENGTH[chain] - 1 - cycle;
      if (unload && position >= 0) begin
        unloaded[chain][position] = scan_out[chain] ^ map.unload_invert[chain][position];
      end
    end
    core_clk = 1;
    hclk = 1;
    #(PERIOD / 2);
    core_clk = 0;
    hclk = 0;
  endtask

  // one edge of the pattern's clock in both copies, with scan_en low
  task automatic capture(int number, pattern_t pattern);
    side_faults[number] = 0;
    #(PERIOD / 4);
    scan_en = 0;
    map.deposit_reference();
    map.deposit_srams(pattern.seed);
    #(PERIOD / 4);
    if ($isunknown(dut_outputs) || dut_outputs !== reference_outputs) begin
      $display("FAIL outputs: %h, reference %h in pattern %0d", dut_outputs, reference_outputs, number);
      side_faults[number]++;
    end
    if (pattern.clock == "hclk") begin
      hclk = 1;
      reference_hclk = 1;
    end else begin
      core_clk = 1;
      reference_core_clk = 1;
    end
    #(PERIOD / 4);
    map.sample_reference();
    captured_from = state;
    captured_expected = expected;
    captured_aimed = aimed;
    side_faults[number] += map.compare_srams(number);
    #(PERIOD / 4);
    core_clk = 0;
    hclk = 0;
    reference_core_clk = 0;
    reference_hclk = 0;
    #(PERIOD / 4);
    scan_en = 1;
  endtask

  function automatic string describe(pattern_t pattern);
    if (pattern.fill < WRITE) return pattern.fill.name();
    return $sformatf("%s %s %0d", pattern.fill.name(), pattern.table_name, pattern.entry);
  endfunction

  function automatic void compare(int number, pattern_t pattern);
    int changed = 0;
    int changed_on_clock = 0;
    int wrong = 0;
    int unknown = 0;
    int missed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic want = captured_expected[chain][position];
        logic got = unloaded[chain][position];
        string fault = "";
        if ($isunknown(want)) begin
          fault = "reference unknown";
        end else if ($isunknown(got)) begin
          fault = "X unloaded";
        end else if (got !== want) begin
          fault = $sformatf("unloaded %0b, reference %0b", got, want);
        end
        if (fault != "") begin
          if ($isunknown(want) || $isunknown(got)) unknown++;
          wrong++;
          if (failed_in[chain][position] == "") begin
            first_fault[chain][position] = $sformatf("%s in pattern %0d", fault, number);
            failed_in[chain][position] = $sformatf("%0d", number);
          end else begin
            failed_in[chain][position] = {failed_in[chain][position], $sformatf(" %0d", number)};
          end
        end
        if (captured_aimed[chain][position] && want === captured_from[chain][position]) missed++;
        if (want === 1'b0) captured_zero[chain][position] = 1;
        if (want === 1'b1) captured_one[chain][position] = 1;
        if (want !== captured_from[chain][position]) begin
          changed++;
          ever_changed[chain][position] = 1;
          if (CHAIN_CLOCK[chain] == pattern.clock) changed_on_clock++;
        end
      end
    end

    // a capture that changes no flop would compare the load with itself
    if (missed > 0) begin
      $display("FAIL pattern %0d: %0d flops of the written entry kept their load", number, missed);
      side_faults[number]++;
    end
    if (wrong == 0 && changed_on_clock > 0 && side_faults[number] == 0) begin
      $display("pass pattern %0d: %s, %s, %0d flops, outputs and %0d SRAMs match, %0d flops changed by the capture",
               number, pattern.clock, describe(pattern), FLOPS, SRAMS, changed);
    end else begin
      $display({"FAIL pattern %0d: %s, %s, %0d of %0d flops differ (%0d unknown), ",
                "%0d output or SRAM faults, %0d flops changed by the capture"},
               number, pattern.clock, describe(pattern), wrong, FLOPS, unknown, side_faults[number], changed);
      bad_patterns++;
    end
  endfunction

  initial begin
    int failed_flops;
    int wrong_widths;
    int new_values;
    int both_values;
    bit load;

    // all zeros and all ones, random fills, a write to every table entry, a table read and a
    // bus write into each command queue entry
    foreach (PATTERN_FILL[index]) begin
      add_pattern("core_clk", PATTERN_FILL[index]);
      add_pattern("hclk", PATTERN_FILL[index]);
    end
    foreach (TABLE[index]) begin
      for (int entry = 0; entry < TABLE[index].entries; entry++) add_pattern("core_clk", WRITE, TABLE[index].name, entry);
    end
    add_pattern("core_clk", READ, "spill");
    for (int entry = 0; entry < 4; entry++) add_pattern("hclk", BUS, "command queue", entry);

    $display("scan capture: %0d patterns, %0d flops in %0d chains, %0d SRAMs", patterns.size(), FLOPS, CHAINS, SRAMS);
    map.setup_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        flop_at[map.register_bit[chain][position]] = chain * MAX_LENGTH + position;
      end
    end
    wrong_widths = map.check_reference_widths();

    // Each load shifts out the capture of the pattern before it. A last shift unloads the
    // final pattern.
    bad_patterns = 0;
    failed_flops = 0;
    setup_faults = 0;
    for (int number = 0; number <= patterns.size(); number++) begin
      load = number < patterns.size();
      if (load) build_pattern(patterns[number]);
      if (load && patterns[number].fill >= WRITE) aim_command(patterns[number]);
      for (int cycle = 0; cycle < MAX_LENGTH; cycle++) shift_cycle(cycle, number > 0, load);
      if (number > 0) compare(number - 1, patterns[number - 1]);
      if (load) capture(number, patterns[number]);
    end

    new_values = 0;
    both_values = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        new_values += ever_changed[chain][position];
        both_values += captured_zero[chain][position] && captured_one[chain][position];
        if (failed_in[chain][position] != "") begin
          $display("FAIL flop %s: chain %0d position %0d, %s, failed in patterns %s",
                   map.flop_name[chain][position], chain, position, first_fault[chain][position],
                   failed_in[chain][position]);
          failed_flops++;
        end
      end
    end

    $display("flops given a new value by a capture: %0d of %0d", new_values, FLOPS);
    $display("flops that captured both 0 and 1: %0d of %0d", both_values, FLOPS);
    if (failed_flops == 0 && bad_patterns == 0 && wrong_widths == 0 && setup_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d flops", failed_flops);
      $error("%0d scan flops captured a wrong value", failed_flops);
    end
    $finish;
  end

endmodule
