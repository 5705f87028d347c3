// Object output sequencer

module egcf_object_sequencer
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic crossing_done,
  input  logic [OBJECTS_PER_TILE-1:0][OBJECT_BITS-1:0] objects,
  input  logic overflow,
  output logic obj_valid,
  output logic [OBJECT_BITS-1:0] obj_data,
  output logic obj_overflow
);

  localparam int INDEX_BITS = $clog2(OBJECTS_PER_TILE);
  localparam logic [INDEX_BITS-1:0] LAST_SLOT = INDEX_BITS'(OBJECTS_PER_TILE - 1);

  logic sending;
  logic send_now;
  logic [INDEX_BITS-1:0] slot_index;

  // The next crossing's first seed reaches the slots five cycles after this crossing's last one,
  // a cycle after the last read, so the slots are read in place with no copy.
  assign send_now = crossing_done | sending;

  // step through the slots
  always_ff @(posedge clock) begin
    if (reset) begin
      sending <= 1'b0;
      slot_index <= '0;
    end else begin
      if (crossing_done) begin
        sending <= 1'b1;
      end else if (slot_index == LAST_SLOT) begin
        sending <= 1'b0;
      end

      if (send_now) begin
        slot_index <= slot_index + 1'b1;
      end
    end
  end

  // drive the outputs from registers, zero between transfers
  always_ff @(posedge clock) begin
    if (reset) begin
      obj_valid <= 1'b0;
      obj_overflow <= 1'b0;
    end else begin
      obj_valid <= send_now;
      obj_overflow <= send_now & overflow;
    end
  end

  always_ff @(posedge clock) begin
    obj_data <= send_now ? objects[slot_index] : '0;
  end

endmodule
