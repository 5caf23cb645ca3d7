// Shift check of CHAINS scan chains on the shift clock. Every chain is
// flushed with zeros, then a 32-bit marker follows, and the marker must come
// out after the chain's expected number of shifts (+shiftsK) in its expected
// polarity (+invertK). scan_in changes, and scan_out is sampled, just after
// each rising edge.
`timescale 1ns/1ps
module vborx_scan_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // first bit 1, so the marker's arrival is the first change
  localparam logic [31:0] MARKER = 32'hB38F_0E5D;
  localparam int WINDOW = 32;
  localparam int TAIL = 16;
  localparam int MAX_CYCLES = 16384;

  int expected_shifts [CHAINS];
  int expected_invert [CHAINS];
  int longest;
  int flush;
  int cycles;
  int failures;
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  initial begin
    scan_in = '0;
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifts;
      int invert;
      if (!$value$plusargs($sformatf("shifts%0d=%%d", chain), shifts)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $fatal(1, "SCAN FAIL: no +shifts%0d and +invert%0d given", chain, chain);
      end
      expected_shifts[chain] = shifts;
      expected_invert[chain] = invert;
      longest = (shifts > longest) ? shifts : longest;
    end

    // A chain up to 48 flops longer than expected is still flushed before
    // the marker and seen within the run, so it fails on its count.
    flush = longest + 64;
    cycles = flush + longest + 64 + WINDOW + TAIL;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: %0d cycles needed, the bench keeps %0d", cycles, MAX_CYCLES);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flush && cycle < flush + WINDOW) begin
          scan_in[chain] = MARKER[cycle - flush];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // one chain's bit of a sample
  function automatic logic sample(input int cycle, input int chain);
    logic [CHAINS-1:0] word;
    word = observed[cycle];
    return word[chain];
  endfunction

  task automatic judge(input int chain);
    logic rest;
    int arrival;
    int wrong;

    // the flushed chain gives a steady, known value just before the marker
    rest = sample(flush - 1, chain);
    for (int cycle = flush - 16; cycle < flush; cycle++) begin
      if ((rest !== 1'b0 && rest !== 1'b1) || sample(cycle, chain) !== rest) begin
        $display("FAIL chain %0d: scan_out unsteady or unknown after %0d flush cycles", chain, flush);
        failures++;
        return;
      end
    end

    // first change is the marker's first bit
    arrival = -1;
    for (int cycle = flush; cycle < cycles; cycle++) begin
      if (sample(cycle, chain) !== rest) begin
        arrival = cycle - flush;
        break;
      end
    end
    if (arrival < 0) begin
      $display("FAIL chain %0d: the marker never came out (scan_out stayed %b)", chain, rest);
      failures++;
      return;
    end

    // the whole marker and the zeros behind it, in the steady polarity
    wrong = 0;
    for (int bit_index = 0; bit_index < WINDOW + TAIL; bit_index++) begin
      int cycle = flush + arrival + bit_index;
      logic sent = (bit_index < WINDOW) ? MARKER[bit_index] : 1'b0;
      if (cycle < cycles && sample(cycle, chain) !== (sent ^ rest)) begin
        wrong++;
      end
    end

    if (wrong > 0) begin
      $display("FAIL chain %0d: %0d of %0d marker bits wrong after %0d shifts", chain, wrong,
               WINDOW + TAIL, arrival);
      failures++;
    end else if (arrival != expected_shifts[chain] || rest != expected_invert[chain]) begin
      $display("FAIL chain %0d: %0d shifts, %0s; expected %0d shifts, %0s", chain, arrival,
               rest ? "inverted" : "true", expected_shifts[chain],
               expected_invert[chain] ? "inverted" : "true");
      failures++;
    end else begin
      $display("pass chain %0d: %0d shifts, %0s", chain, arrival, rest ? "inverted" : "true");
    end
  endtask

endmodule
