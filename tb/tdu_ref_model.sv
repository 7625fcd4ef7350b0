// Reference model of the tile at transaction level
package tdu_ref_model_pkg;
  import tdu_pkg::*;

  // Rules for a raster write's parked flag, judged when its response arrives
  typedef enum int {
    PARK_FREE  = 0,
    PARK_MUST  = 1,
    PARK_NEVER = 2
  } park_rule_e;

  // address helpers
  function automatic int quad_slice(logic [7:0] quad);
    return {quad[4], quad[0]};
  endfunction

  function automatic int quad_word(logic [7:0] quad);
    return {quad[7:5], quad[3:1]};
  endfunction

  function automatic int quad_bin(logic [7:0] quad);
    return {quad[7:6], quad[3:2]};
  endfunction

  function automatic logic [7:0] make_quad(int slice, int word);
    logic [3:0] qy;
    logic [3:0] qx;
    qy = {3'(word >> 3), 1'(slice >> 1)};
    qx = {3'(word), 1'(slice)};
    return {qy, qx};
  endfunction

  // word of bin b in every slice, index 0..3 = {h, v}
  function automatic int bin_word(int bin, int index);
    int by;
    int bx;
    by = (bin >> 2) & 3;
    bx = bin & 3;
    return (by << 4) | (((index >> 1) & 1) << 3) | (bx << 1) | (index & 1);
  endfunction

  function automatic logic [7:0] bin_quad(int bin, int slice, int index);
    return make_quad(slice, bin_word(bin, index));
  endfunction

  // one expected link response
  class tdu_ref_link_expect;
    logic [1:0]   kind;
    logic [3:0]   flags;
    bit           err;
    logic [255:0] data;
    logic [3:0]   known;
    bit           release_effective;
    int           tile;
    int           slice;
    int           att;
    int           word;
  endclass

  // parked raster write
  class tdu_ref_entry;
    int           word;
    int           att;
    logic [3:0]   mask;
    int           subpass;
    logic [255:0] data;
    int           copy;
  endclass

  // one raster write, kept to judge its parked flag
  class tdu_ref_raster_record;
    int         slice;
    int         word;
    int         att;
    logic [3:0] mask;
    int         subpass;
    int         bin;
    int         tile;
    int         claims;
    int         released_at_accept;
    bit         pending_possible;
    bit         resolved;
    bit         checked;
    bit         answered;
  endclass

  // raster write or end marker on its way into one slice
  class tdu_ref_raster_item;
    bit           is_end;
    int           word;
    int           att;
    logic [3:0]   mask;
    int           subpass;
    logic [255:0] data;
    tdu_ref_raster_record record;
  endclass

  class tdu_ref_desc;
    int          subpass;
    int          bin;
    int          link;
    logic [63:0] data;
    int          slot_continuous;
    int          slot_restarted;
    bit          launched;
    bit          live;
    int          wg;
  endclass

  class tdu_ref_slice;
    logic [255:0] colour [2][64];
    logic [3:0]   known  [2][64];
    int           lw     [2][64][4];
    int           pw     [2][64][4];
    int           pc     [2][64][4];
    tdu_ref_entry queue [$];
    tdu_ref_raster_item held [$];
    int           markers;
    int           claim_ends;

    function new();
      clear_scoreboard();
      forget_colour();
    endfunction

    function void clear_scoreboard();
      for (int a = 0; a < 2; a++) begin
        for (int w = 0; w < 64; w++) begin
          for (int p = 0; p < 4; p++) begin
            lw[a][w][p] = 63;
            pw[a][w][p] = 0;
            pc[a][w][p] = 0;
          end
        end
      end
      queue.delete();
      held.delete();
      markers = 0;
      claim_ends = 0;
    endfunction

    function void forget_colour();
      for (int a = 0; a < 2; a++) begin
        for (int w = 0; w < 64; w++) begin
          known[a][w] = 4'b0000;
          colour[a][w] = '0;
        end
      end
    endfunction

    function void write_quad(int att, int word, logic [3:0] mask, logic [255:0] data, int subpass);
      for (int p = 0; p < 4; p++) begin
        if (mask[p]) begin
          colour[att][word][64*p +: 64] = data[64*p +: 64];
          known[att][word][p] = 1'b1;
          lw[att][word][p] = subpass;
        end
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && held.size() == 0;
    endfunction
  endclass

  class tdu_ref_model;
    tdu_ref_slice slices [4];

    // raster input
    int raster_subpass;

    // dispatcher
    tdu_ref_desc descs [$];
    tdu_ref_desc live_by_wg [int];
    int next_open;
    int last_bin;
    int desc_count [64][16];
    int next_claim;
    int claim_bin;
    int outstanding [16];
    int credits [4];
    int control_credits;
    int write_ptr;
    int write_ptr_tile;
    int slot_mode;
    int retired;
    bit tile_raster;
    bit tile_dispatch;
    int tile_number;

    // errors, counts
    logic [ERR_BITS-1:0] err_must;
    logic [ERR_BITS-1:0] err_may;
    longint raster_count;
    longint compute_count;

    // releases on each quad and attachment in this tile
    int rel_issued    [4][2][64];
    int rel_responded [4][2][64];

    // raster writes of this tile
    tdu_ref_raster_record records [$];

    // expected events; a RETIRED entry is tile * 64 + subpass
    int expect_retired [$];
    int expect_skipped [$];
    int expect_tile;
    bit expect_done [int];

    // recent dones by bin, for claims that the design may hold for a few cycles longer
    longint now;
    longint done_cycle [16];

    function new();
      for (int s = 0; s < 4; s++) begin
        slices[s] = new();
      end
      reset();
    endfunction

    // core reset: every core state back to reset values, colour contents unknown
    function void reset();
      for (int s = 0; s < 4; s++) begin
        slices[s].clear_scoreboard();
        slices[s].forget_colour();
      end
      control_credits = LAUNCH_CREDITS_RESET;
      write_ptr = 0;
      slot_mode = 0;
      err_must = '0;
      err_may = '0;
      raster_count = 0;
      compute_count = 0;
      live_by_wg.delete();
      expect_retired.delete();
      expect_skipped.delete();
      expect_tile = 0;
      expect_done.delete();
      tile_number = 0;
      for (int b = 0; b < 16; b++) begin
        done_cycle[b] = -1000;
      end
      new_tile();
    endfunction

    // state that every tile start restarts
    function void new_tile();
      raster_subpass = 0;
      descs.delete();
      next_open = 0;
      last_bin = -1;
      for (int s = 0; s < 64; s++) begin
        for (int b = 0; b < 16; b++) begin
          desc_count[s][b] = 0;
        end
      end
      next_claim = 0;
      claim_bin = 0;
      for (int b = 0; b < 16; b++) begin
        outstanding[b] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        credits[l] = control_credits;
      end
      write_ptr_tile = 0;
      retired = 0;
      tile_raster = 0;
      tile_dispatch = 0;
      for (int s = 0; s < 4; s++) begin
        for (int a = 0; a < 2; a++) begin
          for (int w = 0; w < 64; w++) begin
            rel_issued[s][a][w] = 0;
            rel_responded[s][a][w] = 0;
          end
        end
      end
      records.delete();
    endfunction

    // colour stores after BIST hold the march pattern
    function void forget_colour();
      for (int s = 0; s < 4; s++) begin
        slices[s].forget_colour();
      end
    endfunction

    // ------------------------------------------------------------------
    // raster port
    // ------------------------------------------------------------------

    // Returns 1 when the request is erroneous and answered at once.
    function bit raster_accept(logic [1:0] kind, logic [7:0] quad, bit att, logic [3:0] mask,
                               int subpass, logic [255:0] data, output tdu_ref_raster_record record);
      record = null;
      if (kind == 2'd3 || (kind != RAST_TILE && (subpass != raster_subpass || subpass == 63))) begin
        err_must[ERR_RASTER_REQ] = 1'b1;
        return 1'b1;
      end

      if (kind == RAST_WRITE) begin
        tdu_ref_raster_item item;
        int s;
        s = quad_slice(quad);
        record = new();
        record.slice = s;
        record.word = quad_word(quad);
        record.att = att;
        record.mask = mask;
        record.subpass = subpass;
        record.bin = quad_bin(quad);
        record.tile = tile_number;
        record.claims = 0;
        record.released_at_accept = rel_responded[s][att][record.word];
        record.pending_possible = 1'b0;
        foreach (records[i]) begin
          if (!records[i].resolved && records[i].slice == s && records[i].word == record.word &&
              records[i].att == att && (records[i].mask & mask) != 0) begin
            record.pending_possible = 1'b1;
          end
        end
        records.push_back(record);
        item = new();
        item.is_end = 1'b0;
        item.word = record.word;
        item.att = att;
        item.mask = mask;
        item.subpass = subpass;
        item.data = data;
        item.record = record;
        slices[s].held.push_back(item);
      end else if (kind == RAST_END) begin
        raster_subpass++;
        for (int s = 0; s < 4; s++) begin
          tdu_ref_raster_item item;
          item = new();
          item.is_end = 1'b1;
          item.subpass = subpass;
          slices[s].held.push_back(item);
        end
      end else begin
        tile_raster = 1'b1;
      end
      pump();
      return 1'b0;
    endfunction

    // Parked-flag rule for a write whose response has just arrived. Claims of earlier subpasses
    // are all applied before the write's check; releases are counted from both sides. A response
    // held at the pins across a tile turnover is not judged.
    function park_rule_e park_rule(tdu_ref_raster_record record);
      int upper;
      int lower;
      if (record.mask == 4'b0000) begin
        return PARK_NEVER;
      end
      if (record.tile != tile_number) begin
        return PARK_FREE;
      end
      lower = record.claims - rel_issued[record.slice][record.att][record.word];
      upper = record.claims - record.released_at_accept;
      if (lower > 0) begin
        return PARK_MUST;
      end
      if (upper <= 0 && !record.pending_possible) begin
        return PARK_NEVER;
      end
      return PARK_FREE;
    endfunction

    // A write answered unparked can hold no later write.
    function void raster_answered(tdu_ref_raster_record record, bit parked);
      record.answered = 1'b1;
      if (!parked) begin
        record.resolved = 1'b1;
      end
    endfunction

    // A RETIRED event at the pins: every write of that subpass or earlier has been written.
    function void retired_seen(int subpass);
      foreach (records[i]) begin
        if (records[i].subpass <= subpass) begin
          records[i].resolved = 1'b1;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // slice checks
    // ------------------------------------------------------------------

    function void apply_raster(int s, tdu_ref_raster_item item);
      tdu_ref_slice sl;
      bit park;
      int copy;
      sl = slices[s];
      if (item.is_end) begin
        sl.markers++;
        return;
      end
      raster_count++;
      item.record.checked = 1'b1;
      for (int e = 0; e < item.subpass; e++) begin
        item.record.claims += desc_count[e][item.record.bin];
      end
      park = 1'b0;
      copy = 0;
      for (int p = 0; p < 4; p++) begin
        if (item.mask[p] && (sl.pc[item.att][item.word][p] != 0 || sl.pw[item.att][item.word][p] != 0)) begin
          park = 1'b1;
        end
        if (sl.pc[item.att][item.word][p] > copy) begin
          copy = sl.pc[item.att][item.word][p];
        end
      end
      if (!park) begin
        sl.write_quad(item.att, item.word, item.mask, item.data, item.subpass);
      end else begin
        tdu_ref_entry entry;
        entry = new();
        entry.word = item.word;
        entry.att = item.att;
        entry.mask = item.mask;
        entry.subpass = item.subpass;
        entry.data = item.data;
        entry.copy = copy;
        for (int p = 0; p < 4; p++) begin
          if (item.mask[p]) begin
            sl.pw[item.att][item.word][p]++;
          end
        end
        sl.queue.push_back(entry);
      end
      replay(s);
    endfunction

    // Replays every entry whose copy is zero and that no older entry overlaps, oldest first.
    function void replay(int s);
      tdu_ref_slice sl;
      bit again;
      sl = slices[s];
      do begin
        again = 1'b0;
        for (int i = 0; i < sl.queue.size(); i++) begin
          tdu_ref_entry e;
          bit blocked;
          e = sl.queue[i];
          if (e.copy != 0) begin
            continue;
          end
          blocked = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (sl.queue[j].word == e.word && sl.queue[j].att == e.att && (sl.queue[j].mask & e.mask) != 0) begin
              blocked = 1'b1;
            end
          end
          if (!blocked) begin
            sl.write_quad(e.att, e.word, e.mask, e.data, e.subpass);
            for (int p = 0; p < 4; p++) begin
              if (e.mask[p]) begin
                sl.pw[e.att][e.word][p]--;
              end
            end
            sl.queue.delete(i);
            again = 1'b1;
            break;
          end
        end
      end while (again);
    endfunction

    // Returns 1 when the release went below zero.
    function bit release_quad(int s, int att, int word);
      tdu_ref_slice sl;
      bit below;
      sl = slices[s];
      below = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (sl.pc[att][word][p] > 0) begin
          sl.pc[att][word][p]--;
        end else begin
          below = 1'b1;
        end
      end
      foreach (sl.queue[i]) begin
        if (sl.queue[i].word == word && sl.queue[i].att == att && sl.queue[i].copy > 0) begin
          sl.queue[i].copy--;
        end
      end
      if (below) begin
        err_must[ERR_BELOW_ZERO] = 1'b1;
      end else begin
        rel_issued[s][att][word]++;
      end
      replay(s);
      return below;
    endfunction

    // ------------------------------------------------------------------
    // links
    // ------------------------------------------------------------------

    // Returns null for a done, which gets no response.
    function tdu_ref_link_expect link_accept(int link, logic [1:0] kind, logic [7:0] quad, bit att,
                                             logic [3:0] mask, int subpass, bit release_flag,
                                             logic [255:0] data, int wg);
      tdu_ref_link_expect e;
      tdu_ref_slice sl;
      int s;
      int w;
      if (kind == LREQ_DONE) begin
        done_accept(wg);
        return null;
      end
      s = quad_slice(quad);
      w = quad_word(quad);
      sl = slices[s];
      e = new();
      e.kind = kind;
      e.flags = 4'b0000;
      e.err = 1'b0;
      e.data = '0;
      e.known = 4'b0000;
      e.slice = s;
      e.att = att;
      e.word = w;
      e.release_effective = 1'b0;
      e.tile = tile_number;

      if (kind == LREQ_READ) begin
        compute_count++;
        for (int p = 0; p < 4; p++) begin
          e.flags[p] = (sl.lw[att][w][p] == subpass);
          if (sl.lw[att][w][p] != 63 && sl.lw[att][w][p] > subpass) begin
            e.err = 1'b1;
            err_must[ERR_LATE_READ] = 1'b1;
          end
        end
        e.data = sl.colour[att][w];
        e.known = sl.known[att][w];
        e.kind = LRSP_READ;
      end else if (kind == LREQ_WRITE) begin
        bit drop;
        compute_count++;
        drop = 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (mask[p] && sl.pc[att][w][p] == 0) begin
            drop = 1'b1;
          end
        end
        if (drop) begin
          e.err = 1'b1;
          err_must[ERR_NO_CLAIM] = 1'b1;
        end else begin
          sl.write_quad(att, w, mask, data, subpass);
        end
        e.kind = LRSP_WRITE;
      end else begin
        e.kind = LRSP_RELEASE;
      end

      if (kind == LREQ_RELEASE || release_flag) begin
        if (release_quad(s, att, w)) begin
          e.err = 1'b1;
        end else begin
          e.release_effective = 1'b1;
        end
      end
      pump();
      return e;
    endfunction

    // A release answered after a tile turnover counts for the tile it was made in.
    function void release_responded(tdu_ref_link_expect e);
      if (e.release_effective && e.tile == tile_number) begin
        rel_responded[e.slice][e.att][e.word]++;
      end
    endfunction

    function void done_accept(int wg);
      if (live_by_wg.exists(wg)) begin
        tdu_ref_desc d;
        d = live_by_wg[wg];
        d.live = 1'b0;
        live_by_wg.delete(wg);
        outstanding[d.bin]--;
        credits[d.link]++;
        expect_done[wg] = 1'b1;
        done_cycle[d.bin] = now;
      end else begin
        err_must[ERR_DONE_DEAD] = 1'b1;
      end
      pump();
    endfunction

    // Checks a launch seen on a link. Returns an empty string when it is legal.
    function string launch_seen(int link, int wg, logic [63:0] data, output tdu_ref_desc desc);
      tdu_ref_desc d;
      d = null;
      desc = null;
      foreach (descs[i]) begin
        if (!descs[i].launched && descs[i].link == link) begin
          d = descs[i];
          break;
        end
      end
      if (d == null) begin
        return $sformatf("launch of wg %0d (descriptor %h) with no descriptor waiting for link %0d", wg, data, link);
      end
      if (d.data !== data) begin
        return $sformatf("launch data %h, next descriptor in load order for link %0d is %h", data, link, d.data);
      end
      if (slot_mode != 2 && wg == d.slot_continuous) begin
        if (d.slot_continuous != d.slot_restarted) begin
          slot_mode = 1;
        end
      end else if (slot_mode != 1 && wg == d.slot_restarted) begin
        if (d.slot_continuous != d.slot_restarted) begin
          slot_mode = 2;
        end
      end else begin
        return $sformatf("launch wg %0d, descriptor was loaded into slot %0d", wg, (slot_mode == 2) ? d.slot_restarted : d.slot_continuous);
      end
      if (d.subpass >= retired) begin
        return $sformatf("launch of subpass %0d bin %0d before the subpass retired", d.subpass, d.bin);
      end
      foreach (live_by_wg[k]) begin
        if (live_by_wg[k].bin == d.bin && live_by_wg[k].subpass < d.subpass) begin
          return $sformatf("launch of subpass %0d bin %0d while wg %0d of subpass %0d on that bin is live",
                           d.subpass, d.bin, k, live_by_wg[k].subpass);
        end
      end
      if (live_by_wg.exists(wg)) begin
        return $sformatf("launch of wg %0d which is still live", wg);
      end
      if (credits[link] <= 0) begin
        return $sformatf("launch on link %0d without a credit", link);
      end
      d.launched = 1'b1;
      d.live = 1'b1;
      d.wg = wg;
      live_by_wg[wg] = d;
      credits[link]--;
      desc = d;
      pump();
      return "";
    endfunction

    // descriptors loaded before d that have not launched yet
    function int unlaunched_before(tdu_ref_desc d);
      int n;
      n = 0;
      foreach (descs[i]) begin
        if (descs[i] == d) begin
          break;
        end
        if (!descs[i].launched) begin
          n++;
        end
      end
      return n;
    endfunction

    function bit all_launched();
      foreach (descs[i]) begin
        if (!descs[i].launched) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // dispatch port
    // ------------------------------------------------------------------

    function void disp_accept(logic [1:0] kind, logic [63:0] data);
      if (kind == DCMD_LOAD) begin
        int s;
        int b;
        s = data[5:0];
        b = data[9:6];
        if (s != next_open || s == 63 || b < last_bin) begin
          err_must[ERR_DESC_ORDER] = 1'b1;
          expect_skipped.push_back(s);
        end else if (desc_count[s][b] >= 31) begin
          err_must[ERR_DESC_COUNT] = 1'b1;
          expect_skipped.push_back(s);
        end else begin
          tdu_ref_desc d;
          d = new();
          d.subpass = s;
          d.bin = b;
          d.link = data[11:10];
          d.data = data;
          d.slot_continuous = write_ptr;
          d.slot_restarted = write_ptr_tile;
          write_ptr = (write_ptr + 1) % DESC_WORDS;
          write_ptr_tile = (write_ptr_tile + 1) % DESC_WORDS;
          descs.push_back(d);
          desc_count[s][b]++;
          last_bin = b;
        end
      end else if (kind == DCMD_CLOSE) begin
        int s;
        s = data[5:0];
        if (s == 63) begin
          err_must[ERR_CLOSE_ORDER] = 1'b1;
        end else if (s >= next_open) begin
          next_open = s + 1;
          last_bin = -1;
        end else begin
          err_must[ERR_CLOSE_ORDER] = 1'b1;
        end
      end else if (kind == DCMD_TILE) begin
        tile_dispatch = 1'b1;
      end else begin
        err_must[ERR_DISP_CMD] = 1'b1;
      end
      pump();
    endfunction

    // ------------------------------------------------------------------
    // claims, retire, tile turnover
    // ------------------------------------------------------------------

    function void pump();
      bit progress;
      do begin
        progress = 1'b0;
        for (int s = 0; s < 4; s++) begin
          while (slices[s].held.size() > 0 && slices[s].markers == slices[s].claim_ends) begin
            apply_raster(s, slices[s].held.pop_front());
            progress = 1'b1;
          end
        end
        if (try_claims()) begin
          progress = 1'b1;
        end
        if (try_retire()) begin
          progress = 1'b1;
        end
        if (try_turnover()) begin
          progress = 1'b1;
        end
      end while (progress);
    endfunction

    function bit try_claims();
      bit progress;
      progress = 1'b0;
      if (next_claim >= next_open) begin
        return 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (slices[s].markers <= next_claim) begin
          return 1'b0;
        end
      end
      while (claim_bin < 16) begin
        int k;
        int b;
        b = claim_bin;
        k = desc_count[next_claim][b];
        if (k > 0) begin
          // a done accepted at the pins reaches the dispatcher some cycles later
          if (outstanding[b] + k > 31 || (outstanding[b] + k + 1 > 31 && now - done_cycle[b] < 64)) begin
            err_may[ERR_CLAIM_HELD] = 1'b1;
          end
          if (outstanding[b] + k > 31) begin
            return progress;
          end
          for (int s = 0; s < 4; s++) begin
            for (int i = 0; i < 4; i++) begin
              int w;
              w = bin_word(b, i);
              for (int a = 0; a < 2; a++) begin
                for (int p = 0; p < 4; p++) begin
                  slices[s].pc[a][w][p] = (slices[s].pc[a][w][p] + k > 31) ? 31 : slices[s].pc[a][w][p] + k;
                end
              end
            end
          end
          outstanding[b] += k;
          progress = 1'b1;
        end
        claim_bin++;
      end
      for (int s = 0; s < 4; s++) begin
        slices[s].claim_ends++;
      end
      next_claim++;
      claim_bin = 0;
      return 1'b1;
    endfunction

    function bit try_retire();
      bit progress;
      progress = 1'b0;
      while (retired < next_claim) begin
        for (int s = 0; s < 4; s++) begin
          foreach (slices[s].queue[i]) begin
            if (slices[s].queue[i].subpass <= retired) begin
              return progress;
            end
          end
          foreach (slices[s].held[i]) begin
            if (!slices[s].held[i].is_end && slices[s].held[i].subpass <= retired) begin
              return progress;
            end
          end
        end
        expect_retired.push_back(tile_number * 64 + retired);
        retired++;
        progress = 1'b1;
      end
      return progress;
    endfunction

    // A closed subpass whose end marker has not come holds back the turnover only when it has
    // descriptors. Without them it waits for nothing but its claim end, which the clear drops.
    function bit claim_waits();
      for (int s = next_claim; s < next_open; s++) begin
        for (int b = 0; b < 16; b++) begin
          if (desc_count[s][b] > 0) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit try_turnover();
      if (!(tile_raster && tile_dispatch)) begin
        return 1'b0;
      end
      if (live_by_wg.size() != 0 || !all_launched() || claim_waits()) begin
        return 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (!slices[s].idle()) begin
          return 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        slices[s].clear_scoreboard();
      end
      tile_number++;
      expect_tile++;
      new_tile();
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------

    function logic [31:0] control_value();
      return 32'(control_credits) << 4;
    endfunction

    function void control_write(logic [31:0] data);
      control_credits = data[7:4];
    endfunction

    function logic [31:0] node_info();
      return {16'd0, 8'(PQ_DEPTH), 8'(MACROS)};
    endfunction
  endclass

endpackage
