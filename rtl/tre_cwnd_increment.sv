// Congestion-avoidance step: the window plus MSS squared scaled by a coarse reciprocal of the window
//
// The increment is ((mss_sq >> e) * R) >> 4 with e the leading-one position
// of the window and R one of 16, 13, 11 and 9 sixteenths picked by the two
// bits below it, and at least 1. We add the window, shifted up by four, into
// the same sum as the partial products and drop the four low bits after, so
// the loop holds one carry chain instead of two.

module tre_cwnd_increment (
  input  logic [19:0] window,
  input  logic [27:0] mss_sq,
  output logic [19:0] advanced
);

  localparam logic [19:0] WINDOW_MAX = 20'hF_FFFF;

  // leading one, one-hot; an empty window counts as bit 0
  // The ORs of all higher bits come from a suffix tree, so the leading one
  // settles in five OR levels instead of a chain.
  logic [19:0] upper [6];
  logic [19:0] above;
  logic [19:0] lead;

  always_comb begin
    upper[0] = window;
    for (int level = 1; level <= 5; level++) begin
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if (bit_index + (1 << (level - 1)) < 20) begin
          upper[level][bit_index] = upper[level - 1][bit_index] || upper[level - 1][bit_index + (1 << (level - 1))];
        end else begin
          upper[level][bit_index] = upper[level - 1][bit_index];
        end
      end
    end
  end

  assign above = {1'b0, upper[5][19:1]};

  always_comb begin
    for (int bit_index = 1; bit_index < 20; bit_index++) begin
      lead[bit_index] = window[bit_index] && !above[bit_index];
    end
    lead[0] = !above[0];
  end

  // scaled square and the two bits below the leading one
  logic [27:0] scaled;
  logic [1:0]  fraction;

  always_comb begin
    scaled = '0;
    fraction = 2'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (lead[bit_index]) begin
        scaled = scaled | (mss_sq >> bit_index);
      end
    end
    for (int bit_index = 2; bit_index < 20; bit_index++) begin
      if (lead[bit_index]) begin
        fraction = fraction | window[bit_index - 1 -: 2];
      end
    end
  end

  // 16 x window plus 16, 13, 11 or 9 times the scaled square
  logic [33:0] term_window;
  logic [33:0] term_eight;
  logic [33:0] term_small;
  logic [33:0] term_one;
  logic [33:0] total;
  logic        below_one;

  assign term_window = {10'd0, window, 4'd0};
  assign term_eight = (fraction == 2'd0) ? {2'd0, scaled, 4'd0} : {3'd0, scaled, 3'd0};
  assign term_one = (fraction == 2'd0) ? 34'd0 : {6'd0, scaled};

  always_comb begin
    case (fraction)
      2'd1: term_small = {4'd0, scaled, 2'd0};
      2'd2: term_small = {5'd0, scaled, 1'd0};
      default: term_small = 34'd0;
    endcase
  end

  assign total = term_window + term_eight + term_small + term_one;

  // A scaled square of 0 or 1 gives an increment of exactly 1. Which
  // leading-one positions do that is known from the square alone, so the
  // test is one select off the leading one rather than a compare after the
  // shift.
  logic [19:0] tiny;
  logic [20:0] step_one;
  logic [19:0] total_window;
  logic [19:0] one_window;

  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      tiny[bit_index] = (mss_sq >> (bit_index + 1)) == 28'd0;
    end
  end

  assign below_one = (lead & tiny) != 20'd0;
  assign step_one = {1'b0, window} + 21'd1;
  assign total_window = (total[33:24] != '0) ? WINDOW_MAX : total[23:4];
  assign one_window = step_one[20] ? WINDOW_MAX : step_one[19:0];
  assign advanced = below_one ? one_window : total_window;

endmodule
