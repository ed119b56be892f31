// Bins of the four codes for the photon in cycle 2

// The scoring is combinational, and its clock and reset are not used.
// verilator lint_off UNUSEDSIGNAL

module cdm_scoring (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        front_valid,
  input  logic        front_pass2,
  input  logic [8:0]  front_coarse,
  input  logic [31:0] front_offsets,
  input  logic [3:0]  code_enable,
  output logic [3:0]  bin_valid,
  output logic [35:0] bin,
  output logic        bin_pass2
);

  // verilator lint_on UNUSEDSIGNAL

  // b_c = t - o_c, valid when it is not negative and code c is enabled
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0] difference;
      difference = {1'b0, front_coarse} - {2'd0, front_offsets[8*c +: 8]};
      bin[9*c +: 9] = difference[8:0];
      bin_valid[c] = front_valid && code_enable[c] && !difference[9];
    end
  end

  assign bin_pass2 = front_pass2;

endmodule
