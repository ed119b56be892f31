// Photon-timestamp code demultiplexer, top level

module cdm_engine #(
  parameter int REASSIGN_CYCLES = 1
) (
  input  logic        core_clk,
  input  logic        ts_clk,
  input  logic        host_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        ts_rst_n,
  input  logic        host_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [31:0] stamp_data,
  input  logic        stamp_valid,
  output logic        stamp_ready,
  output logic [31:0] result_data,
  output logic        result_valid,
  input  logic        result_ready
);

  // Clocks
  logic        clk_core;
  logic        clk_ts;
  logic        clk_host;
  logic        clk_g1;
  logic        clk_g2;
  logic        clk_g3;
  logic        clk_g4;
  logic [3:0]  gate_enable;

  // Resets and handshakes
  logic        core_reset_n;
  logic        quiesce;
  logic        fifo_flush;
  logic        core_busy;
  logic        ts_blocked;

  // Parser to configuration and photon buffer
  logic        buffer_write;
  logic        buffer_half;
  logic [8:0]  buffer_address;
  logic [17:0] buffer_data;
  logic        register_write;
  logic [5:0]  register_address;
  logic [8:0]  register_data;
  logic        table_request;
  logic [8:0]  table_shot;
  logic [1:0]  table_code;
  logic [7:0]  table_offset;
  logic        zone_open;
  logic        zone_close;
  logic        zone_half;
  logic [9:0]  zone_count;
  logic [5:0]  zone_overflow;
  logic [6:0]  zone_outside;
  logic [1:0]  half_busy;
  logic        table_block;

  // Front end
  logic        read_request;
  logic        read_half;
  logic [8:0]  read_address;
  logic        read_pass2;
  logic        lookup;
  logic        lookup_pass2;
  logic [17:0] photon;
  logic        table_write;
  logic [8:0]  table_address;
  logic [3:0]  table_mask;
  logic [31:0] table_data;
  logic        front_valid;
  logic        front_pass2;
  logic [8:0]  front_coarse;
  logic [31:0] front_offsets;

  // Scoring, histograms and reassignment
  logic        zone_begin;
  logic [3:0]  zone_code_enable;
  logic [3:0]  bin_valid;
  logic [35:0] bin;
  logic        bin_pass2;
  logic [39:0] hits;
  logic [3:0]  raw_valid;
  logic [63:0] raw;
  logic [3:0]  weight_valid;
  logic [31:0] weight;

  // Readout
  logic        sweep_start;
  logic        sweep_clear_only;
  logic [7:0]  header_zone;
  logic [6:0]  header_outside;
  logic [5:0]  header_overflow;
  logic [9:0]  header_count;
  logic [8:0]  peak_first;
  logic [8:0]  peak_last;
  logic        sweep_done;
  logic        readout_idle;
  logic        packet_writing;
  logic        sweep_read;
  logic [8:0]  sweep_bin;
  logic        sweep_clear;
  logic [8:0]  sweep_clear_bin;
  logic [127:0] sweep_data;
  logic        result_write;
  logic [31:0] result_word;
  logic        result_empty;
  logic        host_active;

  // Scan chains are stitched in the layout.
  logic        unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Clock muxes and regional gates
  cdm_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk_core)
  );

  cdm_clock_mux u_ts_clock_mux (
    .func_clk  (ts_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk_ts)
  );

  cdm_clock_mux u_host_clock_mux (
    .func_clk  (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk_host)
  );

  cdm_clock_gate u_gate1 (
    .clk     (clk_core),
    .enable  (gate_enable[0]),
    .scan_en (scan_en),
    .gclk    (clk_g1)
  );

  cdm_clock_gate u_gate2 (
    .clk     (clk_core),
    .enable  (gate_enable[1]),
    .scan_en (scan_en),
    .gclk    (clk_g2)
  );

  cdm_clock_gate u_gate3 (
    .clk     (clk_core),
    .enable  (gate_enable[2]),
    .scan_en (scan_en),
    .gclk    (clk_g3)
  );

  cdm_clock_gate u_gate4 (
    .clk     (clk_core),
    .enable  (gate_enable[3]),
    .scan_en (scan_en),
    .gclk    (clk_g4)
  );

  // Intake
  cdm_intake u_intake (
    .clk_ts           (clk_ts),
    .clk_core         (clk_core),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ts_rst_n         (ts_rst_n),
    .core_rst_n       (core_rst_n),
    .core_reset_n     (core_reset_n),
    .fifo_flush       (fifo_flush),
    .core_busy        (core_busy),
    .ts_blocked       (ts_blocked),
    .stamp_data       (stamp_data),
    .stamp_valid      (stamp_valid),
    .stamp_ready      (stamp_ready),
    .half_busy        (half_busy),
    .table_block      (table_block),
    .buffer_write     (buffer_write),
    .buffer_half      (buffer_half),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data),
    .register_write   (register_write),
    .register_address (register_address),
    .register_data    (register_data),
    .table_request    (table_request),
    .table_shot       (table_shot),
    .table_code       (table_code),
    .table_offset     (table_offset),
    .zone_open        (zone_open),
    .zone_close       (zone_close),
    .zone_half        (zone_half),
    .zone_count       (zone_count),
    .zone_overflow    (zone_overflow),
    .zone_outside     (zone_outside)
  );

  // Registers, zone sequencer and reset
  cdm_config #(
    .REASSIGN_CYCLES (REASSIGN_CYCLES)
  ) u_config (
    .clk              (clk_core),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .ts_blocked       (ts_blocked),
    .packet_writing   (packet_writing),
    .core_reset_n     (core_reset_n),
    .quiesce          (quiesce),
    .fifo_flush       (fifo_flush),
    .core_busy        (core_busy),
    .register_write   (register_write),
    .register_address (register_address),
    .register_data    (register_data),
    .table_request    (table_request),
    .table_shot       (table_shot),
    .table_code       (table_code),
    .table_offset     (table_offset),
    .zone_open        (zone_open),
    .zone_close       (zone_close),
    .zone_half        (zone_half),
    .zone_count       (zone_count),
    .zone_overflow    (zone_overflow),
    .zone_outside     (zone_outside),
    .half_busy        (half_busy),
    .table_block      (table_block),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_address     (read_address),
    .read_pass2       (read_pass2),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_mask       (table_mask),
    .table_data       (table_data),
    .zone_begin       (zone_begin),
    .zone_code_enable (zone_code_enable),
    .sweep_start      (sweep_start),
    .sweep_clear_only (sweep_clear_only),
    .header_zone      (header_zone),
    .header_outside   (header_outside),
    .header_overflow  (header_overflow),
    .header_count     (header_count),
    .peak_first       (peak_first),
    .peak_last        (peak_last),
    .sweep_done       (sweep_done),
    .readout_idle     (readout_idle),
    .gate_enable      (gate_enable)
  );

  // Front end
  cdm_photon_buffer u_photon_buffer (
    .clk           (clk_g1),
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .quiesce       (quiesce),
    .write_request (buffer_write),
    .write_half    (buffer_half),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .read_request  (read_request),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_pass2    (read_pass2),
    .lookup        (lookup),
    .lookup_pass2  (lookup_pass2),
    .photon        (photon)
  );

  cdm_code_table u_code_table (
    .clk           (clk_g2),
    .reset_n       (core_reset_n),
    .quiesce       (quiesce),
    .lookup        (lookup),
    .lookup_pass2  (lookup_pass2),
    .photon        (photon),
    .table_write   (table_write),
    .table_address (table_address),
    .table_mask    (table_mask),
    .table_data    (table_data),
    .front_valid   (front_valid),
    .front_pass2   (front_pass2),
    .front_coarse  (front_coarse),
    .front_offsets (front_offsets)
  );

  // Scoring and histograms
  cdm_scoring u_scoring (
    .clk           (clk_g2),
    .reset_n       (core_reset_n),
    .front_valid   (front_valid),
    .front_pass2   (front_pass2),
    .front_coarse  (front_coarse),
    .front_offsets (front_offsets),
    .code_enable   (zone_code_enable),
    .bin_valid     (bin_valid),
    .bin           (bin),
    .bin_pass2     (bin_pass2)
  );

  for (genvar c = 0; c < 4; c++) begin : g_code
    cdm_hist_bank u_hist_bank (
      .clk             (clk_g2),
      .reset_n         (core_reset_n),
      .quiesce         (quiesce),
      .zone_begin      (zone_begin),
      .bin_valid       (bin_valid[c]),
      .bin             (bin[9*c +: 9]),
      .bin_pass2       (bin_pass2),
      .hits            (hits[10*c +: 10]),
      .raw_valid       (raw_valid[c]),
      .raw             (raw[16*c +: 16]),
      .weight_valid    (weight_valid[c]),
      .weight          (weight[8*c +: 8]),
      .sweep_read      (sweep_read),
      .sweep_bin       (sweep_bin),
      .sweep_clear     (sweep_clear),
      .sweep_clear_bin (sweep_clear_bin),
      .sweep_data      (sweep_data[32*c +: 32])
    );
  end

  // Reassignment
  cdm_reassign u_reassign (
    .clk          (clk_g3),
    .reset_n      (core_reset_n),
    .raw_valid    (raw_valid),
    .raw          (raw),
    .hits         (hits),
    .weight_valid (weight_valid),
    .weight       (weight)
  );

  // Readout and result port
  cdm_readout u_readout (
    .clk              (clk_g4),
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .quiesce          (quiesce),
    .sweep_start      (sweep_start),
    .sweep_clear_only (sweep_clear_only),
    .header_zone      (header_zone),
    .header_outside   (header_outside),
    .header_overflow  (header_overflow),
    .header_count     (header_count),
    .peak_first       (peak_first),
    .peak_last        (peak_last),
    .sweep_done       (sweep_done),
    .readout_idle     (readout_idle),
    .packet_writing   (packet_writing),
    .sweep_read       (sweep_read),
    .sweep_bin        (sweep_bin),
    .sweep_clear      (sweep_clear),
    .sweep_clear_bin  (sweep_clear_bin),
    .sweep_data       (sweep_data),
    .result_write     (result_write),
    .result_word      (result_word),
    .result_empty     (result_empty),
    .host_active      (host_active)
  );

  cdm_result_fifo u_result_fifo (
    .clk_write    (clk_g4),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .write        (result_write),
    .word         (result_word),
    .empty        (result_empty),
    .host_active  (host_active),
    .clk_host     (clk_host),
    .host_rst_n   (host_rst_n),
    .test_mode    (test_mode),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

endmodule
