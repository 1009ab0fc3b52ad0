`timescale 1ns / 1ps

package vtu_stim_pkg;
  import vtu_model_pkg::*;

  typedef struct packed {
    bit [15:0] addr;
    bit [31:0] data;
  } bus_write_t;

  localparam int EXP_OK = 0;
  localparam int EXP_ERR = 1;
  localparam int EXP_EITHER = 2;

  class ahb_txn;
    bit sel = 1;
    bit [1:0] trans = 2'b10;
    bit write = 0;
    bit [15:0] addr = '0;
    bit [2:0] size = 3'd2;
    bit [31:0] wdata = '0;
    int other_waits = 0;
    int max_waits = -1;

    // expectations, set when the address phase is taken
    bit active = 0;
    int exp = 0;
    int dir = 0;
    int waddr = 0;
    bit core_reg = 0;
    bit status = 0;
    bit [31:0] status_mask = '0;
    bit [31:0] status_value = '0;
    bit discard = 0;
    int seq = 0;
    int min_end_edge = 0;
    bit snap = 0;
    bit [31:0] snap_values[$];
    bit snap_unknown = 0;

    // results
    bit done = 0;
    bit abandoned = 0;
    bit err = 0;
    bit [31:0] rdata = '0;
    int waits = 0;
    int addr_edge = 0;
    int end_edge = 0;
  endclass

  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return $urandom_range(n - 1, 0);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit [31:0] rnd32();
    return $urandom();
  endfunction

  function automatic bit [63:0] rnd64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic frame_t junk_frame();
    bit [191:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    return bits[180:0];
  endfunction

  class vtu_stim;
    frame_t pool[2][$];
    int l3_base[2];
    int bucket_base[2] = '{default: 0};
    int action_base[2] = '{default: 0};
    bit [47:0] macs[8];
    bit [11:0] vids[8];
    bus_write_t writes[2][$];
    bus_write_t flop_writes[2][$];
    bit spread_root = 0;

    function new();
      foreach (macs[i]) macs[i] = {rnd32(), rnd32()};
      foreach (vids[i]) vids[i] = rnd(4096);
      vids[0] = 12'd0;
      vids[1] = 12'h800;
      vids[2] = 12'h001;
      for (int d = 0; d < 2; d++) begin
        l3_base[d] = 0;
        bucket_base[d] = 0;
        action_base[d] = 0;
      end
    endfunction

    function bit [15:0] byte_addr(int d, int waddr);
      return {d[0], waddr[12:0], 2'b00};
    endfunction

    // selectors and windows

    function bit [10:0] random_sel();
      int width;
      int offset;
      width = rnd(8);
      case (rnd(10))
        0, 1, 2: offset = rnd(8);
        3, 4: offset = 8 + rnd(32);
        5: offset = 40 + rnd(16);
        6, 7: offset = 56 + rnd(96);
        8: offset = 140 + rnd(20);
        default: offset = rnd(256);
      endcase
      return {width[2:0], offset[7:0]};
    endfunction

    function int cut_range(bit [10:0] sel0, bit [10:0] sel1);
      int bits;
      bits = sel_width(sel0) + sel_width(sel1);
      return bits >= 6 ? 64 : (1 << bits);
    endfunction

    function int in_window(int base, int range);
      return (base + rnd(64 - range + 1)) % 512;
    endfunction

    function bit [8:0] action_ptr(int d);
      return (action_base[d] + rnd(32)) % 512;
    endfunction

    function bit [5:0] priority_value();
      return chance(50) ? rnd(4) : rnd(64);
    endfunction

    // entries

    function bit [36:0] node_image(int target_base, bit leaf_ok, bit invalid_ok, int bucket_window);
      bit [36:0] node;
      bit [10:0] sel0;
      bit [10:0] sel1;
      int pick;
      node = {rnd32(), rnd32()};
      pick = rnd(100);
      sel0 = random_sel();
      sel1 = random_sel();
      node[11:1] = sel0;
      node[22:12] = sel1;
      node[35:32] = rnd(16);
      if (invalid_ok && pick < 12) begin
        node[36] = 0;
      end else if (leaf_ok && pick < 45) begin
        node[36] = 1;
        node[0] = 1;
        node[31:23] = (bucket_window + rnd(64)) % 512;
      end else begin
        node[36] = 1;
        node[0] = 0;
        node[31:23] = in_window(target_base, cut_range(sel0, sel1));
      end
      return node;
    endfunction

    function bit [63:0] l2_image(int d);
      bit [63:0] image;
      image = {rnd32(), rnd32()};
      image[36:0] = node_image(l3_base[d], 1, 1, bucket_base[d]);
      return image;
    endfunction

    function bit [63:0] l3_image(int d);
      bit [63:0] image;
      image = rnd64();
      image[36:0] = node_image(bucket_base[d], 1, 1, bucket_base[d]);
      return image;
    endfunction

    function bit [63:0] lane_image(int d, vtu_dir ctx, int bucket);
      bit [63:0] image;
      bit [23:0] mask;
      bit [23:0] value;
      frame_t matching[$];
      action_t act;
      image = rnd64();
      image[63] = chance(80);
      image[62:54] = action_ptr(d);
      image[53:48] = priority_value();
      for (int i = 0; i < pool[d].size(); i++) begin
        act = ctx.lookup(pool[d][i]);
        if (ctx.info.walk_end inside {END_L2_LEAF, END_L3_LEAF, END_L3_NODE} && ctx.info.bucket == bucket)
          matching.push_back(pool[d][i]);
      end
      if (matching.size() > 0 && chance(75)) begin
        act = ctx.lookup(matching[rnd(matching.size())]);
        case (rnd(4))
          0: mask = 24'hFF_FFFF;
          1: mask = {8'hFF, 8'h00, 8'hFF};
          2: mask = rnd32();
          default: mask = 24'h00_FFFF << (8 * rnd(2));
        endcase
        value = ctx.info.rule_key ^ (rnd32() & ~mask);
      end else begin
        mask = rnd32() & rnd32() & rnd32();
        value = rnd32();
      end
      image[23:0] = value;
      image[47:24] = mask;
      return image;
    endfunction

    function bit [351:0] spill_image(int d, vtu_dir ctx, bit catch_all = 0);
      bit [351:0] image;
      bit [151:0] key;
      bit [151:0] mask;
      bit [151:0] value;
      action_t act;
      for (int w = 0; w < 11; w++) image[32 * w +: 32] = rnd32();
      if (pool[d].size() > 0) begin
        act = ctx.lookup(pool[d][rnd(pool[d].size())]);
        key = ctx.info.key;
      end else begin
        key = {rnd32(), rnd32(), rnd32(), rnd32(), rnd32()};
      end
      case (rnd(10))
        0, 1: begin
          mask = '0;
          if (chance(60)) mask[7:0] = 8'hFF;
          if (chance(60)) mask[19:8] = 12'hFFF;
          if (chance(40)) mask[55:40] = 16'hFFFF;
          if (chance(40)) mask[103:56] = '1;
          if (chance(30)) mask[39:24] = 16'hFFFF;
        end
        2, 3: begin
          mask = '0;
          for (int i = 0; i < 152; i++) mask[i] = chance(8);
        end
        4: begin
          mask = '1;
          mask[151:56] = '0;
        end
        default: begin
          mask = '1;
          mask[63:56] = 8'h00;
          if (chance(50)) mask[111:104] = 8'h00;
        end
      endcase
      if (catch_all) mask = '0;
      value = key ^ ({rnd32(), rnd32(), rnd32(), rnd32(), rnd32()} & ~mask);
      for (int w = 0; w < 5; w++) begin
        image[32 * w +: 32] = value[32 * w +: 32];
        image[32 * (w + 5) +: 32] = mask[32 * w +: 32];
      end
      image[32 * 4 + 24 +: 8] = rnd32();
      image[32 * 9 + 24 +: 8] = rnd32();
      image[32 * 10 + 31] = chance(75);
      image[32 * 10 + 8 +: 9] = action_ptr(d);
      image[32 * 10 +: 6] = mask == '0 ? rnd(3) : priority_value();
      return image;
    endfunction

    function bit [31:0] tpid_image();
      bit [31:0] image;
      bit [15:0] values[4] = '{16'h8100, 16'h88A8, 16'h9100, 16'h9200};
      image = rnd32();
      image[15:0] = chance(80) ? values[rnd(4)] : rnd32();
      image[16] = chance(85);
      return image;
    endfunction

    function bit [31:0] profile_image();
      bit [31:0] image;
      image = rnd32();
      for (int k = 0; k < 3; k++) image[5 * k +: 5] = chance(85) ? rnd(19) : 19 + rnd(13);
      return image;
    endfunction

    function bit [31:0] ctrl_image(int d, bit enable);
      bit [31:0] image;
      image = rnd32();
      image[0] = enable;
      image[24:16] = action_ptr(d);
      return image;
    endfunction

    // frames

    function bit [15:0] enabled_tpid(vtu_dir ctx, output bit found);
      bit [31:0] list[$];
      bit [31:0] tpid;
      for (int n = 0; n < 4; n++) begin
        tpid = ctx.regs[W_TPID + n];
        if (tpid[16]) list.push_back(tpid);
      end
      found = list.size() > 0;
      if (!found) return 16'h8100;
      tpid = list[rnd(list.size())];
      return tpid[15:0];
    endfunction

    function bit [15:0] plain_etype(vtu_dir ctx);
      bit [15:0] values[5] = '{16'h0800, 16'h86DD, 16'h0806, 16'h8847, 16'h88CC};
      bit [15:0] value;
      bit [31:0] tpid;
      bit clash;
      for (int tries = 0; tries < 20; tries++) begin
        value = chance(80) ? values[rnd(5)] : rnd32();
        clash = 0;
        for (int n = 0; n < 4; n++) begin
          tpid = ctx.regs[W_TPID + n];
          if (tpid[16] && tpid[15:0] == value) clash = 1;
        end
        if (!clash) return value;
      end
      return 16'h0800;
    endfunction

    function frame_t random_frame(vtu_dir ctx);
      frame_t frame;
      bit found;
      bit [15:0] outer_tpid;
      bit [15:0] inner_tpid;
      bit [11:0] vid;
      int kind;
      frame.port = chance(90) ? rnd(28) : rnd(32);
      frame.da = chance(70) ? macs[rnd(8)] ^ rnd(16) : {rnd32(), rnd32()};
      frame.sa = chance(70) ? macs[rnd(8)] ^ (rnd(16) << 4) : {rnd32(), rnd32()};
      frame.etype = plain_etype(ctx);
      outer_tpid = enabled_tpid(ctx, found);
      inner_tpid = enabled_tpid(ctx, found);
      if (chance(6)) outer_tpid = rnd32();
      kind = rnd(100);
      vid = chance(70) ? vids[1 + rnd(7)] : rnd(4096);
      if (kind < 12 || !found) begin
        frame.outer = {plain_etype(ctx), rnd32()};
        frame.inner = rnd32();
      end else if (kind < 47) begin
        frame.outer = {outer_tpid, 3'(rnd(8)), 1'(rnd(2)), vid};
        frame.inner = {plain_etype(ctx), rnd32()};
      end else if (kind < 85) begin
        frame.outer = {outer_tpid, 3'(rnd(8)), 1'(rnd(2)), vid};
        frame.inner = {inner_tpid, 3'(rnd(8)), 1'(rnd(2)), 12'(chance(70) ? vids[rnd(8)] : rnd(4096))};
      end else begin
        frame.outer = {outer_tpid, 3'(rnd(8)), 1'(rnd(2)), 12'd0};
        if (chance(50)) frame.inner = {inner_tpid, 3'(rnd(8)), 1'(rnd(2)), vids[rnd(8)]};
        else frame.inner = {plain_etype(ctx), rnd32()};
      end
      return frame;
    endfunction

    function void make_pool(int d, vtu_dir ctx, int size);
      pool[d].delete();
      for (int i = 0; i < size; i++) pool[d].push_back(random_frame(ctx));
    endfunction

    function frame_t pick(int d, vtu_dir ctx);
      frame_t frame;
      if (pool[d].size() == 0 || chance(10)) return random_frame(ctx);
      frame = pool[d][rnd(pool[d].size())];
      case (rnd(12))
        0, 7: frame.da[7:0] = frame.da[7:0] ^ rnd(256);
        1, 8: frame.sa[3:0] = frame.sa[3:0] ^ rnd(16);
        2: frame.port = rnd(32);
        3: frame.outer[15:13] = rnd(8);
        4: frame.outer[3:0] = frame.outer[3:0] ^ rnd(16);
        5: frame.etype = plain_etype(ctx);
        6: frame.inner[15:13] = rnd(8);
        default: ;
      endcase
      return frame;
    endfunction

    // table programs

    function void add_entry(int d, int base, int words, bit [351:0] image);
      bus_write_t item;
      for (int w = 0; w < words; w++) begin
        item.addr = byte_addr(d, base + w);
        item.data = image[32 * w +: 32];
        writes[d].push_back(item);
        if (base < W_L3) flop_writes[d].push_back(item);
      end
    endfunction

    function void set_ctx(vtu_dir ctx, int base, int words, bit [351:0] image);
      for (int w = 0; w < words; w++) begin
        ctx.regs[base + w] = image[32 * w +: 32] & word_mask(base + w);
        ctx.known[base + w] = 1;
      end
    endfunction

    function void put(int d, vtu_dir ctx, int base, int words, bit [351:0] image);
      add_entry(d, base, words, image);
      set_ctx(ctx, base, words, image);
    endfunction

    // the context starts as the committed tables, so that words this
    // program leaves alone keep their known values
    function void make_tables(int d, vtu_dir ctx);
      bit [31:0] root;
      writes[d].delete();
      flop_writes[d].delete();
      l3_base[d] = rnd(512);
      bucket_base[d] = rnd(512);
      action_base[d] = rnd(512);

      put(d, ctx, W_CTRL, 1, ctrl_image(d, 0));
      for (int n = 0; n < 4; n++) put(d, ctx, W_TPID + n, 1, tpid_image());
      root = rnd32();
      root[10:0] = random_sel();
      root[21:11] = random_sel();
      if (spread_root || chance(50)) begin
        root[10:0] = {3'd3, 8'(56 + rnd(6))};
        root[21:11] = {3'd3, 8'(104 + rnd(2))};
      end
      put(d, ctx, W_ROOT, 1, root);
      for (int n = 0; n < 16; n++) put(d, ctx, W_PROFILE + n, 1, profile_image());
      for (int n = 0; n < 8; n++) put(d, ctx, W_PCP + n, 1, rnd32());
      for (int n = 0; n < 32; n++) put(d, ctx, W_ACTION + 2 * ((action_base[d] + n) % 512), 2, rnd64());
      for (int n = 0; n < 64; n++) put(d, ctx, W_L2 + 2 * n, 2, l2_image(d));
      for (int n = 0; n < 64; n++) put(d, ctx, W_L3 + 2 * ((l3_base[d] + n) % 512), 2, l3_image(d));

      // enable lookups in the context only, to find the buckets of the pool
      ctx.regs[W_CTRL][0] = 1;
      make_pool(d, ctx, 40);
      for (int n = 0; n < 64; n++) begin
        int bucket;
        bucket = (bucket_base[d] + n) % 512;
        for (int k = 0; k < 4; k++) put(d, ctx, W_LANE + 2 * (512 * k + bucket), 2, lane_image(d, ctx, bucket));
      end
      // some odd entries repeat the entry before with fewer mask bits and
      // the same priority, so that two spill entries tie
      for (int n = 0; n < SPILL_ENTRIES; n++) begin
        bit [351:0] image;
        image = spill_image(d, ctx, n == SPILL_ENTRIES - 1 && chance(40));
        if (n % 2 == 1 && n < SPILL_ENTRIES - 1 && chance(50)) begin
          image = ctx.entry_image(W_SPILL + 16 * (n - 1), 11);
          for (int w = 5; w < 10; w++) image[32 * w +: 32] = image[32 * w +: 32] & rnd32() | (chance(50) ? 32'h0 : image[32 * w +: 32]);
          image[32 * 10 + 8 +: 9] = action_ptr(d);
          image[32 * 10 + 31] = 1;
        end
        put(d, ctx, W_SPILL + 16 * n, 11, image);
      end
      ctx.regs[W_CTRL][0] = 0;
    endfunction
  endclass

endpackage

module vtu_tb;
  import vtu_model_pkg::*;
  import vtu_stim_pkg::*;

  localparam int MODE_OFF = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SET = 3;
  localparam int LATENCY = 11;
  localparam int ARRIVAL_CYCLES = 40;
  localparam real HCLK_HIGH = 5.0;
  localparam real HCLK_LOW = 5.003;
  localparam real HCLK_PERIOD = HCLK_HIGH + HCLK_LOW;

  // clocks and resets

  real core_period = 0.0;
  real hclk_phase = 0.0;
  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 1;
  logic hrst_async = 1;
  logic hrst_sync = 1;
  wire hresetn = hrst_async & hrst_sync;

  // ports

  logic hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  frame_t key_frame[2] = '{default: '0};
  bit key_valid[2] = '{default: 0};
  bit key_exact[2] = '{default: 0};
  frame_t next_frame[2] = '{default: '0};
  bit next_valid[2] = '{default: 0};
  bit next_exact[2] = '{default: 0};

  wire ig_act_valid, ig_act_hit, eg_act_valid, eg_act_hit;
  wire [1:0] ig_act_op, eg_act_op;
  wire [15:0] ig_act_tpid, ig_act_outer_tci, ig_act_inner_tci;
  wire [15:0] eg_act_tpid, eg_act_outer_tci, eg_act_inner_tci;
  wire [2:0] ig_act_pcp, eg_act_pcp;
  wire [8:0] ig_act_ptr, eg_act_ptr;
  wire [15:0] scan_out;
  logic [63:0] act_seen[2];

  assign act_seen[0] = {ig_act_valid, ig_act_hit, ig_act_op, ig_act_tpid, ig_act_outer_tci,
                        ig_act_inner_tci, ig_act_pcp, ig_act_ptr};
  assign act_seen[1] = {eg_act_valid, eg_act_hit, eg_act_op, eg_act_tpid, eg_act_outer_tci,
                        eg_act_inner_tci, eg_act_pcp, eg_act_ptr};

  vtu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .ig_key_valid(key_valid[0]),
    .ig_key_port(key_frame[0].port),
    .ig_key_da(key_frame[0].da),
    .ig_key_sa(key_frame[0].sa),
    .ig_key_outer(key_frame[0].outer),
    .ig_key_inner(key_frame[0].inner),
    .ig_key_etype(key_frame[0].etype),
    .ig_act_valid(ig_act_valid),
    .ig_act_hit(ig_act_hit),
    .ig_act_op(ig_act_op),
    .ig_act_tpid(ig_act_tpid),
    .ig_act_outer_tci(ig_act_outer_tci),
    .ig_act_inner_tci(ig_act_inner_tci),
    .ig_act_pcp(ig_act_pcp),
    .ig_act_ptr(ig_act_ptr),
    .eg_key_valid(key_valid[1]),
    .eg_key_port(key_frame[1].port),
    .eg_key_da(key_frame[1].da),
    .eg_key_sa(key_frame[1].sa),
    .eg_key_outer(key_frame[1].outer),
    .eg_key_inner(key_frame[1].inner),
    .eg_key_etype(key_frame[1].etype),
    .eg_act_valid(eg_act_valid),
    .eg_act_hit(eg_act_hit),
    .eg_act_op(eg_act_op),
    .eg_act_tpid(eg_act_tpid),
    .eg_act_outer_tci(eg_act_outer_tci),
    .eg_act_inner_tci(eg_act_inner_tci),
    .eg_act_pcp(eg_act_pcp),
    .eg_act_ptr(eg_act_ptr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  vtu_model model;
  vtu_stim stim;
  string test_name;
  int seed = 0;
  int limit_us = 0;
  bit verbose = 0;
  int trace_until = 90;
  int errors = 0;
  int bench_errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (t=%0.1f ns)", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic void bench_fail(string message);
    bench_errors++;
    fail({"bench: ", message});
  endfunction

  realtime last_hclk_rise = 0.0;
  realtime last_core_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 1000;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_until=%d", trace_until));
    void'($urandom(seed));
    hclk_phase = 0.37 + (seed % 23) * 0.311;
  end

  initial begin
    #2;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // hclk runs 3 ps long so that its phase drifts across core_clk
  initial begin
    #1;
    #(1.0 + hclk_phase);
    forever begin
      hclk = 1;
      #(HCLK_HIGH);
      hclk = 0;
      #(HCLK_LOW);
    end
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $finish;
  end

  // core side: scoreboard and key drivers

  typedef struct packed {
    bit valid;
    bit exact;
    frame_t frame;
  } slot_t;

  typedef struct {
    bit check;
    int count;
    bit [MAX_ALTS*64-1:0] alts;
    int key_edge;
    frame_t frame;
  } expect_t;

  int ccount = 0;
  int ccount_window = 0;
  int updates_done = 0;
  int updates_changed = 0;
  int updates_skipped = 0;
  bit core_in_reset = 0;
  int key_accept_edge = 0;
  bit checking_on = 0;
  int mode[2] = '{default: 0};
  int idle_pct[2] = '{25, 25};
  bit keys_still = 0;
  bit in_idle_window = 0;
  int key_bus_changes[2] = '{default: 0};
  bit gap_req[2] = '{default: 0};
  slot_t ovr[2][$];
  frame_t key_set[2][$];
  expect_t expq[2][$];
  int exact_count[2] = '{default: 0};
  int actions_seen[2] = '{default: 0};
  int keys_checked[2] = '{default: 0};
  bit latency_armed[2] = '{default: 0};
  int latency_key_edge[2] = '{default: 0};
  bit latency_wait[2] = '{default: 0};
  int latency_cycles[2] = '{default: 0};
  realtime core_fall_time = 0.0;

  function automatic string dir_name(int d);
    return d == 0 ? "ingress" : "egress";
  endfunction

  function automatic string fmt_action(logic [63:0] a);
    return $sformatf("valid=%0b hit=%0b op=%0d tpid=%04h outer=%04h inner=%04h pcp=%0d ptr=%0d",
                     a[63], a[62], a[61:60], a[59:44], a[43:28], a[27:12], a[11:9], a[8:0]);
  endfunction

  function automatic void check_action(int d, expect_t e);
    logic [63:0] seen;
    bit ok;
    seen = act_seen[d];
    if (seen[63] === 1'b1) actions_seen[d]++;
    if (latency_wait[d] && seen[63] === 1'b1) begin
      latency_cycles[d] = ccount - latency_key_edge[d];
      latency_wait[d] = 0;
    end
    if (!e.check) return;
    ok = 0;
    for (int i = 0; i < e.count; i++) if (seen === e.alts[64 * i +: 64]) ok = 1;
    if (e.count > 0) keys_checked[d]++;
    if (!ok) begin
      fail($sformatf("%s action for the key of core edge %0d, seen at edge %0d: expected %s, seen %s%s",
                     dir_name(d), e.key_edge, ccount, fmt_action(e.alts[63:0]), fmt_action(seen),
                     e.count > 1 ? $sformatf(" (%0d outcomes allowed)", e.count) : ""));
      if (verbose) explain(d, e.frame);
    end
  endfunction

  function automatic void explain(int d, frame_t frame);
    action_t act;
    walk_info_t info;
    act = model.predict_plain(d, frame);
    info = model.dirs[d].info;
    $display("  key %h: walk end %0d, level-2 node %0d, level-3 word %0d, bucket %0d, profile %0d, winner %0d/%0d, pointer %0d",
             info.key, info.walk_end, info.l2_index, info.l3_index, info.bucket, info.profile, info.winner, info.winner_index, info.ptr);
    foreach (model.dirs[d].touched[i])
      if (model.dirs[d].amb.exists(model.dirs[d].touched[i]))
        $display("  entry %04h has %0d allowed values", 4 * model.dirs[d].touched[i], model.dirs[d].amb[model.dirs[d].touched[i]].image.size());
  endfunction

  function automatic expect_t zero_expect();
    expect_t e;
    e.check = checking_on;
    e.count = 1;
    e.alts = '0;
    e.key_edge = ccount;
    return e;
  endfunction

  task automatic core_side(int d);
    expect_t e;
    bit accept;
    bit unknown;
    bit [63:0] alts[$];
    slot_t slot;
    frame_t frame;
    bit valid;

    if (expq[d].size() >= LATENCY) begin
      e = expq[d].pop_front();
      check_action(d, e);
    end

    e = zero_expect();
    accept = !core_in_reset && ccount >= key_accept_edge;
    if (accept && key_valid[d]) begin
      model.predict(d, key_frame[d], alts, unknown);
      e.frame = key_frame[d];
      if (unknown) bench_fail($sformatf("%s key at edge %0d reads table word %04h, never written (walk end %0d, level-2 node %0d, level-3 word %0d, bucket %0d)",
                                        dir_name(d), ccount, 4 * model.dirs[d].unknown_word, model.dirs[d].info.walk_end,
                                        model.dirs[d].info.l2_index, model.dirs[d].info.l3_index, model.dirs[d].info.bucket));
      e.count = alts.size() > MAX_ALTS ? MAX_ALTS : alts.size();
      for (int i = 0; i < e.count; i++) e.alts[64 * i +: 64] = alts[i];
      if (unknown) e.check = 0;
      if (latency_armed[d]) begin
        latency_armed[d] = 0;
        latency_key_edge[d] = ccount;
        latency_wait[d] = 1;
      end
    end else if (!core_in_reset) begin
      if (key_exact[d]) begin
        if (!model.exact_slot(d)) bench_fail($sformatf("%s exact slot at edge %0d without one fresh command", dir_name(d), ccount));
        exact_count[d]++;
      end else begin
        model.idle_slot(d, $realtime);
      end
    end
    expq[d].push_back(e);

    // next key
    valid = 0;
    frame = junk_frame();
    slot.exact = 0;
    if (ovr[d].size() > 0) begin
      slot = ovr[d].pop_front();
      valid = slot.valid;
      frame = slot.frame;
    end else begin
      case (mode[d])
        MODE_FULL: valid = 1;
        MODE_RANDOM: valid = rnd(100) >= idle_pct[d];
        MODE_SET: valid = 1;
        default: valid = 0;
      endcase
      if (gap_req[d] && ccount % 4 == 0) valid = 0;
      if (valid) begin
        if (mode[d] == MODE_SET && key_set[d].size() > 0) frame = key_set[d][rnd(key_set[d].size())];
        else frame = stim.pick(d, model.dirs[d]);
      end
    end
    if (!valid) frame = junk_frame();

    // draw the junk frame anyway, so that the random stream matches the idle test
    if (!valid && keys_still) frame = next_frame[d];
    next_valid[d] = valid;
    next_frame[d] = frame;
    next_exact[d] = slot.exact && !slot.valid;
  endtask

  // inputs change at the falling edge, away from the edges that sample them
  always @(negedge core_clk) begin
    for (int d = 0; d < 2; d++) begin
      if (in_idle_window && {next_valid[d], next_frame[d]} != {key_valid[d], key_frame[d]}) key_bus_changes[d]++;
      key_valid[d] <= next_valid[d];
      key_frame[d] <= next_frame[d];
      key_exact[d] <= next_exact[d];
    end
  end

  always @(posedge core_clk) begin
    ccount++;
    last_core_rise = $realtime;
    if (verbose && ccount < trace_until)
      $display("edge %0d: ig key %0b act %0b, eg key %0b act %0b", ccount, key_valid[0], act_seen[0][63], key_valid[1], act_seen[1][63]);
    core_side(0);
    core_side(1);
  end

  // AHB master, with a second slave on the bus for hready

  ahb_txn aq[$];
  ahb_txn a_phase;
  ahb_txn d_phase;
  bit d_err_first = 0;
  bit d_other = 0;
  int other_count = 0;
  logic other_ready = 1;
  int hcount = 0;
  int h_reset_edges = 0;
  bit hreset_release_req = 0;
  realtime hreset_fall_time = 0.0;
  int h1_edge = 0;
  bit ahb_checking = 0;
  int cr_fall_h = -1000;
  int cr_rise_h = -1000;
  bit status_expect_empty = 0;
  bit status_expect_busy = 0;
  int quiet_since_h = 0;
  int ahb_okay = 0;
  int ahb_errors_seen = 0;
  int reads_checked = 0;

  assign hready = d_other ? other_ready : hreadyout;

  logic drv_sel = 0;
  logic [15:0] drv_addr = '0;
  logic [1:0] drv_trans = '0;
  logic drv_write = 0;
  logic [2:0] drv_size = '0;
  logic [31:0] drv_wdata = '0;
  logic drv_other = 0;
  logic drv_other_ready = 1;
  logic drv_hrst_sync = 1;

  always @(negedge hclk) begin
    hsel <= drv_sel;
    haddr <= drv_addr;
    htrans <= drv_trans;
    hwrite <= drv_write;
    hsize <= drv_size;
    hwdata <= drv_wdata;
    d_other <= drv_other;
    other_ready <= drv_other_ready;
    hrst_sync <= drv_hrst_sync;
  end

  // 0 running, 1 in reset, 2 either, for an address phase at edge e
  function automatic int core_view(int e);
    if (e <= cr_fall_h) return 0;
    if (e <= cr_fall_h + 2) return 2;
    if (cr_rise_h < cr_fall_h || e < cr_rise_h + 5) return 1;
    return 0;
  endfunction

  function automatic void expect_transfer(ahb_txn t);
    reg_info_t r;
    int view;
    t.active = 1;
    t.dir = t.addr[15];
    t.waddr = t.addr[14:2];
    t.addr_edge = hcount;
    t.waits = 0;
    if (decode_error(t.addr, t.write, t.size)) begin
      t.exp = EXP_ERR;
      t.max_waits = 0;
      return;
    end
    r = decode(t.waddr);
    if (r.kind == REG_STATUS) begin
      t.status = 1;
      t.exp = EXP_OK;
      t.max_waits = 0;
      t.status_mask = 32'hFFFF_FFFC;
      t.status_value = '0;
      view = core_view(hcount);
      if (!(hcount > cr_fall_h && hcount <= cr_fall_h + 4) && !(hcount > cr_rise_h && hcount <= cr_rise_h + 6)) begin
        t.status_mask[0] = 1;
        t.status_value[0] = view == 1;
      end
      if (status_expect_busy) begin
        t.status_mask[1] = 1;
        t.status_value[1] = 0;
      end else if (status_expect_empty && model.settled() && hcount - quiet_since_h > 40 &&
                   !read_waiting(0) && !read_waiting(1) && view == 0) begin
        t.status_mask[1] = 1;
        t.status_value[1] = 1;
      end
      return;
    end
    t.core_reg = 1;
    view = core_view(hcount);
    if (view == 1) begin
      t.exp = EXP_ERR;
      t.max_waits = 0;
      return;
    end
    if (view == 2) begin
      t.exp = EXP_EITHER;
      t.discard = 1;
      return;
    end
    t.exp = EXP_OK;
    if (h1_edge > 0 && hcount < h1_edge + 8) t.min_end_edge = h1_edge + 8;
    if (!t.write) begin
      t.seq = model.next_seq();
    end
    quiet_since_h = hcount;
  endfunction

  function automatic string txn_name(ahb_txn t);
    return $sformatf("%s %04h size %0d (address phase at hclk edge %0d)", t.write ? "write" : "read",
                     t.addr, t.size, t.addr_edge);
  endfunction

  function automatic void complete(ahb_txn t, bit err, logic [31:0] data);
    bit crossed;
    bit ok;
    t.err = err;
    t.rdata = data;
    t.end_edge = hcount;
    t.done = 1;
    if (!t.active) return;
    if (err) ahb_errors_seen++;
    else ahb_okay++;
    crossed = t.core_reg && t.addr_edge <= cr_fall_h + 2 && hcount > cr_fall_h;
    if (crossed) begin
      if (hcount > cr_fall_h + 5) fail({txn_name(t), " still waiting at the fifth hclk edge after core_rst_n fell"});
      if (!err && hcount > cr_fall_h + 3) fail({txn_name(t), " ended with OKAY after the core reset was seen"});
      if (!err && !t.write && !t.snap) fail({txn_name(t), " read answered with OKAY while the core was in reset"});
    end else begin
      if (t.exp == EXP_OK && err) fail({txn_name(t), " got ERROR, OKAY expected"});
      if (t.exp == EXP_ERR && !err) fail({txn_name(t), " got OKAY, ERROR expected"});
    end
    if (!err && t.min_end_edge > 0 && hcount < t.min_end_edge)
      fail($sformatf("%s completed at hclk edge %0d, before H9 (edge %0d) after hresetn", txn_name(t), hcount, t.min_end_edge));
    if (err) return;
    if (t.write) begin
      if (t.core_reg && !t.discard && !crossed) model.post_write(t.dir, t.waddr, t.wdata, $realtime);
      quiet_since_h = hcount;
      return;
    end
    if (t.status) begin
      if ((data & t.status_mask) !== t.status_value)
        fail($sformatf("%s returned STATUS %08h, expected %08h under mask %08h", txn_name(t), data, t.status_value, t.status_mask));
      return;
    end
    if (!t.core_reg) return;
    reads_checked++;
    if (t.snap) begin
      ok = t.snap_unknown;
      foreach (t.snap_values[i]) if (t.snap_values[i] === data) ok = 1;
      if (!ok) fail($sformatf("%s returned %08h, expected %08h", txn_name(t), data, t.snap_values.size() > 0 ? t.snap_values[0] : 0));
      return;
    end
    begin
      bit [31:0] values[$];
      bit unknown;
      model.retire_before(t.dir, t.seq);
      model.read_values(t.dir, t.waddr, values, unknown);
      if (!model.read_done(t.dir, t.seq, t.waddr, data))
        fail($sformatf("%s returned %08h, expected %08h%s", txn_name(t), data, values.size() > 0 ? values[0] : 0,
                       values.size() > 1 ? $sformatf(" or one of %0d values", values.size()) : ""));
    end
  endfunction

  task automatic drive_address_phase();
    if (aq.size() > 0) begin
      a_phase = aq.pop_front();
      drv_sel = a_phase.sel;
      drv_addr = a_phase.addr;
      drv_trans = a_phase.trans;
      drv_write = a_phase.write;
      drv_size = a_phase.size;
    end else begin
      a_phase = null;
      drv_sel = rnd(2);
      drv_addr = rnd32();
      drv_trans = 2'b00;
      drv_write = rnd(2);
      drv_size = rnd(8);
    end
  endtask

  task automatic take_address_phase();
    d_phase = a_phase;
    a_phase = null;
    d_err_first = 0;
    if (d_phase != null) begin
      d_phase.addr_edge = hcount;
      drv_wdata = d_phase.wdata;
      if (d_phase.sel) begin
        drv_other = 0;
        if (d_phase.trans[1]) expect_transfer(d_phase);
      end else begin
        drv_other = 1;
        other_count = d_phase.other_waits;
        drv_other_ready = other_count == 0;
      end
    end else begin
      drv_other = 0;
      drv_wdata = rnd32();
    end
  endtask

  function automatic bit ours_active(ahb_txn t);
    if (t == null) return 0;
    return t.sel && t.trans[1];
  endfunction

  function automatic bit other_slave(ahb_txn t);
    if (t == null) return 0;
    return !t.sel;
  endfunction

  function automatic bit busy(ahb_txn t);
    if (t == null) return 0;
    return !t.done;
  endfunction

  function automatic bit read_waiting(int d);
    if (!busy(d_phase)) return 0;
    return d_phase.core_reg && !d_phase.write && d_phase.dir == d;
  endfunction

  task automatic data_phase(logic ro, logic rs, logic [31:0] rdat, logic hr);
    if (ours_active(d_phase)) begin
      if (ro === 1'b0 && rs === 1'b0) begin
        if (d_err_first) fail({txn_name(d_phase), " ERROR response without its second cycle"});
        d_phase.waits++;
        if (d_phase.max_waits >= 0 && d_phase.waits == d_phase.max_waits + 1)
          fail($sformatf("%s has a wait state, none allowed", txn_name(d_phase)));
        if (d_phase.waits == 20000) fail({txn_name(d_phase), " never ends"});
        if (d_phase.core_reg && cr_fall_h >= d_phase.addr_edge - 2 && hcount == cr_fall_h + 6)
          fail({txn_name(d_phase), " still waiting at the sixth hclk edge after core_rst_n fell"});
      end else if (ro === 1'b0 && rs === 1'b1) begin
        if (d_err_first) fail({txn_name(d_phase), " ERROR first cycle repeated"});
        d_err_first = 1;
      end else if (ro === 1'b1 && rs === 1'b1) begin
        if (!d_err_first) fail({txn_name(d_phase), " ERROR response without its first cycle"});
        complete(d_phase, 1, rdat);
      end else if (ro === 1'b1 && rs === 1'b0) begin
        if (d_err_first) fail({txn_name(d_phase), " ERROR response without its second cycle"});
        complete(d_phase, 0, rdat);
      end else begin
        fail($sformatf("%s hreadyout %b hresp %b", txn_name(d_phase), ro, rs));
      end
      if (!(ro === 1'b1 && rs === 1'b0 && !d_phase.write) && rdat !== 32'h0)
        fail($sformatf("%s hrdata %08h outside the last cycle of an OKAY read", txn_name(d_phase), rdat));
    end else begin
      if (ahb_checking && (ro !== 1'b1 || rs !== 1'b0 || rdat !== 32'h0))
        fail($sformatf("slave outputs without a transfer: hreadyout %b hresp %b hrdata %08h", ro, rs, rdat));
      if (other_slave(d_phase)) begin
        if (hr === 1'b1) complete(d_phase, 0, rdat);
        else begin
          other_count--;
          drv_other_ready = other_count <= 0;
        end
      end else if (d_phase != null) begin
        complete(d_phase, 0, rdat);
      end
    end
  endtask

  function automatic void abandon(ahb_txn t);
    if (t == null) return;
    if (t.done) return;
    t.abandoned = 1;
    t.done = 1;
  endfunction

  always @(posedge hclk) begin
    logic ro;
    logic rs;
    logic [31:0] rdat;
    logic hr;
    hcount++;
    last_hclk_rise = $realtime;
    ro = hreadyout;
    rs = hresp;
    rdat = hrdata;
    hr = hready;
    if (hresetn !== 1'b1) begin
      h_reset_edges++;
      drv_hrst_sync = 0;
      d_phase = null;
      a_phase = null;
      drv_other = 0;
      drv_other_ready = 1;
      if (ahb_checking && h_reset_edges >= 2 && (ro !== 1'b1 || rs !== 1'b0 || rdat !== 32'h0))
        fail($sformatf("slave outputs during hresetn: hreadyout %b hresp %b hrdata %08h", ro, rs, rdat));
      if (hreset_release_req && hrst_async && $realtime - hreset_fall_time >= 32.0 * HCLK_PERIOD) begin
        drv_hrst_sync = 1;
        hreset_release_req = 0;
        h1_edge = hcount + 1;
        model.ahb_reset_done();
        drive_address_phase();
      end else begin
        drv_sel = 0;
        drv_trans = 2'b00;
      end
    end else begin
      data_phase(ro, rs, rdat, hr);
      if (hr === 1'b1) begin
        take_address_phase();
        drive_address_phase();
      end
    end
  end

  // bus tasks

  function automatic ahb_txn make_txn(bit write, bit [15:0] addr, bit [31:0] data);
    ahb_txn t;
    t = new();
    t.write = write;
    t.addr = addr;
    t.wdata = write ? data : rnd32();
    return t;
  endfunction

  task automatic wait_txn(ahb_txn t);
    while (!t.done) @(posedge hclk);
  endtask

  task automatic bus_write(bit [15:0] addr, bit [31:0] data, bit wait_done = 1);
    ahb_txn t;
    t = make_txn(1, addr, data);
    aq.push_back(t);
    if (wait_done) wait_txn(t);
  endtask

  task automatic bus_read(bit [15:0] addr, output bit [31:0] data, output bit err);
    ahb_txn t;
    t = make_txn(0, addr, 0);
    aq.push_back(t);
    wait_txn(t);
    data = t.rdata;
    err = t.err;
  endtask

  task automatic wait_bus_idle();
    while (aq.size() > 0 || a_phase != null || busy(d_phase)) @(posedge hclk);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
    #0.1;
  endtask

  function automatic bit [15:0] byte_addr(int d, int waddr);
    return {d[0], waddr[12:0], 2'b00};
  endfunction

  task automatic write_entry(int d, int base, int words, bit [351:0] image, bit wait_done = 1);
    for (int w = 0; w < words; w++) bus_write(byte_addr(d, base + w), image[32 * w +: 32], wait_done && w == words - 1);
  endtask

  task automatic run_writes(int d_first);
    int n0;
    int n1;
    int i0;
    int i1;
    ahb_txn last;
    n0 = stim.writes[0].size();
    n1 = stim.writes[1].size();
    i0 = 0;
    i1 = 0;
    while (i0 < n0 || i1 < n1) begin
      if (i0 < n0) begin
        last = make_txn(1, stim.writes[0][i0].addr, stim.writes[0][i0].data);
        aq.push_back(last);
        i0++;
      end
      if (i1 < n1) begin
        last = make_txn(1, stim.writes[1][i1].addr, stim.writes[1][i1].data);
        aq.push_back(last);
        i1++;
      end
      while (aq.size() > 8) @(posedge hclk);
    end
    wait_bus_idle();
    stim.writes[0].delete();
    stim.writes[1].delete();
  endtask

  // every command of the direction is done once a read of it returns
  task automatic sync(int d);
    bit [31:0] data;
    bit err;
    gap_req[d] = 1;
    bus_read(byte_addr(d, W_CTRL), data, err);
    gap_req[d] = 0;
  endtask

  task automatic sync_all();
    wait_bus_idle();
    sync(0);
    sync(1);
  endtask

  // command in a known slot: with the stream full, the command is left to
  // reach its pipeline and then exactly one slot opens
  task automatic exact_entry(int d, int base, int words, bit [351:0] image);
    int slots_before;
    if (mode[d] != MODE_FULL && mode[d] != MODE_SET) bench_fail("exact command without a full stream");
    if (model.pending_writes(d) != 0 || model.pending_writes(1 - d) != 0 || read_waiting(d))
      bench_fail("exact command with commands outstanding");
    write_entry(d, base, words, image, 1);
    wait_core(ARRIVAL_CYCLES);
    slots_before = exact_count[d];
    ovr[d].push_back('{valid: 0, exact: 1, frame: junk_frame()});
    while (exact_count[d] == slots_before) @(posedge core_clk);
    wait_core(ARRIVAL_CYCLES);
  endtask

  task automatic exact_entry_then(int d, int base, int words, bit [351:0] image, frame_t after[$]);
    int slots_before;
    if (model.pending_writes(d) != 0 || model.pending_writes(1 - d) != 0 || read_waiting(d))
      bench_fail("exact command with commands outstanding");
    write_entry(d, base, words, image, 1);
    wait_core(ARRIVAL_CYCLES);
    slots_before = exact_count[d];
    ovr[d].push_back('{valid: 0, exact: 1, frame: junk_frame()});
    foreach (after[i]) ovr[d].push_back('{valid: 1, exact: 0, frame: after[i]});
    key_set[d] = after;
    while (exact_count[d] == slots_before) @(posedge core_clk);
    wait_core(ARRIVAL_CYCLES);
  endtask

  task automatic set_lookup(int d, bit enable);
    bit [31:0] ctrl;
    int saved;
    ctrl = model.dirs[d].regs[W_CTRL];
    ctrl[0] = enable;
    saved = mode[d];
    if (saved != MODE_SET) mode[d] = MODE_FULL;
    exact_entry(d, W_CTRL, 1, ctrl);
    mode[d] = saved;
  endtask

  // reset control

  function automatic bit near_hclk_edge(realtime t);
    realtime since;
    since = t - last_hclk_rise;
    while (since >= HCLK_PERIOD) since -= HCLK_PERIOD;
    return since < 0.5 || HCLK_PERIOD - since < 0.5;
  endfunction

  function automatic bit near_core_edge(realtime t);
    realtime since;
    since = t - last_core_rise;
    while (since >= core_period) since -= core_period;
    return since < 0.5 || core_period - since < 0.5;
  endfunction

  task automatic check_outputs_zero();
    #0.2;
    for (int d = 0; d < 2; d++)
      if (act_seen[d] !== 64'h0) fail($sformatf("%s action outputs %s just after core_rst_n fell", dir_name(d), fmt_action(act_seen[d])));
  endtask

  task automatic core_reset_assert();
    if (near_hclk_edge($realtime)) #0.6;
    if (near_core_edge($realtime)) #0.6;
    if (near_hclk_edge($realtime)) #0.6;
    core_rst_n = 0;
    core_fall_time = $realtime;
    cr_fall_h = hcount;
    cr_rise_h = -1000;
    core_in_reset = 1;
    checking_on = 1;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < expq[d].size(); i++) begin
        expq[d][i].check = 1;
        expq[d][i].count = 1;
        expq[d][i].alts = '0;
      end
      ovr[d].delete();
    end
    if (busy(d_phase) && d_phase.core_reg && !d_phase.write && d_phase.exp == EXP_OK) begin
      d_phase.snap = 1;
      model.retire_before(d_phase.dir, d_phase.seq);
      model.read_values(d_phase.dir, d_phase.waddr, d_phase.snap_values, d_phase.snap_unknown);
    end
    model.core_reset();
    fork
      check_outputs_zero();
    join_none
  endtask

  // release between two core edges, away from both clocks' edges
  task automatic core_reset_release(int cycles);
    realtime target;
    real delay;
    target = core_fall_time + cycles * core_period + rnd(100) / 100.0;
    @(posedge core_clk);
    while ($realtime + core_period - 1.5 < target) @(posedge core_clk);
    delay = target - $realtime;
    if (delay < 1.0) delay = 1.0;
    #(delay);
    if (near_hclk_edge($realtime)) #0.6;
    core_rst_n = 1;
    core_in_reset = 0;
    cr_rise_h = hcount;
    key_accept_edge = ccount + 5;
    if (verbose) $display("core_rst_n rises at %0.3f ns after core edge %0d, first key at edge %0d", $realtime, ccount, key_accept_edge);
  endtask

  task automatic ahb_reset_assert();
    if (near_hclk_edge($realtime)) #0.6;
    hrst_async = 0;
    hreset_fall_time = $realtime;
    h_reset_edges = 0;
    ahb_checking = 1;
    abandon(d_phase);
    abandon(a_phase);
    foreach (aq[i]) abandon(aq[i]);
    aq.delete();
    h1_edge = 0;
    model.ahb_reset_fall();
  endtask

  // release after an hclk edge, at least 32 cycles after the fall
  task automatic ahb_reset_release();
    while (hrst_sync !== 1'b0) @(posedge hclk);
    #0.1;
    hrst_async = 1;
    hreset_release_req = 1;
    while (hresetn !== 1'b1) @(posedge hclk);
    #0.1;
  endtask

  // parallel branches are started with join_none and counted on completion, never joined,
  // because the coverage build splits long processes and loses the sync object of a join
  int releases_done = 0;
  int branches_done = 0;

  task automatic release_both_resets(int cycles);
    releases_done = 0;
    fork
      begin
        core_reset_release(cycles);
        releases_done++;
      end
      begin
        ahb_reset_release();
        releases_done++;
      end
    join_none
    wait (releases_done == 2);
  endtask

  task automatic power_up();
    #1;
    core_reset_assert();
    ahb_reset_assert();
    release_both_resets(32);
    wait_core(8);
    wait_hclk(10);
  endtask

  // tests

  // the key streams stop while the tables are written unless asked to run,
  // to keep the runs short
  task automatic program_tables(bit enable, bit keys_on = 0);
    int saved[2];
    saved = mode;
    if (!keys_on) begin
      mode[0] = MODE_OFF;
      mode[1] = MODE_OFF;
    end
    for (int d = 0; d < 2; d++) begin
      vtu_dir ctx;
      ctx = new();
      ctx.regs = model.dirs[d].regs;
      ctx.known = model.dirs[d].known;
      stim.make_tables(d, ctx);
    end
    if (verbose) $display("%0.1f: programming tables", $realtime);
    run_writes(0);
    if (verbose) $display("%0.1f: tables written", $realtime);
    sync_all();
    if (verbose) $display("%0.1f: tables synced", $realtime);
    mode = saved;
    if (enable) begin
      set_lookup(0, 1);
      set_lookup(1, 1);
    end
    if (verbose) $display("%0.1f: lookups enabled", $realtime);
  endtask

  task automatic background_reads(int cycles, int d_mask);
    int end_edge;
    bit [31:0] data;
    bit err;
    int d;
    int waddr;
    end_edge = hcount + cycles;
    while (hcount < end_edge) begin
      d = d_mask == 3 ? rnd(2) : d_mask - 1;
      case (rnd(8))
        0: waddr = W_TPID + rnd(4);
        1: waddr = W_L2 + rnd(128);
        2: waddr = W_SPILL + 16 * rnd(SPILL_ENTRIES) + rnd(11);
        3: waddr = W_L3 + 2 * ((stim.l3_base[d] + rnd(64)) % 512) + rnd(2);
        4: waddr = W_LANE + 2 * (512 * rnd(4) + (stim.bucket_base[d] + rnd(64)) % 512) + rnd(2);
        5: waddr = W_ACTION + 2 * ((stim.action_base[d] + rnd(32)) % 512) + rnd(2);
        6: waddr = W_PROFILE + rnd(16);
        default: waddr = chance(50) ? W_PCP + rnd(8) : (chance(50) ? W_ROOT : W_STATUS);
      endcase
      bus_read(byte_addr(d, waddr), data, err);
      wait_hclk(rnd(20));
    end
  endtask

  task automatic report_figures();
    $display("FIGURE ig_lookups_per_cycle %0.3f", real'(actions_seen[0]) / real'(ccount_window));
    $display("FIGURE eg_lookups_per_cycle %0.3f", real'(actions_seen[1]) / real'(ccount_window));
    $display("FIGURE latency_cycles %0d", latency_cycles[0]);
  endtask


  task automatic test_workload();
    int start;
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;
    idle_pct[0] = 30;
    idle_pct[1] = 30;
    program_tables(1, 1);
    mode[0] = MODE_OFF;
    mode[1] = MODE_OFF;
    wait_core(20);
    latency_armed[0] = 1;
    latency_armed[1] = 1;
    mode[0] = MODE_FULL;
    mode[1] = MODE_FULL;
    wait_core(LATENCY + 2);
    actions_seen[0] = 0;
    actions_seen[1] = 0;
    start = ccount;
    wait_core(4000);
    ccount_window = ccount - start;
    if (latency_cycles[0] != LATENCY || latency_cycles[1] != LATENCY)
      fail($sformatf("latency %0d and %0d cycles, %0d expected", latency_cycles[0], latency_cycles[1], LATENCY));
    report_figures();
    mode[0] = MODE_OFF;
    mode[1] = MODE_OFF;
    wait_core(LATENCY + 4);
  endtask

  // Both pipelines stay idle for idle_cycles after the tables are written, with the bus
  // quiet. The window is printed for the power measurement, and every action output must
  // stay zero in it. Keys then resume and are checked, to show the gated stages wake up.
  // Under idle_still an empty slot keeps the last frame on the key bus, as the parser does.
  task automatic test_idle();
    int idle_cycles;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 1500;
    program_tables(1);
    wait_bus_idle();
    wait_core(LATENCY + 4);
    actions_seen[0] = 0;
    actions_seen[1] = 0;
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    in_idle_window = 1;
    wait_core(idle_cycles);
    in_idle_window = 0;
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    $display("idle window: key buses changed in %0d ingress and %0d egress cycles", key_bus_changes[0], key_bus_changes[1]);
    for (int d = 0; d < 2; d++) begin
      if (actions_seen[d] != 0)
        fail($sformatf("%s pipeline gave %0d actions in %0d idle cycles", dir_name(d), actions_seen[d], idle_cycles));
      read_check(d, W_STATUS);
      actions_seen[d] = 0;
    end
    mode[0] = MODE_FULL;
    mode[1] = MODE_FULL;
    wait_core(200);
    mode[0] = MODE_OFF;
    mode[1] = MODE_OFF;
    wait_core(LATENCY + 4);
    for (int d = 0; d < 2; d++)
      if (actions_seen[d] != 200)
        fail($sformatf("%s pipeline gave %0d actions for 200 keys after the idle window", dir_name(d), actions_seen[d]));
  endtask

  // table helpers

  function automatic int dead_entry(int d);
    case (rnd(3))
      0: return W_L3 + 2 * ((stim.l3_base[d] + 64 + rnd(448)) % 512);
      1: return W_LANE + 2 * (512 * rnd(4) + (stim.bucket_base[d] + 64 + rnd(448)) % 512);
      default: return W_ACTION + 2 * ((stim.action_base[d] + 32 + rnd(480)) % 512);
    endcase
  endfunction

  function automatic int known_word(int d);
    case (rnd(9))
      0: return W_TPID + rnd(4);
      1: return W_L2 + rnd(128);
      2: return W_SPILL + 16 * rnd(SPILL_ENTRIES) + rnd(11);
      3: return W_L3 + 2 * ((stim.l3_base[d] + rnd(64)) % 512) + rnd(2);
      4: return W_LANE + 2 * (512 * rnd(4) + (stim.bucket_base[d] + rnd(64)) % 512) + rnd(2);
      5: return W_ACTION + 2 * ((stim.action_base[d] + rnd(32)) % 512) + rnd(2);
      6: return W_PROFILE + rnd(16);
      7: return W_PCP + rnd(8);
      default: return chance(50) ? W_ROOT : W_CTRL;
    endcase
  endfunction

  task automatic read_check(int d, int waddr);
    bit [31:0] data;
    bit err;
    bus_read(byte_addr(d, waddr), data, err);
  endtask

  task automatic bus_at_edge(ahb_txn t, int at_edge);
    wait_bus_idle();
    if (hcount > at_edge - 2) bench_fail($sformatf("transfer for hclk edge %0d scheduled at edge %0d", at_edge, hcount));
    while (hcount < at_edge - 2) @(posedge hclk);
    #0.1;
    aq.push_back(t);
    wait_txn(t);
  endtask

  // flop tables of the last program again after a core reset; spill
  // entries and the odd level-2 nodes stay cleared unless asked for, to
  // keep the runs short
  task automatic restore_flops(bit enable, bit spill = 0);
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < stim.flop_writes[d].size(); i++) begin
        int waddr;
        waddr = stim.flop_writes[d][i].addr[14:2];
        if (waddr >= W_SPILL && !spill) continue;
        if (waddr >= W_L2 && waddr < W_SPILL && waddr % 4 >= 2 && !spill) continue;
        stim.writes[d].push_back(stim.flop_writes[d][i]);
      end
    end
    run_writes(0);
    sync_all();
    if (enable) begin
      set_lookup(0, 1);
      set_lookup(1, 1);
    end
  endtask

  task automatic background_traffic(int cycles, int d_mask, bit dead_writes);
    int end_edge;
    int d;
    int base;
    end_edge = hcount + cycles;
    while (hcount < end_edge) begin
      d = d_mask == 3 ? rnd(2) : d_mask - 1;
      if (dead_writes && chance(40)) begin
        base = dead_entry(d);
        write_entry(d, base, 2, {rnd64(), rnd64()}, 1);
      end else begin
        read_check(d, known_word(d));
      end
      wait_hclk(rnd(12));
    end
  endtask

  // coverage of the lookups checked so far
  function automatic void check_coverage();
    string names[6] = '{"disabled", "level-2 invalid", "level-2 leaf", "level-3 invalid", "level-3 leaf", "level-3 node"};
    $display("coverage: walk ends %0d disabled, %0d L2 invalid, %0d L2 leaf, %0d L3 invalid, %0d L3 leaf, %0d L3 node",
             model.walk_ends[0], model.walk_ends[1], model.walk_ends[2], model.walk_ends[3], model.walk_ends[4], model.walk_ends[5]);
    $display("coverage: winners %0d miss, %0d spill, %0d lane (%0d %0d %0d %0d); ties spill-lane %0d, lane-lane %0d, spill-spill %0d",
             model.winners[0], model.winners[1], model.winners[2], model.lane_wins[0], model.lane_wins[1], model.lane_wins[2],
             model.lane_wins[3], model.ties_spill_lane, model.ties_lane_lane, model.ties_spill_spill);
    $display("coverage: tags %0d untagged, %0d single, %0d double, %0d priority; %0d walks with a field above bit 151",
             model.tag_formats[0], model.tag_formats[1], model.tag_formats[2], model.tag_formats[3], model.high_fields);
    for (int i = 0; i < 6; i++) begin
      if (model.walk_ends[i] == 0) fail({"coverage: no lookup ended with ", names[i]});
      if (i >= 2 && i != 3 && $countones(model.profiles_seen[i]) < 2) fail({"coverage: fewer than two profiles after ", names[i]});
    end
    for (int i = 0; i < 3; i++) if (model.winners[i] == 0) fail("coverage: a winner kind never seen");
    for (int i = 0; i < 4; i++) if (model.lane_wins[i] == 0 || model.tag_formats[i] == 0) fail("coverage: a lane or a tag format never seen");
    if (model.ties_spill_lane == 0 || model.ties_lane_lane == 0 || model.ties_spill_spill == 0) fail("coverage: a kind of tie never seen");
    if (model.high_fields == 0) fail("coverage: no field above bit 151");
    for (int d = 0; d < 2; d++) begin
      $display("coverage: %s lookups reached %0d of the 64 level-2 nodes", dir_name(d), $countones(model.l2_seen[d]));
      if ($countones(model.l2_seen[d]) < 56) fail($sformatf("coverage: %s lookups reached fewer than 56 level-2 nodes", dir_name(d)));
    end
    for (int w = 0; w < 7; w++) if (model.dirs[0].width_seen[w] + model.dirs[1].width_seen[w] == 0) fail($sformatf("coverage: no cut of width %0d", w));
  endfunction

  task automatic test_random();
    int rounds;
    int d;
    int n;
    bit [31:0] tpid;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 2;
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;
    idle_pct[0] = 30;
    idle_pct[1] = 30;
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        set_lookup(0, 0);
        set_lookup(1, 0);
      end
      // the last table set cuts the root on address bits, to reach every level-2 node
      stim.spread_root = round == rounds - 1;
      program_tables(1);
      idle_pct[0] = 5 + rnd(45);
      idle_pct[1] = 5 + rnd(45);
      background_traffic(1000, 3, 0);

      // a TPID disabled and enabled again
      d = rnd(2);
      n = model.dirs[d].info.tpid_outer >= 0 ? model.dirs[d].info.tpid_outer : rnd(4);
      tpid = model.dirs[d].regs[W_TPID + n];
      tpid[16] = !tpid[16];
      mode[d] = MODE_FULL;
      exact_entry(d, W_TPID + n, 1, tpid);
      mode[d] = MODE_RANDOM;
      wait_core(300);
      tpid[16] = !tpid[16];
      mode[d] = MODE_FULL;
      exact_entry(d, W_TPID + n, 1, tpid);
      mode[d] = MODE_RANDOM;

      // lookups off for a while
      set_lookup(d, 0);
      wait_core(200);
      set_lookup(d, 1);
      background_traffic(200, 3, 0);
    end
    check_coverage();
  endtask

  // updates in a known slot while keys that use the entry arrive in every cycle

  function automatic bit find_frame(int d, int kind, output frame_t frame);
    action_t act;
    walk_info_t info;
    for (int tries = 0; tries < 400; tries++) begin
      frame = tries < 200 && stim.pool[d].size() > 0 ? stim.pool[d][rnd(stim.pool[d].size())] : stim.random_frame(model.dirs[d]);
      act = model.predict_plain(d, frame);
      info = model.dirs[d].info;
      case (kind)
        REG_L2: if (info.l2_index >= 0) return 1;
        REG_L3: if (info.l3_index >= 0) return 1;
        REG_LANE, REG_PROFILE: if (info.walk_end inside {END_L2_LEAF, END_L3_LEAF, END_L3_NODE}) return 1;
        REG_TPID: if (info.tpid_outer >= 0) return 1;
        REG_ACTION, REG_PCP: if (info.ptr >= 0) return 1;
        default: return 1;
      endcase
    end
    return 0;
  endfunction

  function automatic bit [351:0] new_image(int d, int kind, int base, walk_info_t info);
    bit [351:0] image;
    image = '0;
    case (kind)
      REG_L2: image[63:0] = stim.l2_image(d);
      REG_L3: image[63:0] = stim.l3_image(d);
      REG_LANE: image[63:0] = stim.lane_image(d, model.dirs[d], info.bucket);
      REG_ACTION: image[63:0] = rnd64();
      REG_TPID: image[31:0] = chance(50) ? model.dirs[d].regs[base] ^ 32'h1_0000 : stim.tpid_image();
      REG_ROOT: image[31:0] = {rnd(1024), stim.random_sel(), stim.random_sel()};
      REG_PROFILE: image[31:0] = stim.profile_image();
      REG_PCP: image[31:0] = rnd32();
      REG_CTRL: image[31:0] = stim.ctrl_image(d, chance(70));
      default: image = stim.spill_image(d, model.dirs[d]);
    endcase
    return image;
  endfunction

  task automatic update_entry(int d, int kind, int lane);
    frame_t frame;
    frame_t others[$];
    walk_info_t info;
    action_t before_act;
    action_t after_act;
    bit [351:0] image;
    reg_info_t r;
    int base;
    int words;
    if (!find_frame(d, kind, frame)) begin
      updates_skipped++;
      return;
    end
    before_act = model.predict_plain(d, frame);
    info = model.dirs[d].info;
    case (kind)
      REG_L2: base = W_L2 + 2 * info.l2_index;
      REG_L3: base = W_L3 + 2 * info.l3_index;
      REG_LANE: base = W_LANE + 2 * (512 * lane + info.bucket);
      REG_ACTION: base = W_ACTION + 2 * info.ptr;
      REG_TPID: base = W_TPID + info.tpid_outer;
      REG_ROOT: base = W_ROOT;
      REG_PROFILE: base = W_PROFILE + info.profile;
      REG_PCP: base = W_PCP + info.pcp_profile;
      REG_CTRL: base = W_CTRL;
      default: base = W_SPILL + 16 * rnd(SPILL_ENTRIES);
    endcase
    r = decode(base);
    words = r.words;
    for (int tries = 0; tries < 60; tries++) begin
      image = new_image(d, kind, base, info);
      after_act = model.predict_with(d, frame, base, words, stim_masked(base, words, image));
      if (after_act != before_act) break;
    end

    // keys that use the entry in every cycle, and now and then another one
    key_set[d].delete();
    for (int i = 0; i < 6; i++) key_set[d].push_back(frame);
    key_set[d].push_back(stim.pick(d, model.dirs[d]));
    mode[d] = MODE_SET;
    wait_core(4);
    exact_entry(d, base, words, image);
    updates_done++;
    if (after_act != before_act) updates_changed++;
  endtask

  function automatic bit [351:0] stim_masked(int base, int words, bit [351:0] image);
    for (int w = 0; w < words; w++) image[32 * w +: 32] = image[32 * w +: 32] & word_mask(base + w);
    return image;
  endfunction

  // spill entry rewritten between two back-to-back keys, the first matching
  // only the old entry (or both, same_key) and the second only the new one
  task automatic update_spill_pair(int d, bit same_key);
    frame_t first;
    frame_t second;
    frame_t after[$];
    bit [351:0] old_image;
    bit [351:0] new_image_bits;
    bit [151:0] key1;
    bit [151:0] key2;
    action_t act;
    int p1;
    int p2;
    void'(find_frame(d, REG_ACTION, first));
    act = model.predict_plain(d, first);
    key1 = model.dirs[d].info.key;
    second = first;
    for (int tries = 0; tries < 50 && !same_key; tries++) begin
      void'(find_frame(d, REG_ACTION, second));
      act = model.predict_plain(d, second);
      key2 = model.dirs[d].info.key;
      if (key2 != key1) break;
    end
    if (same_key) key2 = key1;
    p1 = rnd(32);
    p2 = (p1 + 1 + rnd(31)) % 32;
    p1 = (stim.action_base[d] + p1) % 512;
    p2 = (stim.action_base[d] + p2) % 512;

    old_image = '0;
    old_image[151:0] = key1;
    old_image[32 * 5 +: 152] = '1;
    old_image[32 * 10 +: 32] = {1'b1, 14'd0, 9'(p1), 2'd0, 6'd63};
    new_image_bits = '0;
    new_image_bits[151:0] = key2;
    new_image_bits[32 * 5 +: 152] = '1;
    new_image_bits[32 * 10 +: 32] = {1'b1, 14'd0, 9'(p2), 2'd0, 6'(same_key ? 62 : 63)};

    key_set[d].delete();
    key_set[d].push_back(first);
    mode[d] = MODE_SET;
    exact_entry(d, W_SPILL, 11, stim_masked(W_SPILL, 11, old_image));
    for (int i = 0; i < 20; i++) after.push_back(second);
    exact_entry_then(d, W_SPILL, 11, stim_masked(W_SPILL, 11, new_image_bits), after);
    updates_done++;
  endtask

  task automatic test_updates();
    int kinds[10] = '{REG_L2, REG_L3, REG_LANE, REG_ACTION, REG_TPID, REG_ROOT, REG_PROFILE, REG_PCP, REG_CTRL, REG_SPILL};
    int rounds;
    int saved;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 2;
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;
    idle_pct[0] = 25;
    idle_pct[1] = 25;
    program_tables(1);
    for (int round = 0; round < rounds; round++) begin
      for (int d = 0; d < 2; d++) begin
        // a level-2 node twice in a row, then every other table
        update_entry(d, REG_L2, 0);
        update_entry(d, REG_L2, 0);
        update_spill_pair(d, 0);
        update_spill_pair(d, 1);
        foreach (kinds[i]) begin
          if (kinds[i] == REG_LANE) for (int k = 0; k < 4; k++) update_entry(d, REG_LANE, k);
          else update_entry(d, kinds[i], 0);
          if (model.dirs[d].regs[W_CTRL][0] == 0) begin
            mode[d] = MODE_FULL;
            set_lookup(d, 1);
          end
        end
        mode[d] = MODE_RANDOM;
      end
      background_traffic(300, 3, 0);
    end
    $display("updates: %0d entries rewritten in a known slot, %0d of them changing the action of the key that used them, %0d skipped for want of a key",
             updates_done, updates_changed, updates_skipped);
    if (updates_skipped > updates_done / 10) fail("updates: too many rewrites found no key that uses the entry");
    if (updates_changed < updates_done / 2) fail("updates: too few rewrites changed an action");
  endtask

  // bus protocol

  task automatic ahb_one(bit write, bit [15:0] addr, bit [2:0] size, bit [31:0] data);
    ahb_txn t;
    t = make_txn(write, addr, data);
    t.size = size;
    aq.push_back(t);
    wait_txn(t);
  endtask

  function automatic bit write_stalled(int waits);
    if (!busy(d_phase)) return 0;
    return d_phase.write && d_phase.waits > waits;
  endfunction

  task automatic test_ahb();
    int d;
    int base;
    ahb_txn t;
    ahb_txn list[$];
    bit [31:0] data;
    bit err;
    bit [15:0] unmapped[$];
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;
    idle_pct[0] = 30;
    idle_pct[1] = 30;
    program_tables(1);

    // status and posted writes after a quiet time
    sync_all();
    wait_hclk(60);
    status_expect_empty = 1;
    read_check(0, W_STATUS);
    read_check(1, W_STATUS);
    status_expect_empty = 0;
    for (int i = 0; i < 4; i++) begin
      d = rnd(2);
      t = make_txn(1, byte_addr(d, dead_entry(d)), rnd32());
      t.max_waits = 0;
      aq.push_back(t);
    end
    wait_bus_idle();

    // sizes and alignments, on a register and on a table word
    for (int size = 0; size < 8; size++) begin
      for (int low = 0; low < 4; low++) begin
        d = rnd(2);
        base = dead_entry(d);
        ahb_one(1, byte_addr(d, base) | low, size, rnd32());
        ahb_one(0, byte_addr(d, base + 1) | low, size, 0);
        ahb_one(1, byte_addr(d, W_CTRL) | low, size, size == 2 && low == 0 ? model.dirs[d].regs[W_CTRL] : rnd32());
        ahb_one(0, byte_addr(d, W_CTRL) | low, size, 0);
        ahb_one(0, byte_addr(d, W_STATUS) | low, size, 0);
      end
    end

    // unmapped addresses and STATUS writes in both halves
    unmapped = '{16'h0008, 16'h000C, 16'h0024, 16'h003C, 16'h00A0, 16'h01FC, 16'h042C, 16'h043C,
                 16'h08EC, 16'h08FC, 16'h0FFC, 16'h7000, 16'h7FFC};
    unmapped.push_back(16'h0400 + 64 * SPILL_ENTRIES);
    unmapped.push_back(16'h0400 + 64 * SPILL_ENTRIES + 16'h28);
    for (int i = 0; i < 20; i++) begin
      bit [15:0] a;
      reg_info_t r;
      a = {1'b0, 13'(rnd(8192)), 2'b00};
      r = decode(a[14:2]);
      if (r.kind == REG_NONE) unmapped.push_back(a);
    end
    foreach (unmapped[i]) begin
      for (d = 0; d < 2; d++) begin
        ahb_one(1, unmapped[i] | (d << 15), 2, rnd32());
        ahb_one(0, unmapped[i] | (d << 15), 2, 0);
      end
    end
    ahb_one(1, byte_addr(0, W_STATUS), 2, rnd32());
    ahb_one(1, byte_addr(1, W_STATUS), 2, rnd32());

    // every table kind read back, both halves
    for (d = 0; d < 2; d++) begin
      read_check(d, W_CTRL);
      read_check(d, W_ROOT);
      for (int n = 0; n < 4; n++) read_check(d, W_TPID + n);
      for (int n = 0; n < 16; n++) read_check(d, W_PROFILE + n);
      for (int n = 0; n < 8; n++) read_check(d, W_PCP + n);
      for (int n = 0; n < 4; n++) read_check(d, W_L2 + rnd(128));
      for (int w = 0; w < 11; w++) read_check(d, W_SPILL + 16 * rnd(SPILL_ENTRIES) + w);
      for (int n = 0; n < 4; n++) read_check(d, W_L3 + 2 * ((stim.l3_base[d] + rnd(64)) % 512) + rnd(2));
      for (int k = 0; k < 4; k++) read_check(d, W_LANE + 2 * (512 * k + (stim.bucket_base[d] + rnd(64)) % 512) + rnd(2));
      for (int n = 0; n < 4; n++) read_check(d, W_ACTION + 2 * ((stim.action_base[d] + rnd(32)) % 512) + rnd(2));
    end

    // reads right behind writes to the same entry, and the staging kept after a commit
    for (int i = 0; i < 6; i++) begin
      d = rnd(2);
      base = dead_entry(d);
      bus_write(byte_addr(d, base), rnd32(), 0);
      bus_write(byte_addr(d, base + 1), rnd32(), 0);
      read_check(d, base);
      read_check(d, base + 1);
      base = dead_entry(d);
      bus_write(byte_addr(d, base + 1), rnd32(), 0);
      read_check(d, base);
    end

    // idle and busy transfers, and transfers to the other slave with wait states
    for (int i = 0; i < 60; i++) begin
      d = rnd(2);
      t = make_txn(rnd(2), chance(50) ? byte_addr(d, W_CTRL) : byte_addr(d, dead_entry(d)), rnd32());
      case (rnd(4))
        0: t.trans = 2'b00;
        1: t.trans = 2'b01;
        2: begin
          t.sel = 0;
          t.trans = 2'b10 | rnd(2);
          t.other_waits = rnd(4);
        end
        default: if (t.addr[14:2] == W_CTRL) t.wdata = model.dirs[d].regs[W_CTRL];
      endcase
      aq.push_back(t);
      if (chance(30)) wait_bus_idle();
    end
    wait_bus_idle();
    sync_all();
    read_check(0, W_CTRL);
    read_check(1, W_CTRL);

    // full path into the core: seven commits complete while the stream is
    // full and the eighth waits; they are spaced so that each one has moved
    // on before the next is posted
    d = rnd(2);
    mode[d] = MODE_FULL;
    wait_core(4);
    list.delete();
    for (int i = 0; i < 10; i++) begin
      base = dead_entry(d);
      t = make_txn(1, byte_addr(d, base + 1), rnd32());
      if (i < 7) t.max_waits = 0;
      list.push_back(t);
    end
    for (int i = 0; i < 7; i++) begin
      aq.push_back(list[i]);
      wait_txn(list[i]);
      if (i == 2) begin
        status_expect_busy = 1;
        read_check(d, W_STATUS);
        status_expect_busy = 0;
      end
      wait_hclk(20);
    end
    aq.push_back(list[7]);
    aq.push_back(list[8]);
    aq.push_back(list[9]);
    wait_hclk(200);
    if (list[7].done) fail("an eighth posted write completed while the key stream was full");
    mode[d] = MODE_RANDOM;
    wait_bus_idle();

    // a read that waits under a full key stream
    d = rnd(2);
    mode[d] = MODE_FULL;
    t = make_txn(0, byte_addr(d, known_word(d)), 0);
    aq.push_back(t);
    wait_hclk(300);
    if (t.done) fail("a read completed while the key stream was full");
    mode[d] = MODE_RANDOM;
    wait_txn(t);

    // staged writes behind a commit that waits
    d = rnd(2);
    mode[d] = MODE_FULL;
    for (int i = 0; i < 3; i++) begin
      base = dead_entry(d);
      bus_write(byte_addr(d, base), rnd32(), 0);
      bus_write(byte_addr(d, base + 1), rnd32(), 0);
      list.push_back(make_txn(0, byte_addr(d, base), 0));
    end
    wait_bus_idle();
    wait_hclk(50);
    mode[d] = MODE_RANDOM;
    sync(d);
    for (int i = 0; i < 3; i++) read_check(d, list[list.size() - 3 + i].addr[14:2]);

    // commands with no key at all
    mode[0] = MODE_OFF;
    mode[1] = MODE_OFF;
    for (int i = 0; i < 20; i++) begin
      d = rnd(2);
      if (chance(50)) write_entry(d, dead_entry(d), 2, {rnd64(), rnd64()}, 0);
      else read_check(d, known_word(d));
    end
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;

    // commands of both directions interleaved
    for (int i = 0; i < 80; i++) begin
      d = rnd(2);
      if (chance(60)) begin
        base = dead_entry(d);
        bus_write(byte_addr(d, base + rnd(2)), rnd32(), 0);
      end else begin
        read_check(d, chance(50) ? dead_entry(d) + rnd(2) : known_word(d));
      end
    end
    sync_all();
  endtask

  // resets

  task automatic write_known(int d, int base, bit wait_done);
    bit [351:0] image;
    reg_info_t r;
    r = decode(base);
    case (r.kind)
      REG_L3: image[63:0] = stim.l3_image(d);
      REG_LANE: image[63:0] = stim.lane_image(d, model.dirs[d], r.index % 512);
      default: image[63:0] = rnd64();
    endcase
    write_entry(d, base, 2, image, wait_done);
  endtask

  function automatic int live_sram(int d);
    case (rnd(3))
      0: return W_L3 + 2 * ((stim.l3_base[d] + rnd(64)) % 512);
      1: return W_LANE + 2 * (512 * rnd(4) + (stim.bucket_base[d] + rnd(64)) % 512);
      default: return W_ACTION + 2 * ((stim.action_base[d] + rnd(32)) % 512);
    endcase
  endfunction

  task automatic read_back(int d, int bases[$]);
    foreach (bases[i]) begin
      read_check(d, bases[i]);
      read_check(d, bases[i] + 1);
    end
  endtask

  // every entry that a reset left with more than one allowed value is read
  task automatic read_ambiguous();
    int bases[$];
    reg_info_t r;
    for (int d = 0; d < 2; d++) begin
      bases.delete();
      foreach (model.dirs[d].amb[base]) bases.push_back(base);
      foreach (bases[i]) begin
        r = decode(bases[i]);
        for (int w = 0; w < r.words; w++) read_check(d, bases[i] + w);
      end
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    core_reset_release(cycles);
  endtask

  task automatic ahb_reset_pulse();
    ahb_reset_assert();
    ahb_reset_release();
  endtask

  task automatic settle_after_reset();
    wait_core(12);
    wait_hclk(12);
  endtask

  task automatic resets_core();
    int d;
    int bases[2][$];
    ahb_txn t;
    int base;
    program_tables(1);
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;

    // mid-traffic, with bus traffic around it and a full stream at the release
    if (verbose) $display("%0.1f: mid-traffic, with bus traffic around it and a full stream at the release", $realtime);
    for (int i = 0; i < 2; i++) begin
      branches_done = 0;
      fork
        begin
          background_traffic(200, 3, 0);
          branches_done++;
        end
        begin
          wait_hclk(20 + rnd(100));
          #(rnd(1000) / 100.0);
          core_reset_assert();
          mode[0] = MODE_FULL;
          mode[1] = MODE_FULL;
          core_reset_release(32 + rnd(8));
          wait_core(12);
          mode[0] = MODE_RANDOM;
          mode[1] = MODE_RANDOM;
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      settle_after_reset();
      for (int n = 0; n < 6; n++) read_check(rnd(2), known_word(rnd(2)));
      restore_flops(1);
      background_traffic(100, 3, 0);
    end

    // an access at each hclk edge around the first accepted one
    if (verbose) $display("%0.1f: an access at each hclk edge around the first accepted one", $realtime);
    for (int after = 3; after <= 6; after++) begin
      for (int write = 0; write < 2; write++) begin
        d = rnd(2);
        core_reset_pulse(32);
        t = make_txn(write, byte_addr(d, write ? dead_entry(d) + 1 : known_word(d)), rnd32());
        bus_at_edge(t, cr_rise_h + after);
        settle_after_reset();
      end
    end
    restore_flops(1);

    // a read outstanding under a full stream, then the core reset
    if (verbose) $display("%0.1f: a read outstanding under a full stream, then the core reset", $realtime);
    for (int i = 0; i < 3; i++) begin
      d = rnd(2);
      mode[d] = MODE_FULL;
      t = make_txn(0, byte_addr(d, known_word(d)), 0);
      aq.push_back(t);
      wait_hclk(30 + rnd(40));
      if (t.done) fail("a read completed while the key stream was full");
      #(rnd(1000) / 100.0);
      core_reset_pulse(32);
      wait_txn(t);
      if (!t.err) fail("a read outstanding at the core reset ended with OKAY");
      mode[d] = MODE_RANDOM;
      settle_after_reset();
    end
    restore_flops(1);

    // table writes cut by a core reset at a random phase, every word read back
    if (verbose) $display("%0.1f: table writes cut by a core reset at a random phase, every word read back", $realtime);
    for (int i = 0; i < 3; i++) begin
      bases[0].delete();
      bases[1].delete();
      for (int n = 0; n < 24; n++) begin
        d = rnd(2);
        base = live_sram(d);
        bases[d].push_back(base);
        write_known(d, base, 0);
      end
      wait_hclk(4 + rnd(30));
      #(rnd(1000) / 100.0);
      core_reset_pulse(32);
      settle_after_reset();
      read_back(0, bases[0]);
      read_back(1, bases[1]);

      // a commit that landed after the reset took a cleared staging word, so
      // the words are written again before lookups use them
      for (int n = 0; n < bases[0].size(); n++) write_known(0, bases[0][n], 0);
      for (int n = 0; n < bases[1].size(); n++) write_known(1, bases[1][n], 0);
      wait_bus_idle();
    end
    read_ambiguous();
    restore_flops(1, 1);

    // a write waiting on a full queue when the core reset falls
    if (verbose) $display("%0.1f: a write waiting on a full queue when the core reset falls", $realtime);
    for (int i = 0; i < 2; i++) begin
      d = rnd(2);
      mode[d] = MODE_FULL;
      bases[d].delete();
      for (int n = 0; n < 12; n++) begin
        base = dead_entry(d);
        bases[d].push_back(base);
        bus_write(byte_addr(d, base + 1), rnd32(), 0);
      end
      while (!write_stalled(3)) @(posedge hclk);
      #(rnd(1000) / 100.0);
      core_reset_pulse(32);
      mode[d] = MODE_RANDOM;
      wait_bus_idle();
      settle_after_reset();
      read_back(d, bases[d]);
    end
    restore_flops(1);

    // minimum-length pulses at random times under random traffic
    if (verbose) $display("%0.1f: minimum-length pulses at random times under random traffic", $realtime);
    for (int i = 0; i < 3; i++) begin
      branches_done = 0;
      fork
        begin
          background_traffic(150, 3, 1);
          branches_done++;
        end
        begin
          wait_hclk(rnd(120));
          #(rnd(1000) / 100.0);
          core_reset_pulse(32);
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      settle_after_reset();
    end
    restore_flops(1, 1);
    background_traffic(100, 3, 0);
  endtask

  task automatic resets_ahb();
    int d;
    ahb_txn t;
    ahb_txn second;
    int base;
    bit [31:0] data;
    bit err;
    program_tables(1);
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;

    // mid-traffic, lookups go on
    for (int i = 0; i < 3; i++) begin
      branches_done = 0;
      fork
        begin
          background_traffic(200, 3, 1);
          branches_done++;
        end
        begin
          wait_hclk(20 + rnd(100));
          #(rnd(1000) / 100.0);
          ahb_reset_pulse();
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      settle_after_reset();
      for (int n = 0; n < 8; n++) read_check(rnd(2), known_word(rnd(2)));
    end

    // the first transfers after the release
    for (int i = 0; i < 8; i++) begin
      d = rnd(2);
      base = dead_entry(d);
      ahb_reset_assert();
      case (i % 4)
        0: begin
          aq.push_back(make_txn(1, byte_addr(d, base), rnd32()));
          aq.push_back(make_txn(1, byte_addr(d, base + 1), rnd32()));
        end
        1: aq.push_back(make_txn(1, byte_addr(d, base + 1), rnd32()));
        2: begin
          aq.push_back(make_txn(0, byte_addr(d, W_STATUS), 0));
          aq.push_back(make_txn(0, byte_addr(d, known_word(d)), 0));
        end
        default: aq.push_back(make_txn(0, byte_addr(d, known_word(d)), 0));
      endcase
      ahb_reset_release();
      wait_bus_idle();
      sync(d);
      read_check(d, base);
      read_check(d, base + 1);
    end

    // a read outstanding under a full stream, then hresetn, then known values
    for (int i = 0; i < 3; i++) begin
      d = rnd(2);
      mode[d] = MODE_FULL;
      t = make_txn(0, byte_addr(d, known_word(d)), 0);
      aq.push_back(t);
      wait_hclk(20 + rnd(40));
      ahb_reset_pulse();
      wait_hclk(rnd(5));
      mode[d] = MODE_RANDOM;
      for (int n = 0; n < 6; n++) read_check(d, known_word(d));
    end

    // a read in the pipeline when hresetn falls
    for (int k = 0; k < 16; k++) begin
      d = rnd(2);
      mode[d] = MODE_FULL;
      t = make_txn(0, byte_addr(d, known_word(d)), 0);
      aq.push_back(t);
      wait_hclk(2);
      wait_core(ARRIVAL_CYCLES);
      ovr[d].push_back('{valid: 0, exact: 0, frame: junk_frame()});
      wait_core(k);
      #(rnd(800) / 100.0);
      ahb_reset_pulse();
      mode[d] = MODE_RANDOM;
      for (int n = 0; n < 3; n++) read_check(d, known_word(d));
    end

    // two pulses while a read waits, then a read of another value
    for (int i = 0; i < 3; i++) begin
      d = rnd(2);
      mode[d] = MODE_FULL;
      t = make_txn(0, byte_addr(d, W_ACTION + 2 * stim.action_base[d]), 0);
      aq.push_back(t);
      wait_hclk(20);
      ahb_reset_pulse();
      wait_hclk(1 + rnd(4));
      ahb_reset_pulse();
      second = make_txn(0, byte_addr(d, W_ACTION + 2 * ((stim.action_base[d] + 1) % 512)), 0);
      aq.push_back(second);
      wait_hclk(20);
      mode[d] = MODE_RANDOM;
      wait_txn(second);
      read_check(d, known_word(d));
    end

    // both resets: together, and overlapping by one cycle either way
    for (int i = 0; i < 3; i++) begin
      branches_done = 0;
      fork
        begin
          background_traffic(120, 3, 1);
          branches_done++;
        end
        begin
          wait_hclk(10 + rnd(60));
          case (i)
            0: begin
              core_reset_assert();
              #(3.0);
              ahb_reset_assert();
              release_both_resets(32);
            end
            1: begin
              ahb_reset_assert();
              while ($realtime - hreset_fall_time < 31.0 * HCLK_PERIOD) @(posedge hclk);
              #(3.0);
              core_reset_assert();
              ahb_reset_release();
              core_reset_release(32);
            end
            default: begin
              core_reset_assert();
              while ($realtime - core_fall_time < 31.0 * core_period) @(posedge core_clk);
              #(3.0);
              ahb_reset_assert();
              core_reset_release(32);
              ahb_reset_release();
            end
          endcase
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      settle_after_reset();
      restore_flops(1);
      for (int n = 0; n < 6; n++) read_check(rnd(2), known_word(rnd(2)));
    end
  endtask

  // reset at each hclk cycle of a command and of a read crossing the clocks
  task automatic resets_sweep(int kind);
    int d;
    int cycle_bases[2][4];
    int base;
    int span;
    ahb_txn t;
    int start;
    // lookups stay off, so every entry is free for the commands
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;
    for (d = 0; d < 2; d++) begin
      for (int i = 0; i < 4; i++) begin
        cycle_bases[d][i] = i == 3 ? W_L2 + 2 * rnd(64) : dead_entry(d);
        write_entry(d, cycle_bases[d][i], 2, {rnd64(), rnd64()}, 0);
      end
    end
    sync_all();
    if (!$value$plusargs("span=%d", span)) span = 20;
    for (int k = 0; k < span; k++) begin
      for (int read = 0; read < 2; read++) begin
        d = rnd(2);
        mode[d] = MODE_OFF;
        if (read) begin
          t = make_txn(0, byte_addr(d, cycle_bases[d][rnd(4)] + rnd(2)), 0);
        end else begin
          base = cycle_bases[d][k % 4];
          bus_write(byte_addr(d, base), rnd32(), 1);
          t = make_txn(1, byte_addr(d, base + 1), rnd32());
        end
        aq.push_back(t);
        while (t.addr_edge == 0 && !t.done) @(posedge hclk);
        start = hcount;
        while (hcount < start + k) @(posedge hclk);
        #(0.7 + rnd(850) / 100.0);
        case (kind)
          0: ahb_reset_pulse();
          1: core_reset_pulse(32);
          default: begin
            core_reset_assert();
            #(1.0);
            ahb_reset_assert();
            release_both_resets(32);
          end
        endcase
        mode[d] = MODE_RANDOM;
        wait_bus_idle();
        settle_after_reset();
        for (int dd = 0; dd < 2; dd++) for (int i = 0; i < 4; i++) begin
          read_check(dd, cycle_bases[dd][i]);
          read_check(dd, cycle_bases[dd][i] + 1);
        end
      end
    end
  endtask

  task automatic test_resets();
    string part;
    if (!$value$plusargs("part=%s", part)) part = "core";
    case (part)
      "core": resets_core();
      "ahb": resets_ahb();
      "sweep_ahb": resets_sweep(0);
      "sweep_core": resets_sweep(1);
      "sweep_both": resets_sweep(2);
      default: bench_fail({"unknown part ", part});
    endcase
  endtask


  initial begin
    model = new();
    #1;
    stim = new();
    power_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "idle_still": begin
        keys_still = 1;
        test_idle();
      end
      "random": test_random();
      "updates": test_updates();
      "ahb": test_ahb();
      "resets": test_resets();
      default: bench_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    mode[0] = MODE_OFF;
    mode[1] = MODE_OFF;
    wait_bus_idle();
    wait_core(LATENCY + 4);
    $display("run %s seed %0d: %0d ingress and %0d egress actions checked, %0d reads checked, %0d bus errors seen",
             test_name, seed, keys_checked[0], keys_checked[1], reads_checked, ahb_errors_seen);
    $display("model: %0d predictions with more than one allowed outcome, %0d ambiguous entries left",
             model.ambiguous_predictions, model.ambiguous_entries(0) + model.ambiguous_entries(1));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
