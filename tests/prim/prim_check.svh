// CHECK COUNTERS
int passed = 0;
int failed = 0;
bit mutate = 1'b0;

initial mutate = $test$plusargs("mutate");

function automatic void check(input bit ok, input string what);
  if (ok) begin
    passed = passed + 1;
  end else begin
    failed = failed + 1;
    $display("FAIL %s", what);
  end
endfunction

// RANDOM STREAM
// Icarus advances the seed argument of $urandom and Verilator does not, so
// the state is also stepped here.
int unsigned test_random_state;
bit          test_random_seeded = 1'b0;

function automatic int unsigned next_random();
  int unsigned value;
  if (!test_random_seeded) begin
    test_random_state = 1;
    void'($value$plusargs("seed=%d", test_random_state));
    test_random_state = test_random_state * 32'h9e37_79b9 + 32'h7f4a_7c15;
    test_random_seeded = 1'b1;
  end
  value = $urandom(test_random_state);
  test_random_state = test_random_state + 32'h9e37_79b9;
  return value;
endfunction

function automatic longint now_fs();
  real ns;
  ns = $realtime;
  return longint'(ns * 1.0e6);
endfunction

task automatic finish_test();
  $display("%0d passed, %0d failed", passed, failed);
  if (failed > 0 || passed == 0)
    $fatal(1, "%m: test failed");
  $finish;
endtask
