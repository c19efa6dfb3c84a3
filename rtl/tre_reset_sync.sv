// Reset synchronizer: releases on the second clock edge. It asserts
// asynchronously where every flip-flop behind it is cleared by the reset, and
// with ASYNC_ASSERT = 0 it also asserts on the second clock edge, for logic
// that samples the reset as data.

module tre_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  if (ASYNC_ASSERT) begin : async_assert
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        first_stage <= 1'b0;
        sync_rst_n <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        sync_rst_n <= first_stage;
      end
    end
  end else begin : sync_assert
    always_ff @(posedge clk) begin
      first_stage <= async_rst_n;
      sync_rst_n <= first_stage;
    end
  end

endmodule
