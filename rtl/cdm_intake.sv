// Timestamp intake: stamp FIFO and stream parser

module cdm_intake (
  input  logic        clk_ts,
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ts_rst_n,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        fifo_flush,
  input  logic        core_busy,
  output logic        ts_blocked,

  // timestamp port
  input  logic [31:0] stamp_data,
  input  logic        stamp_valid,
  output logic        stamp_ready,

  // stall conditions
  input  logic [1:0]  half_busy,
  input  logic        table_block,

  // photon buffer writes
  output logic        buffer_write,
  output logic        buffer_half,
  output logic [8:0]  buffer_address,
  output logic [17:0] buffer_data,

  // register writes
  output logic        register_write,
  output logic [5:0]  register_address,
  output logic [8:0]  register_data,

  // code-table writes
  output logic        table_request,
  output logic [8:0]  table_shot,
  output logic [1:0]  table_code,
  output logic [7:0]  table_offset,

  // zones
  output logic        zone_open,
  output logic        zone_close,
  output logic        zone_half,
  output logic [9:0]  zone_count,
  output logic [5:0]  zone_overflow,
  output logic [6:0]  zone_outside
);

  logic        fifo_pop;
  logic        fifo_empty;
  logic [32:0] fifo_word;

  cdm_stamp_fifo u_stamp_fifo (
    .clk_ts       (clk_ts),
    .clk_core     (clk_core),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .ts_rst_n     (ts_rst_n),
    .core_rst_n   (core_rst_n),
    .flush        (fifo_flush),
    .core_busy    (core_busy),
    .stamp_data   (stamp_data),
    .stamp_valid  (stamp_valid),
    .stamp_ready  (stamp_ready),
    .ts_blocked   (ts_blocked),
    .pop          (fifo_pop),
    .empty        (fifo_empty),
    .word         (fifo_word)
  );

  cdm_parser u_parser (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .reset_n          (core_reset_n),
    .fifo_word        (fifo_word),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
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

endmodule
