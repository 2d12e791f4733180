module head_tag_miter #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 56
) (
  input logic             clk,
  input logic             rst_n,
  input logic             push,
  input logic [WIDTH-1:0] push_entry,
  input logic             push_wait,
  input logic [3:0]       push_tag,
  input logic             landing,
  input logic [3:0]       landing_tag,
  input logic             pop,
  input logic             peak_clear
);

  localparam int SLOTS = DEPTH - 1;

  logic             real_head_valid;
  logic [WIDTH-1:0] real_head_entry;
  logic             real_head_wait;
  logic             real_head_mark;
  logic             real_occupied;
  logic             real_overflow;
  logic [4:0]       real_peak;
  logic             mutant_head_valid;
  logic [WIDTH-1:0] mutant_head_entry;
  logic             mutant_head_wait;
  logic             mutant_head_mark;
  logic             mutant_occupied;
  logic             mutant_overflow;
  logic [4:0]       mutant_peak;
  logic             settled = 1'b0;       // one edge after the first reset edge

  pims_uop_queue #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_real (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .push_wait  (push_wait),
    .push_tag   (push_tag),
    .landing    (landing),
    .landing_tag(landing_tag),
    .pop        (pop),
    .head_valid (real_head_valid),
    .head_entry (real_head_entry),
    .head_wait  (real_head_wait),
    .head_mark  (real_head_mark),
    .occupied   (real_occupied),
    .overflow   (real_overflow),
    .peak       (real_peak),
    .peak_clear (peak_clear)
  );

  pims_uop_queue_mutant #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .push_wait  (push_wait),
    .push_tag   (push_tag),
    .landing    (landing),
    .landing_tag(landing_tag),
    .pop        (pop),
    .head_valid (mutant_head_valid),
    .head_entry (mutant_head_entry),
    .head_wait  (mutant_head_wait),
    .head_mark  (mutant_head_mark),
    .occupied   (mutant_occupied),
    .overflow   (mutant_overflow),
    .peak       (mutant_peak),
    .peak_clear (peak_clear)
  );

  head_tag_env #(
    .ASSUME(1'b1)
  ) u_env (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_wait (push_wait),
    .push_tag  (push_tag),
    .pop       (pop),
    .head_valid(real_head_valid)
  );

  always_ff @(posedge clk) begin
    settled <= u_env.reset_seen;
  end

  // OUTPUTS
  // The head entry has no reset, so it is compared from the edge after reset
  // that loads it.
  always_comb begin
    if (u_env.reset_seen) begin
      head_valid_equal: assert (mutant_head_valid == real_head_valid);
      head_wait_equal: assert (mutant_head_wait == real_head_wait);
      head_mark_equal: assert (mutant_head_mark == real_head_mark);
      occupied_equal: assert (mutant_occupied == real_occupied);
      overflow_equal: assert (mutant_overflow == real_overflow);
      peak_equal: assert (mutant_peak == real_peak);
    end
    if (settled) begin
      head_entry_equal: assert (mutant_head_entry == real_head_entry);
    end
  end

  // QUEUE STATE
  always_comb begin
    if (u_env.reset_seen) begin
      assert (u_real.count == {4'd0, real_head_valid} + u_real.stored);
      assert (u_real.full == (u_real.count == 5'(DEPTH)));
      assert (u_real.stored <= 5'(SLOTS));
      assert (real_head_valid || u_real.stored == 5'd0);
      assert (u_real.read_pointer < 4'(SLOTS));
      assert (u_real.write_pointer == 4'((u_real.read_pointer + u_real.stored) % SLOTS));
      assert (u_mutant.count == u_real.count);
      assert (u_mutant.stored == u_real.stored);
      assert (u_mutant.full == u_real.full);
      assert (u_mutant.read_pointer == u_real.read_pointer);
      assert (u_mutant.write_pointer == u_real.write_pointer);
      assert (u_mutant.storage_wait == u_real.storage_wait);
    end
  end

  // Slots between the pointers hold the same entries, and a slot that still
  // waits keeps the tag written with it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [4:0] offset;
    logic       in_use;

    assign offset = (4'(i) >= u_real.read_pointer) ? 5'(i) - 5'(u_real.read_pointer)
                                                   : 5'(i + SLOTS) - 5'(u_real.read_pointer);
    assign in_use = offset < u_real.stored;

    always_comb begin
      if (u_env.reset_seen && in_use) begin
        assert (u_mutant.storage[i] == u_real.storage[i]);
      end
      if (u_env.reset_seen && (in_use || u_real.storage_wait[i])) begin
        assert (u_mutant.storage_tag[i] == u_real.storage_tag[i]);
      end
    end
  end

  // HEAD TAG
  // A waiting head has the same tag in both copies. An empty queue that took
  // a push since reset holds the tag of the last edge, which is also the tag
  // that its next push brings.
  always_comb begin
    if (u_env.reset_seen && real_head_valid && real_head_wait) begin
      assert (u_mutant.head_tag == u_real.head_tag);
    end
    if (u_env.reset_seen && !real_head_valid && u_env.pushed) begin
      assert (u_mutant.head_tag == u_env.previous_tag);
    end
  end

endmodule
