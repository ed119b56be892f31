// Stamp FIFO, 16 x 33, ts_clk to the ungated core clock.
// Each word carries the stream word and a restart flag that marks the first
// word accepted after a ts reset. The pointers are Gray coded, and neither
// side clears them on its own reset. The write pointer is cleared only while
// both resets are seen in the ts domain, and the read side follows the write
// pointer while the internal core reset is held (flush).

module cdm_stamp_fifo (
  input  logic        clk_ts,
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ts_rst_n,
  input  logic        core_rst_n,
  input  logic        flush,
  input  logic        core_busy,
  input  logic [31:0] stamp_data,
  input  logic        stamp_valid,
  output logic        stamp_ready,
  output logic        ts_blocked,
  input  logic        pop,
  output logic        empty,
  output logic [32:0] word
);

  logic [32:0] memory [16];
  logic        memory_clk;

  logic       ts_rst_sync_n;
  logic       core_rst_ts_sync_n;
  logic       core_busy_ts;
  logic       ts_reset;
  logic       core_reset_ts;
  logic       ts_block;
  logic       restart;
  logic       push;
  logic       full_next;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_ts;
  logic [4:0] read_binary_ts;
  logic [4:0] level;

  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic [4:0] write_binary_core;

  // Reset and status synchronizers, ts side
  cdm_sync #(
    .WIDTH (3)
  ) u_ts_status_sync (
    .clk (clk_ts),
    .d   ({ts_rst_n, core_rst_n, core_busy}),
    .q   ({ts_rst_sync_n, core_rst_ts_sync_n, core_busy_ts})
  );

  assign ts_reset = test_mode ? !ts_rst_n : !ts_rst_sync_n;
  assign core_reset_ts = test_mode ? !core_rst_n : !core_rst_ts_sync_n;

  cdm_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk (clk_ts),
    .d   (read_gray),
    .q   (read_gray_ts)
  );

  // Write side
  for (genvar i = 0; i < 5; i++) begin : g_read_binary
    assign read_binary_ts[i] = ^read_gray_ts[4:i];
  end

  assign push = stamp_valid && stamp_ready;
  assign write_binary_next = write_binary + 5'd1;
  assign level = write_binary - read_binary_ts;

  // The level never exceeds 16, so bit 4 alone means full.
  assign full_next = level[4] || (push && (level[3:0] == 4'd15));

  always_ff @(posedge clk_ts) begin
    if (ts_reset && core_reset_ts) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The storage is clocked only on a push, so that an idle link costs no
  // clock power in its 528 flip-flops.
  cdm_clock_gate u_memory_gate (
    .clk     (clk_ts),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    if (push) begin
      memory[write_binary[3:0]] <= {restart, stamp_data};
    end
  end

  always_ff @(posedge clk_ts) begin
    if (ts_reset) begin
      restart <= 1'b1;
    end else if (push) begin
      restart <= 1'b0;
    end
  end

  // Port flow control and the blocking state returned to the core
  always_ff @(posedge clk_ts) begin
    stamp_ready <= !(ts_reset || core_reset_ts || core_busy_ts || full_next);
    ts_block <= core_reset_ts;
  end

  // Read side
  cdm_sync #(
    .WIDTH (6)
  ) u_core_status_sync (
    .clk (clk_core),
    .d   ({ts_block, write_gray}),
    .q   ({ts_blocked, write_gray_core})
  );

  for (genvar i = 0; i < 5; i++) begin : g_write_binary
    assign write_binary_core[i] = ^write_gray_core[4:i];
  end

  assign read_binary_next = read_binary + 5'd1;
  assign empty = (read_gray == write_gray_core);
  assign word = memory[read_binary[3:0]];

  // Flush while the internal reset is held, by following the write pointer.
  always_ff @(posedge clk_core) begin
    if (flush) begin
      read_binary <= write_binary_core;
      read_gray <= write_gray_core;
    end else if (pop && !empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
