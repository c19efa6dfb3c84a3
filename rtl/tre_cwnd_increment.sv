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

  // A scaled square of 0 or 1 gives an increment of exactly 1. Which
  // leading-one positions do that is known from the square alone, so the
  // test is one select off the leading one rather than a compare after the
  // shift. The one goes into the same sum as one more term at bit 4, except
  // where the product alone already gives it (a scaled square of 1 times 16).
  logic [19:0] tiny;
  logic [19:0] empty;
  logic        below_one;
  logic        lead_empty;
  logic        raise;

  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      tiny[bit_index] = (mss_sq >> (bit_index + 1)) == 28'd0;
      empty[bit_index] = (mss_sq >> bit_index) == 28'd0;
    end
  end

  assign below_one = (lead & tiny) != 20'd0;
  assign lead_empty = (lead & empty) != 20'd0;
  assign raise = below_one && (lead_empty || (fraction != 2'd0));

  // 16 x window plus 16, 13, 11 or 9 times the scaled square
  // Only the low 24 bits of each term are added. A term with a bit at 24 or
  // above saturates the window by itself, and that is known from the scaled
  // square before the add, so the saturation waits only for the carry out of
  // bit 23 and not for the upper sum bits.
  logic [25:0] term_window;
  logic [25:0] term_eight;
  logic [25:0] term_small;
  logic [25:0] term_one;
  logic [25:0] total;
  logic        above_range;
  logic        saturate;

  assign term_window = {2'd0, window, 4'd0};
  assign term_eight = (fraction == 2'd0) ? {2'd0, scaled[19:0], 4'd0} : {2'd0, scaled[20:0], 3'd0};
  assign term_one = (fraction == 2'd0) ? {21'd0, raise, 4'd0} : {2'd0, scaled[23:0]} | {21'd0, raise, 4'd0};

  always_comb begin
    case (fraction)
      2'd1: term_small = {2'd0, scaled[21:0], 2'd0};
      2'd2: term_small = {2'd0, scaled[22:0], 1'd0};
      default: term_small = 26'd0;
    endcase
  end

  assign above_range = (scaled[27:21] != '0) || ((fraction == 2'd0) && scaled[20]);
  assign total = term_window + term_eight + term_small + term_one;
  assign saturate = above_range || (total[25:24] != 2'd0);
  assign advanced = total[23:4] | {20{saturate}};

endmodule
