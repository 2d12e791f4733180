// Operand staging in two halves of four 64-bit SRAMs, a one-beat write buffer,
// the ring of AB-mode write data, and the operand register.
module pims_staging
  import pims_pkg::*;
#(
  parameter int RING_SLOTS = 17
) (
  input  logic         clk,               // root gate
  input  logic         free_clk,          // running clock, for the ring's gates
  input  logic         scan_en,
  input  logic         rst_n,

  // WRITE PORT
  input  logic         write,             // a beat lands at this edge
  input  logic         write_half,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         write_ring,        // the beat goes to ring slot write_addr instead

  // READ PORT
  input  logic         read,
  input  logic         read_half,         // head's half, valid with or without a read
  input  logic [7:0]   read_addr,

  // OPERAND SELECT, from the issue register
  input  logic [1:0]   operand_select,    // 1 staging, 2 scalar, 3 ring
  input  logic         operand_half,
  input  logic [2:0]   operand_scalar,
  input  logic [SCALARS-1:0][15:0] scalar,

  output logic [1:0]   half_blocked,      // a read of the half at this edge would meet two writes
  output logic         busy,              // the buffer holds a beat
  output logic [255:0] operand
);

  logic [1:0][255:0] read_data;
  logic [1:0]        read_on;
  logic [1:0]        write_on;
  logic [1:0]        buffer_on;
  logic              buffer_valid;
  logic              buffer_half;
  logic [7:0]        buffer_addr;
  logic [255:0]      buffer_data;
  logic              buffer_load;
  logic              forward;
  localparam int SLOT_BITS = $clog2(RING_SLOTS);
  logic [255:0]      ring_data [RING_SLOTS];
  logic [SLOT_BITS-1:0] ring_read_slot;

  // Each half has a single port. A read at issue always takes it, because
  // the issued command can't wait. A beat that meets a read of its half waits
  // in the buffer and is written at the next edge at which that half is free.
  for (genvar h = 0; h < 2; h++) begin : u_half
    logic         enable;
    logic         write_enable;
    logic [7:0]   addr;
    logic [7:0]   sram_write_addr;
    logic [255:0] sram_write_data;

    assign read_on[h] = read & rst_n & (read_half == 1'(h));
    assign write_on[h] = write & (write_half == 1'(h));
    assign buffer_on[h] = buffer_valid & (buffer_half == 1'(h));
    assign half_blocked[h] = buffer_on[h] & write_on[h];

    assign sram_write_addr = buffer_on[h] ? buffer_addr : write_addr;
    assign sram_write_data = buffer_on[h] ? buffer_data : write_data;
    assign write_enable = ~read_on[h] & (buffer_on[h] | write_on[h]);
    assign enable = read_on[h] | buffer_on[h] | write_on[h];
    assign addr = read_on[h] ? read_addr : sram_write_addr;

    for (genvar l = 0; l < 4; l++) begin : u_lane
      pims_sram_256x64 u_sram (
        .clk   (clk),
        .enable(enable),
        .write (write_enable),
        .addr  (addr),
        .wdata (sram_write_data[64*l+63:64*l]),
        .rdata (read_data[h][64*l+63:64*l])
      );
    end
  end

  // WRITE BUFFER
  // The buffer keeps its beat only while its half is read, and then issue
  // holds any read of the half that a beat lands on, so the beat that has to
  // wait always finds the buffer free. The data is loaded whenever a beat may
  // have to wait, which keeps the issue decision off its enable.
  assign buffer_load = write & (~buffer_valid | (write_half == buffer_half) | (write_half == read_half));

  // In reset no read takes a port, so a buffered beat drains and a beat paired
  // at the first reset edge still reaches its half one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= write & buffer_on[write_half];
    end else begin
      buffer_valid <= (write & (read_on[write_half] | buffer_on[write_half]))
                    | (buffer_valid & read_on[buffer_half]);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_half <= write_half;
      buffer_addr <= write_addr;
      buffer_data <= write_data;
    end
  end

  assign busy = buffer_valid;

  // RING
  // AB-mode WRs keep their data in flops, apart from the staging halves, so
  // that their slots never meet AB-PIM beats or staged reads. A slot is
  // written when its beat pairs and read one edge after its WR issues. Each
  // slot has its own gate, which saves a hold multiplexer on every bit.
  for (genvar r = 0; r < RING_SLOTS; r++) begin : u_ring
    logic slot_clk;

    pims_clock_gate u_gate (
      .clk        (free_clk),
      .enable     (write_ring & (write_addr[SLOT_BITS-1:0] == SLOT_BITS'(r))),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    logic [255:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_data <= write_data;
    end

    assign ring_data[r] = slot_data;
  end

  always_ff @(posedge clk) begin
    ring_read_slot <= read_addr[SLOT_BITS-1:0];
  end

  // OPERAND REGISTER
  // Loaded every cycle and used only with the issued command's operand valid,
  // so read data of a cycle without a read never leaves the block. A read of
  // the buffered entry takes the buffer, which is not reloaded at that edge.
  always_ff @(posedge clk) begin
    forward <= buffer_valid & (buffer_half == read_half) & (buffer_addr == read_addr);
  end

  always_ff @(posedge clk) begin
    if (operand_select == 2'd2) begin
      operand <= {16{scalar[operand_scalar]}};
    end else if (operand_select == 2'd3) begin
      operand <= ring_data[ring_read_slot];
    end else if (forward) begin
      operand <= buffer_data;
    end else begin
      operand <= read_data[operand_half];
    end
  end

endmodule
