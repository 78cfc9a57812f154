// ---------------------------------------------------------------------------
// ftu_link_source.sv : ingress packet driver of the link controller side
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module ftu_link_source (
  input  logic         core_clk,
  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [255:0] ing_data,
  output logic         ing_last
);

  import ftu_bench_pkg::*;

  ingress_packet queue[$];
  ingress_packet current;
  int            beat;
  int            packets_sent = 0;
  int            next_id = 0;
  int            gap_percent = 0;
  bit            beat_taken;
  event          pushed;

  // The simulator folds a null test of a class handle wrongly when the test
  // shares a logical operator with other terms, so every such test goes
  // through this function.
  function automatic bit has_packet();
    return current != null;
  endfunction

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  function automatic void push(ingress_packet packet);
    packet.id        = next_id++;
    packet.queued_ns = $realtime;
    queue.push_back(packet);
    -> pushed;
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  // gives up a packet whose header is presented but not yet taken
  function automatic void drop_unstarted();
    if (has_packet() && beat == 0)
      current = null;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !has_packet();
  endfunction

  task automatic wait_idle(int limit_cycles, string what);
    longint start;
    start = ftu_tb.edge_count;
    while (!idle()) begin
      @(posedge core_clk);
      if (ftu_tb.edge_count - start > limit_cycles)
        ftu_tb.fail($sformatf("%s: ingress queue not drained after %0d cycles (%0d packets left, %s waiting)",
                              what, limit_cycles, queue.size(),
                              has_packet() ? current.name() : "none"));
    end
  endtask

  // A packet queued in the current time step waits for the next drive point,
  // so the order of processes within a time step never matters.
  function automatic bit eligible(ingress_packet packet);
    longint strobe_edge;
    if (packet.queued_ns >= $realtime)
      return 0;
    if (packet.after_strobes == 0)
      return 1;
    if (ftu_tb.u_sink.strobes_requested < packet.after_strobes)
      return 0;
    strobe_edge = ftu_tb.u_sink.strobe_edge_of(packet.after_strobes);
    return ftu_tb.edge_count >= strobe_edge + packet.after_margin;
  endfunction

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------

  function automatic void drive_idle();
    ing_valid = 1'b0;
    ing_last  = 1'($urandom);
    for (int n = 0; n < 8; n++)
      ing_data[32*n +: 32] = $urandom;
  endfunction

  function automatic void drive_beat();
    ing_valid = 1'b1;
    ing_data  = current.beats[beat];
    ing_last  = (beat == current.beats.size() - 1);
  endfunction

  function automatic void after_transfer(longint e);
    // A beat taken in the first cycles of a core reset enters logic that is
    // about to reset, so its packet is given up.
    if (ftu_tb.core_in_reset) begin
      current.aborted = 1'b1;
      current = null;
      return;
    end

    if (beat == 0) begin
      current.header_edge = e;
      ftu_tb.u_model.ingress_header(current, e);
    end else if (beat == 1) begin
      current.payload_edge = e;
      ftu_tb.u_model.ingress_payload(current, e);
    end
    if (beat == current.beats.size() - 1) begin
      current.last_edge = e;
      ftu_tb.u_model.ingress_last(current, e);
      packets_sent++;
      current = null;
    end else begin
      beat++;
    end
  endfunction

  // A beat is booked at the falling edge before the edge that takes it, where
  // valid and ready have settled. The model then holds every strobe sampled
  // before that edge and none sampled on it.
  always @(negedge core_clk) begin
    beat_taken = 1'b0;
    if (ing_valid && ing_ready && has_packet()) begin
      beat_taken = 1'b1;
      after_transfer(ftu_tb.edge_count + 1);
    end
  end

  initial begin
    current    = null;
    beat_taken = 1'b0;
    drive_idle();
    forever begin
      // an idle link sleeps until a packet is queued
      if (!has_packet() && queue.size() == 0 && !ing_valid)
        @(pushed);
      ftu_tb.next_drive();

      if (!has_packet() && queue.size() > 0 && eligible(queue[0])) begin
        current = queue.pop_front();
        beat    = 0;
      end

      // a beat stays on the port until it is taken, so gaps fall between beats
      if (!has_packet())
        drive_idle();
      else if ((ing_valid && !beat_taken) || gap_percent == 0 || ($urandom % 100) >= gap_percent)
        drive_beat();
      else
        drive_idle();
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // The link restarts at a packet boundary, so a packet with beats already
  // taken is given up. The drive process idles the port at its next drive point.
  function automatic void core_reset();
    if (has_packet() && beat > 0) begin
      current.aborted = 1'b1;
      current = null;
    end
  endfunction

  // ing_ready is low while the core is in reset, from the edge after the reset acts
  always @(negedge core_clk)
    if (ftu_tb.core_in_reset && ftu_tb.edge_count + 1 >= ftu_tb.core_reset_edge + RESET_GUARD && ing_ready)
      ftu_tb.fail("ing_ready high while core_clk is in reset");

endmodule
