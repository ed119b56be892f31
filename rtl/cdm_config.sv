// Configuration and control on the ungated core clock.
// The three registers are written from the stream and copied into the record
// of a zone's buffer half when the zone closes. The record moves to the
// active set when the sequencer takes the zone, and to the sweep set when its
// sweep starts, so that a half can refill while its zone is still processed.

module cdm_config #(
  parameter int REASSIGN_CYCLES = 1
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  // reset
  input  logic        core_rst_n,
  input  logic        ts_blocked,
  input  logic        packet_writing,
  output logic        core_reset_n,
  output logic        quiesce,
  output logic        fifo_flush,
  output logic        core_busy,

  // parser
  input  logic        register_write,
  input  logic [5:0]  register_address,
  input  logic [8:0]  register_data,
  input  logic        table_request,
  input  logic [8:0]  table_shot,
  input  logic [1:0]  table_code,
  input  logic [7:0]  table_offset,
  input  logic        zone_open,
  input  logic        zone_close,
  input  logic        zone_half,
  input  logic [9:0]  zone_count,
  input  logic [5:0]  zone_overflow,
  input  logic [6:0]  zone_outside,
  output logic [1:0]  half_busy,
  output logic        table_block,

  // photon reads
  output logic        read_request,
  output logic        read_half,
  output logic [8:0]  read_address,
  output logic        read_pass2,

  // code-table writes
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [3:0]  table_mask,
  output logic [31:0] table_data,

  // scoring and readout
  output logic        zone_begin,
  output logic [3:0]  zone_code_enable,
  output logic        sweep_start,
  output logic        sweep_clear_only,
  output logic [7:0]  header_zone,
  output logic [6:0]  header_outside,
  output logic [5:0]  header_overflow,
  output logic [9:0]  header_count,
  output logic [8:0]  peak_first,
  output logic [8:0]  peak_last,
  input  logic        sweep_done,
  input  logic        readout_idle,

  output logic [3:0]  gate_enable
);

  typedef struct packed {
    logic [9:0] count;
    logic [5:0] overflow;
    logic [6:0] outside;
    logic [7:0] zone;
    logic [3:0] code_enable;
    logic [8:0] peak_first;
    logic [8:0] peak_last;
  } zone_record_t;

  logic [3:0]   code_enable;
  logic [8:0]   first_bin;
  logic [8:0]   last_bin;
  logic [7:0]   zone_number;
  zone_record_t half_record [2];
  zone_record_t active;
  logic [1:0]   half_closed;

  logic         process_half;
  logic         zone_take;
  logic         half_free;
  logic         free_half;
  logic         sweep_load;
  logic         in_pass;
  logic         record_clk;

  // Core reset
  cdm_core_reset u_core_reset (
    .clk            (clk),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .ts_blocked     (ts_blocked),
    .packet_writing (packet_writing),
    .quiesce        (quiesce),
    .core_reset_n   (core_reset_n),
    .fifo_flush     (fifo_flush)
  );

  // Registers, zone records and code-table write fields
  // They load only on a register write, a zone end, a zone start, a sweep
  // start or a code-table write, so they run on a clock of their own that is
  // idle in between.
  cdm_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (register_write || zone_close || zone_take || sweep_load || table_request),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      code_enable <= 4'hf;
      first_bin <= 9'd0;
      last_bin <= 9'd511;
    end else if (register_write) begin
      case (register_address)
        6'h00: code_enable <= register_data[3:0];
        6'h01: first_bin <= register_data[8:0];
        6'h02: last_bin <= register_data[8:0];
        default: begin
        end
      endcase
    end
  end

  // Closed zones, one record per buffer half
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      zone_number <= '0;
      half_closed <= '0;
    end else begin
      if (zone_close) begin
        zone_number <= zone_number + 8'd1;
      end
      for (int h = 0; h < 2; h++) begin
        if (zone_close && (zone_half == 1'(h))) begin
          half_closed[h] <= 1'b1;
        end else if (half_free && (free_half == 1'(h))) begin
          half_closed[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge record_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (zone_close && (zone_half == 1'(h))) begin
        half_record[h].count <= zone_count;
        half_record[h].overflow <= zone_overflow;
        half_record[h].outside <= zone_outside;
        half_record[h].zone <= zone_number;
        half_record[h].code_enable <= code_enable;
        half_record[h].peak_first <= first_bin;
        half_record[h].peak_last <= last_bin;
      end
    end
  end

  assign half_busy[0] = half_closed[0] || (zone_close && !zone_half);
  assign half_busy[1] = half_closed[1] || (zone_close && zone_half);
  assign table_block = (|half_busy) || in_pass;

  // Active zone and sweep copies
  always_ff @(posedge record_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active <= '0;
      header_zone <= '0;
      header_outside <= '0;
      header_overflow <= '0;
      header_count <= '0;
      peak_first <= '0;
      peak_last <= '0;
    end else begin
      if (zone_take) begin
        active <= half_record[process_half];
      end
      if (sweep_load) begin
        header_zone <= active.zone;
        header_outside <= active.outside;
        header_overflow <= active.overflow;
        header_count <= active.count;
        peak_first <= active.peak_first;
        peak_last <= active.peak_last;
      end
    end
  end

  assign zone_code_enable = active.code_enable;

  // Code-table write port
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= table_request;
    end
  end

  always_ff @(posedge record_clk) begin
    if (table_request) begin
      table_address <= table_shot;
      table_mask <= 4'b0001 << table_code;
      table_data <= {4{table_offset}};
    end
  end

  // Zone sequencer
  cdm_sequencer #(
    .REASSIGN_CYCLES (REASSIGN_CYCLES)
  ) u_sequencer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .quiesce          (quiesce),
    .half_closed      (half_closed),
    .next_count       (half_record[process_half].count),
    .zone_open        (zone_open),
    .process_half     (process_half),
    .zone_take        (zone_take),
    .half_free        (half_free),
    .free_half        (free_half),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_address     (read_address),
    .read_pass2       (read_pass2),
    .zone_begin       (zone_begin),
    .in_pass          (in_pass),
    .sweep_load       (sweep_load),
    .sweep_start      (sweep_start),
    .sweep_clear_only (sweep_clear_only),
    .sweep_done       (sweep_done),
    .readout_idle     (readout_idle),
    .table_request    (table_request),
    .table_write      (table_write),
    .gate_enable      (gate_enable),
    .core_busy        (core_busy)
  );

endmodule
