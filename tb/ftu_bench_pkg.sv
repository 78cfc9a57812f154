// ---------------------------------------------------------------------------
// ftu_bench_pkg.sv : testbench constants, packets and row expectations
// ---------------------------------------------------------------------------

package ftu_bench_pkg;

  // Every input changes at a drive point, a quarter period after the rising
  // edge of the clock that samples it, and is first sampled on the next rising
  // edge. Outputs are read at falling edges.
  localparam real DESC_PERIOD_NS  = 4.0;
  localparam real REG_PERIOD_NS   = 10.0;
  localparam real DESC_QUARTER_NS = DESC_PERIOD_NS / 4.0;
  localparam real REG_QUARTER_NS  = REG_PERIOD_NS / 4.0;

  // port timing
  localparam int D_ROW        = 24;
  localparam int MIN_SPACING  = 2000;
  localparam int COMMIT_DELAY = 64;

  // buffer sizes
  localparam int ROW_SLOTS   = 5;
  localparam int INSET_BEATS = 160;
  localparam int MAX_LP      = 1920;
  localparam int MAX_WORDS   = MAX_LP / 4;
  localparam int MAX_INSET   = 320;

  // Windows in core cycles where the bench allows either outcome, because the
  // interface leaves the internal latency open.
  localparam int WRITE_GUARD    = 48;  // last ingress beat to row present
  localparam int DECIDE_GUARD   = 12;  // strobe to an ingress decision
  localparam int RESET_GUARD    = 4;   // reset port to reset logic and ready
  localparam int DESC_LATENCY   = 40;  // descriptor transfer to commit
  localparam int CONFIG_LATENCY = 600; // register write to pending copy in the core

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_FIRST_ACTIVE   = 12'h008;
  localparam logic [11:0] REG_ACTIVE_ROWS    = 12'h00C;
  localparam logic [11:0] REG_PREFILL_ROWS   = 12'h010;
  localparam logic [11:0] REG_LANE_PIXELS    = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h018;
  localparam logic [11:0] REG_STATUS         = 12'h01C;
  localparam logic [11:0] REG_UNDERRUN_COUNT = 12'h020;
  localparam logic [11:0] REG_EARLY_COUNT    = 12'h024;
  localparam logic [11:0] REG_MALFORMED      = 12'h028;
  localparam logic [11:0] REG_LATE_COUNT     = 12'h02C;
  localparam logic [11:0] REG_ROW_STATE      = 12'h030;
  localparam logic [11:0] REG_TIMESTAMP      = 12'h034;
  localparam logic [11:0] REG_STROBE_TIME    = 12'h038;
  localparam logic [11:0] REG_COMMIT_TIME_0  = 12'h03C;
  localparam logic [11:0] REG_COMMIT_TIME_1  = 12'h040;
  localparam logic [11:0] REG_ROWS_SENT      = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h46545501;

  // STATUS bits
  localparam int ST_UNDERRUN = 0;
  localparam int ST_EARLY    = 1;
  localparam int ST_MALFORMED = 2;
  localparam int ST_LATE     = 3;
  localparam int ST_FRAME    = 4;

  // ingress header kinds
  localparam int KIND_PERIPHERY = 1;
  localparam int KIND_INSET     = 2;

  // ingress verdicts
  typedef enum int {
    V_NONE,
    V_MALFORMED,
    V_FRAME_LATE,
    V_ROW_LATE,
    V_FRAME_WAIT,
    V_SPACE_WAIT,
    V_WRITE
  } verdict_t;

  // frame geometry as applied in the core
  typedef struct packed {
    logic        enable;
    logic [11:0] fa;
    logic [11:0] ar;
    logic [3:0]  pf;
    logic [10:0] lp;
  } geometry_t;

  localparam geometry_t RESET_GEOMETRY = '{enable: 1'b0, fa: 12'd8, ar: 12'd3840, pf: 4'd4, lp: 11'd1920};

  function automatic logic [255:0] ingress_header(int kind, int eye, int tag, int row);
    logic [255:0] h;
    h        = '0;
    h[1:0]   = 2'(kind);
    h[2]     = eye[0];
    h[11:8]  = 4'(tag);
    h[23:12] = 12'(row);
    return h;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress packet
  // ---------------------------------------------------------------------------

  class ingress_packet;
    int             id;
    int             kind;
    int             eye;
    int             tag;
    int             row;
    logic [255:0]   beats[$];
    int             word_count;

    // Presented from the drive point after edge k + after_margin, where k is
    // the edge of strobe number after_strobes, so its header is sampled
    // after_margin + 1 edges after that strobe.
    int             after_strobes;
    int             after_margin;
    real            queued_ns;

    // filled in as the packet crosses the port
    longint         header_edge;
    longint         payload_edge;
    longint         last_edge;
    verdict_t       verdict;
    bit             aborted;

    function new(int kind, int eye, int tag, int row);
      this.kind          = kind;
      this.eye           = eye;
      this.tag           = tag;
      this.row           = row;
      this.word_count    = 0;
      this.after_strobes = 0;
      this.after_margin  = 0;
      this.queued_ns     = 0.0;
      this.header_edge   = -1;
      this.payload_edge  = -1;
      this.last_edge     = -1;
      this.verdict       = V_NONE;
      this.aborted       = 0;
      beats.push_back(ingress_header(kind, eye, tag, row));
    endfunction

    // two words a beat, lower word first
    function void add_words(logic [127:0] words[$]);
      for (int n = 0; n < words.size(); n += 2) begin
        logic [255:0] beat;
        beat[127:0]   = words[n];
        beat[255:128] = (n + 1 < words.size()) ? words[n+1] : {$urandom(), $urandom(), $urandom(), $urandom()};
        beats.push_back(beat);
      end
      word_count += words.size();
    endfunction

    function int payload_beats();
      return beats.size() - 1;
    endfunction

    function string name();
      string kind_name;
      case (kind)
        KIND_PERIPHERY: kind_name = "periphery";
        KIND_INSET:     kind_name = "inset";
        default:        kind_name = $sformatf("kind%0d", kind);
      endcase
      return $sformatf("#%0d %s eye %0d row %0d tag %0d", id, kind_name, eye, row, tag);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected row packet
  // ---------------------------------------------------------------------------

  class row_expect;
    int           id;
    int           frame;
    int           row;
    int           lp;
    longint       strobe_edge;
    longint       header_edge;
    logic [127:0] words[$];       // header and pixel beats; the CRC is checked from the beats
    logic [1:0]   underrun;       // expected underrun flags
    logic [1:0]   underrun_open;  // eyes whose underrun the bench cannot decide
    row_expect    other;          // second candidate while a descriptor commit is unresolved
    logic [1:0]   matched;        // bit 0: this candidate matched, bit 1: the other
    bit           received;
    bit           resolved;
    bit           use_other;
    string        mismatch;

    function new();
      matched       = '0;
      received      = 0;
      resolved      = 1;
      use_other     = 0;
      underrun_open = '0;
      other         = null;
      mismatch      = "";
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Descriptor record
  // ---------------------------------------------------------------------------

  class desc_record;
    int          id;
    logic [63:0] data;
    int          eye;
    longint      transfer_edge;
    longint      commit_low;    // earliest possible commit edge
    longint      commit_high;   // latest possible commit edge
    bit          exact;         // commit edge known from COMMIT_TIME
    bit          maybe_lost;    // a reset may have discarded it
    bit          lost;
    bit          active_done;   // already made active or replaced

    function new();
      exact       = 0;
      maybe_lost  = 0;
      lost        = 0;
      active_done = 0;
    endfunction
  endclass

endpackage
