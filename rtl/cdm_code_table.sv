// Code table and front-end registers.
// Two 256 x 32 SRAMs hold the offsets of shots 0 to 255 and 256 to 511. On a
// lookup both are read with the shot's low bits, taken straight from the
// photon buffer's read data, and shot bit 8 picks the half one edge later.
// Code-table writes use the same port and never meet a lookup.

module cdm_code_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        quiesce,

  // from the photon buffer
  input  logic        lookup,
  input  logic        lookup_pass2,
  input  logic [17:0] photon,

  // code-table writes
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [3:0]  table_mask,
  input  logic [31:0] table_data,

  // front end to scoring
  output logic        front_valid,
  output logic        front_pass2,
  output logic [8:0]  front_coarse,
  output logic [31:0] front_offsets
);

  logic        select_low;
  logic        select_high;
  logic        write;
  logic [7:0]  write_address;
  logic [3:0]  mask;
  logic [31:0] data;
  logic [7:0]  address;
  logic [31:0] data_low;
  logic [31:0] data_high;

  logic        read_valid;
  logic        read_pass2;
  logic        stage_valid;
  logic        stage_pass2;
  logic [8:0]  stage_coarse;
  logic        stage_shot_high;

  // SRAM controls
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_low <= 1'b0;
      select_high <= 1'b0;
      write <= 1'b0;
    end else if (quiesce) begin
      select_low <= 1'b0;
      select_high <= 1'b0;
      write <= 1'b0;
    end else begin
      select_low <= lookup || (table_write && !table_address[8]);
      select_high <= lookup || (table_write && table_address[8]);
      write <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= table_address[7:0];
    mask <= table_mask;
    data <= table_data;
  end

  // Lookups take the shot from the photon buffer within half a cycle.
  assign address = write ? write_address : photon[16:9];

  cdm_sram_256x32 u_sram_low (
    .clk         (clk),
    .select0     (select_low),
    .write0      (write),
    .mask0       (mask),
    .address0    (address),
    .write_data0 (data),
    .read_data0  (data_low)
  );

  cdm_sram_256x32 u_sram_high (
    .clk         (clk),
    .select0     (select_high),
    .write0      (write),
    .mask0       (mask),
    .address0    (address),
    .write_data0 (data),
    .read_data0  (data_high)
  );

  // Front-end pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_pass2 <= 1'b0;
      stage_valid <= 1'b0;
      stage_pass2 <= 1'b0;
      front_valid <= 1'b0;
      front_pass2 <= 1'b0;
    end else begin
      read_valid <= lookup;
      read_pass2 <= lookup_pass2;
      stage_valid <= read_valid;
      stage_pass2 <= read_pass2;
      front_valid <= stage_valid;
      front_pass2 <= stage_pass2;
    end
  end

  always_ff @(posedge clk) begin
    stage_coarse <= photon[8:0];
    stage_shot_high <= photon[17];
    front_coarse <= stage_coarse;
    front_offsets <= stage_shot_high ? data_high : data_low;
  end

endmodule
