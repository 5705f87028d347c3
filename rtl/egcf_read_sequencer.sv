// Read sequencer and row bus launch

module egcf_read_sequencer
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic launch,
  input  logic [CROSSING_NUMBER_BITS-1:0] launch_number,
  input  logic [STREAMS-1:0] launch_mask,
  input  logic [STREAMS-1:0] launch_alignment,
  input  logic [STREAMS-1:0] write_enable,
  input  logic [STREAMS-1:0][SRAM_ADDRESS_BITS-1:0] write_address,
  input  logic [STREAMS-1:0][SRAM_BITS-1:0] read_data,
  output logic read_enable,
  output logic [SRAM_ADDRESS_BITS-1:0] read_address,
  output logic [STREAMS-1:0][WORD_BITS-1:0] row_data,
  output logic row_valid,
  output logic [3:0] row_word,
  output logic frame_info_valid,
  output logic [CROSSING_NUMBER_BITS-1:0] frame_info_number,
  output logic [STREAMS-1:0] frame_info_alignment,
  output logic [STREAMS-1:0] frame_info_stale,
  output logic [STREAMS-1:0] stale_event
);

  localparam int ADDRESSES = 1 << SRAM_ADDRESS_BITS;
  localparam int BUS_SLOTS = 26;
  localparam int LAST_BUS_SLOT = BUS_SLOTS - 1;
  localparam int LAST_WORD = WORDS_PER_CROSSING - 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int DELAY_BITS = 4;
  localparam int DELAY_IDLE = (1 << DELAY_BITS) - 1;

  // Cycles after the launch pulse at which the first read is prepared and the
  // freshness check takes the crossing's number, mask and alignment.
  localparam int READ_START = 3;
  localparam int CHECK_START = 6;

  logic [DELAY_BITS-1:0] since_launch;
  logic reading;
  logic [4:0] bus_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic slot_used;
  logic [3:0] slot_word;

  logic [ADDRESSES-1:0] read_decoded;
  logic [ADDRESSES-1:0] read_select;
  logic [STREAMS-1:0] written_read;
  logic [STREAMS-1:0] written_first;
  logic [STREAMS-1:0] written_second;
  logic valid_first;
  logic valid_second;
  logic [3:0] word_first;
  logic [3:0] word_second;

  logic [TAG_BITS-1:0] check_tag;
  logic [CROSSING_NUMBER_BITS-1:0] check_number;
  logic [STREAMS-1:0] check_mask;
  logic [STREAMS-1:0] check_alignment;
  logic [STREAMS-1:0] fresh;
  logic [STREAMS-1:0] stale_now;
  logic [STREAMS-1:0] stale_seen;
  logic last_word;

  // time the crossing from its launch
  always_ff @(posedge clock) begin
    if (reset) begin
      since_launch <= DELAY_BITS'(DELAY_IDLE);
    end else if (launch) begin
      since_launch <= '0;
    end else if (since_launch != DELAY_BITS'(DELAY_IDLE)) begin
      since_launch <= since_launch + 1'b1;
    end
  end

  // step through the bus schedule
  always_ff @(posedge clock) begin
    if (reset) begin
      reading <= 1'b0;
      bus_slot <= '0;
    end else if (since_launch == DELAY_BITS'(READ_START)) begin
      reading <= 1'b1;
      bus_slot <= '0;
    end else if (reading) begin
      reading <= (bus_slot != 5'(LAST_BUS_SLOT));
      bus_slot <= bus_slot + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (since_launch == DELAY_BITS'(READ_START)) begin
      read_slot <= launch_number[SLOT_BITS-1:0];
    end
  end

  // words by bus slot
  // Towers 1 to 3 follow tower 0 closely to fill the window, then one tower comes every four slots.
  always_comb begin
    slot_used = 1'b1;
    slot_word = 4'd0;
    case (bus_slot)
      5'd0: slot_word = 4'd0;
      5'd1: slot_word = 4'd1;
      5'd4: slot_word = 4'd2;
      5'd5: slot_word = 4'd3;
      5'd6: slot_word = 4'd4;
      5'd7: slot_word = 4'd5;
      5'd8: slot_word = 4'd6;
      5'd9: slot_word = 4'd7;
      5'd12: slot_word = 4'd8;
      5'd13: slot_word = 4'd9;
      5'd16: slot_word = 4'd10;
      5'd17: slot_word = 4'd11;
      5'd20: slot_word = 4'd12;
      5'd21: slot_word = 4'd13;
      5'd24: slot_word = 4'd14;
      5'd25: slot_word = 4'd15;
      default: slot_used = 1'b0;
    endcase
  end

  // read address, shared by the ten SRAMs
  always_ff @(posedge clock) begin
    read_address <= {read_slot, slot_word};
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= reading & slot_used;
    end
  end

  // one-hot address of the read
  // The written bits are looked up through the decoded address, which spreads the load of the address register.
  assign read_decoded = ADDRESSES'(1) << read_address;
  assign read_select = read_enable ? read_decoded : '0;

  // follow the SRAM read pipeline
  always_ff @(posedge clock) begin
    written_first <= written_read;
    written_second <= written_first;
    word_first <= read_address[3:0];
    word_second <= word_first;
    if (reset) begin
      valid_first <= 1'b0;
      valid_second <= 1'b0;
    end else begin
      valid_first <= read_enable;
      valid_second <= valid_first;
    end
  end

  // crossing under check
  always_ff @(posedge clock) begin
    if (since_launch == DELAY_BITS'(CHECK_START)) begin
      check_number <= launch_number;
      check_mask <= launch_mask;
      check_alignment <= launch_alignment;
    end
  end

  assign check_tag = check_number[TAG_BITS-1:0];

  assign last_word = valid_second & (word_second == 4'(LAST_WORD));

  // per stream: written bits, freshness and the bus launch register
  for (genvar r = 0; r < STREAMS; r++) begin : stream
    logic [ADDRESSES-1:0] written;
    logic [ADDRESSES-1:0] write_select;
    logic [WORD_BITS-1:0] launched;

    // set by the write, cleared by the read
    // A write and a read of one address in one cycle leave the bit set, since the read returns the old word.
    assign write_select = write_enable[r] ? (ADDRESSES'(1) << write_address[r]) : '0;

    always_ff @(posedge clock) begin
      if (reset) begin
        written <= '0;
      end else begin
        written <= write_select | (written & ~read_select);
      end
    end

    assign written_read[r] = |(written & read_decoded);

    // check the registered word
    assign fresh[r] = valid_second & written_second[r] & check_mask[r] & (read_data[r][SRAM_BITS-1:WORD_BITS] == check_tag);
    assign stale_now[r] = valid_second & ~fresh[r];

    // zero a stale word on the bus
    always_ff @(posedge clock) begin
      launched <= fresh[r] ? read_data[r][WORD_BITS-1:0] : '0;
    end

    assign row_data[r] = launched;
  end

  always_ff @(posedge clock) begin
    row_word <= word_second;
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= valid_second;
    end
  end

  // collect the stale flags of the crossing
  always_ff @(posedge clock) begin
    if (reset) begin
      stale_seen <= '0;
      stale_event <= '0;
      frame_info_valid <= 1'b0;
    end else begin
      stale_seen <= last_word ? '0 : stale_seen | stale_now;
      stale_event <= stale_now;
      frame_info_valid <= last_word;
    end
  end

  always_ff @(posedge clock) begin
    if (last_word) begin
      frame_info_number <= check_number;
      frame_info_alignment <= check_alignment;
      frame_info_stale <= stale_seen | stale_now;
    end
  end

endmodule
