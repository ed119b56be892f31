// Reciprocal table, floor(2^18 / m) for the mantissa m = 256 + index

module cdm_reciprocal (
  input  logic [7:0]  index,
  output logic [10:0] reciprocal
);

  typedef logic [10:0] table_t [256];

  function automatic table_t build_table();
    table_t entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = 11'(262144 / (256 + i));
    end
    return entries;
  endfunction

  localparam table_t TABLE = build_table();

  assign reciprocal = TABLE[index];

endmodule
