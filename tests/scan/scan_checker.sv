module scan_checker #(
  parameter int CHAINS = 1,
  parameter int MAX_LENGTH = 1024,
  parameter int COMPARED = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  // chain lengths and inversions, from the netlist trace
  logic [15:0] expected [0:2*CHAINS-1];
  int lengths [CHAINS];
  logic [CHAINS-1:0] inverted;
  int longest = 0;

  initial begin
    string path;
    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "SCAN no +lengths=FILE");
    $readmemh(path, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[2 * chain]))
        $fatal(1, "SCAN %s holds fewer than %0d chains", path, CHAINS);
      lengths[chain] = expected[2 * chain];
      inverted[chain] = expected[2 * chain + 1][0];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    if (longest + COMPARED > MAX_LENGTH)
      $fatal(1, "SCAN chain of %0d flops is longer than the bench allows", longest);
  end

  // shift a random pattern, compare each output with the bit sent one chain length earlier
  logic [CHAINS-1:0] sent [0:MAX_LENGTH-1];
  int cycle = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    scan_in = '0;
    done = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  always @(negedge clk) begin
    if (!done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - lengths[chain]][chain] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
      if (cycle == longest + COMPARED) begin
        done <= 1'b1;
      end else begin
        for (int chain = 0; chain < CHAINS; chain++)
          sent[cycle][chain] = $urandom;
        scan_in <= sent[cycle];
        cycle++;
      end
    end
  end

  // verdict
  int failed = 0;

  always @(posedge done) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        failed++;
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                 chain, lengths[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    $display("SCAN %0d chains shifted for %0d cycles, %0d failed", CHAINS, cycle, failed);
    if (failed > 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
