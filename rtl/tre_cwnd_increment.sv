// Congestion-avoidance increment: MSS squared scaled by a coarse reciprocal of the window

module tre_cwnd_increment (
  input  logic [19:0] window,
  input  logic [27:0] mss_sq,
  output logic [28:0] increment
);

  logic [4:0]  lead;
  logic [1:0]  fraction;
  logic [27:0] scaled;
  logic [32:0] product;

  // leading one, and the two bits below it
  always_comb begin
    lead = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (window[bit_index]) begin
        lead = bit_index[4:0];
      end
    end
  end

  always_comb begin
    if (lead < 5'd2) begin
      fraction = 2'd0;
    end else begin
      fraction = window[lead - 5'd1 -: 2];
    end
  end

  assign scaled = mss_sq >> lead;

  // reciprocal steps 16, 13, 11 and 9 sixteenths
  always_comb begin
    case (fraction)
      2'd0: product = {1'b0, scaled, 4'd0};
      2'd1: product = {2'd0, scaled, 3'd0} + {3'd0, scaled, 2'd0} + {5'd0, scaled};
      2'd2: product = {2'd0, scaled, 3'd0} + {4'd0, scaled, 1'd0} + {5'd0, scaled};
      default: product = {2'd0, scaled, 3'd0} + {5'd0, scaled};
    endcase
  end

  assign increment = (product[32:4] == '0) ? 29'd1 : product[32:4];

endmodule
