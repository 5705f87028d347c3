// Tower window

module egcf_window
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic scan_enable,
  input  logic row_valid,
  input  logic [2:0] word_bank,
  input  logic [2:0][WORD_BITS-1:0] row_data,
  output logic [2:0][3:0][WORD_BITS-1:0] front_words,
  output logic [2:0][3:0][WORD_BITS-1:0] middle_words
);

  // Tower t sits in slot t mod 4. Word 2t carries its presampler and front cells, word 2t+1 its
  // middle and hadronic cells, so word w loads bank w mod 8 of 3 x 60 flops.
  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic load_enable;
      logic load_clock;
      logic [WORD_BITS-1:0] stored [3];

      // load the bank when its word is on the bus
      assign load_enable = row_valid & (word_bank == 3'(2 * slot + half));

      egcf_clock_gate load_gate (
        .clock(clock),
        .enable(load_enable),
        .scan_enable(scan_enable),
        .gated_clock(load_clock)
      );

      always_ff @(posedge load_clock) begin
        for (int row = 0; row < 3; row++) begin
          stored[row] <= row_data[row];
        end
      end

      for (genvar row = 0; row < 3; row++) begin : gen_row
        if (half == 0) begin : gen_front
          assign front_words[row][slot] = stored[row];
        end else begin : gen_middle
          assign middle_words[row][slot] = stored[row];
        end
      end
    end
  end

endmodule
