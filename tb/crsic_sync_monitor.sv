// =============================================================================
// crsic_sync_monitor.sv  Counts first-stage delays of the jittered synchroniser
// =============================================================================

// Bound into every crsic_sync of a jitter run. A bit that differs from stage1
// at an edge and still holds its old stage1 value after that edge was delayed.
module crsic_sync_monitor #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset,
  input logic [WIDTH-1:0] async_in,
  input logic [WIDTH-1:0] stage1
);

  longint           changes = 0;
  longint           delayed = 0;
  longint           twice   = 0;
  logic [WIDTH-1:0] pending = '0;
  logic [WIDTH-1:0] held    = '0;
  logic [WIDTH-1:0] previous = '0;

  always @(posedge clk) begin
    logic [WIDTH-1:0] late;
    late = pending & ~(stage1 ^ previous);
    for (int b = 0; b < WIDTH; b++) begin
      changes += longint'(pending[b] && !late[b]);
      delayed += longint'(late[b]);
      twice   += longint'(late[b] && held[b]);
    end
    held    = late;
    pending = reset ? '0 : async_in ^ stage1;
    previous  = stage1;
  end

  final $display("JITTER %m changes %0d delayed %0d twice %0d", changes, delayed, twice);

endmodule

bind crsic_sync crsic_sync_monitor #(.WIDTH(WIDTH)) u_monitor (
  .clk      (clk),
  .reset    (reset),
  .async_in (async_in),
  .stage1   (stage1)
);
