// ---------------------------------------------------------------------------
// ftu_descriptor.sv : region descriptor crossing and per-eye region sets
// ---------------------------------------------------------------------------
module ftu_descriptor (
  // descriptor port, desc_clk domain
  input  logic         desc_clk,
  input  logic         desc_reset,
  input  logic         desc_reset_early,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // core_clk domain
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_reset_early,
  input  logic         core_settling,
  input  logic         strobe_accept,
  input  logic [31:0]  timestamp_next,

  // active sets {feather, height, width, top, left, enable}, eye 1 upper
  output logic [93:0]  region_active,
  output logic [31:0]  commit_time_0,
  output logic [31:0]  commit_time_1
);

  // -------------------------------------------------------------------------
  // desc_clk side: one held descriptor and a four-phase request
  // -------------------------------------------------------------------------
  logic        core_settling_sync;
  logic        acknowledge_sync;
  logic        request;
  logic        request_next;
  logic [47:0] hold_data;
  logic        take;

  ftu_sync u_sync_settling (
    .clk (desc_clk),
    .d   (core_settling),
    .q   (core_settling_sync)
  );

  // The request rises on the edge that takes the descriptor, so that the
  // core side can tell it from one taken before its own reset ended. Only a
  // desc_clk reset drops it here.
  assign take         = desc_valid & desc_ready;
  assign request_next = (request | take) & ~(request & acknowledge_sync);

  always_ff @(posedge desc_clk) begin
    if (desc_reset) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  always_ff @(posedge desc_clk) begin
    if (take) begin
      hold_data <= desc_data[47:0];
    end
  end

  always_ff @(posedge desc_clk) begin
    desc_ready <= ~desc_reset_early
                  & ~desc_reset
                  & ~core_settling_sync
                  & ~request_next
                  & ~acknowledge_sync;
  end

  // -------------------------------------------------------------------------
  // core_clk side: commit into the eye's staging register
  // -------------------------------------------------------------------------
  logic       request_sync;
  logic       acknowledge;
  logic       stale;
  logic       hold_eye;
  logic [1:0] staging_free;
  logic       commit;

  ftu_sync u_sync_request (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  ftu_sync u_sync_acknowledge (
    .clk (desc_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign hold_eye = hold_data[0];

  // A request seen while the core is in reset belongs to a descriptor taken
  // before the reset ended. It is acknowledged without a commit, and the
  // mark clears once the request has fallen. reset_early is used because it
  // ends one cycle before the logic reset, ahead of a request raised after
  // core_rst_n rose.
  always_ff @(posedge core_clk) begin
    if (core_reset_early) begin
      stale <= request_sync;
    end else if (!request_sync) begin
      stale <= 1'b0;
    end
  end

  assign commit = request_sync & ~acknowledge & ~stale & staging_free[hold_eye];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (stale || staging_free[hold_eye]) begin
      acknowledge <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Staging, shadow and active sets per eye
  // -------------------------------------------------------------------------
  logic [31:0] commit_time [2];

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic        staging_valid;
    logic [5:0]  staging_age;
    logic [46:0] staging;
    logic        shadow_valid;
    logic [46:0] shadow;
    logic [46:0] active;
    logic        move;
    logic        eye_commit;

    assign eye_commit      = commit & (hold_eye == 1'(e));
    assign move            = staging_valid & (staging_age == 6'd63);
    assign staging_free[e] = ~staging_valid | move;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        staging_valid  <= 1'b0;
        staging_age    <= '0;
        shadow_valid   <= 1'b0;
        active         <= '0;
        commit_time[e] <= '0;
      end else begin
        if (eye_commit) begin
          staging_valid  <= 1'b1;
          staging_age    <= '0;
          commit_time[e] <= timestamp_next;
        end else if (move) begin
          staging_valid <= 1'b0;
        end else if (staging_valid) begin
          staging_age <= staging_age + 6'd1;
        end

        if (strobe_accept && shadow_valid) begin
          active <= shadow;
        end

        if (move) begin
          shadow_valid <= 1'b1;
        end else if (strobe_accept) begin
          shadow_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (eye_commit) begin
        staging <= hold_data[47:1];
      end
      if (move) begin
        shadow <= staging;
      end
    end

    assign region_active[47*e +: 47] = active;
  end

  assign commit_time_0 = commit_time[0];
  assign commit_time_1 = commit_time[1];

endmodule
