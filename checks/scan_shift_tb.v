`timescale 1ns/1ps
`include "chain_count.vh"

module scan_shift_tb;

  localparam SHIFTS = `LONGEST + 96;

  reg clk = 1'b0;
  reg ft_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [`CHAINS-1:0] scan_in = {`CHAINS{1'b0}};
  wire [`CHAINS-1:0] scan_out;

  // resets held inactive and every other input at zero
  pce dut (
`include "dut_ports.vh"
  );

  integer chain_length [0:`CHAINS-1];
  integer chain_output [0:`CHAINS-1];
  reg chain_invert [0:`CHAINS-1];
  reg [SHIFTS-1:0] pattern [0:`CHAINS-1];
  reg [SHIFTS-1:0] seen [0:`CHAINS-1];

  integer chain;
  integer shift;
  integer length;
  integer mismatches;
  integer failed_chains = 0;
  reg [31:0] noise;

  // every clock shifts at 100 MHz
  always #5 begin
    clk = ~clk;
    ft_clk = ~ft_clk;
    ring_clk = ~ring_clk;
  end

  initial begin
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      chain_length[chain] = 0;
      chain_output[chain] = chain;
      chain_invert[chain] = 1'b0;
    end
`include "chain_table.vh"

    noise = 32'h1d87_2b41;
    for (chain = 0; chain < `CHAINS; chain = chain + 1)
      for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        pattern[chain][shift] = noise[0];
      end

    // after n edges a chain of length L shows the bit that was driven before edge n - L + 1
    for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        seen[chain][shift] = scan_out[chain_output[chain]];
        scan_in[chain] = pattern[chain][shift];
      end
      @(posedge clk);
      @(negedge clk);
    end

    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      length = chain_length[chain];
      mismatches = 0;
      if (length == 0 || seen[chain][length - 1] !== 1'bx)
        mismatches = mismatches + 1;
      for (shift = length; shift < SHIFTS; shift = shift + 1)
        if (seen[chain][shift] !== (pattern[chain][shift - length] ^ chain_invert[chain]))
          mismatches = mismatches + 1;
      $display("chain %0d length %0d to scan_out[%0d] %0s mismatches %0d", chain, length, chain_output[chain],
               chain_invert[chain] ? "inverted" : "direct", mismatches);
      if (mismatches != 0)
        failed_chains = failed_chains + 1;
    end
    $display("scan_shift chains %0d failed %0d shifts %0d", `CHAINS, failed_chains, SHIFTS);
    if (failed_chains == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
