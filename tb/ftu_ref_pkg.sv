// ---------------------------------------------------------------------------
// ftu_ref_pkg.sv : reference pixel, packet and CRC functions
// ---------------------------------------------------------------------------

package ftu_ref_pkg;

  // region set of one eye
  typedef struct packed {
    logic        enable;
    logic [9:0]  x;
    logic [11:0] y;
    logic [8:0]  w;
    logic [11:0] h;
    logic [2:0]  s;
  } region_t;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  localparam int DIR_H  = 0;
  localparam int DIR_V  = 1;
  localparam int DIR_D1 = 2;
  localparam int DIR_D2 = 3;

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  function automatic region_t region(bit enable, int x, int y, int w, int h, int s);
    region_t r;
    r.enable = enable;
    r.x      = 10'(x);
    r.y      = 12'(y);
    r.w      = 9'(w);
    r.h      = 12'(h);
    r.s      = 3'(s);
    return r;
  endfunction

  function automatic region_t region_of(logic [63:0] d);
    region_t r;
    r.enable = d[1];
    r.x      = d[11:2];
    r.y      = d[23:12];
    r.w      = d[32:24];
    r.h      = d[44:33];
    r.s      = d[47:45];
    return r;
  endfunction

  function automatic logic [63:0] descriptor(int eye, region_t r, logic [15:0] reserved);
    logic [63:0] d;
    d        = '0;
    d[0]     = eye[0];
    d[1]     = r.enable;
    d[11:2]  = r.x;
    d[23:12] = r.y;
    d[32:24] = r.w;
    d[44:33] = r.h;
    d[47:45] = r.s;
    d[63:48] = reserved;
    return d;
  endfunction

  function automatic bit inset_row(region_t r, int row);
    return r.enable && row >= int'(r.y) && row < int'(r.y) + int'(r.h);
  endfunction

  // ---------------------------------------------------------------------------
  // Upscaler
  // ---------------------------------------------------------------------------

  function automatic int channel(logic [29:0] p, int c);
    return int'(p[10*c +: 10]);
  endfunction

  function automatic int luma(logic [29:0] p);
    return (channel(p, 2) + 2 * channel(p, 1) + channel(p, 0) + 2) >> 2;
  endfunction

  function automatic int magnitude(int v);
    return v < 0 ? -v : v;
  endfunction

  // window pixel P[j][i] is win[4j+i]
  function automatic int direction(logic [15:0][29:0] win);
    int l [4][4];
    int gh;
    int gv;
    int gd1;
    int gd2;
    int cost [4];
    int best;
    gh  = 0;
    gv  = 0;
    gd1 = 0;
    gd2 = 0;
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        l[j][i] = luma(win[4*j+i]);
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 3; i++)
        gh += magnitude(l[j][i+1] - l[j][i]);
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < 4; i++)
        gv += magnitude(l[j+1][i] - l[j][i]);
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < 3; i++) begin
        gd1 += magnitude(l[j+1][i+1] - l[j][i]);
        gd2 += magnitude(l[j+1][i] - l[j][i+1]);
      end
    cost[DIR_H]  = 3 * gh;
    cost[DIR_V]  = 3 * gv;
    cost[DIR_D1] = 4 * gd1;
    cost[DIR_D2] = 4 * gd2;
    best = DIR_H;
    for (int d = 1; d < 4; d++)
      if (cost[d] < cost[best])
        best = d;
    return best;
  endfunction

  function automatic int tap(logic [15:0][29:0] win, int j, int i, int c);
    return channel(win[4*j+i], c);
  endfunction

  function automatic logic [29:0] upscale(logic [15:0][29:0] win, int py, int px);
    logic [29:0] result;
    int          dir;
    int          a [4];
    bit          cubic;
    int          sum;
    int          u;
    result = '0;
    dir    = direction(win);
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++)
        a[k] = 0;
      cubic = 0;
      if (py == 0 && px == 0) begin
        a[1] = 2 * tap(win, 1, 1, c);
      end else if (py == 0) begin
        if (dir == DIR_H) begin
          cubic = 1;
          for (int k = 0; k < 4; k++)
            a[k] = 2 * tap(win, 1, k, c);
        end else begin
          a[1] = tap(win, 1, 1, c) + tap(win, 1, 2, c);
        end
      end else if (px == 0) begin
        if (dir == DIR_V) begin
          cubic = 1;
          for (int k = 0; k < 4; k++)
            a[k] = 2 * tap(win, k, 1, c);
        end else begin
          a[1] = tap(win, 1, 1, c) + tap(win, 2, 1, c);
        end
      end else begin
        cubic = 1;
        for (int k = 0; k < 4; k++)
          case (dir)
            DIR_H:   a[k] = tap(win, 1, k, c) + tap(win, 2, k, c);
            DIR_V:   a[k] = tap(win, k, 1, c) + tap(win, k, 2, c);
            DIR_D1:  a[k] = 2 * tap(win, k, k, c);
            default: a[k] = 2 * tap(win, k, 3 - k, c);
          endcase
      end
      if (cubic)
        sum = -a[0] + 9 * a[1] + 9 * a[2] - a[3];
      else
        sum = 16 * a[1];
      u = (sum + 16) >>> 5;
      if (u < 0)
        u = 0;
      if (u > 1023)
        u = 1023;
      result[10*c +: 10] = 10'(u);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Inset blend
  // ---------------------------------------------------------------------------

  function automatic int alpha_at(region_t r, int px, int row);
    int x0;
    int x1;
    int y0;
    int y1;
    int d;
    int sp;
    x0 = 4 * int'(r.x);
    x1 = x0 + 4 * int'(r.w);
    y0 = int'(r.y);
    y1 = y0 + int'(r.h);
    if (!r.enable || px < x0 || px >= x1 || row < y0 || row >= y1)
      return 0;
    d = px - x0;
    if (x1 - 1 - px < d)
      d = x1 - 1 - px;
    if (row - y0 < d)
      d = row - y0;
    if (y1 - 1 - row < d)
      d = y1 - 1 - row;
    sp = int'(r.s) > 4 ? 4 : int'(r.s);
    if (d + 1 >= (1 << sp))
      return 16;
    return (d + 1) << (4 - sp);
  endfunction

  function automatic logic [29:0] blend(logic [29:0] upscaled, logic [29:0] inset, int alpha);
    logic [29:0] result;
    int          o;
    for (int c = 0; c < 3; c++) begin
      o = (alpha * channel(inset, c) + (16 - alpha) * channel(upscaled, c) + 8) >> 4;
      result[10*c +: 10] = 10'(o);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Row packet
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] row_header(int row, int frame_number, logic [1:0] underrun,
                                              logic [1:0] inset, int lp);
    logic [127:0] h;
    h        = '0;
    h[11:0]  = 12'(row);
    h[15:12] = 4'(frame_number);
    h[17:16] = underrun;
    h[19:18] = inset;
    h[30:20] = 11'(lp);
    return h;
  endfunction

  // CRC-32/MPEG-2, most significant bit first
  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] beat);
    logic feedback;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[31] ^ beat[i];
      crc      = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // the standard check string "123456789" gives 0x0376E6E7
  function automatic logic [31:0] crc_check_string();
    logic [31:0] crc;
    logic [7:0]  text [9];
    logic        feedback;
    crc = 32'hFFFFFFFF;
    for (int n = 0; n < 9; n++)
      text[n] = 8'(8'h31 + n);
    for (int n = 0; n < 9; n++)
      for (int i = 7; i >= 0; i--) begin
        feedback = crc[31] ^ text[n][i];
        crc      = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ CRC_POLY;
      end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Test images
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] mix32(logic [31:0] v);
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [29:0] gray_pixel(int v);
    return {10'(v), 10'(v), 10'(v)};
  endfunction

  // Patterns change every 16 columns, so windows see ramps, stripes, flat
  // areas, full-scale steps and noise, and the joins between them.
  function automatic logic [29:0] periphery_pixel(int seed, int image, int eye, int row, int col);
    logic [31:0] block;
    logic [31:0] noise;
    int          base;
    int          v;
    block = mix32(32'(seed) * 32'h9E3779B9 ^ 32'(image) * 32'h85EBCA6B ^ 32'(eye) * 32'hC2B2AE35
                  ^ 32'(col >> 4) * 32'h27D4EB2F);
    noise  = mix32(block ^ 32'(row) * 32'h165667B1 ^ 32'(col) * 32'hD3A2646C);
    base  = int'(block[25:16]);
    case (block[2:0])
      3'd0: return noise[29:0];
      3'd1: begin
        v = (col * 53 + base) % 1024;
        return {10'(v), 10'((v + int'(noise[3:0])) % 1024), 10'(1023 - v)};
      end
      3'd2: begin
        v = (row * 71 + base) % 1024;
        return {10'(1023 - v), 10'(v), 10'((v + int'(noise[3:0])) % 1024)};
      end
      3'd3: return gray_pixel((((col + row) >> 1) & 1) != 0 ? 1000 - int'(noise[3:0]) : 20 + int'(noise[3:0]));
      3'd4: return gray_pixel((((col + 4096 - row) >> 1) & 1) != 0 ? 990 : int'(noise[4:0]));
      3'd5: return gray_pixel(base);
      3'd6: return {noise[0] ? 10'd1023 : 10'd0, noise[1] ? 10'd1023 : 10'd0, noise[2] ? 10'd1023 : 10'd0};
      default: return gray_pixel((col & 1) != 0 ? 1023 : 0);
    endcase
  endfunction

  function automatic logic [29:0] inset_pixel(int seed, int image, int eye, int row, int col);
    logic [31:0] noise;
    noise = mix32(32'(seed) * 32'h2545F491 ^ 32'(image) * 32'h9E3779B9 ^ 32'(eye) * 32'h61C88647
                 ^ 32'(row) * 32'h85EBCA6B ^ 32'(col) * 32'hC2B2AE35);
    if (noise[31:29] == 3'd0)
      return {noise[0] ? 10'd1023 : 10'd0, noise[1] ? 10'd1023 : 10'd0, noise[2] ? 10'd1023 : 10'd0};
    return noise[29:0];
  endfunction

endpackage
