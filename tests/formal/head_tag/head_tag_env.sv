module head_tag_env #(
  parameter bit ASSUME = 1'b0             // assume the rules instead of checking them
) (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       push_wait,
  input logic [3:0] push_tag,
  input logic       pop,
  input logic       head_valid
);

  // The history registers start as if reset were held, so that a rule that
  // looks two edges back does not apply before two edges have passed.
  logic       reset_seen = 1'b0;          // a reset edge has passed
  logic       pushed = 1'b0;              // a push since the last reset edge
  logic       previous_push = 1'b0;
  logic       previous_reset_n = 1'b0;
  logic       earlier_reset_n = 1'b0;
  logic [3:0] previous_tag;
  logic       pop_rule;
  logic       tag_rule;
  logic       wait_rule;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
    pushed <= rst_n & (pushed | push);
    previous_push <= push;
    previous_reset_n <= rst_n;
    earlier_reset_n <= previous_reset_n;
    previous_tag <= push_tag;
  end

  // RULES
  // The tag changes only at an edge that takes a push or follows a reset
  // edge. A push can carry a wait only behind an earlier push of the same
  // reset.
  assign pop_rule = ~pop | head_valid;
  assign tag_rule = ~(earlier_reset_n & ~previous_push) | (push_tag == previous_tag);
  assign wait_rule = ~(reset_seen & push & push_wait) | pushed;

  // A push that waits enters a queue emptied since reset.
  always_comb begin
    cover (reset_seen & pushed & push & push_wait & ~head_valid);
  end

  if (ASSUME) begin : g_assume
    always_comb begin
      assume (pop_rule);
      assume (tag_rule);
      assume (wait_rule);
    end
  end else begin : g_assert
    always_comb begin
      pop_rule_holds: assert (pop_rule);
      tag_rule_holds: assert (tag_rule);
      wait_rule_holds: assert (wait_rule);
    end
  end

endmodule
