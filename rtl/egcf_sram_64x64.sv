// Row SRAM with registered read

module egcf_sram_64x64
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic write_enable,
  input  logic [SRAM_ADDRESS_BITS-1:0] write_address,
  input  logic [SRAM_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic [SRAM_ADDRESS_BITS-1:0] read_address,
  output logic [SRAM_BITS-1:0] read_data
);

  logic [SRAM_BITS-1:0] macro_data;

  // both ports on one clock, every bit written
  fakeregfile_64x64 u_macro (
    .rclk(clock),
    .wclk(clock),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({SRAM_BITS{1'b1}}),
    .rdata_out(macro_data)
  );

  // register the read data at the macro
  always_ff @(posedge clock) begin
    read_data <= macro_data;
  end

endmodule
