// -----------------------------------------------------------------------------
// despreader.sv : Ga32 despreading and differential demodulation
// -----------------------------------------------------------------------------
module despreader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [3:0]      soft_shift,
  input  logic            rot_valid,
  input  logic [2:0]      rot_pos,
  input  logic [3:0][8:0] rot_re,
  input  logic [3:0][8:0] rot_im,
  output logic            ds_valid,
  output logic            ds_reference,
  output logic [7:0]      ds_soft,
  output logic [15:0]     ds_z_re,
  output logic [15:0]     ds_z_im
);

  // Ga32 from the Golay recursion (D = 1, 4, 8, 2, 16; W = -1, +1, -1, +1,
  // -1), reversed in time. Bit i is set where chip i is -1; the value is
  // printed by scripts/gen_track_tables.py --golay.
  localparam logic [31:0] GA32_NEGATIVE = 32'b10101111_01101100_01100011_10100000;

  localparam int unsigned PRODUCT_WIDTH = 31;

  logic                     first_symbol;
  logic                     symbol_valid;
  logic                     symbol_reference;
  logic signed [14:0]       symbol_re;
  logic signed [14:0]       symbol_im;
  logic signed [14:0]       previous_re;
  logic signed [14:0]       previous_im;
  logic [3:0]               chip_negative;
  logic signed [14:0]       sum_re;
  logic signed [14:0]       sum_im;

  logic                     partial_valid;
  logic                     partial_reference;
  logic signed [14:0]       previous_im_neg;
  logic [3:0][29:0]         partial_outer;
  logic [3:0][15:0]         partial_cross;

  logic                     product_valid;
  logic                     product_reference;
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;

  // ===========================================================================
  // Symbol sum
  // ===========================================================================

  assign chip_negative = GA32_NEGATIVE[4*rot_pos +: 4];

  // A chip with a negative code bit enters inverted, and the carries that
  // complete the negations enter as one count. The six terms a rail go
  // through three carry-save levels and one adder.
  function automatic logic [14:0] sum_of_six(input logic [14:0] a, input logic [14:0] b,
                                             input logic [14:0] c, input logic [14:0] d,
                                             input logic [14:0] e, input logic [14:0] f);
    logic [14:0] sum [4];
    logic [14:0] carry [4];

    sum[0]   = a ^ b ^ c;
    carry[0] = ((a & b) | (a & c) | (b & c)) << 1;
    sum[1]   = d ^ e ^ f;
    carry[1] = ((d & e) | (d & f) | (e & f)) << 1;
    sum[2]   = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3]   = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    sum_of_six = sum[3] + carry[3];
  endfunction

  always_comb begin
    logic [14:0] base_re;
    logic [14:0] base_im;
    logic [14:0] term_re [4];
    logic [14:0] term_im [4];
    logic [14:0] negations;

    base_re   = (rot_pos == 3'd0) ? '0 : symbol_re;
    base_im   = (rot_pos == 3'd0) ? '0 : symbol_im;
    negations = 15'(chip_negative[0]) + 15'(chip_negative[1])
              + 15'(chip_negative[2]) + 15'(chip_negative[3]);
    for (int k = 0; k < 4; k++) begin
      term_re[k] = 15'($signed(rot_re[k])) ^ {15{chip_negative[k]}};
      term_im[k] = 15'($signed(rot_im[k])) ^ {15{chip_negative[k]}};
    end

    sum_re = sum_of_six(base_re, term_re[0], term_re[1], term_re[2], term_re[3], negations);
    sum_im = sum_of_six(base_im, term_im[0], term_im[1], term_im[2], term_im[3], negations);
  end

  // The sum register holds the whole symbol in the cycle of symbol_valid
  always_ff @(posedge clk) begin
    if (rot_valid) begin
      symbol_re <= sum_re;
      symbol_im <= sum_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      first_symbol     <= 1'b1;
      symbol_valid     <= 1'b0;
      symbol_reference <= 1'b0;
    end else begin
      symbol_valid <= rot_valid & (rot_pos == 3'd7);
      if (rot_valid && rot_pos == 3'd7) begin
        symbol_reference <= first_symbol;
        first_symbol     <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Differential product, partial products
  // ===========================================================================

  // Each 15-bit rail splits into a signed upper 7 and an unsigned lower 8
  // bits. a b = {a_hi b_hi, a_lo b_lo} + ((a_hi b_lo + a_lo b_hi) << 8),
  // where the braces are a concatenation, so every product here is 8 by 8.
  function automatic logic [29:0] outer_products(input logic [14:0] a, input logic [14:0] b);
    logic [13:0] high;
    logic [15:0] low;

    high = 14'($signed(a[14:8]) * $signed(b[14:8]));
    low  = a[7:0] * b[7:0];
    outer_products = {high, low};
  endfunction

  function automatic logic [15:0] cross_products(input logic [14:0] a, input logic [14:0] b);
    cross_products = 16'($signed(a[14:8]) * $signed({1'b0, b[7:0]}))
                   + 16'($signed(b[14:8]) * $signed({1'b0, a[7:0]}));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= symbol_valid;
    end
  end

  // Products 0 to 3: y_re p_re, y_im p_im, y_im p_re, y_re (-p_im)
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      partial_reference <= symbol_reference;
      previous_re       <= symbol_re;
      previous_im       <= symbol_im;
      previous_im_neg   <= -symbol_im;

      partial_outer[0] <= outer_products(symbol_re, previous_re);
      partial_outer[1] <= outer_products(symbol_im, previous_im);
      partial_outer[2] <= outer_products(symbol_im, previous_re);
      partial_outer[3] <= outer_products(symbol_re, previous_im_neg);
      partial_cross[0] <= cross_products(symbol_re, previous_re);
      partial_cross[1] <= cross_products(symbol_im, previous_im);
      partial_cross[2] <= cross_products(symbol_im, previous_re);
      partial_cross[3] <= cross_products(symbol_re, previous_im_neg);
    end
  end

  // ===========================================================================
  // Differential product, sums
  // ===========================================================================

  // Four terms a rail go through two carry-save levels and one adder
  function automatic logic [PRODUCT_WIDTH-1:0] sum_of_four(input logic [29:0] outer_a,
                                                         input logic [29:0] outer_b,
                                                         input logic [15:0] cross_a,
                                                         input logic [15:0] cross_b);
    logic [PRODUCT_WIDTH-1:0] term [4];
    logic [PRODUCT_WIDTH-1:0] sum_1;
    logic [PRODUCT_WIDTH-1:0] carry_1;
    logic [PRODUCT_WIDTH-1:0] sum_2;
    logic [PRODUCT_WIDTH-1:0] carry_2;

    term[0] = PRODUCT_WIDTH'($signed(outer_a));
    term[1] = PRODUCT_WIDTH'($signed(outer_b));
    term[2] = PRODUCT_WIDTH'($signed(cross_a)) << 8;
    term[3] = PRODUCT_WIDTH'($signed(cross_b)) << 8;

    sum_1   = term[0] ^ term[1] ^ term[2];
    carry_1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    sum_2   = sum_1 ^ carry_1 ^ term[3];
    carry_2 = ((sum_1 & carry_1) | (sum_1 & term[3]) | (carry_1 & term[3])) << 1;

    sum_of_four = sum_2 + carry_2;
  endfunction

  // d = y_k conj(y_k-1)
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_reference <= partial_reference;
      product_re        <= sum_of_four(partial_outer[0], partial_outer[1], partial_cross[0], partial_cross[1]);
      product_im        <= sum_of_four(partial_outer[2], partial_outer[3], partial_cross[2], partial_cross[3]);
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  function automatic logic [15:0] saturate_z(input logic signed [PRODUCT_WIDTH-1:0] value);
    logic signed [PRODUCT_WIDTH-1:0] shifted;

    shifted = value >>> 12;
    if (shifted > 32767) begin
      saturate_z = 16'h7FFF;
    end else if (shifted < -32768) begin
      saturate_z = 16'h8000;
    end else begin
      saturate_z = shifted[15:0];
    end
  endfunction

  function automatic logic [7:0] saturate_soft(input logic signed [PRODUCT_WIDTH-1:0] value,
                                               input logic [3:0]                     shift);
    logic signed [PRODUCT_WIDTH-1:0] shifted;

    shifted = value >>> shift;
    if (shifted > 127) begin
      saturate_soft = 8'h7F;
    end else if (shifted < -128) begin
      saturate_soft = 8'h80;
    end else begin
      saturate_soft = shifted[7:0];
    end
  endfunction

  // The reference symbol carries zero so that the loop takes no step from it
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ds_valid     <= 1'b0;
      ds_reference <= 1'b0;
    end else begin
      ds_valid     <= product_valid;
      ds_reference <= product_valid & product_reference;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_reference) begin
        ds_soft <= '0;
        ds_z_re <= '0;
        ds_z_im <= '0;
      end else begin
        ds_soft <= saturate_soft(product_re, soft_shift);
        ds_z_re <= saturate_z(product_re);
        ds_z_im <= saturate_z(product_im);
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  logic symbol_end;

  assign symbol_end = rot_valid & (rot_pos == 3'd7) & ~start;

  // The properties hold once the reset has acted: before the first reset
  // the registers hold whatever they powered up with (with random initial
  // values an assertion here fired at 1 ns). The flag feeds the assertions
  // alone, so synthesis, which reads no assertion, drops it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  despread_latency : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(symbol_end, 4) && !$past(start, 3) && !$past(start, 2) && !$past(start)
      |-> ds_valid);

endmodule
