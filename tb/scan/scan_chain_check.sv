// ============================================================================
// scan_chain_check.sv
// Shift pattern and length check of one chain
// ============================================================================

module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clock,
  output logic scan_input,
  input  logic scan_output,
  output logic done,
  output logic failed
);

  int expected;
  int cycles;
  bit pattern  [];
  bit observed [];
  bit unknown  [];

  // Pattern per chain
  initial begin
    int unsigned state;
    scan_input = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    if (!$value$plusargs($sformatf("length_%0d=%%d", CHAIN), expected)) begin
      $display("SCAN chain %0d has no length in the chain report", CHAIN);
      expected = -1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 0;
    end
    pattern  = new[cycles];
    observed = new[cycles];
    unknown  = new[cycles];
    state = 32'h9e3779b9 ^ (CHAIN * 32'h01000193 + 1);
    for (int index = 0; index < cycles; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[index] = state[7];
    end
  end

  // Drive and sample at the falling edge
  int step = 0;
  always @(negedge clock) begin
    if (step > 0 && step <= cycles) begin
      observed[step - 1] = scan_output;
      unknown[step - 1]  = (scan_output !== 1'b0) && (scan_output !== 1'b1);
    end
    if (step < cycles) begin
      scan_input = pattern[step];
    end
    if (step == cycles) begin
      check();
      done = 1'b1;
    end
    step++;
  end

  // Delay at which the pattern arrives whole, -1 if none
  function automatic int find_delay(bit inverted, int from);
    for (int delay = from; delay < cycles - 32; delay++) begin
      bit match = 1;
      for (int index = delay; index < cycles; index++) begin
        if (observed[index] != (pattern[index - delay] ^ inverted)) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Length, parity and unknown values
  task automatic check();
    bit inverted;
    int delay;
    int found;
    int unknown_count;
    inverted = expected[0];
    unknown_count = 0;
    for (int index = expected - 1; index < cycles; index++) begin
      if (index >= 0 && unknown[index]) begin
        unknown_count++;
      end
    end
    delay = expected - 1;
    found = -1;
    if (expected > 0 && find_delay(inverted, delay) == delay) begin
      found = expected;
    end else begin
      delay = find_delay(0, 0);
      if (delay >= 0) begin
        found = delay + 1;
        inverted = 0;
      end else begin
        delay = find_delay(1, 0);
        found = delay >= 0 ? delay + 1 : -1;
        inverted = 1;
      end
    end
    failed = expected <= 0 || found != expected || inverted != expected[0] || unknown_count > 0;
    $display("SCAN chain %2d  expected %5d  measured %5d  %-10s  unknown %0d  %s",
      CHAIN, expected, found, found < 0 ? "-" : (inverted ? "inverted" : "direct"),
      unknown_count, failed ? "FAIL" : "PASS");
  endtask

endmodule
