// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam int EXTRA_BITS = 128;
  localparam int MAX_BITS = 65536;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: scan_en high, resets inactive, both clocks together
`ifdef TOP_LEVEL
  egcf_top dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  egcf_tile dut (
    .core_clk(clock),
    .core_rst(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clock = ~clock;

  int length [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    int file;
    int index;
    int offset;
    int cycles;
    int failed;
    logic expected;

    // read each chain's length and inversions from the netlist trace
    file = $fopen(`CHAINS_FILE, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", `CHAINS_FILE);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, length[chain], inversions[chain]) != 3 || index != chain) begin
        $display("SCAN SHIFT FAIL: no trace for chain %0d", chain);
        $finish;
      end
    end
    $fclose(file);

    // a wrong length can be asked for, to see the check fail
    offset = 0;
    void'($value$plusargs("length_offset=%d", offset));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] += offset;
      cycles = (length[chain] + EXTRA_BITS > cycles) ? length[chain] + EXTRA_BITS : cycles;
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);

    // shift, then compare each output with the input delayed by the chain's length
    // SDFH has only QN, so the chain inverts once a stage and once per inverter on its wires.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("scan shift: %0d cycles", cycle);
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d wrong",
               chain, length[chain], inversions[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_BITS) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
