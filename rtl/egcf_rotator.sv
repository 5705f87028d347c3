// Ring rotator

module egcf_rotator #(
  parameter int ELEMENTS = 16,
  parameter int WIDTH = 12,
  parameter int OUTPUTS = 7
) (
  input  logic [ELEMENTS-1:0][WIDTH-1:0] ring,
  input  logic [$clog2(ELEMENTS)-1:0] shift,
  output logic [OUTPUTS-1:0][WIDTH-1:0] selected
);

  localparam int STAGES = $clog2(ELEMENTS);

  // rotate by the largest step first
  // The outputs take only the low elements of the last stage, so synthesis trims most of the later
  // stages; in this order a 16-element ring with 7 outputs needs 39 multiplexers per bit, not 64.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int STEP = 1 << (STAGES - 1 - stage);
    logic [WIDTH-1:0] value [ELEMENTS];

    for (genvar element = 0; element < ELEMENTS; element++) begin : gen_element
      if (stage == 0) begin : gen_first
        assign value[element] = shift[STAGES-1-stage] ? ring[(element + STEP) % ELEMENTS] : ring[element];
      end else begin : gen_next
        assign value[element] = shift[STAGES-1-stage] ? gen_stage[stage-1].value[(element + STEP) % ELEMENTS] : gen_stage[stage-1].value[element];
      end
    end
  end

  // take the first outputs
  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : gen_output
    assign selected[output_index] = gen_stage[STAGES-1].value[output_index];
  end

endmodule
