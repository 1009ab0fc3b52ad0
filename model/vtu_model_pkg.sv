`timescale 1ns / 1ps

package vtu_model_pkg;

  localparam int SPILL_ENTRIES = 20;
  localparam int WORDS = 8192;
  localparam int STAGING_WORDS = 10;
  localparam int MAX_ALTS = 8;

  // word addresses, haddr[14:2]
  localparam int W_CTRL = 'h0000 / 4;
  localparam int W_STATUS = 'h0004 / 4;
  localparam int W_TPID = 'h0010 / 4;
  localparam int W_ROOT = 'h0020 / 4;
  localparam int W_PROFILE = 'h0040 / 4;
  localparam int W_PCP = 'h0080 / 4;
  localparam int W_L2 = 'h0200 / 4;
  localparam int W_SPILL = 'h0400 / 4;
  localparam int W_L3 = 'h1000 / 4;
  localparam int W_LANE = 'h2000 / 4;
  localparam int W_ACTION = 'h6000 / 4;

  typedef struct packed {
    bit [4:0] port;
    bit [47:0] da;
    bit [47:0] sa;
    bit [31:0] outer;
    bit [31:0] inner;
    bit [15:0] etype;
  } frame_t;

  typedef struct packed {
    bit valid;
    bit hit;
    bit [1:0] op;
    bit [15:0] tpid;
    bit [15:0] outer_tci;
    bit [15:0] inner_tci;
    bit [2:0] pcp;
    bit [8:0] ptr;
  } action_t;

  typedef enum int {
    REG_NONE, REG_CTRL, REG_STATUS, REG_TPID, REG_ROOT, REG_PROFILE, REG_PCP,
    REG_L2, REG_SPILL, REG_L3, REG_LANE, REG_ACTION
  } reg_kind_e;

  typedef struct {
    reg_kind_e kind;
    int index;
    int word;
    int base;
    int words;
    bit [31:0] mask;
  } reg_info_t;

  typedef enum int {
    END_DISABLED, END_L2_INVALID, END_L2_LEAF, END_L3_INVALID, END_L3_LEAF, END_L3_NODE
  } walk_end_e;

  typedef enum int {WIN_MISS, WIN_SPILL, WIN_LANE} winner_e;

  typedef struct {
    walk_end_e walk_end;
    winner_e winner;
    int winner_index;
    bit tie_spill_lane;
    bit tie_lane_lane;
    bit tie_spill_spill;
    int spill_hits;
    int lane_hits;
    bit [151:0] key;
    int bucket;
    int profile;
    bit [23:0] rule_key;
    int l2_index;
    int l3_index;
    int ptr;
    int pcp_profile;
    int tpid_outer;
    bit high_field;
  } walk_info_t;

  // register map

  function automatic reg_info_t decode(int waddr);
    reg_info_t r;
    int off;
    off = (waddr & 'h1FFF) * 4;
    r.kind = REG_NONE;
    r.index = 0;
    r.word = 0;
    r.base = waddr & 'h1FFF;
    r.words = 1;
    r.mask = '0;
    if (off == 'h0000) begin
      r.kind = REG_CTRL;
      r.mask = 32'h01FF_0001;
    end else if (off == 'h0004) begin
      r.kind = REG_STATUS;
      r.mask = 32'h0000_0003;
    end else if (off >= 'h0010 && off < 'h0020) begin
      r.kind = REG_TPID;
      r.index = (off - 'h0010) / 4;
      r.mask = 32'h0001_FFFF;
    end else if (off == 'h0020) begin
      r.kind = REG_ROOT;
      r.mask = 32'h003F_FFFF;
    end else if (off >= 'h0040 && off < 'h0080) begin
      r.kind = REG_PROFILE;
      r.index = (off - 'h0040) / 4;
      r.mask = 32'h0000_7FFF;
    end else if (off >= 'h0080 && off < 'h00A0) begin
      r.kind = REG_PCP;
      r.index = (off - 'h0080) / 4;
      r.mask = 32'h00FF_FFFF;
    end else if (off >= 'h0200 && off < 'h0400) begin
      r.kind = REG_L2;
      r.index = (off - 'h0200) / 8;
      r.word = (off / 4) % 2;
      r.base = W_L2 + 2 * r.index;
      r.words = 2;
      r.mask = r.word == 1 ? 32'h0000_001F : 32'hFFFF_FFFF;
    end else if (off >= 'h0400 && off < 'h0400 + 64 * SPILL_ENTRIES && ((off - 'h0400) % 64) / 4 <= 10) begin
      r.kind = REG_SPILL;
      r.index = (off - 'h0400) / 64;
      r.word = ((off - 'h0400) % 64) / 4;
      r.base = W_SPILL + 16 * r.index;
      r.words = 11;
      if (r.word == 4 || r.word == 9) r.mask = 32'h00FF_FFFF;
      else if (r.word == 10) r.mask = 32'h8001_FF3F;
      else r.mask = 32'hFFFF_FFFF;
    end else if (off >= 'h1000 && off < 'h2000) begin
      r.kind = REG_L3;
      r.index = (off - 'h1000) / 8;
      r.word = (off / 4) % 2;
      r.base = W_L3 + 2 * r.index;
      r.words = 2;
      r.mask = 32'hFFFF_FFFF;
    end else if (off >= 'h2000 && off < 'h6000) begin
      r.kind = REG_LANE;
      r.index = (off - 'h2000) / 8;
      r.word = (off / 4) % 2;
      r.base = W_LANE + 2 * r.index;
      r.words = 2;
      r.mask = 32'hFFFF_FFFF;
    end else if (off >= 'h6000 && off < 'h7000) begin
      r.kind = REG_ACTION;
      r.index = (off - 'h6000) / 8;
      r.word = (off / 4) % 2;
      r.base = W_ACTION + 2 * r.index;
      r.words = 2;
      r.mask = 32'hFFFF_FFFF;
    end
    return r;
  endfunction

  function automatic bit is_sram(reg_kind_e kind);
    return kind == REG_L3 || kind == REG_LANE || kind == REG_ACTION;
  endfunction

  function automatic bit is_wide(reg_kind_e kind);
    return kind == REG_L2 || kind == REG_SPILL || is_sram(kind);
  endfunction

  function automatic bit [31:0] word_mask(int waddr);
    reg_info_t r;
    r = decode(waddr);
    return r.mask;
  endfunction

  // ahb responses: 0 okay, 1 error
  function automatic bit decode_error(bit [15:0] haddr, bit write, bit [2:0] hsize);
    reg_info_t r;
    if (hsize != 3'd2 || haddr[1:0] != 2'b00) return 1;
    r = decode(haddr[14:2]);
    if (r.kind == REG_NONE) return 1;
    if (r.kind == REG_STATUS && write) return 1;
    return 0;
  endfunction

  // key normalization and fields

  function automatic bit [5:0] field(bit [151:0] key, bit [10:0] sel);
    bit [5:0] value;
    int offset;
    int width;
    offset = sel[7:0];
    width = sel[10:8] == 3'd7 ? 6 : sel[10:8];
    value = '0;
    for (int i = 0; i < width; i++) begin
      if (offset + i < 152) value[i] = key[offset + i];
    end
    return value;
  endfunction

  function automatic int sel_width(bit [10:0] sel);
    return sel[10:8] == 3'd7 ? 6 : sel[10:8];
  endfunction

  function automatic bit [5:0] cut(bit [151:0] key, bit [10:0] sel0, bit [10:0] sel1);
    bit [11:0] joined;
    joined = ({6'd0, field(key, sel0)} << sel_width(sel1)) | {6'd0, field(key, sel1)};
    return joined[5:0];
  endfunction

  function automatic bit [7:0] key_byte(bit [151:0] key, bit [4:0] select);
    if (select >= 19) return 8'h00;
    return key[8 * select +: 8];
  endfunction

  class vtu_cands;
    bit [351:0] image[$];
    bit any = 0;
  endclass

  class vtu_cmd;
    int seq = 0;
    int dir = 0;
    int waddr = 0;
    int base = 0;
    int words = 0;
    bit [351:0] image = '0;
    bit exposed = 0;
    realtime posted = 0.0;
  endclass

  class vtu_dir;
    bit [31:0] regs[WORDS] = '{default: '0};
    bit known[WORDS] = '{default: 0};
    vtu_cands amb[int];
    bit [31:0] overlay[int];
    bit use_overlay = 0;
    int touched[$];
    bit unknown = 0;
    int unknown_word = 0;
    walk_info_t info;

    function bit [31:0] rd(int waddr);
      if (use_overlay && overlay.exists(waddr)) return overlay[waddr];
      if (!known[waddr] && !unknown) begin
        unknown = 1;
        unknown_word = waddr;
      end
      return regs[waddr];
    endfunction

    function void touch(int base);
      touched.push_back(base);
    endfunction

    int tpid_index = 0;
    int width_seen[7] = '{default: 0};

    function bit tpid_match(bit [15:0] value);
      bit [31:0] tpid;
      for (int n = 0; n < 4; n++) begin
        tpid = rd(W_TPID + n);
        if (tpid[16] && tpid[15:0] == value) begin
          tpid_index = n;
          return 1;
        end
      end
      return 0;
    endfunction

    function void note_fields(bit [10:0] sel0, bit [10:0] sel1);
      width_seen[sel_width(sel0)]++;
      width_seen[sel_width(sel1)]++;
      if (sel0[7:0] + sel_width(sel0) > 152 || sel1[7:0] + sel_width(sel1) > 152) info.high_field = 1;
    endfunction

    function bit [151:0] normalize(frame_t frame);
      bit [151:0] key;
      bit outer_tag;
      bit inner_tag;
      for (int n = 0; n < 4; n++) touch(W_TPID + n);
      outer_tag = tpid_match(frame.outer[31:16]);
      info.tpid_outer = outer_tag ? tpid_index : -1;
      inner_tag = outer_tag && tpid_match(frame.inner[31:16]);
      key = '0;
      key[4:0] = frame.port;
      key[5] = outer_tag;
      key[6] = inner_tag;
      key[7] = outer_tag && frame.outer[11:0] == 12'd0;
      key[23:8] = outer_tag ? frame.outer[15:0] : 16'd0;
      key[39:24] = inner_tag ? frame.inner[15:0] : 16'd0;
      if (!outer_tag) key[55:40] = frame.outer[31:16];
      else if (!inner_tag) key[55:40] = frame.inner[31:16];
      else key[55:40] = frame.etype;
      key[103:56] = frame.da;
      key[151:104] = frame.sa;
      return key;
    endfunction

    function bit [63:0] rd64(int base);
      return {rd(base + 1), rd(base)};
    endfunction

    function action_t lookup(frame_t frame);
      action_t act;
      bit [31:0] ctrl;
      bit [31:0] root;
      bit [151:0] key;
      bit [36:0] node;
      bit [63:0] word;
      bit have_bucket;
      int bucket;
      int profile;
      bit best_valid;
      int best_prio;
      int best_ptr;
      int base;
      int ptr;
      bit [151:0] value;
      bit [151:0] mask;
      bit [31:0] control;
      bit [31:0] prof;
      bit [23:0] rule_key;
      bit [31:0] pcp_word;
      bit [2:0] old_pcp;

      touched.delete();
      unknown = 0;
      info.walk_end = END_DISABLED;
      info.winner = WIN_MISS;
      info.winner_index = 0;
      info.tie_spill_lane = 0;
      info.tie_lane_lane = 0;
      info.tie_spill_spill = 0;
      info.spill_hits = 0;
      info.lane_hits = 0;
      info.key = '0;
      info.bucket = 0;
      info.profile = 0;
      info.rule_key = '0;
      info.l2_index = -1;
      info.l3_index = -1;
      info.ptr = -1;
      info.pcp_profile = -1;
      info.tpid_outer = -1;
      info.high_field = 0;
      act = '0;
      act.valid = 1;

      touch(W_CTRL);
      ctrl = rd(W_CTRL);
      if (!ctrl[0]) begin
        info.walk_end = END_DISABLED;
        return act;
      end

      key = normalize(frame);
      info.key = key;

      // tree walk
      touch(W_ROOT);
      root = rd(W_ROOT);
      base = W_L2 + 2 * cut(key, root[10:0], root[21:11]);
      info.l2_index = cut(key, root[10:0], root[21:11]);
      note_fields(root[10:0], root[21:11]);
      touch(base);
      node = {rd(base + 1), rd(base)};
      have_bucket = 0;
      bucket = 0;
      profile = 0;
      if (!node[36]) begin
        info.walk_end = END_L2_INVALID;
      end else if (node[0]) begin
        info.walk_end = END_L2_LEAF;
        have_bucket = 1;
        bucket = node[31:23];
        profile = node[35:32];
      end else begin
        base = W_L3 + 2 * ((node[31:23] + cut(key, node[11:1], node[22:12])) % 512);
        info.l3_index = (node[31:23] + cut(key, node[11:1], node[22:12])) % 512;
        note_fields(node[11:1], node[22:12]);
        touch(base);
        word = rd64(base);
        if (!word[36]) begin
          info.walk_end = END_L3_INVALID;
        end else if (word[0]) begin
          info.walk_end = END_L3_LEAF;
          have_bucket = 1;
          bucket = word[31:23];
          profile = word[35:32];
        end else begin
          info.walk_end = END_L3_NODE;
          note_fields(word[11:1], word[22:12]);
          have_bucket = 1;
          bucket = (word[31:23] + cut(key, word[11:1], word[22:12])) % 512;
          profile = word[35:32];
        end
      end
      info.bucket = bucket;
      info.profile = profile;

      // spill entries, lower index wins ties
      best_valid = 0;
      best_prio = 0;
      best_ptr = 0;
      for (int i = 0; i < SPILL_ENTRIES; i++) begin
        base = W_SPILL + 16 * i;
        touch(base);
        control = rd(base + 10);
        if (!control[31]) continue;
        value = {rd(base + 4), rd(base + 3), rd(base + 2), rd(base + 1), rd(base)};
        mask = {rd(base + 9), rd(base + 8), rd(base + 7), rd(base + 6), rd(base + 5)};
        if (((key ^ value) & mask) != '0) continue;
        info.spill_hits++;
        if (best_valid && control[5:0] == best_prio) info.tie_spill_spill = 1;
        if (!best_valid || control[5:0] > best_prio) begin
          best_valid = 1;
          best_prio = control[5:0];
          best_ptr = control[16:8];
          info.winner = WIN_SPILL;
          info.winner_index = i;
        end
      end

      // lanes, a spill entry wins ties and lower lanes win
      if (have_bucket) begin
        touch(W_PROFILE + profile);
        prof = rd(W_PROFILE + profile);
        rule_key = {key_byte(key, prof[14:10]), key_byte(key, prof[9:5]), key_byte(key, prof[4:0])};
        info.rule_key = rule_key;
        for (int k = 0; k < 4; k++) begin
          base = W_LANE + 2 * (512 * k + bucket);
          touch(base);
          word = rd64(base);
          if (!word[63]) continue;
          if (((rule_key ^ word[23:0]) & word[47:24]) != '0) continue;
          info.lane_hits++;
          if (best_valid && word[53:48] == best_prio) begin
            if (info.winner == WIN_SPILL) info.tie_spill_lane = 1;
            else info.tie_lane_lane = 1;
          end
          if (!best_valid || word[53:48] > best_prio) begin
            best_valid = 1;
            best_prio = word[53:48];
            best_ptr = word[62:54];
            info.winner = WIN_LANE;
            info.winner_index = k;
          end
        end
      end

      // action and pcp remap
      ptr = best_valid ? best_ptr : ctrl[24:16];
      if (!best_valid) info.winner = WIN_MISS;
      base = W_ACTION + 2 * ptr;
      touch(base);
      word = rd64(base);
      touch(W_PCP + word[52:50]);
      pcp_word = rd(W_PCP + word[52:50]);
      old_pcp = key[23:21];
      info.ptr = ptr;
      info.pcp_profile = word[52:50];
      act.hit = best_valid;
      act.op = word[1:0];
      act.tpid = word[17:2];
      act.outer_tci = word[33:18];
      act.inner_tci = word[49:34];
      act.pcp = pcp_word[3 * old_pcp +: 3];
      act.ptr = ptr;
      return act;
    endfunction

    function bit touches(int base);
      foreach (touched[i]) if (touched[i] == base) return 1;
      return 0;
    endfunction

    function void clear_flops();
      int bases[$];
      for (int w = 0; w < W_L3; w++) begin
        regs[w] = '0;
        known[w] = 1;
      end
      foreach (amb[base]) if (base < W_L3) bases.push_back(base);
      foreach (bases[i]) amb.delete(bases[i]);
    endfunction

    function void write_entry(int base, int words, bit [351:0] image);
      for (int i = 0; i < words; i++) begin
        regs[base + i] = image[32 * i +: 32];
        known[base + i] = 1;
      end
      if (amb.exists(base)) amb.delete(base);
    endfunction

    function bit entry_known(int base, int words);
      for (int i = 0; i < words; i++) if (!known[base + i]) return 0;
      return 1;
    endfunction

    function bit [351:0] entry_image(int base, int words);
      bit [351:0] image;
      image = '0;
      for (int i = 0; i < words; i++) image[32 * i +: 32] = regs[base + i];
      return image;
    endfunction
  endclass

  class vtu_model;
    vtu_dir dirs[2];
    bit [31:0] staging[2][STAGING_WORDS];
    vtu_cmd pending[2][$];
    int exposed_count[2] = '{default: 0};
    int seq = 0;

    // statistics
    int ambiguous_predictions = 0;
    int unknown_predictions = 0;
    int walk_ends[6] = '{default: 0};
    int winners[3] = '{default: 0};
    int lane_wins[4] = '{default: 0};
    int ties_spill_lane = 0;
    int ties_lane_lane = 0;
    int ties_spill_spill = 0;
    int tag_formats[4] = '{default: 0};
    int resolved_entries = 0;
    bit [15:0] profiles_seen[6] = '{default: '0};
    int high_fields = 0;
    bit [63:0] l2_seen[2] = '{default: '0};

    function new();
      dirs[0] = new();
      dirs[1] = new();
      clear_staging(0);
      clear_staging(1);
      seq = 0;
    endfunction

    function void clear_staging(int d);
      for (int i = 0; i < STAGING_WORDS; i++) staging[d][i] = '0;
    endfunction

    function int next_seq();
      seq++;
      return seq;
    endfunction

    // entry image of a commit or a narrow write
    function bit [351:0] commit_image(int d, reg_info_t r, bit [31:0] data);
      bit [351:0] image;
      image = '0;
      for (int i = 0; i < r.words - 1; i++) image[32 * i +: 32] = staging[d][i] & word_mask(r.base + i);
      image[32 * (r.words - 1) +: 32] = data & r.mask;
      return image;
    endfunction

    // write accepted on the bus, in bus order
    function void post_write(int d, int waddr, bit [31:0] data, realtime now);
      reg_info_t r;
      vtu_cmd c;
      r = decode(waddr);
      if (r.kind == REG_NONE || r.kind == REG_STATUS) return;
      if (is_wide(r.kind) && r.word != r.words - 1) begin
        staging[d][r.word] = data;
        return;
      end
      c = new();
      c.seq = next_seq();
      c.dir = d;
      c.waddr = r.base + r.word;
      c.base = r.base;
      c.words = r.words;
      c.image = commit_image(d, r, data);
      c.exposed = 0;
      c.posted = now;
      pending[d].push_back(c);
    endfunction

    function int pending_writes(int d);
      return pending[d].size();
    endfunction

    // commands are posted in order, so the exposed ones are a prefix
    function void idle_slot(int d, realtime now);
      while (exposed_count[d] < pending[d].size() && pending[d][exposed_count[d]].posted < now) begin
        pending[d][exposed_count[d]].exposed = 1;
        exposed_count[d]++;
      end
    endfunction

    function vtu_cmd pop_pending(int d);
      vtu_cmd c;
      c = pending[d].pop_front();
      if (exposed_count[d] > 0) exposed_count[d]--;
      return c;
    endfunction

    function void drop_pending(int d);
      pending[d].delete();
      exposed_count[d] = 0;
    endfunction

    // single pending command of a direction in a known slot
    function bit exact_slot(int d);
      vtu_cmd c;
      if (pending[d].size() != 1) return 0;
      if (pending[d][0].exposed) return 0;
      c = pop_pending(d);
      dirs[d].write_entry(c.base, c.words, c.image);
      return 1;
    endfunction

    // every command of the direction before read_seq is done
    function void retire_before(int d, int read_seq);
      vtu_cmd c;
      while (pending[d].size() > 0 && pending[d][0].seq < read_seq) begin
        c = pop_pending(d);
        dirs[d].write_entry(c.base, c.words, c.image);
      end
    endfunction

    function void predict_one(int d, frame_t frame, ref bit [63:0] alts[$]);
      action_t act;
      act = dirs[d].lookup(frame);
      foreach (alts[i]) if (alts[i] == act) return;
      alts.push_back(act);
    endfunction

    // every action the key can give; more than one when a command may or may
    // not have been carried out before the key entered
    function void predict(int d, frame_t frame, ref bit [63:0] alts[$], output bit unknown);
      vtu_dir dir;
      int exposed;
      int bases[$];
      bit hit_pending;
      bit [63:0] first;
      walk_info_t info;

      dir = dirs[d];
      alts.delete();
      dir.use_overlay = 0;
      dir.overlay.delete();
      predict_one(d, frame, alts);
      unknown = dir.unknown;
      info = dir.info;
      bases = dir.touched;

      exposed = exposed_count[d];
      hit_pending = 0;
      for (int i = 0; i < exposed && !hit_pending; i++) if (dir.touches(pending[d][i].base)) hit_pending = 1;

      // a command changes the action only if the lookup reads its entry in
      // the tables as they stand after the commands before it
      if (hit_pending) begin
        int applied;
        applied = 0;
        dir.use_overlay = 1;
        for (int i = 0; i < exposed; i++) begin
          if (!dir.touches(pending[d][i].base)) continue;
          for (int j = applied; j <= i; j++)
            for (int w = 0; w < pending[d][j].words; w++)
              dir.overlay[pending[d][j].base + w] = pending[d][j].image[32 * w +: 32];
          applied = i + 1;
          predict_one(d, frame, alts);
        end
        dir.use_overlay = 0;
        dir.overlay.delete();
      end

      // every combination of the allowed values of the entries the key reads,
      // again whenever a combination leads the walk to another such entry
      begin
        int amb_bases[$];
        int counts[$];
        int combos;
        int rest;
        bit grown;
        foreach (bases[i]) if (dir.amb.exists(bases[i]) && !(bases[i] inside {amb_bases})) begin
          amb_bases.push_back(bases[i]);
          counts.push_back(dir.amb[bases[i]].image.size());
          if (dir.amb[bases[i]].any) unknown = 1;
        end
        grown = amb_bases.size() > 0;
        for (int round = 0; round < 4 && grown; round++) begin
          grown = 0;
          combos = 1;
          foreach (counts[i]) if (combos < 256) combos = combos * counts[i];
          if (combos >= 256) begin
            unknown = 1;
            break;
          end
          for (int c = 0; c < combos; c++) begin
            dir.use_overlay = 1;
            dir.overlay.delete();
            rest = c;
            foreach (amb_bases[i]) begin
              reg_info_t r;
              int pick;
              r = decode(amb_bases[i]);
              pick = rest % counts[i];
              rest = rest / counts[i];
              for (int w = 0; w < r.words; w++) dir.overlay[amb_bases[i] + w] = dir.amb[amb_bases[i]].image[pick][32 * w +: 32];
            end
            predict_one(d, frame, alts);
            foreach (dir.touched[i]) begin
              if (dir.amb.exists(dir.touched[i]) && !(dir.touched[i] inside {amb_bases})) begin
                amb_bases.push_back(dir.touched[i]);
                counts.push_back(dir.amb[dir.touched[i]].image.size());
                if (dir.amb[dir.touched[i]].any) unknown = 1;
                grown = 1;
              end
            end
          end
        end
        dir.use_overlay = 0;
        dir.overlay.delete();
      end

      if (alts.size() > 1) ambiguous_predictions++;
      if (unknown) unknown_predictions++;
      walk_ends[info.walk_end]++;
      if (info.walk_end inside {END_L2_LEAF, END_L3_LEAF, END_L3_NODE}) profiles_seen[info.walk_end][info.profile] = 1;
      if (info.high_field) high_fields++;
      if (info.l2_index >= 0) l2_seen[d][info.l2_index] = 1;
      if (info.walk_end != END_DISABLED) begin
        winners[info.winner]++;
        if (info.winner == WIN_LANE) lane_wins[info.winner_index]++;
        if (info.tie_spill_lane) ties_spill_lane++;
        if (info.tie_lane_lane) ties_lane_lane++;
        if (info.tie_spill_spill) ties_spill_spill++;
        if (!info.key[5]) tag_formats[0]++;
        else if (info.key[7]) tag_formats[3]++;
        else if (!info.key[6]) tag_formats[1]++;
        else tag_formats[2]++;
      end
    endfunction

    // action of a key with one entry replaced
    function action_t predict_with(int d, frame_t frame, int base, int words, bit [351:0] image);
      action_t act;
      dirs[d].use_overlay = 1;
      dirs[d].overlay.delete();
      for (int w = 0; w < words; w++) dirs[d].overlay[base + w] = image[32 * w +: 32];
      act = dirs[d].lookup(frame);
      dirs[d].use_overlay = 0;
      dirs[d].overlay.delete();
      return act;
    endfunction

    function action_t predict_plain(int d, frame_t frame);
      dirs[d].use_overlay = 0;
      return dirs[d].lookup(frame);
    endfunction

    // every value a read may return, in bus order
    function void read_values(int d, int waddr, ref bit [31:0] values[$], output bit unknown);
      reg_info_t r;
      int word;
      values.delete();
      unknown = 0;
      r = decode(waddr);
      word = r.word;
      for (int i = pending[d].size() - 1; i >= 0; i--) begin
        if (pending[d][i].base == r.base) begin
          values.push_back(pending[d][i].image[32 * word +: 32]);
          return;
        end
      end
      if (dirs[d].amb.exists(r.base)) begin
        vtu_cands cands;
        cands = dirs[d].amb[r.base];
        foreach (cands.image[i]) values.push_back(cands.image[i][32 * word +: 32]);
        if (cands.any) unknown = 1;
        return;
      end
      if (!dirs[d].known[waddr]) begin
        unknown = 1;
        return;
      end
      values.push_back(dirs[d].regs[waddr]);
    endfunction

    // a read has returned, so every earlier command of its direction is
    // done; 0 when the value cannot be the entry's
    function bit read_done(int d, int read_seq, int waddr, bit [31:0] value);
      reg_info_t r;
      vtu_cands cands;
      bit [351:0] kept[$];
      retire_before(d, read_seq);
      r = decode(waddr);
      if (dirs[d].amb.exists(r.base)) begin
        cands = dirs[d].amb[r.base];
        foreach (cands.image[i]) if (cands.image[i][32 * r.word +: 32] == value) kept.push_back(cands.image[i]);
        if (kept.size() == 0 && !cands.any) return 0;
        if (kept.size() == 0) begin
          dirs[d].amb.delete(r.base);
          dirs[d].regs[waddr] = value;
          dirs[d].known[waddr] = 1;
          for (int w = 0; w < r.words; w++) dirs[d].known[r.base + w] = 0;
          dirs[d].known[waddr] = 1;
          resolved_entries++;
          return 1;
        end
        if (kept.size() == 1 && !cands.any) begin
          dirs[d].write_entry(r.base, r.words, kept[0]);
          resolved_entries++;
        end else begin
          cands.image = kept;
        end
        return 1;
      end
      if (!dirs[d].known[waddr]) begin
        dirs[d].regs[waddr] = value;
        dirs[d].known[waddr] = 1;
        return 1;
      end
      return dirs[d].regs[waddr] == value;
    endfunction

    function void add_candidate(int d, int base, int words, bit [351:0] image);
      vtu_cands cands;
      if (!dirs[d].amb.exists(base)) begin
        cands = new();
        if (dirs[d].entry_known(base, words)) cands.image.push_back(dirs[d].entry_image(base, words));
        else cands.any = 1;
        dirs[d].amb[base] = cands;
      end
      cands = dirs[d].amb[base];
      foreach (cands.image[i]) if (cands.image[i] == image) return;
      cands.image.push_back(image);
    endfunction

    // core_rst_n falls: flop tables and staging clear, an SRAM word keeps
    // its contents or takes a command that was under way
    function void core_reset();
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < pending[d].size(); i++) begin
          if (is_sram(decode(pending[d][i].base).kind))
            add_candidate(d, pending[d][i].base, pending[d][i].words, pending[d][i].image);
        end
        drop_pending(d);
        dirs[d].clear_flops();
        clear_staging(d);
      end
    endfunction

    function void ahb_reset_fall();
      clear_staging(0);
      clear_staging(1);
    endfunction

    // hresetn has been low long enough: commands that met an idle slot may
    // have been carried out, the others are discarded
    function void ahb_reset_done();
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < pending[d].size(); i++) begin
          if (pending[d][i].exposed)
            add_candidate(d, pending[d][i].base, pending[d][i].words, pending[d][i].image);
        end
        drop_pending(d);
        clear_staging(d);
      end
    endfunction

    function bit settled();
      return pending[0].size() == 0 && pending[1].size() == 0;
    endfunction

    function int ambiguous_entries(int d);
      return dirs[d].amb.num();
    endfunction
  endclass

endpackage
