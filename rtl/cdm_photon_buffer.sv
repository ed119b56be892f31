// Photon buffer, two 512 x 32 SRAMs used as a ping-pong on port 0.
// The parser writes one half while the sequencer reads the other. The read
// data leave through the half mux straight to the code-table address, which
// is a half-cycle path from the falling edge that reads the SRAM.

module cdm_photon_buffer (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        quiesce,

  // writes from the parser
  input  logic        write_request,
  input  logic        write_half,
  input  logic [8:0]  write_address,
  input  logic [17:0] write_data,

  // reads from the sequencer
  input  logic        read_request,
  input  logic        read_half,
  input  logic [8:0]  read_address,
  input  logic        read_pass2,

  // to the code table
  output logic        lookup,
  output logic        lookup_pass2,
  output logic [17:0] photon
);

  logic [1:0]  select;
  logic [1:0]  write;
  logic [8:0]  address [2];
  logic [17:0] data;
  logic        lookup_half;
  logic        data_half;
  logic [31:0] read_data [2];
  logic [31:0] unused_port1 [2];

  // SRAM controls
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select <= '0;
      write <= '0;
    end else if (quiesce) begin
      select <= '0;
      write <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        select[h] <= (write_request && (write_half == 1'(h))) || (read_request && (read_half == 1'(h)));
        write[h] <= write_request && (write_half == 1'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (write_request && (write_half == 1'(h))) begin
        address[h] <= write_address;
      end else begin
        address[h] <= read_address;
      end
    end
    data <= write_data;
  end

  // Read tags and half mux
  // The tags run on the ungated clock, because the code table samples them
  // while gate 1 is stopped. An internal reset that is already low at
  // power-up gives no edge, so gated flip-flops would keep their start values
  // until gate 1 first opens.
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      lookup <= 1'b0;
      lookup_pass2 <= 1'b0;
      lookup_half <= 1'b0;
      data_half <= 1'b0;
    end else begin
      lookup <= read_request;
      lookup_pass2 <= read_pass2;
      lookup_half <= read_half;
      if (lookup) begin
        data_half <= lookup_half;
      end
    end
  end

  assign photon = data_half ? read_data[1][17:0] : read_data[0][17:0];

  // Macros
  for (genvar h = 0; h < 2; h++) begin : g_half
    cdm_sram_512x32 u_sram (
      .clk         (clk),
      .select0     (select[h]),
      .write0      (write[h]),
      .mask0       (4'hf),
      .address0    (address[h]),
      .write_data0 ({14'd0, data}),
      .read_data0  (read_data[h]),
      .select1     (1'b0),
      .address1    (9'd0),
      .read_data1  (unused_port1[h])
    );
  end

endmodule
