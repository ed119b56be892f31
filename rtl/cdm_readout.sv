// Histogram sweep, peak search and result packet
//
// A sweep reads bins 0 to 511 of the four banks, one a cycle, writes zero to
// each bin two cycles after its read and keeps, for each code, the first bin
// with the largest weighted count inside the zone's peak window. The
// nine-word packet is then held until the result FIFO has been seen read
// empty after its last word, with the host side active throughout. If the
// host side drops, we stop and later write the whole packet again. The sweep
// and packet control runs on the ungated clock, so its state and the flags
// seen by the zone sequencer stay defined while gate 4 is stopped.

// Lint takes the reset that enables the assertions for a synchronous use of
// an asynchronous reset, and the checking flag has a start value.
// verilator lint_off SYNCASYNCNET
// verilator lint_off PROCASSINIT

module cdm_readout (
  input  logic         clk,
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         quiesce,
  input  logic         sweep_start,
  input  logic         sweep_clear_only,
  input  logic [7:0]   header_zone,
  input  logic [6:0]   header_outside,
  input  logic [5:0]   header_overflow,
  input  logic [9:0]   header_count,
  input  logic [8:0]   peak_first,
  input  logic [8:0]   peak_last,
  output logic         sweep_done,
  output logic         readout_idle,
  output logic         packet_writing,
  output logic         sweep_read,
  output logic [8:0]   sweep_bin,
  output logic         sweep_clear,
  output logic [8:0]   sweep_clear_bin,
  input  logic [127:0] sweep_data,
  output logic         result_write,
  output logic [31:0]  result_word,
  input  logic         result_empty,
  input  logic         host_active
);

  localparam int WORDS = 9;

  typedef enum logic [1:0] {
    WAIT,
    WRITE,
    CONFIRM
  } phase_t;

  logic        reading;
  logic [8:0]  read_bin;
  logic        scanning;
  logic [8:0]  scan_bin;
  logic        sweeping;
  logic        clear_only;

  logic [30:0] header;
  logic [8:0]  window_first;
  logic [8:0]  window_last;
  logic        in_window;
  logic        window_start;

  logic [8:0]  best_bin [4];
  logic [15:0] best_raw [4];
  logic [15:0] best_weight [4];

  logic        held;
  phase_t      phase;
  logic [3:0]  word_index;
  logic        burst_start;
  logic [31:0] packet [16];

  // Sweep reads, the first one straight from sweep_start
  assign sweep_read = sweep_start || reading;
  assign sweep_bin = reading ? read_bin : 9'd0;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_bin <= 9'd0;
      sweep_clear <= 1'b0;
      scanning <= 1'b0;
    end else if (quiesce) begin
      reading <= 1'b0;
      read_bin <= 9'd0;
      sweep_clear <= 1'b0;
      scanning <= 1'b0;
    end else begin
      if (sweep_start) begin
        reading <= 1'b1;
        read_bin <= 9'd1;
      end else if (reading) begin
        reading <= read_bin != 9'd511;
        read_bin <= read_bin + 9'd1;
      end
      sweep_clear <= sweep_read;
      scanning <= sweep_clear;
    end
  end

  // Bins of the pending clear and of the swept word
  // A bank registers the clear at the next edge, and its SRAM latches it one
  // edge later, two edges after the read of the same bin.
  always_ff @(posedge clk_core) begin
    sweep_clear_bin <= sweep_bin;
    scan_bin <= sweep_clear_bin;
  end

  // Sweep state and done pulse
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      sweeping <= 1'b0;
      sweep_done <= 1'b0;
      clear_only <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweeping <= 1'b1;
        clear_only <= sweep_clear_only;
      end else if (sweep_done) begin
        sweeping <= 1'b0;
      end
      sweep_done <= scanning && scan_bin == 9'd511 && !quiesce;
    end
  end

  // Zone header and peak window, taken at sweep start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      header <= '0;
      window_first <= 9'd0;
      window_last <= 9'd0;
    end else if (sweep_start) begin
      header <= {header_zone, header_outside, header_overflow, header_count};
      window_first <= peak_first;
      window_last <= peak_last;
    end
  end

  // Peak search, first maximum of the weighted count in the window
  assign in_window = scan_bin >= window_first && scan_bin <= window_last;
  assign window_start = scan_bin == window_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        best_bin[c] <= 9'd0;
        best_raw[c] <= 16'd0;
        best_weight[c] <= 16'd0;
      end
    end else if (sweep_start) begin
      for (int c = 0; c < 4; c++) begin
        best_bin[c] <= 9'd0;
        best_raw[c] <= 16'd0;
        best_weight[c] <= 16'd0;
      end
    end else if (scanning && in_window && !clear_only) begin
      for (int c = 0; c < 4; c++) begin
        if (window_start || sweep_data[32*c+16 +: 16] > best_weight[c]) begin
          best_bin[c] <= scan_bin;
          best_raw[c] <= sweep_data[32*c +: 16];
          best_weight[c] <= sweep_data[32*c+16 +: 16];
        end
      end
    end
  end

  // Packet words
  always_comb begin
    packet[0] = {1'b1, header};
    for (int c = 0; c < 4; c++) begin
      packet[2*c+1] = {1'b0, 2'(c), 1'b0, 3'd0, best_bin[c], best_raw[c]};
      packet[2*c+2] = {1'b0, 2'(c), 1'b1, 12'd0, best_weight[c]};
    end
    for (int k = WORDS; k < 16; k++) begin
      packet[k] = 32'd0;
    end
  end

  // Burst, confirmation and resend
  // A burst starts only on an empty FIFO, so nine words always fit. The start
  // condition already counts as writing, so the core reset sequencer, which
  // waits for packet_writing low, never quiesces a burst that has just begun.
  assign burst_start = held && phase == WAIT && result_empty && host_active && !quiesce;
  assign packet_writing = burst_start || phase == WRITE;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      held <= 1'b0;
      phase <= WAIT;
      word_index <= 4'd0;
      result_write <= 1'b0;
      result_word <= 32'd0;
    end else begin
      case (phase)
        WAIT: begin
          if (sweep_done && !clear_only) begin
            held <= 1'b1;
          end
          if (burst_start) begin
            phase <= WRITE;
            result_write <= 1'b1;
            result_word <= packet[0];
            word_index <= 4'd1;
          end
        end
        WRITE: begin
          if (!host_active) begin
            phase <= WAIT;
            result_write <= 1'b0;
          end else if (word_index == 4'(WORDS)) begin
            phase <= CONFIRM;
            result_write <= 1'b0;
          end else begin
            result_word <= packet[word_index];
            word_index <= word_index + 4'd1;
          end
        end
        CONFIRM: begin
          if (!host_active) begin
            phase <= WAIT;
          end else if (result_empty) begin
            phase <= WAIT;
            held <= 1'b0;
          end
        end
        default: begin
          phase <= WAIT;
        end
      endcase
    end
  end

  assign readout_idle = !sweep_start && !sweeping && !held;

  // Checks
  // They start at the first reset, because the power-up state means nothing
  // before it. The start value of the flag serves simulation only, and the
  // flag drives no logic.
  logic checking = 1'b0;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end else begin
      checking <= checking;
    end
  end

  // No burst may be running once quiesce is up. This is checked on the
  // ungated clock, because gate 4 stops during the reset sequence.
  always_ff @(posedge clk_core) begin
    if (checking && reset_n) begin
      burst_not_quiesced: assert (!(quiesce && result_write));
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      sweep_when_idle: assert (!(sweep_start && (sweeping || held)));
    end
  end

endmodule
