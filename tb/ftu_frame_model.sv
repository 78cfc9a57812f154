// ---------------------------------------------------------------------------
// ftu_frame_model.sv : row, buffer and region-set model of the block
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_frame_model;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // State set by strobes
  // ---------------------------------------------------------------------------

  typedef struct {
    geometry_t applied;
    int        row_number;
    int        y_s;
    int        frame_number;
    bit        frame_started;
  } strobe_state_t;

  strobe_state_t now_state;
  strobe_state_t before_strobe;
  longint        state_edge = -100000;

  geometry_t pending;
  bit        pending_valid;
  longint    pending_edge;
  bit        start_pending;
  bit        any_accepted;
  longint    last_accept_edge;

  // counters and STATUS bits expected from the events seen so far
  int         underrun_count;
  int         early_count;
  int         malformed_count;
  int         late_count;
  int         rows_sent;
  logic [4:0] status = '0;

  typedef struct {
    int         frame;
    int         row;
    logic [1:0] eyes;
  } underrun_event_t;

  underrun_event_t underrun_log[$];

  // TIMESTAMP to bench edge
  longint ts_offset;
  bit     ts_known;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  bit           slot_valid [2][ROW_SLOTS];
  int           slot_row   [2][ROW_SLOTS];
  bit           slot_good  [2][ROW_SLOTS];
  longint       slot_done  [2][ROW_SLOTS];
  logic [127:0] slot_words [2][ROW_SLOTS][MAX_WORDS];

  int           write_bank [2];
  bit           bank_valid [2][2];
  int           bank_row   [2][2];
  bit           bank_good  [2][2];
  longint       bank_done  [2][2];
  logic [127:0] bank_words [2][2][MAX_INSET];

  function automatic void clear_buffers();
    for (int eye = 0; eye < 2; eye++) begin
      for (int s = 0; s < ROW_SLOTS; s++)
        slot_valid[eye][s] = 1'b0;
      bank_valid[eye][0] = 1'b0;
      bank_valid[eye][1] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Region sets
  // ---------------------------------------------------------------------------

  region_t    active [2];
  desc_record descriptors[$];

  // a strobe whose row depends on a commit the bench has not pinned down yet
  typedef struct {
    desc_record descriptor;
    longint     strobe_edge;
    row_expect  row;
  } open_commit_t;

  open_commit_t open_commits[$];

  // The simulator folds a null test of a class handle wrongly when the test
  // shares a logical operator or a condition with other terms, so every such
  // test goes through this function.
  function automatic bit exists(desc_record d);
    return d != null;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  function automatic void core_reset();
    now_state.applied       = RESET_GEOMETRY;
    now_state.row_number    = 0;
    now_state.y_s           = -1;
    now_state.frame_number  = 0;
    now_state.frame_started = 1'b0;
    before_strobe           = now_state;
    state_edge              = -100000;
    pending_valid           = 1'b0;
    start_pending           = 1'b0;
    any_accepted            = 1'b0;
    last_accept_edge        = 0;
    underrun_count          = 0;
    early_count             = 0;
    malformed_count         = 0;
    late_count              = 0;
    rows_sent               = 0;
    ts_known                = 1'b0;
    underrun_log.delete();
    clear_buffers();
    write_bank[0] = 0;
    write_bank[1] = 0;
    active[0] = region(0, 0, 0, 0, 0, 0);
    active[1] = region(0, 0, 0, 0, 0, 0);
    foreach (descriptors[i])
      descriptors[i].lost = 1'b1;
    descriptors.delete();
    if (open_commits.size() > 0)
      ftu_tb.fail("core reset while a row still waits for its commit time to be resolved");
  endfunction

  // the register file sends its values once the core is out of reset
  function automatic void core_released(longint e);
    if (!ftu_tb.u_regs.in_reset)
      config_copy(ftu_tb.u_regs.shadow_geometry());
  endfunction

  function automatic void config_copy(geometry_t g);
    pending       = g;
    pending_valid = 1'b1;
    pending_edge  = ftu_tb.edge_count + CONFIG_LATENCY;
  endfunction

  function automatic void status_reg_reset();
    status = '0;
  endfunction

  function automatic void status_clear(logic [3:0] mask);
    status &= ~mask;
  endfunction

  // FRAME takes its own clear, so that four-bit masks above leave it alone
  function automatic void frame_clear();
    status[ST_FRAME] = 1'b0;
  endfunction

  function automatic void calibrate(logic [31:0] strobe_time);
    ts_offset = last_accept_edge - longint'(strobe_time);
    ts_known  = 1'b1;
  endfunction

  function automatic longint edge_of(logic [31:0] timestamp);
    if (!ts_known)
      ftu_tb.fail("bench used TIMESTAMP before calibrating it");
    return longint'(timestamp) + ts_offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  // core edges in three desc_clk cycles, rounded up, plus one for the crossing
  function automatic int desc_reset_edges();
    return int'($ceil(3.0 * DESC_PERIOD_NS / (2.0 * ftu_tb.core_half_ns))) + 1;
  endfunction

  function automatic void desc_transfer(desc_record d);
    d.commit_low  = d.transfer_edge + 1;
    d.commit_high = d.transfer_edge + DESC_LATENCY;
    if (ftu_tb.core_in_reset) begin
      d.lost = 1'b1;
      return;
    end
    // The core reset reaches the desc_clk side two to three desc_clk cycles
    // after it acts in the core, so a descriptor taken before then may be
    // discarded even when the reset port has already risen again.
    if (d.transfer_edge <= ftu_tb.core_reset_edge + RESET_GUARD + desc_reset_edges())
      d.maybe_lost = 1'b1;
    // one crossing for both eyes, and one staging register per eye
    for (int i = descriptors.size() - 1; i >= 0; i--) begin
      desc_record p;
      p = descriptors[i];
      if (p.lost)
        continue;
      if (p.commit_low > d.commit_low)
        d.commit_low = p.commit_low;
      if (p.commit_high + 8 > d.commit_high)
        d.commit_high = p.commit_high + 8;
      if (p.eye == d.eye) begin
        if (p.commit_low + COMMIT_DELAY > d.commit_low)
          d.commit_low = p.commit_low + COMMIT_DELAY;
        if (p.commit_high + COMMIT_DELAY + 8 > d.commit_high)
          d.commit_high = p.commit_high + COMMIT_DELAY + 8;
        break;
      end
    end
    descriptors.push_back(d);
    ftu_tb.trace($sformatf("descriptor %0d for eye %0d taken at edge %0d, commit expected in edges %0d to %0d",
                           d.id, d.eye, d.transfer_edge, d.commit_low, d.commit_high));
  endfunction

  // A descriptor still in the crossing when desc_clk resets may or may not have been committed.
  function automatic void desc_reset();
    foreach (descriptors[i])
      if (!descriptors[i].exact && descriptors[i].commit_high >= ftu_tb.edge_count)
        descriptors[i].maybe_lost = 1'b1;
  endfunction

  function automatic void settle_commit(desc_record d);
    for (int i = open_commits.size() - 1; i >= 0; i--)
      if (open_commits[i].descriptor == d) begin
        bit used;
        used = !d.lost && d.commit_high <= open_commits[i].strobe_edge - COMMIT_DELAY;
        if (open_commits[i].row != null)
          ftu_tb.u_sink.resolve(open_commits[i].row, used);
        if (used && !d.active_done) begin
          active[d.eye] = region_of(d.data);
          d.active_done = 1'b1;
        end
        open_commits.delete(i);
      end
  endfunction

  // commit edge read back through COMMIT_TIME_n
  function automatic void resolve_commit(desc_record d, longint c);
    if (c < d.commit_low || c > d.commit_high)
      ftu_tb.fail($sformatf("descriptor %0d (eye %0d, taken at edge %0d) committed at edge %0d, outside %0d to %0d",
                            d.id, d.eye, d.transfer_edge, c, d.commit_low, d.commit_high));
    d.commit_low  = c;
    d.commit_high = c;
    d.exact       = 1'b1;
    d.maybe_lost  = 1'b0;
    settle_commit(d);
  endfunction

  function automatic void resolve_lost(desc_record d);
    d.lost       = 1'b1;
    d.maybe_lost = 1'b0;
    settle_commit(d);
  endfunction

  // newest set committed at least COMMIT_DELAY edges before the strobe; returns
  // a descriptor that may or may not qualify, or null
  function automatic desc_record activate(int eye, longint k);
    desc_record newest;
    desc_record open_one;
    newest   = null;
    open_one = null;
    foreach (descriptors[i]) begin
      desc_record d;
      d = descriptors[i];
      if (d.eye != eye || d.lost || d.active_done)
        continue;
      if (!d.maybe_lost && d.commit_high <= k - COMMIT_DELAY) begin
        newest   = d;
        open_one = null;
      end else if (d.commit_low <= k - COMMIT_DELAY && !exists(open_one)) begin
        open_one = d;
      end
    end
    if (newest != null) begin
      active[eye] = region_of(newest.data);
      foreach (descriptors[i])
        if (descriptors[i].eye == eye && descriptors[i].id <= newest.id)
          descriptors[i].active_done = 1'b1;
    end
    return open_one;
  endfunction

  // ---------------------------------------------------------------------------
  // Strobe
  // ---------------------------------------------------------------------------

  function automatic void strobe(longint k, bit frame_start);
    bit         accepted;
    int         y;
    desc_record open_one [2];
    region_t    regions [2];

    before_strobe = now_state;
    state_edge    = k;

    if (frame_start) begin
      now_state.row_number = 0;
      start_pending = 1'b1;
    end else if (now_state.row_number < 4095) begin
      now_state.row_number++;
    end
    accepted = !any_accepted || k - last_accept_edge >= MIN_SPACING;

    if (accepted) begin
      any_accepted     = 1'b1;
      last_accept_edge = k;
      if (start_pending) begin
        if (now_state.frame_started)
          now_state.frame_number++;
        now_state.frame_started = 1'b1;
        start_pending = 1'b0;
        status[ST_FRAME] = 1'b1;
        clear_buffers();
        if (pending_valid) begin
          if (pending_edge > k && pending != now_state.applied)
            ftu_tb.fail("bench wrote the geometry too close to a frame start");
          now_state.applied = pending;
          pending_valid = 1'b0;
        end
      end
    end

    y = now_state.row_number - int'(now_state.applied.fa);
    now_state.y_s = y >= 0 ? y : -1;

    ftu_tb.trace($sformatf("strobe at edge %0d, frame start %b, row %0d, Y_s %0d, %s", k, frame_start,
                           now_state.row_number, now_state.y_s, accepted ? "accepted" : "early"));
    if (!accepted) begin
      early_count++;
      status[ST_EARLY] = 1'b1;
      return;
    end

    for (int eye = 0; eye < 2; eye++) begin
      open_one[eye] = activate(eye, k);
      regions[eye]  = active[eye];
    end
    if (exists(open_one[0]) && exists(open_one[1]))
      ftu_tb.fail("bench placed commits of both eyes too close to one strobe");

    if (y >= 0 && y < int'(now_state.applied.ar))
      for (int eye = 0; eye < 2; eye++)
        write_bank[eye] ^= 1;

    for (int eye = 0; eye < 2; eye++)
      for (int s = 0; s < ROW_SLOTS; s++)
        if (slot_valid[eye][s] && 2 * slot_row[eye][s] + 4 <= y)
          slot_valid[eye][s] = 1'b0;

    if (now_state.frame_started && now_state.applied.enable && y >= 0 && y < int'(now_state.applied.ar)) begin
      row_expect  x;
      row_expect  candidate;
      desc_record open_set;
      int         candidates;
      open_set   = exists(open_one[0]) ? open_one[0] : open_one[1];
      candidates = exists(open_set) ? 2 : 1;
      x = null;
      for (int n = 0; n < candidates; n++) begin
        region_t choice [2];
        choice = regions;
        if (n == 1)
          choice[open_set.eye] = region_of(open_set.data);
        candidate = ftu_tb.u_rows.build_row(y, k, choice);
        if (n == 0)
          x = candidate;
        else
          x.other = candidate;
      end
      if (open_set != null) begin
        x.resolved = 1'b0;
        ftu_tb.u_sink.unresolved.push_back(x);
        open_commits.push_back('{descriptor: open_set, strobe_edge: k, row: x});
      end
      ftu_tb.u_rows.compare_with_file(x);
      ftu_tb.u_sink.expect_row(x);
      rows_sent = (rows_sent + 1) & 32'hFFFF;
    end else begin
      for (int eye = 0; eye < 2; eye++)
        if (open_one[eye] != null)
          open_commits.push_back('{descriptor: open_one[eye], strobe_edge: k, row: null});
    end
  endfunction

  function automatic void row_received(row_expect x, logic [1:0] eyes);
    if (eyes != 2'b00) begin
      underrun_count++;
      status[ST_UNDERRUN] = 1'b1;
      underrun_log.push_back('{frame: x.frame, row: x.row, eyes: eyes});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  function automatic bit window_open(strobe_state_t s);
    int low;
    low = int'(s.applied.fa) - int'(s.applied.pf);
    return s.frame_started && s.applied.enable && s.row_number >= low
           && s.row_number < int'(s.applied.fa) + int'(s.applied.ar);
  endfunction

  function automatic bit near_strobe(longint e);
    return e - state_edge <= DECIDE_GUARD;
  endfunction

  function automatic verdict_t decide(ingress_packet p, strobe_state_t s);
    int distance;
    int ar;
    ar       = int'(s.applied.ar);
    distance = (p.tag - s.frame_number) & 15;
    if (!s.frame_started)
      return V_FRAME_WAIT;
    if (distance >= 8)
      return V_FRAME_LATE;
    if (distance != 0)
      return V_FRAME_WAIT;
    if (p.kind == KIND_PERIPHERY) begin
      int limit;
      limit = 2 * p.row + 3 < ar - 1 ? 2 * p.row + 3 : ar - 1;
      if (s.y_s >= limit)
        return V_ROW_LATE;
      if (slot_valid[p.eye][p.row % ROW_SLOTS])
        return V_SPACE_WAIT;
    end else begin
      int bank;
      if (s.y_s >= p.row)
        return V_ROW_LATE;
      bank = write_bank[p.eye];
      if (p.row != s.y_s + 1 || (bank_valid[p.eye][bank] && bank_row[p.eye][bank] > s.y_s))
        return V_SPACE_WAIT;
    end
    return V_WRITE;
  endfunction

  function automatic bit is_late(verdict_t v);
    return v == V_FRAME_LATE || v == V_ROW_LATE;
  endfunction

  function automatic void ingress_header(ingress_packet p, longint h);
    int ar;
    if (!window_open(now_state) && !(near_strobe(h) && window_open(before_strobe)))
      ftu_tb.fail($sformatf("ingress header %s taken at edge %0d outside the ingress window (row %0d)",
                            p.name(), h, now_state.row_number));
    ar = int'(now_state.applied.ar);
    if ((p.kind != KIND_PERIPHERY && p.kind != KIND_INSET) || p.beats.size() == 1
        || (p.kind == KIND_PERIPHERY && p.row >= ar / 2) || (p.kind == KIND_INSET && p.row >= ar)) begin
      p.verdict = V_MALFORMED;
      malformed_count++;
      status[ST_MALFORMED] = 1'b1;
    end
  endfunction

  function automatic void ingress_payload(ingress_packet p, longint e);
    verdict_t v;
    if (p.verdict == V_MALFORMED)
      return;
    // A header that the strobe's own window opening let in is decided after that strobe.
    v = decide(p, now_state);
    if (near_strobe(e) && !(p.header_edge > state_edge && !window_open(before_strobe))
        && is_late(decide(p, before_strobe)) != is_late(v))
      ftu_tb.fail($sformatf("bench placed packet %s too close to the strobe at edge %0d", p.name(), state_edge));
    if (v == V_FRAME_WAIT || v == V_SPACE_WAIT)
      ftu_tb.fail($sformatf("payload of packet %s taken at edge %0d while it must wait for %s (Y_s %0d, frame %0d)",
                            p.name(), e, v == V_FRAME_WAIT ? "its frame"
                            : (p.kind == KIND_INSET ? "Y = Y_s + 1 and a free bank" : "a free slot"),
                            now_state.y_s, now_state.frame_number));
    p.verdict = v;
    ftu_tb.trace($sformatf("packet %s header at edge %0d, payload from edge %0d: %s",
                           p.name(), p.header_edge, e, v.name()));
    if (is_late(v)) begin
      late_count++;
      status[ST_LATE] = 1'b1;
      return;
    end

    if (p.kind == KIND_PERIPHERY) begin
      int s;
      int count;
      s     = p.row % ROW_SLOTS;
      count = int'(now_state.applied.lp) / 4;
      slot_valid[p.eye][s] = 1'b1;
      slot_row[p.eye][s]   = p.row;
      slot_good[p.eye][s]  = 1'b0;
      slot_done[p.eye][s]  = -1;
      for (int n = 0; n < count && n / 2 + 1 < p.beats.size(); n++)
        slot_words[p.eye][s][n] = p.beats[n / 2 + 1][128 * (n % 2) +: 128];
    end else begin
      int bank;
      bank = write_bank[p.eye];
      bank_valid[p.eye][bank] = 1'b1;
      bank_row[p.eye][bank]   = p.row;
      bank_good[p.eye][bank]  = 1'b0;
      bank_done[p.eye][bank]  = -1;
      for (int n = 0; n < MAX_INSET && n / 2 + 1 < p.beats.size(); n++)
        bank_words[p.eye][bank][n] = p.beats[n / 2 + 1][128 * (n % 2) +: 128];
    end
  endfunction

  function automatic void ingress_last(ingress_packet p, longint e);
    bit good;
    if (p.verdict != V_WRITE)
      return;
    if (p.kind == KIND_PERIPHERY) begin
      int s;
      s    = p.row % ROW_SLOTS;
      good = p.payload_beats() == int'(now_state.applied.lp) / 8;
      if (slot_valid[p.eye][s] && slot_row[p.eye][s] == p.row) begin
        slot_good[p.eye][s] = good;
        slot_done[p.eye][s] = e;
      end
    end else begin
      int bank;
      good = p.payload_beats() <= INSET_BEATS;
      for (bank = 0; bank < 2; bank++)
        if (bank_valid[p.eye][bank] && bank_row[p.eye][bank] == p.row && bank_done[p.eye][bank] < 0) begin
          bank_good[p.eye][bank] = good;
          bank_done[p.eye][bank] = e;
        end
    end
    if (!good) begin
      malformed_count++;
      status[ST_MALFORMED] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  function automatic void finish_check();
    if (open_commits.size() > 0)
      ftu_tb.fail($sformatf("%0d strobes left with an unresolved descriptor commit", open_commits.size()));
  endfunction

endmodule
