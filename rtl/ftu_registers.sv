// ---------------------------------------------------------------------------
// ftu_registers.sv : register file and its crossings to the core
// ---------------------------------------------------------------------------
module ftu_registers (
  // register port, reg_clk domain
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         reg_reset_early,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // core_clk domain
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         core_settling,

  // configuration copy for the core
  output logic         pending_enable,
  output logic [11:0]  pending_first_active,
  output logic [11:0]  pending_active_rows,
  output logic [3:0]   pending_prefill_rows,
  output logic [10:0]  pending_lane_pixels,

  // core events
  input  logic         ingress_active,
  input  logic         underrun_event,
  input  logic         early_event,
  input  logic         malformed_event,
  input  logic         late_event,
  input  logic         row_sent_event,
  input  logic         frame_event,

  // core registers
  input  logic [16:0]  row_state,
  input  logic [31:0]  timestamp,
  input  logic [31:0]  strobe_time,
  input  logic [31:0]  commit_time_0,
  input  logic [31:0]  commit_time_1
);

  localparam logic [31:0] IDENTIFICATION = 32'h4654_5501;

  // -------------------------------------------------------------------------
  // Core side: reset settling, counters and status events
  // -------------------------------------------------------------------------
  // core_settling outlasts a core reset by 63 cycles, so that the slower
  // clock domains see even a short reset.
  logic [5:0] settle_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle_count  <= 6'd63;
      core_settling <= 1'b1;
    end else begin
      if (settle_count != 6'd0) begin
        settle_count <= settle_count - 6'd1;
      end
      core_settling <= (settle_count != 6'd0);
    end
  end

  logic [3:0]  status_event;
  logic [15:0] underrun_count;
  logic [15:0] early_count;
  logic [15:0] malformed_count;
  logic [15:0] late_count;
  logic [15:0] rows_sent;

  // ingress events leave the ingress gate's region
  assign status_event = {late_event & ingress_active,
                         malformed_event & ingress_active,
                         early_event,
                         underrun_event};

  // Each saturating counter keeps a registered flag for 0xFFFF, set by the
  // count that reaches it, so that the increment does not wait for a
  // sixteen-bit compare.
  logic [15:0] event_count [4];
  logic [3:0]  count_full;

  for (genvar i = 0; i < 4; i++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        event_count[i] <= '0;
        count_full[i]  <= 1'b0;
      end else if (status_event[i] && !count_full[i]) begin
        event_count[i] <= event_count[i] + 16'd1;
        count_full[i]  <= (event_count[i] == 16'hFFFE);
      end
    end
  end

  assign underrun_count  = event_count[0];
  assign early_count     = event_count[1];
  assign malformed_count = event_count[2];
  assign late_count      = event_count[3];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rows_sent <= '0;
    end else if (row_sent_event) begin
      rows_sent <= rows_sent + 16'd1;
    end
  end

  // status events gathered and sent as one held set
  logic [3:0] status_gathered;
  logic [3:0] status_hold;
  logic       status_request;
  logic       status_acknowledge;
  logic       status_acknowledge_sync;

  ftu_sync u_sync_status_acknowledge (
    .clk (core_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // A core reset can cut a request that the register side still samples, so
  // the held set has no reset and no request starts while the core settles.
  logic status_start;

  assign status_start = !status_request && !status_acknowledge_sync && !core_settling
                        && status_gathered != 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_gathered <= '0;
      status_request  <= 1'b0;
    end else if (status_start) begin
      status_gathered <= status_event;
      status_request  <= 1'b1;
    end else begin
      status_gathered <= status_gathered | status_event;
      if (status_request && status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_start && !core_reset) begin
      status_hold <= status_gathered;
    end
  end

  // Frame starts, sent by a handshake of their own: a gathered start raises
  // frame_request, which stays up until the register side acknowledges it.
  // No request starts while the core settles, so that a handshake cut by a
  // core reset has drained on the reg_clk side first.
  logic frame_gathered;
  logic frame_request;
  logic frame_acknowledge;
  logic frame_acknowledge_sync;

  ftu_sync u_sync_frame_acknowledge (
    .clk (core_clk),
    .d   (frame_acknowledge),
    .q   (frame_acknowledge_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_gathered <= 1'b0;
      frame_request  <= 1'b0;
    end else if (!frame_request && !frame_acknowledge_sync && !core_settling && frame_gathered) begin
      frame_gathered <= frame_event;
      frame_request  <= 1'b1;
    end else begin
      frame_gathered <= frame_gathered | frame_event;
      if (frame_request && frame_acknowledge_sync) begin
        frame_request <= 1'b0;
      end
    end
  end

  // configuration copy
  logic        config_request;
  logic        config_request_sync;
  logic        config_acknowledge;
  logic [39:0] config_hold;

  ftu_sync u_sync_config_request (
    .clk (core_clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // The acknowledges of the configuration copy and of core-register reads
  // follow their requests alone. A core reset leaves them as they are, so
  // that the register side's handshake ends as it began and no held word is
  // taken or loaded again under it. The register side sends a new copy once
  // the core has settled.
  always_ff @(posedge core_clk) begin
    config_acknowledge <= config_request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_enable       <= 1'b0;
      pending_first_active <= 12'd8;
      pending_active_rows  <= 12'd3840;
      pending_prefill_rows <= 4'd4;
      pending_lane_pixels  <= 11'd1920;
    end else if (config_request_sync && !config_acknowledge) begin
      pending_enable       <= config_hold[39];
      pending_first_active <= config_hold[38:27];
      pending_active_rows  <= config_hold[26:15];
      pending_prefill_rows <= config_hold[14:11];
      pending_lane_pixels  <= config_hold[10:0];
    end
  end

  // reads of core registers
  logic        read_request;
  logic        read_request_sync;
  logic        read_acknowledge;
  logic [3:0]  read_index;
  logic [31:0] read_hold;
  logic [31:0] core_value;

  ftu_sync u_sync_read_request (
    .clk (core_clk),
    .d   (read_request),
    .q   (read_request_sync)
  );

  always_comb begin
    case (read_index)
      4'd0:    core_value = {16'd0, underrun_count};
      4'd1:    core_value = {16'd0, early_count};
      4'd2:    core_value = {16'd0, malformed_count};
      4'd3:    core_value = {16'd0, late_count};
      4'd4:    core_value = {15'd0, row_state};
      4'd5:    core_value = timestamp;
      4'd6:    core_value = strobe_time;
      4'd7:    core_value = commit_time_0;
      4'd8:    core_value = commit_time_1;
      4'd9:    core_value = {16'd0, rows_sent};
      default: core_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    read_acknowledge <= read_request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (read_request_sync && !read_acknowledge) begin
      read_hold <= core_value;
    end
  end

  // -------------------------------------------------------------------------
  // reg_clk side: synchronizers
  // -------------------------------------------------------------------------
  logic settling_sync;
  logic config_acknowledge_sync;
  logic read_acknowledge_sync;
  logic status_request_sync;
  logic frame_request_sync;

  ftu_sync u_sync_settling (
    .clk (reg_clk),
    .d   (core_settling),
    .q   (settling_sync)
  );

  ftu_sync u_sync_config_acknowledge (
    .clk (reg_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  ftu_sync u_sync_read_acknowledge (
    .clk (reg_clk),
    .d   (read_acknowledge),
    .q   (read_acknowledge_sync)
  );

  ftu_sync u_sync_status_request (
    .clk (reg_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  ftu_sync u_sync_frame_request (
    .clk (reg_clk),
    .d   (frame_request),
    .q   (frame_request_sync)
  );

  // -------------------------------------------------------------------------
  // Register file
  // -------------------------------------------------------------------------
  logic        control_enable;
  logic [11:0] first_active;
  logic [11:0] active_rows;
  logic [3:0]  prefill_rows;
  logic [10:0] lane_pixels;
  logic [4:0]  irq_enable;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [4:0]  status_next;
  logic [4:0]  irq_enable_next;

  logic        access;
  logic        write_access;
  logic        mapped;
  logic [4:0]  word;
  logic        core_address;
  logic        config_write;
  logic        local_done;
  logic        core_done;
  logic [31:0] local_value;

  assign word         = reg_addr[6:2];
  assign mapped       = (reg_addr[11:7] == 5'd0) && (word <= 5'd17);
  assign access       = reg_req & ~reg_ack & ~reg_reset_early;
  assign write_access = access & reg_write;
  assign core_address = mapped && (word >= 5'd8);
  assign config_write = write_access && mapped && (word >= 5'd1) && (word <= 5'd5);
  assign local_done   = access && (reg_write || !core_address);
  assign core_done    = access && !reg_write && core_address && read_request && read_acknowledge_sync;

  always_comb begin
    case (word)
      5'd0:    local_value = IDENTIFICATION;
      5'd1:    local_value = {31'd0, control_enable};
      5'd2:    local_value = {20'd0, first_active};
      5'd3:    local_value = {20'd0, active_rows};
      5'd4:    local_value = {28'd0, prefill_rows};
      5'd5:    local_value = {21'd0, lane_pixels};
      5'd6:    local_value = {27'd0, irq_enable};
      5'd7:    local_value = {27'd0, status};
      default: local_value = 32'd0;
    endcase
  end

  // a status event in the cycle of a clearing write leaves its bit set
  assign status_set[3:0] = (status_request_sync && !status_acknowledge) ? status_hold : 4'd0;
  assign status_set[4]   = frame_request_sync && !frame_acknowledge;
  assign status_clear    = (write_access && mapped && word == 5'd7) ? reg_wdata[4:0] : 5'd0;
  assign status_next     = (status & ~status_clear) | status_set;
  assign irq_enable_next = (write_access && mapped && word == 5'd6) ? reg_wdata[4:0] : irq_enable;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      control_enable <= 1'b0;
      first_active   <= 12'd8;
      active_rows    <= 12'd3840;
      prefill_rows   <= 4'd4;
      lane_pixels    <= 11'd1920;
      irq_enable     <= '0;
      status         <= '0;
      reg_irq        <= 1'b0;
    end else begin
      if (write_access && mapped) begin
        case (word)
          5'd1:    control_enable <= reg_wdata[0];
          5'd2:    first_active   <= reg_wdata[11:0];
          5'd3:    active_rows    <= reg_wdata[11:0];
          5'd4:    prefill_rows   <= reg_wdata[3:0];
          5'd5:    lane_pixels    <= reg_wdata[10:0];
          default: control_enable <= control_enable;
        endcase
      end
      irq_enable <= irq_enable_next;
      status     <= status_next;
      reg_irq    <= |(status_next & irq_enable_next);
    end
  end

  // acknowledge, never in two consecutive cycles
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= local_done | core_done;
      if (local_done && !reg_write) begin
        reg_rdata <= mapped ? local_value : 32'd0;
      end else if (core_done) begin
        reg_rdata <= read_hold;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  // status and frame acknowledges
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      status_acknowledge <= 1'b0;
      frame_acknowledge  <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
      frame_acknowledge  <= frame_request_sync;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration copy: after each write, and once the core is out of reset
  // -------------------------------------------------------------------------
  logic config_needed;
  logic core_ready;
  logic config_start;

  assign config_start = config_needed && !config_request && !config_acknowledge_sync && !settling_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      config_needed  <= 1'b1;
      config_request <= 1'b0;
      core_ready     <= 1'b0;
    end else if (settling_sync) begin
      config_needed  <= 1'b1;
      config_request <= 1'b0;
      core_ready     <= 1'b0;
    end else begin
      config_needed <= (config_needed & ~config_start) | config_write;
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_request && config_acknowledge_sync) begin
        config_request <= 1'b0;
        core_ready     <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (config_start) begin
      config_hold <= {control_enable, first_active, active_rows, prefill_rows, lane_pixels};
    end
  end

  // -------------------------------------------------------------------------
  // Core register read: waits for the configuration copy after a core reset
  // -------------------------------------------------------------------------
  always_ff @(posedge reg_clk) begin
    if (reg_reset || settling_sync) begin
      read_request <= 1'b0;
      read_index   <= '0;
    end else if (core_done) begin
      read_request <= 1'b0;
    end else if (access && !reg_write && core_address && core_ready
                 && !read_request && !read_acknowledge_sync) begin
      read_request <= 1'b1;
      read_index   <= 4'(word - 5'd8);
    end
  end

endmodule
