// ---------------------------------------------------------------------------
// ftu_row_builder.sv : expected row packets from the modelled buffers
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_row_builder;

  import ftu_bench_pkg::*;
  import ftu_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Vector file rows, compared with the model's own rows
  // ---------------------------------------------------------------------------

  logic [127:0] file_words[$];
  int           file_rows = 0;
  int           file_lp = 0;
  int           file_frame = 0;
  int           file_rows_compared = 0;

  function automatic void load_file_rows(ref logic [127:0] words[$], input int rows, input int lp,
                                         input int frame_number);
    file_words         = words;
    file_rows          = rows;
    file_lp            = lp;
    file_frame         = frame_number;
    file_rows_compared = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected rows
  // ---------------------------------------------------------------------------

  function automatic int clamp(int v, int low, int high);
    return v < low ? low : (v > high ? high : v);
  endfunction

  // 0 present, 1 absent, 2 either
  function automatic int presence(bit valid, bit good, longint done, int row, int wanted, longint k);
    if (!valid || row != wanted)
      return 1;
    if (done < 0)
      return 2;
    if (!good)
      return 1;
    if (done >= k - WRITE_GUARD)
      return 2;
    return 0;
  endfunction

  function automatic int eye_presence(int eye, int y, region_t r, longint k);
    int result;
    int rows;
    int b;
    int bank;
    result = 0;
    rows   = int'(ftu_tb.u_model.now_state.applied.ar) / 2;
    b      = y / 2;
    for (int j = -1; j <= 2; j++) begin
      int wanted;
      int s;
      int p;
      wanted = clamp(b + j, 0, rows - 1);
      s      = wanted % ROW_SLOTS;
      p      = presence(ftu_tb.u_model.slot_valid[eye][s], ftu_tb.u_model.slot_good[eye][s],
                        ftu_tb.u_model.slot_done[eye][s], ftu_tb.u_model.slot_row[eye][s], wanted, k);
      if (p == 1)
        return 1;
      if (p == 2)
        result = 2;
    end
    if (inset_row(r, y)) begin
      int p;
      bank = ftu_tb.u_model.write_bank[eye] ^ 1;
      p    = presence(ftu_tb.u_model.bank_valid[eye][bank], ftu_tb.u_model.bank_good[eye][bank],
                      ftu_tb.u_model.bank_done[eye][bank], ftu_tb.u_model.bank_row[eye][bank], y, k);
      if (p == 1)
        return 1;
      if (p == 2)
        result = 2;
    end
    return result;
  endfunction

  function automatic logic [29:0] slot_pixel(int eye, int row, int col);
    logic [127:0] word;
    word = ftu_tb.u_model.slot_words[eye][row % ROW_SLOTS][col >> 2];
    return word[30 * (col & 3) +: 30];
  endfunction

  logic [29:0] row_pixels [2][2 * MAX_LP];

  // loop bounds held in variables, so the simulator keeps one copy of the loop body
  int eye_count = 2;
  int phase_count = 2;

  function automatic void eye_pixels(int eye, int y, region_t r);
    int lp;
    int rows;
    int b;
    int bank;
    lp   = int'(ftu_tb.u_model.now_state.applied.lp);
    rows = int'(ftu_tb.u_model.now_state.applied.ar) / 2;
    b    = y / 2;
    bank = ftu_tb.u_model.write_bank[eye] ^ 1;
    for (int c = 0; c < lp; c++) begin
      logic [15:0][29:0] win;
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++)
          win[4*j+i] = slot_pixel(eye, clamp(b - 1 + j, 0, rows - 1), clamp(c - 1 + i, 0, lp - 1));
      for (int px = 0; px < phase_count; px++) begin
        int          x;
        int          weight;
        logic [29:0] value;
        x      = 2 * c + px;
        value  = upscale(win, y & 1, px);
        weight = alpha_at(r, x, y);
        if (weight > 0) begin
          int           offset;
          logic [127:0] word;
          offset = x - 4 * int'(r.x);
          word   = ftu_tb.u_model.bank_words[eye][bank][offset >> 2];
          value  = blend(value, word[30 * (offset & 3) +: 30], weight);
        end
        row_pixels[eye][x] = value;
      end
    end
  endfunction

  function automatic row_expect build_row(int y, longint k, region_t regions[2]);
    row_expect    x;
    logic [1:0]   underrun;
    logic [1:0]   open_eyes;
    logic [1:0]   inset;
    int           lp;
    x         = new();
    lp        = int'(ftu_tb.u_model.now_state.applied.lp);
    underrun  = '0;
    open_eyes = '0;
    for (int eye = 0; eye < eye_count; eye++) begin
      int p;
      p = eye_presence(eye, y, regions[eye], k);
      underrun[eye]  = (p == 1);
      open_eyes[eye] = (p == 2);
      inset[eye]     = inset_row(regions[eye], y);
      if (p != 1)
        eye_pixels(eye, y, regions[eye]);
    end
    x.frame         = ftu_tb.u_model.now_state.frame_number;
    x.row           = y;
    x.lp            = lp;
    x.strobe_edge   = k;
    x.header_edge   = k + D_ROW;
    x.underrun      = underrun;
    x.underrun_open = open_eyes;
    x.words.push_back(row_header(y, ftu_tb.u_model.now_state.frame_number, underrun, inset, lp));
    for (int n = 0; n < lp; n++) begin
      logic [127:0] beat;
      beat = '0;
      beat[29:0]   = underrun[0] ? 30'd0 : row_pixels[0][n];
      beat[59:30]  = underrun[0] ? 30'd0 : row_pixels[0][lp + n];
      beat[89:60]  = underrun[1] ? 30'd0 : row_pixels[1][n];
      beat[119:90] = underrun[1] ? 30'd0 : row_pixels[1][lp + n];
      x.words.push_back(beat);
    end
    return x;
  endfunction

  function automatic void compare_with_file(row_expect x);
    int          base;
    logic [31:0] crc;
    if (x.row >= file_rows || file_lp != x.lp || x.frame != file_frame)
      return;
    file_rows_compared++;
    base = x.row * (x.lp + 2);
    if (x.underrun != 0 || x.underrun_open != 0)
      ftu_tb.fail($sformatf("row %0d of a vector file case would underrun in the bench model", x.row));
    crc = 32'hFFFFFFFF;
    for (int n = 0; n <= x.lp; n++) begin
      if (x.words[n] !== file_words[base + n])
        ftu_tb.fail($sformatf("bench reference differs from the vector file at row %0d beat %0d: 0x%032x, file 0x%032x",
                              x.row, n, x.words[n], file_words[base + n]));
      crc = crc_beat(crc, x.words[n]);
    end
    if (file_words[base + x.lp + 1] !== {96'd0, crc})
      ftu_tb.fail($sformatf("bench CRC 0x%08x differs from the vector file's at row %0d", crc, x.row));
  endfunction

endmodule
