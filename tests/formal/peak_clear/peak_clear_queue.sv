module peak_clear_queue #(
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

  logic             head_valid;
  logic [WIDTH-1:0] head_entry;
  logic             head_wait;
  logic             head_mark;
  logic             occupied;
  logic             overflow;
  logic [4:0]       peak;
  logic             frozen_head_valid;
  logic [WIDTH-1:0] frozen_head_entry;
  logic             frozen_head_wait;
  logic             frozen_head_mark;
  logic             frozen_occupied;
  logic             frozen_overflow;
  logic [4:0]       frozen_peak;

  pims_uop_queue #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .push_wait  (push_wait),
    .push_tag   (push_tag),
    .landing    (landing),
    .landing_tag(landing_tag),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_wait  (head_wait),
    .head_mark  (head_mark),
    .occupied   (occupied),
    .overflow   (overflow),
    .peak       (peak),
    .peak_clear (peak_clear)
  );

  pims_uop_queue_frozen #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_frozen (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .push_wait  (push_wait),
    .push_tag   (push_tag),
    .landing    (landing),
    .landing_tag(landing_tag),
    .pop        (pop),
    .head_valid (frozen_head_valid),
    .head_entry (frozen_head_entry),
    .head_wait  (frozen_head_wait),
    .head_mark  (frozen_head_mark),
    .occupied   (frozen_occupied),
    .overflow   (frozen_overflow),
    .peak       (frozen_peak)
  );

  // HISTORY
  // Every register starts as if reset were held, so that no rule about the
  // last edge applies before the first edge.
  logic       reset_seen = 1'b0;          // a reset edge has passed
  logic       settled = 1'b0;             // an edge has passed since the first reset edge
  logic       cleared = 1'b0;             // a clear since the last reset edge
  logic       previous_reset_n = 1'b0;
  logic       previous_clear = 1'b0;
  logic       previous_push = 1'b0;
  logic       previous_pop = 1'b0;
  logic       previous_overflow = 1'b0;
  logic [4:0] previous_count = '0;
  logic [4:0] previous_peak = '0;
  logic [4:0] occupancy = '0;             // accepted pushes less pops since the last reset edge

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
    settled <= reset_seen;
    cleared <= rst_n & (cleared | peak_clear);
    previous_reset_n <= rst_n;
    previous_clear <= peak_clear;
    previous_push <= push;
    previous_pop <= pop;
    previous_overflow <= overflow;
    previous_count <= u_queue.count;
    previous_peak <= peak;
    occupancy <= rst_n ? occupancy + {4'd0, push & ~overflow} - {4'd0, pop} : 5'd0;
  end

  // PEAK
  // The occupancy that the ports give is the count before the edge, whether
  // or not a push, a pop or a new maximum falls on the clear's edge.
  always_comb begin
    if (reset_seen && !previous_reset_n) begin
      reset_zeroes_peak: assert (peak == 5'd0);
    end
    if (reset_seen && previous_reset_n && previous_clear) begin
      clear_loads_count: assert (peak == previous_count);
    end
    if (settled && previous_reset_n && previous_clear) begin
      clear_loads_occupancy: assert (peak == occupancy - {4'd0, previous_push & ~previous_overflow} + {4'd0, previous_pop});
    end
    if (reset_seen && previous_reset_n && !previous_clear) begin
      peak_rule_without_clear: assert (peak == ((previous_count > previous_peak) ? previous_count : previous_peak));
    end
    if (reset_seen && !cleared) begin
      peak_equal_until_clear: assert (peak == frozen_peak);
    end
  end

  // OUTPUTS
  // The head entry has no reset, so it is compared from the edge after the
  // first reset edge, which loads it.
  always_comb begin
    if (reset_seen) begin
      head_valid_equal: assert (head_valid == frozen_head_valid);
      head_wait_equal: assert (head_wait == frozen_head_wait);
      head_mark_equal: assert (head_mark == frozen_head_mark);
      occupied_equal: assert (occupied == frozen_occupied);
      overflow_equal: assert (overflow == frozen_overflow);
    end
    if (settled) begin
      head_entry_equal: assert (head_entry == frozen_head_entry);
    end
  end

  // QUEUE STATE
  // A pop comes only with a valid head, as pims_issue forms it. Without that
  // rule the count wraps below zero and the storage overruns, in both copies
  // alike.
  always_comb begin
    assume (~pop | head_valid);
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_queue.count == {4'd0, head_valid} + u_queue.stored);
      assert (u_queue.full == (u_queue.count == 5'(DEPTH)));
      assert (u_queue.stored <= 5'(SLOTS));
      assert (head_valid || u_queue.stored == 5'd0);
      assert (u_queue.read_pointer < 4'(SLOTS));
      assert (u_queue.write_pointer == 4'((u_queue.read_pointer + u_queue.stored) % SLOTS));
      assert (occupancy == u_queue.count);
      assert (u_frozen.count == u_queue.count);
      assert (u_frozen.stored == u_queue.stored);
      assert (u_frozen.full == u_queue.full);
      assert (u_frozen.read_pointer == u_queue.read_pointer);
      assert (u_frozen.write_pointer == u_queue.write_pointer);
      assert (u_frozen.storage_wait == u_queue.storage_wait);
    end
    if (settled) begin
      assert (u_frozen.head_tag == u_queue.head_tag);
    end
  end

  // Slots between the pointers hold the same entries, and a slot that still
  // waits keeps the tag written with it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [4:0] offset;
    logic       in_use;

    assign offset = (4'(i) >= u_queue.read_pointer) ? 5'(i) - 5'(u_queue.read_pointer)
                                                    : 5'(i + SLOTS) - 5'(u_queue.read_pointer);
    assign in_use = offset < u_queue.stored;

    always_comb begin
      if (reset_seen && in_use) begin
        assert (u_frozen.storage[i] == u_queue.storage[i]);
      end
      if (reset_seen && (in_use || u_queue.storage_wait[i])) begin
        assert (u_frozen.storage_tag[i] == u_queue.storage_tag[i]);
      end
    end
  end

  // SAME-EDGE CASES
  // A clear meets a push, a pop, both and a new maximum at one edge, and a
  // clear lowers the peak.
  always_comb begin
    if (settled) begin
      clear_meets_push: cover (rst_n && peak_clear && push && !overflow);
      clear_meets_pop: cover (rst_n && peak_clear && pop);
      clear_meets_push_and_pop: cover (rst_n && peak_clear && push && !overflow && pop);
      clear_meets_maximum: cover (rst_n && peak_clear && u_queue.count > peak);
      clear_lowers_peak: cover (rst_n && peak_clear && u_queue.count < peak && (push || pop));
    end
  end

endmodule
