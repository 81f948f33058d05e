// =============================================================================
// crsic_guard_monitor.sv  Checks that the lanes' backward guard never acts
// =============================================================================

// The sequencer holds the lanes' backward flag low until the first group of a
// backward sweep reaches them. Without that guard the flag would follow
// sweep_backward one cycle later. The two differ only at the start of a
// backward sweep, and a lane output depends on the flag only while a group
// sits in its last two stages, in that cycle or the next. The lanes share one
// valid pipeline, so lane 0 stands for all.
module crsic_guard_monitor (
  input logic       clk,
  input logic       reset,
  input logic       sweep_backward,
  input logic       backward,
  input logic [3:0] valid_pipe
);

  longint acted  = 0;
  longint busy   = 0;
  logic   free   = 1'b0;
  logic   differ = 1'b0;

  always @(posedge clk) begin
    logic differ_now;
    differ_now = backward != free;
    acted += longint'(differ_now);
    if ((differ_now || differ) && valid_pipe[3:2] != 2'b00) begin
      busy++;
      if (busy <= 3)
        $display("BENCH FAIL at %0.3f ns: backward guard acted with a group in the lanes' last stages (valid %b)",
                 $realtime, valid_pipe);
    end
    differ = differ_now;
    free   = reset ? 1'b0 : sweep_backward;
  end

  final $display("GUARD acted %0d busy %0d", acted, busy);

endmodule

bind crsic crsic_guard_monitor u_guard_monitor (
  .clk            (clk),
  .reset          (u_sequencer.reset),
  .sweep_backward (u_sequencer.sweep_backward),
  .backward       (u_sequencer.backward),
  .valid_pipe     (g_lane[0].u_lane.valid_pipe)
);
