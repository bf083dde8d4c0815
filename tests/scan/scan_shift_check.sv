`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int CHAIN_FLOPS [CHAINS] = '{default: 1},
  parameter bit CHAIN_INVERTS [CHAINS] = '{default: 0}
) (
  output logic              scan_clk,
  output logic              scan_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 5ns;

  int longest;
  int span;
  int errors;
  bit stream [CHAINS][];

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      scan_clk = ~scan_clk;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("SCAN FAIL %s", text);
    end
  endfunction

  task automatic check_low(string when);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        fail($sformatf("scan_out[%0d] is %b %s with scan_mode 0", chain, scan_out[chain], when));
      end
    end
  endtask

  // a walking one, then alternating bits, then a 16-bit LFSR seeded by the chain
  function automatic void build_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      stream[chain] = new[3 * span];
      for (int index = 0; index < 3 * span; index++) begin
        if (index < span) begin
          stream[chain][index] = index == 0;
        end else if (index < 2 * span) begin
          stream[chain][index] = index % 2;
        end else begin
          stream[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  initial begin
    int checked [CHAINS];
    int missed [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
    end
    span = longest + 16;
    build_streams();

    // function mode, the flops still unknown
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge scan_clk);
    check_low("before shift");

    // shift: a bit driven before rising edge u is at the scan output of an n-flop chain before edge u + n
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 3 * span + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - CHAIN_FLOPS[chain];
        if (index >= 0 && index < 3 * span) begin
          logic expected;
          expected = stream[chain][index] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            missed[chain]++;
            fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                           chain, cycle, scan_out[chain], expected, index));
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < 3 * span ? stream[chain][cycle] : 1'b0;
      end
      @(negedge scan_clk);
    end

    // back to function mode with known bits in every flop
    scan_mode = 1'b0;
    scan_en = 1'b0;
    repeat (2) @(negedge scan_clk);
    check_low("after shift");

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d flops %0d inverts %0d bits checked %0d mismatches %0d", chain, CHAIN_FLOPS[chain],
               CHAIN_INVERTS[chain], checked[chain], missed[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, 3 * span + longest);
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
