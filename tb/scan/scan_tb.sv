`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime HALF_PERIOD = 5ns;  // 100 MHz scan clock
  localparam int MATCH_BITS = 64;         // bits that a candidate delay must explain

  logic              scan_clock = 1'b0;
  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  realtime           core_delay = 0ns;
  realtime           ring_delay = 0ns;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // DUT
  // Inputs that the shift mode leaves free stay unconnected, so an unknown reaches every functional
  // data pin and shows up at scan_out if a scan flop takes D in place of SI.
  `SCAN_TOP dut (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both pins take the scan clock, with clk_ring 1 ns behind clk_core by default (+ring_lag_ns, negative
  // for ahead). That is far more than the trees' skew, so a hop from clk_core to clk_ring without its
  // lockup latch loses a bit.
  always #(HALF_PERIOD) scan_clock = ~scan_clock;
  always @(scan_clock) clk_core <= #(core_delay) scan_clock;
  always @(scan_clock) clk_ring <= #(ring_delay) scan_clock;

  // CHAIN TABLE
  int unsigned output_bit [CHAINS];
  int unsigned flops [CHAINS];
  bit          inverting [CHAINS];

  task automatic read_table();
    string path;
    int    file;
    int    fields;
    int    chain;
    int    scan_out_bit;
    int    length;
    int    invert;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, scan_out_bit, length, invert);
      if (fields <= 0) begin
        break;
      end
      if (fields != 4 || chain < 0 || chain >= CHAINS || seen[chain] || scan_out_bit < 0 || scan_out_bit >= CHAINS
          || length <= 0) begin
        $fatal(1, "%s: bad line for chain %0d", path, chain);
      end
      seen[chain] = 1'b1;
      output_bit[chain] = scan_out_bit;
      flops[chain] = length;
      inverting[chain] = invert[0];
    end
    $fclose(file);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index]) begin
        $fatal(1, "%s: chain %0d missing", path, chain_index);
      end
    end
  endtask

  bit   loaded [CHAINS][$];    // scan_in, one bit a cycle
  logic unloaded [CHAINS][$];  // scan_out, one bit a cycle

  // DIAGNOSIS
  // Finds the input, delay and polarity that a failing scan_out repeats.
  function automatic string measured(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay + MATCH_BITS <= unloaded[chain].size(); delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int agree = 0;
          for (int step = delay; step < unloaded[chain].size(); step++) begin
            if (unloaded[chain][step] !== (loaded[source][step - delay] ^ polarity[0])) begin
              break;
            end
            agree++;
          end
          if (agree >= MATCH_BITS && delay + agree == unloaded[chain].size()) begin
            return $sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d cycles, %s", output_bit[chain], source, delay,
                             polarity ? "inverted" : "not inverted");
          end
        end
      end
    end
    return $sformatf("scan_out[%0d] repeats no scan_in", output_bit[chain]);
  endfunction

  // SHIFT
  // Each cycle scan_out is sampled and then scan_in is driven, both at the falling edge, so through a
  // chain of n flops the sample of cycle k + n repeats the bit driven in cycle k. The run lasts twice the
  // longest chain and 64 cycles more: every chain is loaded with one pattern and unloaded while a second
  // one goes in.
  int   seed;
  real  ring_lag_ns;
  int   longest;
  int   cycles;
  int   failures;

  initial begin
    read_table();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("ring_lag_ns=%f", ring_lag_ns)) begin
      ring_lag_ns = 1.0;
    end
    if (ring_lag_ns >= HALF_PERIOD / 1ns || -ring_lag_ns >= HALF_PERIOD / 1ns) begin
      $fatal(1, "+ring_lag_ns=%0.3f is not within half a period", ring_lag_ns);
    end
    if (ring_lag_ns > 0) begin
      ring_delay = ring_lag_ns * 1ns;
    end else begin
      core_delay = -ring_lag_ns * 1ns;
    end
    longest = 0;
    foreach (flops[chain]) begin
      longest = flops[chain] > longest ? flops[chain] : longest;
    end
    cycles = 2 * longest + MATCH_BITS;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles, seed %0d, clk_ring lags clk_core by %0.3f ns", CHAINS,
             longest, cycles, seed, ring_lag_ns);

    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = $urandom_range(1);
        unloaded[chain].push_back(scan_out[output_bit[chain]]);
        loaded[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    // COMPARE
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first = -1;
      automatic int compared = 0;
      automatic int unknown = 0;
      for (int step = flops[chain]; step < cycles; step++) begin
        compared++;
        if (unloaded[chain][step] !== (loaded[chain][step - flops[chain]] ^ inverting[chain])) begin
          errors++;
          unknown += $isunknown(unloaded[chain][step]);
          if (first < 0) begin
            first = step - flops[chain];
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d (scan_in[%0d] to scan_out[%0d]): %0d flops, %s, %0d bits unloaded and matched", chain,
                 chain, output_bit[chain], flops[chain], inverting[chain] ? "inverting" : "not inverting", compared);
      end else begin
        failures++;
        $display("chain %0d (scan_in[%0d] to scan_out[%0d]): FAIL, %0d flops %s stated, %0d of %0d bits differ (%0d unknown), the first at bit %0d. %s",
                 chain, chain, output_bit[chain], flops[chain], inverting[chain] ? "inverting" : "not inverting", errors,
                 compared, unknown, first, measured(chain));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d chains failed", failures, CHAINS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
