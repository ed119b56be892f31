// Histogram bank of one code
//
// The bank holds the raw count (15:0) and the weighted count (31:16) of 512
// bins in one SRAM. Port 1 reads the photon's bin at edge 3, and port 0 writes
// the new word at edge 5 in pass 1 (raw half) and at edge 7 in pass 2
// (weighted half). Up to four writes are still in flight when a bin is read,
// and a read that meets a write of its address at the same edge returns
// garbage, so we keep the last four writes and take the newest matching one in
// place of the SRAM word. The readout's sweep reads and clears through the
// same two ports.

// Lint takes the reset that enables the assertions for a synchronous use of
// an asynchronous reset, and the checking flag has a start value.
// verilator lint_off SYNCASYNCNET
// verilator lint_off PROCASSINIT

module cdm_hist_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        quiesce,
  input  logic        zone_begin,
  input  logic        bin_valid,
  input  logic [8:0]  bin,
  input  logic        bin_pass2,
  output logic [9:0]  hits,
  output logic        raw_valid,
  output logic [15:0] raw,
  input  logic        weight_valid,
  input  logic [7:0]  weight,
  input  logic        sweep_read,
  input  logic [8:0]  sweep_bin,
  input  logic        sweep_clear,
  input  logic [8:0]  sweep_clear_bin,
  output logic [31:0] sweep_data
);

  localparam int HISTORY = 4;

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_COUNT = 2'd1;
  localparam logic [1:0] KIND_WEIGHT = 2'd2;

  logic               port_enable;
  logic               read_select;
  logic [8:0]         read_address;
  logic [31:0]        read_word;
  logic [31:0]        read_data;
  logic [31:0]        unused_read_data0;

  logic               valid3;
  logic               valid4;
  logic               valid5;
  logic               pass2_3;
  logic               pass2_4;
  logic               pass2_5;
  logic [8:0]         bin3;
  logic [8:0]         bin4;
  logic [8:0]         bin5;
  logic               weight_due;

  logic               count_write;
  logic               weight_write;
  logic               write_select;
  logic               write_history;
  logic [1:0]         write_kind;
  logic [3:0]         write_mask;
  logic [8:0]         write_address;
  logic [31:0]        write_data;

  logic [HISTORY-1:0] history_valid;
  logic [8:0]         history_address [HISTORY];
  logic [31:0]        history_word [HISTORY];

  logic [HISTORY-1:0] match3;
  logic [HISTORY-1:0] match5;
  logic [HISTORY-1:0] newest3;
  logic [HISTORY-1:0] newest5;
  logic [HISTORY-1:0] select4;
  logic [HISTORY-1:0] select6;
  logic               keep4;
  logic               keep6;

  logic [31:0]        word4;
  logic [31:0]        word5;
  logic [31:0]        word6;
  logic [31:0]        forward6;
  logic [31:0]        count_word;
  logic [31:0]        weight_word;
  logic [7:0]         addend;
  logic [8:0]         low_sum;
  logic [7:0]         high_next;
  logic               high_full;
  logic [15:0]        weighted;

  // Port enable, dropped by quiesce ahead of the core reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= !quiesce;
    end
  end

  // Read port, photon bins or the sweep
  assign read_select = port_enable && (bin_valid || sweep_read);
  assign read_address = sweep_read ? sweep_bin : bin;

  cdm_sram_512x32 u_sram (
    .clk         (clk),
    .select0     (write_select),
    .write0      (write_select),
    .mask0       (write_mask),
    .address0    (write_address),
    .write_data0 (write_data),
    .read_data0  (unused_read_data0),
    .select1     (read_select),
    .address1    (read_address),
    .read_data1  (read_word)
  );

  // Read data arrive late in the cycle, so they go straight into a register.
  always_ff @(posedge clk) begin
    read_data <= read_word;
  end

  assign sweep_data = read_data;

  // Photon pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid3 <= bin_valid;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    pass2_3 <= bin_pass2;
    pass2_4 <= pass2_3;
    pass2_5 <= pass2_4;
    bin3 <= bin;
    bin4 <= bin3;
    bin5 <= bin4;
    word5 <= word4;
    word6 <= word5;
  end

  // Hit counter
  // The sweep clears it too, which covers a zone_begin that comes while the
  // gated clock is stopped.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hits <= 10'd0;
    end else if (zone_begin || sweep_clear) begin
      hits <= 10'd0;
    end else if (bin_valid && !bin_pass2) begin
      hits <= hits + 10'd1;
    end
  end

  // Matches with the history as it will stand one edge later, when the
  // pending write has moved into slot 0. Pass 1 only needs the two newest
  // slots, but an older slot can only match a word that the SRAM already
  // holds, so one comparison serves both passes.
  always_comb begin
    match3[0] = write_history && (write_address == bin3);
    match5[0] = write_history && (write_address == bin5);
    for (int k = 1; k < HISTORY; k++) begin
      match3[k] = history_valid[k-1] && (history_address[k-1] == bin3);
      match5[k] = history_valid[k-1] && (history_address[k-1] == bin5);
    end
  end

  // Newest match wins
  always_comb begin
    logic newer3;
    logic newer5;
    newer3 = 1'b0;
    newer5 = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      newest3[k] = match3[k] && !newer3;
      newest5[k] = match5[k] && !newer5;
      newer3 = newer3 || match3[k];
      newer5 = newer5 || match5[k];
    end
  end

  always_ff @(posedge clk) begin
    select4 <= newest3;
    select6 <= newest5;
    keep4 <= !(|match3);
    keep6 <= !(|match5);
  end

  // Forwarded words for cycle 4 and cycle 6
  always_comb begin
    word4 = read_data & {32{keep4}};
    forward6 = word6 & {32{keep6}};
    for (int k = 0; k < HISTORY; k++) begin
      word4 = word4 | (history_word[k] & {32{select4[k]}});
      forward6 = forward6 | (history_word[k] & {32{select6[k]}});
    end
  end

  assign raw_valid = valid4 && pass2_4;
  assign raw = word4[15:0];

  // Pass 1 increment
  assign count_word = {word4[31:16], word4[15:0] + 16'd1};

  // Pass 2 saturating sum
  // The weight arrives late in the cycle, so only the low byte adds it and
  // the carry picks the high byte, incremented or saturated in advance.
  assign addend = weight_valid ? weight : 8'd0;
  assign low_sum = {1'b0, forward6[23:16]} + {1'b0, addend};
  assign high_next = forward6[31:24] + 8'd1;
  assign high_full = &forward6[31:24];

  always_comb begin
    if (low_sum[8] && high_full) begin
      weighted = 16'hFFFF;
    end else if (low_sum[8]) begin
      weighted = {high_next, low_sum[7:0]};
    end else begin
      weighted = {forward6[31:24], low_sum[7:0]};
    end
  end

  assign weight_word = {weighted, forward6[15:0]};

  // Write port, registered one edge before the macro latches it
  assign count_write = valid3 && !pass2_3;
  assign weight_write = valid5 && pass2_5;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= 1'b0;
      write_history <= 1'b0;
    end else if (quiesce) begin
      write_select <= 1'b0;
      write_history <= 1'b0;
    end else begin
      write_select <= sweep_clear || weight_write || count_write;
      write_history <= !sweep_clear && (weight_write || count_write);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_clear) begin
      write_kind <= KIND_ZERO;
      write_mask <= 4'b1111;
      write_address <= sweep_clear_bin;
    end else if (weight_write) begin
      write_kind <= KIND_WEIGHT;
      write_mask <= 4'b1100;
      write_address <= bin5;
    end else begin
      write_kind <= KIND_COUNT;
      write_mask <= 4'b0011;
      write_address <= bin3;
    end
  end

  always_comb begin
    case (write_kind)
      KIND_COUNT: write_data = count_word;
      KIND_WEIGHT: write_data = weight_word;
      default: write_data = 32'd0;
    endcase
  end

  // Write history, one slot per edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], write_history};
    end
  end

  always_ff @(posedge clk) begin
    history_address[0] <= write_address;
    history_word[0] <= write_data;
    for (int k = 1; k < HISTORY; k++) begin
      history_address[k] <= history_address[k-1];
      history_word[k] <= history_word[k-1];
    end
  end

  // Checks
  // They start at the first reset, because the power-up state means nothing
  // before it. The start value of the flag serves simulation only, and the
  // flag drives no logic.
  logic checking = 1'b0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end else begin
      checking <= checking;
    end
  end

  // Photon read to histogram write, five edges in pass 1 and seven in
  // pass 2, with a pass-2 flag kept for this check alone
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_due <= 1'b0;
    end else begin
      weight_due <= valid5 && pass2_5;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n && !quiesce) begin
      pass1_latency: assert ((write_select && write_kind == KIND_COUNT) == (valid4 && !pass2_4));
      pass2_latency: assert ((write_select && write_kind == KIND_WEIGHT) == weight_due);
      single_writer: assert (32'(sweep_clear) + 32'(weight_write) + 32'(count_write) <= 1);
    end
  end

endmodule
