// Pass-2 weight arithmetic for the four codes
//
// Cycle 4 forms the background-subtracted counts n_c and their sum S. Cycle 5
// finds the leading one of S, looks up the reciprocal of the 9-bit mantissa
// below it and shifts every n_c left by the same 20 - p places, which makes
// ((n << (20 - p)) * R) >> 23 equal to (n * R) >> (p + 3) and leaves no
// variable shift after the multipliers. Cycle 6 multiplies in radix-8 Booth
// digits of R, prepared in cycle 5 together with 3 n, so each product takes
// two carry-save levels.

// Lint takes the reset that enables the assertions for a synchronous use of
// an asynchronous reset, and the checking flag has a start value.
// verilator lint_off SYNCASYNCNET
// verilator lint_off PROCASSINIT

module cdm_reassign (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  raw_valid,
  input  logic [63:0] raw,
  input  logic [39:0] hits,
  output logic [3:0]  weight_valid,
  output logic [31:0] weight
);

  localparam int DIGITS = 4;
  localparam int WIDTH = 31;

  typedef struct packed {
    logic negative;
    logic [4:1] times;
  } digit_t;

  logic [18:0]  count4 [4];
  logic [20:0]  sum4;

  logic [3:0]   valid5;
  logic [18:0]  count5 [4];
  logic [20:0]  sum5;
  logic [20:0]  lead5;
  logic [4:0]   shift5;
  logic [7:0]   index5;
  logic [10:0]  reciprocal5;
  logic [12:0]  recoded5;
  digit_t       digit5 [DIGITS];
  logic [20:0]  scaled5 [4];
  logic [22:0]  tripled5 [4];

  logic [3:0]   valid6;
  logic [20:0]  scaled6 [4];
  logic [22:0]  tripled6 [4];
  digit_t       digit6 [4][DIGITS];
  logic [WIDTH-1:0] product6 [4];

  // Cycle 4: n_c = max(512 raw_c - h_c, 0)
  // Raw counts never exceed 512, so ten bits of them are used. The low nine
  // bits of 512 raw_c are zero, so the raw count only sees a borrow of 0 to 2
  // and the low bits of n_c come from h_c alone.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0]  raw_count;
      logic [9:0]  hit_count;
      logic [1:0]  borrow;
      logic [9:0]  high;
      logic        negative;
      logic [8:0]  low;
      raw_count = raw[16*c +: 10];
      hit_count = hits[10*c +: 10];
      borrow = {1'b0, hit_count[9]} + {1'b0, |hit_count[8:0]};
      high = raw_count - {8'd0, borrow};
      negative = (raw_count == 10'd0 && borrow != 2'd0) || (raw_count == 10'd1 && borrow == 2'd2);
      low = 9'd0 - hit_count[8:0];
      count4[c] = (raw_valid[c] && !negative) ? {high, low} : 19'd0;
    end
  end

  // Sum of the four counts, two carry-save levels and one carry-propagate add
  always_comb begin
    logic [20:0] count [4];
    logic [20:0] sum_a;
    logic [20:0] carry_a;
    logic [20:0] sum_b;
    logic [20:0] carry_b;
    for (int c = 0; c < 4; c++) begin
      count[c] = {2'd0, count4[c]};
    end
    sum_a = count[0] ^ count[1] ^ count[2];
    carry_a = ((count[0] & count[1]) | (count[0] & count[2]) | (count[1] & count[2])) << 1;
    sum_b = sum_a ^ carry_a ^ count[3];
    carry_b = ((sum_a & carry_a) | (sum_a & count[3]) | (carry_a & count[3])) << 1;
    sum4 = sum_b + carry_b;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid5 <= 4'd0;
      valid6 <= 4'd0;
    end else begin
      valid5 <= raw_valid;
      valid6 <= valid5 & {4{sum5 != 21'd0}};
    end
  end

  always_ff @(posedge clk) begin
    count5 <= count4;
    sum5 <= sum4;
  end

  // Cycle 5: leading one of S as a one-hot vector
  always_comb begin
    for (int i = 0; i < 21; i++) begin
      lead5[i] = sum5[i] && !(|(sum5 >> (i + 1)));
    end
  end

  // Mantissa bits below the leading one, m = 256 + index
  always_comb begin
    index5 = 8'd0;
    for (int p = 0; p < 21; p++) begin
      for (int j = 0; j < 8; j++) begin
        if (p - 8 + j >= 0) begin
          index5[j] = index5[j] | (lead5[p] & sum5[p-8+j]);
        end
      end
    end
  end

  cdm_reciprocal u_reciprocal (
    .index      (index5),
    .reciprocal (reciprocal5)
  );

  // Radix-8 Booth digits of R, -4 to 4, from overlapping bit groups with a
  // zero below bit 0 and above bit 10
  assign recoded5 = {1'b0, reciprocal5, 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic [3:0] group;
      logic signed [3:0] value;
      logic [2:0] size;
      group = recoded5[3*j +: 4];
      value = 4'sd0 - 4'(group[3]) * 4'sd4 + 4'(group[2]) * 4'sd2 + 4'(group[1]) + 4'(group[0]);
      size = value[3] ? 3'(-value) : 3'(value);
      digit5[j].negative = value[3];
      for (int k = 1; k <= 4; k++) begin
        digit5[j].times[k] = (size == 3'(k));
      end
    end
  end

  // Counts and their triples shifted like S
  always_comb begin
    shift5 = 5'd0;
    for (int p = 0; p < 21; p++) begin
      shift5 = shift5 | (5'(20 - p) & {5{lead5[p]}});
    end
    for (int c = 0; c < 4; c++) begin
      logic [20:0] triple;
      triple = {1'b0, count5[c], 1'b0} + {2'd0, count5[c]};
      scaled5[c] = {2'd0, count5[c]} << shift5;
      tripled5[c] = {2'd0, triple} << shift5;
    end
  end

  // Each code keeps its own copy of the digits to keep their fanout low.
  always_ff @(posedge clk) begin
    scaled6 <= scaled5;
    tripled6 <= tripled5;
    for (int c = 0; c < 4; c++) begin
      digit6[c] <= digit5;
    end
  end

  // Cycle 6: Booth product, four rows in two carry-save levels
  // The +1 of a negated row goes into the empty low bits of the next row, and
  // the top digit is never negative, so four rows carry everything.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [WIDTH-1:0] row [DIGITS];
      logic [WIDTH-1:0] sum_a;
      logic [WIDTH-1:0] carry_a;
      logic [WIDTH-1:0] sum_b;
      logic [WIDTH-1:0] carry_b;
      for (int j = 0; j < DIGITS; j++) begin
        logic [22:0] magnitude;
        logic [WIDTH-1:0] term;
        magnitude = ({23{digit6[c][j].times[1]}} & {2'd0, scaled6[c]})
                  | ({23{digit6[c][j].times[2]}} & {1'b0, scaled6[c], 1'b0})
                  | ({23{digit6[c][j].times[3]}} & tripled6[c])
                  | ({23{digit6[c][j].times[4]}} & {scaled6[c], 2'd0});
        term = {8'd0, magnitude} ^ {WIDTH{digit6[c][j].negative}};
        row[j] = term << (3 * j);
        if (j > 0) begin
          row[j][3*j-3] = digit6[c][j-1].negative;
        end
      end
      sum_a = row[0] ^ row[1] ^ row[2];
      carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
      sum_b = sum_a ^ carry_a ^ row[3];
      carry_b = ((sum_a & carry_a) | (sum_a & row[3]) | (carry_a & row[3])) << 1;
      product6[c] = sum_b + carry_b;
    end
  end

  // The product stays below 129 * 2^23, because n_c <= S and R <= 2^18 / m,
  // so min(128, product >> 23) needs no clamp.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      weight[8*c +: 8] = product6[c][30:23];
    end
  end

  assign weight_valid = valid6;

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

  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      weight_range: assert ((!valid6[0] || product6[0] < 31'd1082130432)
                            && (!valid6[1] || product6[1] < 31'd1082130432)
                            && (!valid6[2] || product6[2] < 31'd1082130432)
                            && (!valid6[3] || product6[3] < 31'd1082130432));
    end
  end

endmodule
