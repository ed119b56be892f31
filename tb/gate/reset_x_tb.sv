// Power-up reset of a cdm_engine netlist from an all-X start

`timescale 1ns/1ps

module reset_x_tb;

  logic        core_clk = 1'b0;
  logic        ts_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        ts_rst_n;
  logic        host_rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [31:0] stamp_data = '0;
  logic        stamp_valid = 1'b0;
  wire         stamp_ready;
  wire  [31:0] result_data;
  wire         result_valid;
  logic        result_ready = 1'b1;

  cdm_engine dut (.*);

  // Clocks
  real ts_phase_ns = 3.1;
  initial begin
    void'($value$plusargs("ts_phase_ns=%f", ts_phase_ns));
    forever #5.95 core_clk = !core_clk;
  end
  initial begin
    #(ts_phase_ns);
    forever #5.95 ts_clk = !ts_clk;
  end
  initial forever #10.0 host_clk = !host_clk;

  // Resets: 400 ns and a 10% margin. With +reset_ns=0 they go from X
  // straight to 1, so no flip-flop sees a reset edge.
  real reset_ns = 440.0;
  bit  in_reset;
  bit  released;
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    in_reset = reset_ns > 0.0;
    {core_rst_n, ts_rst_n, host_rst_n} = {3{!in_reset}};
    #1 $display("at 1 ns: stamp_ready %b, result_valid %b", stamp_ready, result_valid);
    if (reset_ns > 1.0) begin
      #(reset_ns - 1.0);
    end
    {core_rst_n, ts_rst_n, host_rst_n} = 3'b111;
    in_reset = 1'b0;
    released = 1'b1;
  end

  // In reset, from the fourth edge of each side's own clock
  int ts_edges;
  int host_edges;
  int stamp_checked;
  int stamp_wrong;
  int valid_checked;
  int valid_wrong;

  always @(posedge ts_clk) begin
    ts_edges++;
    if (in_reset && ts_edges >= 4) begin
      stamp_checked++;
      if (stamp_ready !== 1'b0) begin
        if (stamp_wrong++ == 0) begin
          $error("stamp_ready is %b in reset, at ts_clk edge %0d", stamp_ready, ts_edges);
        end
      end
    end
  end

  always @(posedge host_clk) begin
    host_edges++;
    if (in_reset && host_edges >= 4) begin
      valid_checked++;
      if (result_valid !== 1'b0) begin
        if (valid_wrong++ == 0) begin
          $error("result_valid is %b in reset, at host_clk edge %0d", result_valid, host_edges);
        end
      end
    end
  end

  // After the release
  int window_cycles = 800;
  int cycle;
  int stamp_unknown;
  int valid_unknown;
  int data_known;
  int stamp_rise = -1;
  bit failed;

  always @(posedge core_clk) begin
    if (released && cycle < window_cycles) begin
      cycle++;
      if ($isunknown(stamp_ready) && stamp_unknown++ == 0) begin
        $error("stamp_ready is %b %0d core_clk cycles after the release", stamp_ready, cycle);
      end
      if ($isunknown(result_valid) && valid_unknown++ == 0) begin
        $error("result_valid is %b %0d core_clk cycles after the release", result_valid, cycle);
      end
      if (!$isunknown(result_data)) begin
        data_known++;
      end
      if (stamp_ready === 1'b1 && stamp_rise < 0) begin
        stamp_rise = cycle;
      end
    end
  end

  initial begin
    void'($value$plusargs("window_cycles=%d", window_cycles));
    wait (released && cycle == window_cycles);
    $display("in reset: stamp_ready not 0 at %0d of %0d ts_clk edges, result_valid not 0 at %0d of %0d host_clk edges",
             stamp_wrong, stamp_checked, valid_wrong, valid_checked);
    $display("after the release: stamp_ready unknown in %0d and result_valid unknown in %0d of %0d core_clk cycles",
             stamp_unknown, valid_unknown, window_cycles);
    if (stamp_rise < 0) begin
      $display("stamp_ready stayed low");
    end else begin
      $display("stamp_ready rose %0d core_clk cycles after the release", stamp_rise);
    end
    $display("result_data known in %0d of %0d core_clk cycles (information only)", data_known, window_cycles);
    failed = stamp_wrong + valid_wrong + stamp_unknown + valid_unknown > 0;
    if (reset_ns > 0.0 && (stamp_checked == 0 || valid_checked == 0)) begin
      failed = 1'b1;
      $error("the reset was too short to check the outputs in reset");
    end
    $display("RESET X %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
