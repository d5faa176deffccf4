// ============================================================================
// scan_shift_tb.sv  Shift test of the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 8;
  localparam int PATTERNS = 4;
  localparam int MARGIN   = 16;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------
  logic       clk     = 1'b0;
  logic       pclk    = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #20 clk  = ~clk;
  always #20 pclk = ~pclk;

  minnow_im dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .in_valid    (1'b0),
    .in_ready    (),
    .in_data     (128'd0),
    .out_valid   (),
    .out_ready   (1'b1),
    .out_data    (),
    .out_flag    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  int length [CHAINS];
  int longest;
  int phase;
  int cycles;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Every chain gets a random phase, an alternating one, a walking one and a
  // walking zero, each longer than the longest chain, and then zeros.
  bit stimulus [CHAINS][];
  bit response [CHAINS][];

  function automatic bit pattern_bit(int pattern, int chain, int index, ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    case (pattern)
      0:       return state[7];
      1:       return bit'((index + chain) % 2);
      2:       return index == chain;
      default: return index != chain;
    endcase
  endfunction

  // Delay at which a chain's output repeats its input, or -1 if at none
  function automatic int delivery_delay(int chain);
    for (int delay = 1; delay < cycles - MARGIN; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = response[chain][cycle] == stimulus[chain][cycle - delay];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and check
  // --------------------------------------------------------------------------
  initial begin
    int unsigned state;
    int          errors;
    int          first;
    int          delay;
    int          failures;

    failures = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift_tb: no length for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    phase  = longest + MARGIN;
    cycles = PATTERNS * phase + longest + MARGIN;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus[chain][cycle] = cycle < PATTERNS * phase ?
            pattern_bit(cycle / phase, chain, cycle % phase, state) : 1'b0;
      end
    end

    // scan_in changes after the falling edge, so that the falling-edge flops
    // at the head of chains 1 to 7 take it in the same cycle as the rising-edge
    // head of chain 0. scan_out is sampled a quarter period after the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #20;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first  = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (response[chain][cycle] != stimulus[chain][cycle - length[chain]]) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d  PASS  %0d flops, %0d bits in %0d patterns", chain, length[chain],
                 cycles - length[chain], PATTERNS);
      end else begin
        delay = delivery_delay(chain);
        failures++;
        $display("chain %0d  FAIL  %0d flops, %0d of %0d bits wrong, first in cycle %0d, %s", chain,
                 length[chain], errors, cycles - length[chain], first,
                 delay < 0 ? "input never repeated at the output" :
                             $sformatf("input repeated after %0d cycles", delay));
      end
    end

    if (failures > 0) begin
      $fatal(1, "scan_shift_tb: %0d of %0d chains fail", failures, CHAINS);
    end
    $finish;
  end

endmodule
