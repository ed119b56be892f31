// Stream parser on the ungated core clock.
// One word a cycle is taken from the stamp FIFO into a holding register and
// decoded there. Photons of an open zone go to the photon buffer, register
// and code-table writes go to the configuration, and markers open and close
// zones. The word stalls in the holding register while a start marker waits
// for its buffer half or a code-table write waits for the passes to end.

module cdm_parser (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  // stamp FIFO
  input  logic [32:0] fifo_word,
  input  logic        fifo_empty,
  output logic        fifo_pop,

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

  localparam logic [1:0] TypePhoton = 2'b00;
  localparam logic [1:0] TypeRegister = 2'b01;
  localparam logic [1:0] TypeTable = 2'b10;
  localparam logic [1:0] TypeMarker = 2'b11;

  logic [32:0] word;
  logic        word_valid;
  logic        stall;
  logic        consume;
  logic        field_clk;
  logic        inside_now;
  logic [1:0]  word_type;
  logic        start_marker;

  logic        fill_half;
  logic [6:0]  outside_count;
  logic        unused_bits;

  // Holding register
  assign word_type = word[31:30];
  assign unused_bits = ^word[23:22];
  assign start_marker = word[29];

  assign stall = ((word_type == TypeMarker) && start_marker && half_busy[fill_half])
              || ((word_type == TypeTable) && table_block);
  assign consume = word_valid && !stall;
  assign fifo_pop = !fifo_empty && (!word_valid || consume);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  // The holding register and the write fields below load only on a pop or
  // a consumed word, so they run on a clock of their own that stops at idle.
  // The write fields are read only together with their strobes.
  cdm_clock_gate u_field_gate (
    .clk     (clk),
    .enable  (fifo_pop || consume),
    .scan_en (scan_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
    end else if (fifo_pop) begin
      word <= fifo_word;
    end
  end

  // A restart flag abandons the open zone before the word is handled.
  assign inside_now = zone_open && !word[32];

  // Zone state and counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      zone_open <= 1'b0;
      fill_half <= 1'b0;
      outside_count <= '0;
      zone_count <= '0;
      zone_overflow <= '0;
      zone_outside <= '0;
      zone_close <= 1'b0;
      zone_half <= 1'b0;
    end else begin
      zone_close <= 1'b0;
      if (consume) begin
        zone_open <= inside_now;
        case (word_type)
          TypePhoton: begin
            if (!inside_now) begin
              if (outside_count != 7'd127) begin
                outside_count <= outside_count + 7'd1;
              end
            end else if (zone_count != 10'd512) begin
              zone_count <= zone_count + 10'd1;
            end else if (zone_overflow != 6'd63) begin
              zone_overflow <= zone_overflow + 6'd1;
            end
          end
          TypeMarker: begin
            if (start_marker) begin
              zone_open <= 1'b1;
              zone_count <= '0;
              zone_overflow <= '0;
              zone_outside <= outside_count;
              outside_count <= '0;
            end else if (inside_now) begin
              zone_open <= 1'b0;
              zone_close <= 1'b1;
              zone_half <= fill_half;
              fill_half <= !fill_half;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Photon buffer write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= consume && (word_type == TypePhoton) && inside_now && (zone_count != 10'd512);
    end
  end

  always_ff @(posedge field_clk) begin
    if (consume) begin
      buffer_half <= fill_half;
      buffer_address <= zone_count[8:0];
      buffer_data <= {word[21:13], word[12:4]};
    end
  end

  // Register and code-table writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      register_write <= 1'b0;
      table_request <= 1'b0;
    end else begin
      register_write <= consume && (word_type == TypeRegister);
      table_request <= consume && (word_type == TypeTable);
    end
  end

  always_ff @(posedge field_clk) begin
    if (consume) begin
      register_address <= word[29:24];
      register_data <= word[8:0];
      table_shot <= word[20:12];
      table_code <= word[11:10];
      table_offset <= word[7:0];
    end
  end

endmodule
