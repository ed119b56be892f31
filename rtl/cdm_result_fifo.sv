// Result FIFO, 16 x 32, from the core to the host clock
//
// The memory is written on the readout's gated clock, while the write pointer
// and the synchronizers of the read pointer and of the host state run on the
// ungated core clock. The read pointer counts words accepted by the host, so
// the core sees the FIFO empty only once the host has taken every word. A
// host reset empties the read side by copying the synchronized write pointer
// into the read pointer, and the write pointer is cleared only when a core
// reset meets an inactive host side.

module cdm_result_fifo (
  input  logic        clk_write,
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        write,
  input  logic [31:0] word,
  output logic        empty,
  output logic        host_active,
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        test_mode,
  output logic [31:0] result_data,
  output logic        result_valid,
  input  logic        result_ready
);

  logic [31:0] memory [16];

  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_core;

  logic        host_reset_sync_n;
  logic        reset_seen;
  logic [2:0]  reset_delay;
  logic        active_next;
  logic        host_side_active;
  logic        flush;
  logic [4:0]  write_gray_host;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  read_next;
  logic [4:0]  read_next_gray;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Memory
  always_ff @(posedge clk_write) begin
    if (write) begin
      memory[write_pointer[3:0]] <= word;
    end
  end

  // Write pointer, kept through a core reset alone
  always_ff @(posedge clk_core) begin
    if (!core_reset_n && !host_active) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  // Host state and read pointer into the core
  cdm_sync #(.WIDTH(5)) u_read_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  cdm_sync #(.WIDTH(1)) u_active_sync (
    .clk (clk_core),
    .d   (host_side_active),
    .q   (host_active)
  );

  assign empty = write_gray == read_gray_core;

  // Host reset, synchronized except in test mode
  cdm_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk_host),
    .d   (host_rst_n),
    .q   (host_reset_sync_n)
  );

  assign reset_seen = test_mode ? !host_rst_n : !host_reset_sync_n;

  // The host side turns inactive at once, flushes from the third cycle of the
  // reset and turns active three cycles after the reset has gone, so the core
  // sees it inactive before the flush and active only after it.
  assign active_next = !(reset_seen || reset_delay[0] || reset_delay[1] || reset_delay[2]);
  assign flush = reset_delay[2] && reset_delay[0];

  always_ff @(posedge clk_host) begin
    reset_delay <= {reset_delay[1:0], reset_seen};
    host_side_active <= active_next;
  end

  // Read side
  cdm_sync #(.WIDTH(5)) u_write_sync (
    .clk (clk_host),
    .d   (write_gray),
    .q   (write_gray_host)
  );

  assign read_next = read_pointer + 5'(result_valid && result_ready);
  assign read_next_gray = to_gray(read_next);

  always_ff @(posedge clk_host) begin
    if (flush) begin
      read_pointer <= from_gray(write_gray_host);
      read_gray <= write_gray_host;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next_gray;
    end
    result_valid <= active_next && read_next_gray != write_gray_host;
    result_data <= memory[read_next[3:0]];
  end

endmodule
