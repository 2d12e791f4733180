// Micro-op queue whose head sits in a register, so that issue sees only registered fields.
module pims_uop_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 55,
  parameter int TAG_BITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             push_wait,         // earlier write data outstanding
  input  logic [TAG_BITS-1:0] push_tag,       // pairing place that ends the wait
  input  logic             landing,           // a pairing place is popped at this edge
  input  logic [TAG_BITS-1:0] landing_tag,
  input  logic             pop,               // the head issues or is discarded
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             head_wait,
  output logic             head_mark,         // the head is loaded at this edge with an entry whose top bit is set
  output logic             occupied,          // a command is queued or at the head
  output logic             overflow,          // push dropped on a full queue
  output logic [4:0]       peak,
  input  logic             peak_clear         // restart the peak from the occupancy at this edge
);

  localparam int SLOTS = DEPTH - 1;           // storage behind the head register
  localparam int POINTER_BITS = $clog2(SLOTS);

  logic [WIDTH-1:0]        storage [SLOTS];
  logic [SLOTS-1:0]        storage_wait;
  logic [TAG_BITS-1:0]     storage_tag [SLOTS];
  logic [TAG_BITS-1:0]     head_tag;
  logic                    push_wait_kept;
  logic                    read_wait_kept;
  logic [SLOTS-1:0]        storage_wait_kept;
  logic                    head_wait_kept;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [4:0]              count;             // head and storage
  logic [4:0]              stored;
  logic                    full;
  logic                    accept;
  logic                    to_storage;
  logic                    advance;
  logic                    head_load;
  logic [WIDTH-1:0]        head_next;
  logic [4:0]              count_next;

  initial begin
    assert (DEPTH >= 4 && DEPTH <= 16);
  end

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign accept = push & ~full;
  assign overflow = push & full;
  assign occupied = count != 5'd0;

  // A push behind a valid head always goes to storage. When the head leaves
  // in the same cycle with nothing stored, the new entry moves straight to
  // the head and its storage copy is dropped, which keeps the pop decision
  // out of the storage write enable.
  assign to_storage = accept & head_valid;
  assign advance = pop & ((stored != 5'd0) | to_storage);
  assign count_next = count + {4'd0, accept} - {4'd0, pop};
  assign head_load = head_valid ? pop & ((stored != 5'd0) | accept) : accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      stored <= '0;
      full <= 1'b0;
      peak <= '0;
    end else begin
      if (!head_valid) begin
        head_valid <= accept;
      end else if (pop) begin
        head_valid <= (stored != 5'd0) | accept;
      end
      if (to_storage) begin
        write_pointer <= step(write_pointer);
      end
      if (advance) begin
        read_pointer <= step(read_pointer);
      end
      stored <= stored + {4'd0, to_storage} - {4'd0, advance};
      count <= count_next;
      full <= count_next == 5'(DEPTH);
      // A clear loads the occupancy as of this edge, the value that the peak
      // would take at this edge if it were lower: a push or pop at the same
      // edge shows one edge later, as it always does.
      if (peak_clear || count > peak) begin
        peak <= count;
      end
    end
  end

  // ENTRIES
  assign head_next = (head_valid && stored != 5'd0) ? storage[read_pointer] : push_entry;
  assign head_mark = head_load & head_next[WIDTH-1];

  always_ff @(posedge clk) begin
    if (to_storage) begin
      storage[write_pointer] <= push_entry;
    end
    if (!head_valid || pop) begin
      head_entry <= head_next;
    end
  end

  // WAIT FOR EARLIER WRITE DATA
  // A wait ends at the pop of its own pairing place and is never set again.
  // Pairing places are matched only at a pop, so a full pairing list, whose
  // head equals the tag, and later pointer wrap cannot end or revive a wait.
  assign push_wait_kept = push_wait & ~(landing & (landing_tag == push_tag));
  assign read_wait_kept = storage_wait_kept[read_pointer];
  assign head_wait_kept = head_wait & ~(landing & (landing_tag == head_tag));

  for (genvar i = 0; i < SLOTS; i++) begin : g_wait
    assign storage_wait_kept[i] = storage_wait[i] & ~(landing & (landing_tag == storage_tag[i]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storage_wait <= '0;
      head_wait <= 1'b0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (to_storage && write_pointer == POINTER_BITS'(i)) begin
          storage_wait[i] <= push_wait_kept;
        end else begin
          storage_wait[i] <= storage_wait_kept[i];
        end
      end
      if (!head_valid || pop) begin
        head_wait <= (head_valid && stored != 5'd0) ? read_wait_kept : push_wait_kept;
      end else begin
        head_wait <= head_wait_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_storage) begin
      storage_tag[write_pointer] <= push_tag;
    end
    if (!head_valid || pop) begin
      head_tag <= (head_valid && stored != 5'd0) ? storage_tag[read_pointer] : push_tag;
    end
  end

endmodule
