// Vector testbench of one FP32 adder lane.
module fp32_add_tb;

  localparam int MAX_VECTORS = 200_000;
  localparam int LATENCY = 2;

  logic        clk;
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] sum;

  logic [31:0] words [3*MAX_VECTORS+1];
  logic [31:0] expected [$];
  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  string       path;
  int          count;
  int          passed;
  int          failed;

  crd_fp32_add dut (
    .clk (clk),
    .a   (a_q),
    .b   (b_q),
    .sum (sum)
  );

  always begin
    clk = 1'b0;
    #5;
    clk = 1'b1;
    #5;
  end

  // COMPARE
  task automatic check_output();
    logic [31:0] want;
    logic [31:0] first;
    logic [31:0] second;
    want = expected.pop_front();
    first = operand_a.pop_front();
    second = operand_b.pop_front();
    if (sum === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %08h + %08h: got %08h, expected %08h", first, second, sum, want);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp32_add_vectors.txt";
    end
    $readmemh(path, words);
    count = int'(words[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "cannot read vectors from %s (count %0d)", path, count);
    end

    // STREAM
    // Operands change 1 ns after the edge, away from the capturing edge, and
    // each result is checked LATENCY clocks after its operands were taken.
    for (int index = 0; index < count + LATENCY; index++) begin
      @(posedge clk);
      #1;
      if (index >= LATENCY) begin
        check_output();
      end
      if (index < count) begin
        a_q = words[3*index+1];
        b_q = words[3*index+2];
        operand_a.push_back(words[3*index+1]);
        operand_b.push_back(words[3*index+2]);
        expected.push_back(words[3*index+3]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
