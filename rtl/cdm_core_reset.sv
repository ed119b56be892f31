// Core reset sequencer on the ungated core clock.
// A request on core_rst_n first waits until the ts domain has blocked the
// stamp port and no packet write is in progress, or for 16 cycles at most.
// The SRAM selects and gate enables are then cleared for one cycle (quiesce)
// before the internal reset is asserted. Both are released together when the
// synchronized request falls.

module cdm_core_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic ts_blocked,
  input  logic packet_writing,
  output logic quiesce,
  output logic core_reset_n,
  output logic fifo_flush
);

  logic        request_sync_n;
  logic        request;
  logic [15:0] drain_time;
  logic        drained;
  logic        reset_hold_n;
  logic        flush_hold;

  cdm_sync u_request_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (request_sync_n)
  );

  assign request = test_mode ? !core_rst_n : !request_sync_n;

  // Drain bound as a thermometer, so that it resolves from any start state.
  always_ff @(posedge clk) begin
    if (!request) begin
      drain_time <= '0;
    end else begin
      drain_time <= {drain_time[14:0], 1'b1};
    end
  end

  assign drained = drain_time[15] || (ts_blocked && !packet_writing);

  always_ff @(posedge clk) begin
    quiesce <= request && (quiesce || drained);
    reset_hold_n <= !(request && quiesce);
    flush_hold <= request && quiesce;
  end

  // The stamp FIFO flush is a copy of the internal reset, used synchronously.
  assign core_reset_n = test_mode ? core_rst_n : reset_hold_n;
  assign fifo_flush = test_mode ? !core_rst_n : flush_hold;

endmodule
