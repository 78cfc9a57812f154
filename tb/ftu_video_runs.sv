// ---------------------------------------------------------------------------
// ftu_video_runs.sv : workload, vector file, frame, gating and inset runs
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_video_runs;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  localparam int           CASE_WORDS = 8192;
  localparam logic [127:0] UNFILLED   = {8'hA5, 120'h0};

  logic [127:0] case_memory [CASE_WORDS];

  int           case_lp;
  int           case_ar;
  int           case_rows;
  logic [63:0]  case_descriptor [2];
  logic [127:0] case_packets[$];

  task automatic load_case(string path);
    int fd;
    int index;
    int total;
    fd = $fopen(path, "r");
    if (fd == 0)
      ftu_tb.fail($sformatf("vector file %s is missing", path));
    $fclose(fd);
    for (int i = 0; i < CASE_WORDS; i++)
      case_memory[i] = UNFILLED;
    $readmemh(path, case_memory);

    case_lp   = int'(case_memory[0][15:0]);
    case_ar   = int'(case_memory[0][31:16]);
    case_rows = int'(case_memory[0][47:32]);
    if (case_lp < 16 || case_lp > MAX_LP || case_lp % 8 != 0 || case_ar < 4 || case_ar % 2 != 0
        || case_ar > ftu_tb.u_host.MAX_Y || case_rows > case_ar)
      ftu_tb.fail($sformatf("vector file %s has a bad size word 0x%032x", path, case_memory[0]));
    case_descriptor[0] = case_memory[1][63:0];
    case_descriptor[1] = case_memory[2][63:0];

    index = 3;
    for (int eye = 0; eye < 2; eye++)
      for (int b = 0; b < case_ar / 2; b++)
        for (int w = 0; w < case_lp / 4; w++) begin
          for (int k = 0; k < 4; k++)
            ftu_tb.u_host.periphery[eye][b][4*w + k] = case_memory[index][30*k +: 30];
          index++;
        end
    for (int eye = 0; eye < 2; eye++) begin
      region_t r;
      r = region_of(case_descriptor[eye]);
      if (r.enable)
        for (int y = int'(r.y); y < int'(r.y) + int'(r.h); y++)
          for (int w = 0; w < int'(r.w); w++)
            ftu_tb.u_host.inset[eye][y][w] = case_memory[index++];
    end
    case_packets.delete();
    total = case_rows * (case_lp + 2);
    for (int i = 0; i < total; i++)
      case_packets.push_back(case_memory[index + i]);
    index += total;
    if (index > CASE_WORDS || case_memory[index - 1] === UNFILLED
        || (index < CASE_WORDS && case_memory[index] !== UNFILLED))
      ftu_tb.fail($sformatf("vector file %s does not hold the %0d words its size word calls for", path, index));
    ftu_tb.note($sformatf("%s: LP %0d, AR %0d, %0d expected rows", path, case_lp, case_ar, case_rows));
  endtask

  // host plan and descriptors of a loaded case
  task automatic apply_case_regions();
    ftu_tb.u_host.plan_clear();
    for (int eye = 0; eye < 2; eye++) begin
      ftu_tb.u_host.plan(eye, 0, region_of(case_descriptor[eye]));
      ftu_tb.u_host.send_region(eye, region_of(case_descriptor[eye]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=workload: full-width rows at the minimum spacing
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int        tag;
    int        frame_b;
    real       rate;
    longint    span;
    region_t   region_b [2];
    ftu_tb.u_host.jitter = 0;

    // frame A: the full-width vector case, compared with its expected rows
    load_case("tests/cases/case_full.hex");
    ftu_tb.u_rows.load_file_rows(case_packets, case_rows, case_lp, 0);
    ftu_tb.u_host.configure(1'b1, 3, case_ar, 3, case_lp);
    apply_case_regions();
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.queue_frame(0, case_lp, case_ar);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();

    // frame B geometry applies at its frame start
    ftu_tb.u_host.configure(1'b1, 3, 16, 3, 1920);
    ftu_tb.u_host.rows(2 + case_ar);
    if (ftu_tb.u_rows.file_rows_compared != case_rows)
      ftu_tb.fail($sformatf("only %0d rows of case_full were compared", ftu_tb.u_rows.file_rows_compared));

    // frame B: own images, an inset on both eyes, eye 0's at full width
    // reaching across into lane B
    region_b[0] = region(1, 300, 0, 320, 16, 4);
    region_b[1] = region(1, 100, 2, 200, 9, 3);
    ftu_tb.u_host.plan_clear();
    for (int eye = 0; eye < 2; eye++) begin
      ftu_tb.u_host.plan(eye, 0, region_b[eye]);
      ftu_tb.u_host.send_region(eye, region_b[eye]);
    end
    ftu_tb.u_host.fill_pattern(7, 1920, 16);
    tag = ftu_tb.u_host.next_tag();
    ftu_tb.u_host.queue_frame(tag, 1920, 16);
    ftu_tb.u_sink.wait_rows_done("workload frame A");
    ftu_tb.u_sink.figure_reset();
    ftu_tb.u_host.frame(3 + 16);
    frame_b = ftu_tb.u_model.now_state.frame_number;
    ftu_tb.u_host.expect_clean_frame(frame_b, "workload frame B");
    ftu_tb.u_host.expect_clean_frame(0, "workload frame A");
    ftu_tb.u_host.finish("workload");

    span = ftu_tb.u_sink.last_beat_edge - ftu_tb.u_sink.first_beat_edge + 1;
    rate = 4.0 * real'(ftu_tb.u_sink.pixel_beats) / real'(span);
    $display("workload: %0d pixel beats in %0d cycles, first beat at edge %0d, last at edge %0d",
             ftu_tb.u_sink.pixel_beats, span, ftu_tb.u_sink.first_beat_edge, ftu_tb.u_sink.last_beat_edge);
    $display("FIGURE pixels_per_cycle %0.4f", rate);
  endtask

  // ---------------------------------------------------------------------------
  // test=model: the vector cases of the reference model
  // ---------------------------------------------------------------------------

  task automatic run_case(string path);
    load_case(path);
    ftu_tb.core_reset_pulse(6);
    ftu_tb.u_link.flush();
    ftu_tb.u_rows.load_file_rows(case_packets, case_rows, case_lp, 0);
    ftu_tb.u_host.configure(1'b1, 3, case_ar, 3, case_lp);
    apply_case_regions();
    ftu_tb.core_cycles(CONFIG_LATENCY);
    ftu_tb.u_host.queue_frame(0, case_lp, case_ar);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();
    ftu_tb.u_host.rows(2 + case_ar);
    ftu_tb.u_host.expect_clean_frame(0, path);
    if (ftu_tb.u_rows.file_rows_compared != case_rows)
      ftu_tb.fail($sformatf("%s: %0d of %0d rows compared with the file", path,
                            ftu_tb.u_rows.file_rows_compared, case_rows));
    ftu_tb.u_host.finish(path);
  endtask

  task automatic run_model();
    ftu_tb.u_link.gap_percent = 10;
    run_case("tests/cases/case_plain.hex");
    run_case("tests/cases/case_edges.hex");
    run_case("tests/cases/case_inset.hex");
  endtask

  // ---------------------------------------------------------------------------
  // test=frame: prefill in blanking and frames after blanking
  // ---------------------------------------------------------------------------

  task automatic frame_with(int image, int fa, int ar, int pf, int lp, int rows_after,
                            region_t eye0, region_t eye1, string what);
    int tag;
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, eye0);
    ftu_tb.u_host.plan(1, 0, eye1);
    ftu_tb.u_host.send_region(0, eye0);
    ftu_tb.u_host.send_region(1, eye1);
    ftu_tb.u_host.fill_pattern(image, lp, ar);
    tag = ftu_tb.u_host.next_tag();
    ftu_tb.u_host.queue_frame(tag, lp, ar);
    ftu_tb.u_host.frame(fa + ar + rows_after);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, what);
  endtask

  task automatic run_frame();
    ftu_tb.u_link.gap_percent = 5;

    // window opens with the frame start
    ftu_tb.u_host.configure(1'b1, 4, 8, 4, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_with(1, 4, 8, 4, 16, 2, region(1, 0, 0, 3, 4, 1), region(0, 0, 0, 0, 0, 0), "frame 1");
    ftu_tb.u_host.calibrate_timestamp();

    // three closed blanking rows, then a three-row prefill
    ftu_tb.u_host.configure(1'b1, 6, 12, 3, 32);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_with(2, 6, 12, 3, 32, 1, region(1, 9, 7, 7, 5, 2), region(1, 0, 0, 16, 5, 4), "frame 2");
    ftu_tb.u_host.finish("frame 2");

    // a single prefill row and the smallest frame
    ftu_tb.u_host.configure(1'b1, 1, 4, 1, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_with(3, 1, 4, 1, 16, 3, region(1, 2, 0, 4, 4, 0), region(1, 0, 1, 8, 3, 3), "frame 3");
    ftu_tb.u_host.finish("frame 3");

    // a 40-row frame whose insets reach the first and the last row, with the
    // feather codes of the inset run's tall frame swapped between the eyes
    // Eye 0's inset fills lane A exactly.
    ftu_tb.u_host.configure(1'b1, 2, 40, 2, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_with(4, 2, 40, 2, 16, 1, region(1, 0, 0, 4, 40, 3), region(1, 0, 2, 8, 38, 4), "frame 4");
    ftu_tb.u_host.finish("frame 4");
  endtask

  // ---------------------------------------------------------------------------
  // test=gating: regions switching on and off, a disabled frame
  // ---------------------------------------------------------------------------

  task automatic run_gating();
    int      tag;
    int      taken_before;
    region_t later;
    ftu_tb.u_link.gap_percent = 20;

    // frame 1: inset rows come and go on both eyes, and one set arrives mid-frame
    ftu_tb.u_host.configure(1'b1, 4, 12, 3, 32);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    later = region(1, 6, 7, 5, 3, 1);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 1, 1, 6, 2, 0));
    ftu_tb.u_host.plan(0, 7, later);
    ftu_tb.u_host.plan(1, 0, region(1, 8, 4, 4, 2, 2));
    ftu_tb.u_host.send_region(0, region(1, 1, 1, 6, 2, 0));
    ftu_tb.u_host.send_region(1, region(1, 8, 4, 4, 2, 2));
    ftu_tb.u_host.fill_pattern(11, 32, 12);
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 32, 12);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();
    ftu_tb.u_host.rows(4 + 7 - 1);
    ftu_tb.u_host.send_region(0, later);
    ftu_tb.u_host.rows(12 - 7 + 1);

    // frame 2 sends nothing; its geometry was written during frame 1
    ftu_tb.u_host.configure(1'b0, 4, 8, 3, 16);
    ftu_tb.u_host.rows(2);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, "gating frame 1");

    // frame 3's packets wait on the link through blanking and the disabled frame
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 0, 0, 8, 8, 4));
    ftu_tb.u_host.plan(1, 3, region(1, 2, 3, 3, 2, 0));
    ftu_tb.u_host.fill_pattern(12, 16, 8);
    tag = (ftu_tb.u_host.next_tag() + 1) & 15;
    taken_before = ftu_tb.u_link.packets_sent;
    ftu_tb.u_host.queue_frame(tag, 16, 8);
    ftu_tb.u_host.frame(12);
    ftu_tb.u_host.configure(1'b1, 4, 8, 3, 16);
    ftu_tb.u_host.send_region(0, region(1, 0, 0, 8, 8, 4));
    ftu_tb.u_host.send_region(1, region(1, 2, 3, 3, 2, 0));
    ftu_tb.u_host.rows(1);
    if (ftu_tb.u_link.packets_sent != taken_before)
      ftu_tb.fail($sformatf("gating: %0d packets of frame 3 were taken before it started",
                            ftu_tb.u_link.packets_sent - taken_before));

    ftu_tb.u_host.frame(4 + 8 + 1);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, "gating frame 3");
    ftu_tb.u_host.finish("gating");
  endtask

  // ---------------------------------------------------------------------------
  // test=inset: rows before, inside and after the inset, sets switched mid-frame
  // ---------------------------------------------------------------------------

  task automatic run_inset();
    region_t first_set;
    region_t second_set;
    region_t late_set;
    ftu_tb.u_link.gap_percent = 10;

    // frame 1: eye 0 from row 0 then moved, eye 1 switched on at row 5 and off after
    ftu_tb.u_host.configure(1'b1, 4, 16, 3, 32);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    first_set  = region(1, 0, 0, 5, 3, 0);
    second_set = region(1, 9, 8, 7, 6, 4);
    late_set   = region(1, 3, 5, 10, 4, 2);
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, first_set);
    ftu_tb.u_host.plan(0, 8, second_set);
    ftu_tb.u_host.plan(1, 5, late_set);
    ftu_tb.u_host.send_region(0, first_set);
    ftu_tb.u_host.send_region(1, region(0, 3, 5, 10, 4, 2));
    ftu_tb.u_host.fill_pattern(21, 32, 16);
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 32, 16);
    ftu_tb.u_host.strobe(1'b1);
    ftu_tb.u_host.calibrate_timestamp();
    ftu_tb.u_host.rows(4 + 5 - 1);
    ftu_tb.u_host.send_region(1, late_set);
    ftu_tb.u_host.rows(3);
    ftu_tb.u_host.send_region(0, second_set);
    ftu_tb.u_host.rows(16 - 8 + 1);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, "inset frame 1");

    // frame 2: both insets from row 0, a one-word inset and a full-width one
    ftu_tb.u_host.plan_clear();
    ftu_tb.u_host.plan(0, 0, region(1, 5, 0, 1, 16, 7));
    ftu_tb.u_host.plan(1, 0, region(1, 0, 0, 16, 16, 3));
    ftu_tb.u_host.send_region(0, region(1, 5, 0, 1, 16, 7));
    ftu_tb.u_host.send_region(1, region(1, 0, 0, 16, 16, 3));
    ftu_tb.u_host.fill_pattern(22, 32, 16);
    ftu_tb.u_host.queue_frame(ftu_tb.u_host.next_tag(), 32, 16);
    ftu_tb.u_host.frame(4 + 16 + 1);
    ftu_tb.u_host.expect_clean_frame(ftu_tb.u_model.now_state.frame_number, "inset frame 2");

    // frame 3: insets taller than two feather ramps, so rows 16 to 31 from the
    // top and from the bottom edge are blended; eye 0 spans the eye, eye 1 an
    // odd width inside lane B
    ftu_tb.u_host.configure(1'b1, 3, 40, 3, 16);
    ftu_tb.core_cycles(CONFIG_LATENCY);
    frame_with(23, 3, 40, 3, 16, 1, region(1, 0, 1, 8, 38, 4), region(1, 4, 0, 3, 40, 3), "inset frame 3");
    ftu_tb.u_host.finish("inset");
  endtask

endmodule
