`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 96;
  localparam int MAX_CYCLES = 8192;

  logic        test_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cheonan_css dut (
    .clk_ln    (1'b0),
    .rst_n     (1'b1),
    .rx0_data  (12'h000),
    .rx1_data  (12'h000),
    .rx2_data  (12'h000),
    .rx3_data  (12'h000),
    .clk_dsa   (1'b0),
    .dsa_rst_n (1'b1),
    .dsa_ready (1'b0),
    .clk_dsb   (1'b0),
    .dsb_rst_n (1'b1),
    .dsb_ready (1'b0),
    .test_clk  (test_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chain table from the netlist trace
  int    length [CHAINS];
  int    inversions [CHAINS];
  string clock [CHAINS];
  string status [CHAINS];

  logic  sent [CHAINS][MAX_CYCLES];
  logic  seen [CHAINS][MAX_CYCLES];

  // a chain returns the pattern after delay flops when every bit that has come through
  // matches, inverted when flip is set
  function automatic int wrong_bits(int chain, int delay, logic flip, int cycles);
    int count;
    count = 0;
    for (int n = delay; n < cycles; n++)
      if (seen[chain][n] !== (sent[chain][n - delay] ^ flip))
        count++;
    return count;
  endfunction

  initial begin
    string table_file;
    int    file;
    int    index;
    int    fields;
    int    longest;
    int    cycles;
    int    seed;
    int    failed;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan shift: no chain table given (+chains=FILE)");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    foreach (status[i])
      status[i] = "missing";
    file = $fopen(table_file, "r");
    if (file == 0)
      $fatal(1, "scan shift: cannot read %s", table_file);
    longest = 0;
    while (!$feof(file)) begin
      int    chain_length;
      int    chain_inversions;
      string chain_clock;
      string chain_status;
      fields = $fscanf(file, "%d %d %d %s %s\n", index, chain_length, chain_inversions,
                       chain_clock, chain_status);
      if (fields != 5 || index < 0 || index >= CHAINS)
        $fatal(1, "scan shift: unreadable line in %s", table_file);
      length[index] = chain_length;
      inversions[index] = chain_inversions;
      clock[index] = chain_clock;
      status[index] = chain_status;
      if (chain_status == "traced" && chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);

    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: a chain of %0d flops is longer than the bench allows", longest);

    // shift, with scan_in changed and scan_out strobed while test_clk is low
    // Each chain takes a 0011 flush and random bits, then zeros until the pattern is out.
    // The zeros keep the functional logic quiet, which costs most of the simulation time.
    void'($urandom(seed));
    test_clk = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      if (n < 16)
        scan_in = n[1] ? 16'hffff : 16'h0000;
      else if (n < PATTERN)
        scan_in = 16'($urandom);
      else
        scan_in = 16'h0000;
      #4;
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][n] = scan_in[i];
        seen[i][n] = scan_out[i];
      end
      #1 test_clk = 1'b1;
      #5 test_clk = 1'b0;
    end

    // verdict per chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string verdict;
      string sense;
      logic  flip;
      int    errors;
      flip = inversions[i] % 2 == 1;
      sense = "as sent";
      if (flip)
        sense = "inverted";
      if (status[i] != "traced") begin
        verdict = $sformatf("FAIL  not traced (%s)", status[i]);
      end else begin
        errors = wrong_bits(i, length[i], flip, cycles);
        if (errors == 0) begin
          verdict = $sformatf("pass  %0d bits back %s", cycles - length[i], sense);
        end else begin
          verdict = $sformatf("FAIL  %0d of %0d bits wrong", errors, cycles - length[i]);
          for (int delay = 0; delay <= cycles - PATTERN; delay++)
            for (int polarity = 0; polarity < 2; polarity++)
              if (wrong_bits(i, delay, polarity[0], cycles) == 0)
                verdict = $sformatf("%s, but all come back after %0d flops%s", verdict, delay,
                                    polarity == 1 ? " inverted" : "");
        end
      end
      if (verdict.substr(0, 3) == "FAIL")
        failed++;
      $display("chain %2d  %-9s %5d flops  %s", i, clock[i], length[i], verdict);
    end

    if (failed > 0)
      $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
    $display("scan shift: %0d of %0d chains pass", CHAINS, CHAINS);
    $finish;
  end

endmodule
