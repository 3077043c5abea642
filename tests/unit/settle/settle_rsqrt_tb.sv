// ============================================================================
// settle_rsqrt_tb.sv  Root unit against the model's vectors
// ============================================================================

module settle_rsqrt_tb;

  localparam int ROWS    = 32768;
  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic [43:0] value;
  logic [2:0]  use_code;
  logic [21:0] result;
  logic [71:0] rows [0:ROWS-1];
  logic [23:0] expected [0:LATENCY-1];
  logic        expected_valid [0:LATENCY-1];
  logic [71:0] row_seen [0:LATENCY-1];
  string       folder;
  int          count;
  int          passed;
  int          failed;

  always #1 clk = !clk;

  settle_rsqrt dut (
    .clk      (clk),
    .value    (value),
    .use_code (use_code),
    .result   (result)
  );

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build";
    end
    // rows past the file keep all ones, which no use code produces
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = '1;
    end
    $readmemh({folder, "/root.hex"}, rows);
    count = 0;
    while (count < ROWS && rows[count] != '1) begin
      count++;
    end
    passed = 0;
    failed = 0;
    for (int i = 0; i < LATENCY; i++) begin
      expected_valid[i] = 1'b0;
    end

    for (int i = 0; i < count + LATENCY; i++) begin
      @(negedge clk);
      if (expected_valid[LATENCY-1]) begin
        if (result === expected[LATENCY-1][21:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("root mismatch value %h use %0d: got %h expected %h",
                     row_seen[LATENCY-1][71:28], row_seen[LATENCY-1][27:24],
                     result, expected[LATENCY-1]);
          end
        end
      end
      for (int j = LATENCY - 1; j > 0; j--) begin
        expected[j]       = expected[j-1];
        expected_valid[j] = expected_valid[j-1];
        row_seen[j]       = row_seen[j-1];
      end
      if (i < count) begin
        value             = rows[i][71:28];
        use_code          = rows[i][26:24];
        expected[0]       = rows[i][23:0];
        expected_valid[0] = 1'b1;
        row_seen[0]       = rows[i];
      end else begin
        value             = '0;
        use_code          = '0;
        expected_valid[0] = 1'b0;
      end
    end

    $display("root unit: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == count && count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
