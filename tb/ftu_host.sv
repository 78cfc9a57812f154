// ---------------------------------------------------------------------------
// ftu_host.sv : host images, packet order, frames and register checks
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_host;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  localparam int MAX_B = 32;
  localparam int MAX_Y = 2 * MAX_B;

  // ---------------------------------------------------------------------------
  // Images
  // ---------------------------------------------------------------------------

  logic [29:0]  periphery [2][MAX_B][MAX_LP];
  logic [127:0] inset     [2][MAX_Y][MAX_INSET];

  function automatic void fill_images(int image, int lp, int ar);
    for (int eye = 0; eye < 2; eye++) begin
      for (int b = 0; b < ar / 2; b++)
        for (int col = 0; col < lp; col++)
          periphery[eye][b][col] = periphery_pixel(ftu_tb.seed, image, eye, b, col);
      for (int y = 0; y < ar; y++)
        for (int w = 0; w < MAX_INSET; w++) begin
          logic [127:0] word;
          word = '0;
          for (int k = 0; k < 4; k++)
            word[30*k +: 30] = inset_pixel(ftu_tb.seed, image, eye, y, 4 * w + k);
          word[127:120] = 8'($urandom);
          inset[eye][y][w] = word;
        end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Region plan: the set the host expects to be active on each row
  // ---------------------------------------------------------------------------

  region_t plan_region [2][8];
  int      plan_from   [2][8];
  int      plan_count  [2];
  int      inset_every_row [2];   // words sent on every row, 0 when the plan decides

  function automatic void plan_clear();
    for (int eye = 0; eye < 2; eye++) begin
      plan_count[eye]      = 0;
      inset_every_row[eye] = 0;
    end
  endfunction

  function automatic void plan(int eye, int from_row, region_t r);
    plan_region[eye][plan_count[eye]] = r;
    plan_from[eye][plan_count[eye]]   = from_row;
    plan_count[eye]++;
  endfunction

  function automatic region_t region_at(int eye, int y);
    region_t r;
    r = region(0, 0, 0, 0, 0, 0);
    for (int i = 0; i < plan_count[eye]; i++)
      if (plan_from[eye][i] <= y)
        r = plan_region[eye][i];
    return r;
  endfunction

  function automatic int inset_words(int eye, int y);
    region_t r;
    if (inset_every_row[eye] > 0)
      return inset_every_row[eye];
    r = region_at(eye, y);
    return inset_row(r, y) ? int'(r.w) : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Packets
  // ---------------------------------------------------------------------------

  function automatic ingress_packet periphery_packet(int eye, int b, int tag, int lp);
    ingress_packet p;
    logic [127:0]  words[$];
    p = new(KIND_PERIPHERY, eye, tag, b);
    for (int w = 0; w < lp / 4; w++) begin
      logic [127:0] word;
      word = '0;
      for (int k = 0; k < 4; k++)
        word[30*k +: 30] = periphery[eye][b][4*w + k];
      word[127:120] = 8'($urandom);
      words.push_back(word);
    end
    p.add_words(words);
    return p;
  endfunction

  function automatic ingress_packet inset_packet(int eye, int y, int tag, int count);
    ingress_packet p;
    logic [127:0]  words[$];
    p = new(KIND_INSET, eye, tag, y);
    for (int w = 0; w < count; w++)
      words.push_back(inset[eye][y][w]);
    p.add_words(words);
    return p;
  endfunction

  // junk packet of any kind and length
  function automatic ingress_packet raw_packet(int kind, int eye, int tag, int row, int payload_beats);
    ingress_packet p;
    p = new(kind, eye, tag, row);
    for (int n = 0; n < payload_beats; n++)
      p.beats.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    return p;
  endfunction

  // Packet order of a frame: prefill, then group G(Y) for each row Y.
  ingress_packet list[$];

  function automatic void build_list(int tag, int lp, int ar);
    int rows;
    rows = ar / 2;
    list.delete();
    for (int b = 0; b < 5 && b < rows; b++)
      for (int eye = 0; eye < 2; eye++)
        list.push_back(periphery_packet(eye, b, tag, lp));
    for (int eye = 0; eye < 2; eye++)
      if (inset_words(eye, 0) > 0)
        list.push_back(inset_packet(eye, 0, tag, inset_words(eye, 0)));
    for (int y = 0; y <= ar - 2; y++) begin
      for (int eye = 0; eye < 2; eye++)
        if (inset_words(eye, y + 1) > 0)
          list.push_back(inset_packet(eye, y + 1, tag, inset_words(eye, y + 1)));
      if (y % 2 == 0 && y >= 4 && y / 2 + 3 < rows)
        for (int eye = 0; eye < 2; eye++)
          list.push_back(periphery_packet(eye, y / 2 + 3, tag, lp));
    end
  endfunction

  function automatic void queue_list(ref ingress_packet packets[$]);
    foreach (packets[i])
      ftu_tb.u_link.push(packets[i]);
  endfunction

  // Image and packet building runs in one process, so the simulator keeps a
  // single copy of the code for every caller.
  typedef struct {
    bit build;
    int image;
    int tag;
    int lp;
    int ar;
  } job_t;

  job_t jobs[$];
  int   jobs_requested = 0;
  int   jobs_done = 0;
  event job_made;
  event job_done;

  task automatic run_job(job_t job);
    int number;
    jobs.push_back(job);
    number = ++jobs_requested;
    -> job_made;
    while (jobs_done < number)
      @(job_done);
  endtask

  initial
    forever begin
      job_t job;
      while (jobs.size() == 0)
        @(job_made);
      job = jobs.pop_front();
      if (job.build)
        build_list(job.tag, job.lp, job.ar);
      else
        fill_images(job.image, job.lp, job.ar);
      jobs_done++;
      -> job_done;
    end

  task automatic fill_pattern(int image, int lp, int ar);
    run_job('{build: 1'b0, image: image, tag: 0, lp: lp, ar: ar});
  endtask

  task automatic build_frame(int tag, int lp, int ar, output ingress_packet packets[$]);
    run_job('{build: 1'b1, image: 0, tag: tag, lp: lp, ar: ar});
    packets = list;
  endtask

  task automatic queue_frame(int tag, int lp, int ar);
    run_job('{build: 1'b1, image: 0, tag: tag, lp: lp, ar: ar});
    queue_list(list);
  endtask

  // frame tag of the next frame start
  function automatic int next_tag();
    if (!ftu_tb.u_model.now_state.frame_started)
      return 0;
    return (ftu_tb.u_model.now_state.frame_number + 1) & 15;
  endfunction

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------

  int jitter = 40;

  function automatic int spacing();
    return MIN_SPACING + (jitter > 0 ? int'($urandom % (jitter + 1)) : 0);
  endfunction

  task automatic strobe(bit frame_start);
    longint k;
    k = ftu_tb.u_sink.last_strobe_edge + spacing();
    if (k < ftu_tb.edge_count + 4)
      k = ftu_tb.edge_count + 4;
    ftu_tb.u_sink.strobe_at(k, frame_start);
  endtask

  task automatic rows(int count);
    repeat (count)
      strobe(1'b0);
  endtask

  // frame start, then count - 1 more rows
  task automatic frame(int count);
    strobe(1'b1);
    rows(count - 1);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration and descriptors
  // ---------------------------------------------------------------------------

  task automatic configure(bit enable, int fa, int ar, int pf, int lp);
    ftu_tb.u_regs.write_geometry(enable, fa, ar, pf, lp);
  endtask

  // waits until the set is sure to be active at the next strobe
  task automatic send_region(int eye, region_t r);
    desc_record d;
    ftu_tb.u_desc.send_region(eye, r, d);
    ftu_tb.core_cycles(DESC_LATENCY + COMMIT_DELAY + 16);
  endtask

  // ---------------------------------------------------------------------------
  // Checks through the register port
  // ---------------------------------------------------------------------------

  task automatic calibrate_timestamp();
    logic [31:0] value;
    ftu_tb.u_regs.read(REG_STROBE_TIME, value);
    ftu_tb.u_model.calibrate(value);
  endtask

  task automatic check_counters(string what);
    ftu_tb.u_regs.read_expect(REG_UNDERRUN_COUNT, 32'(ftu_tb.u_model.underrun_count), {what, ": UNDERRUN_COUNT"});
    ftu_tb.u_regs.read_expect(REG_EARLY_COUNT, 32'(ftu_tb.u_model.early_count), {what, ": EARLY_STROBE_COUNT"});
    ftu_tb.u_regs.read_expect(REG_MALFORMED, 32'(ftu_tb.u_model.malformed_count), {what, ": MALFORMED_COUNT"});
    ftu_tb.u_regs.read_expect(REG_LATE_COUNT, 32'(ftu_tb.u_model.late_count), {what, ": LATE_COUNT"});
    ftu_tb.u_regs.read_expect(REG_ROWS_SENT, 32'(ftu_tb.u_model.rows_sent), {what, ": ROWS_SENT"});
  endtask

  task automatic check_status(string what);
    logic [4:0] expected;
    expected = ftu_tb.u_model.status;
    ftu_tb.u_regs.read_expect(REG_STATUS, {27'd0, expected}, {what, ": STATUS"});
    ftu_tb.reg_cycles(2);
    if (ftu_tb.reg_irq !== |(expected & ftu_tb.u_regs.irq_enable[4:0]))
      ftu_tb.fail($sformatf("%s: reg_irq %b with STATUS 0x%x and IRQ_ENABLE 0x%x", what, ftu_tb.reg_irq,
                            expected, ftu_tb.u_regs.irq_enable[4:0]));
  endtask

  task automatic check_row_state(string what);
    logic [31:0] expected;
    expected = {15'd0, ftu_tb.u_model.now_state.frame_started,
                4'(ftu_tb.u_model.now_state.frame_number), 12'(ftu_tb.u_model.now_state.row_number)};
    ftu_tb.u_regs.read_expect(REG_ROW_STATE, expected, {what, ": ROW_STATE"});
  endtask

  task automatic check_strobe_time(string what);
    logic [31:0] value;
    ftu_tb.u_regs.read(REG_STROBE_TIME, value);
    if (ftu_tb.u_model.edge_of(value) != ftu_tb.u_model.last_accept_edge)
      ftu_tb.fail($sformatf("%s: STROBE_TIME names edge %0d, the last accepted strobe was at edge %0d",
                            what, ftu_tb.u_model.edge_of(value), ftu_tb.u_model.last_accept_edge));
  endtask

  // clears STATUS once the events have settled
  task automatic clear_status();
    ftu_tb.u_regs.write(REG_STATUS, 32'hF);
    ftu_tb.u_model.status_clear(4'hF);
  endtask

  // ---------------------------------------------------------------------------
  // Frame results
  // ---------------------------------------------------------------------------

  function automatic int underruns_in_frame(int frame_number);
    int count;
    count = 0;
    foreach (ftu_tb.u_model.underrun_log[i])
      if (ftu_tb.u_model.underrun_log[i].frame == frame_number)
        count++;
    return count;
  endfunction

  // rows and eyes that underran in a frame, as bits (row * 2 + eye)
  function automatic logic [127:0] underrun_map(int frame_number);
    logic [127:0] map;
    map = '0;
    foreach (ftu_tb.u_model.underrun_log[i])
      if (ftu_tb.u_model.underrun_log[i].frame == frame_number)
        for (int eye = 0; eye < 2; eye++)
          if (ftu_tb.u_model.underrun_log[i].eyes[eye])
            map[2 * ftu_tb.u_model.underrun_log[i].row + eye] = 1'b1;
    return map;
  endfunction

  // settles, then compares counters, STATUS, ROW_STATE and STROBE_TIME with the model
  task automatic finish(string what);
    ftu_tb.u_sink.wait_rows_done(what);
    ftu_tb.u_link.wait_idle(20000, what);
    ftu_tb.core_cycles(200);
    check_counters(what);
    check_status(what);
    check_row_state(what);
    check_strobe_time(what);
  endtask

  task automatic expect_clean_frame(int frame_number, string what);
    ftu_tb.u_sink.wait_rows_done(what);
    if (underruns_in_frame(frame_number) != 0)
      ftu_tb.fail($sformatf("%s: %0d rows of frame %0d underran although the host kept the packet order",
                            what, underruns_in_frame(frame_number), frame_number));
  endtask

endmodule
