  // PROTOCOL TESTS
  // Directed tests of the register protocol over Ethernet. Each probe is a
  // request that reads TTC_STABLE and then writes a new value to it, so a
  // response whose read does not return the value before the probe shows a
  // command that ran twice, and the next read shows one that was lost. The
  // Ethernet host judges every answer by the lookup rules besides.
  logic [31:0] probe_value;
  int          eth_tests_passed;
  logic [31:0] table_words [$];

  task automatic probe(logic [31:0] next);
    u_eth.clear_operations();
    u_eth.add_read(REG_TTC_STABLE);
    u_eth.add_write(REG_TTC_STABLE, next);
  endtask

  function automatic bit probe_read(logic [31:0] expected);
    return u_eth.result_status.size() == 2 && u_eth.result_status[0] == 0 && u_eth.result_status[1] == 0 &&
           u_eth.result_word[0] == expected;
  endfunction

  function automatic logic [31:0] fresh_sequence();
    logic [31:0] serial;
    serial = u_eth.sequence_number;
    u_eth.sequence_number++;
    return serial;
  endfunction

  task automatic probe_holds(logic [31:0] expected, string test);
    logic [31:0] value;
    bit          ok;
    eth_read(REG_TTC_STABLE, value, ok);
    check(ok && value == expected, $sformatf("%s: TTC_STABLE holds %0d afterwards, expected %0d", test, value, expected));
  endtask

  task automatic eth_test(bit ok, string what);
    check(ok, what);
    if (ok) eth_tests_passed++;
    if (verbose) $display("  crossing %0d: %s %s", current_crossing(), ok ? "passed" : "FAILED", what);
  endtask

  // Sends one request and waits for its first answer; index is -1 without one.
  task automatic raw_request(logic [31:0] serial, logic [15:0] boot, output int index, output bit ok);
    u_eth.send(serial, boot);
    u_eth.receive(serial, index, ok);
  endtask

  // RESET bit 3 is set and cleared through the host port, because the
  // arbiter refuses it over Ethernet.
  task automatic ethernet_reset();
    bit ok;
    port_write(REG_RESET, reset_levels | 32'h8, ok);
    check(ok, "RESET bit 3 set through the host port");
    wait_crossing(current_crossing() + 32);
    port_write(REG_RESET, reset_levels, ok);
    check(ok, "RESET bit 3 cleared through the host port");
    u_eth.rule_reset();
  endtask

  // The first try after an Ethernet reset is sent again until it is answered.
  task automatic retry_after_reset(logic [31:0] serial, logic [15:0] boot, output bit ok);
    int index;
    index = -1;
    ok = 0;
    for (int attempt = 0; attempt < u_eth.max_tries && index < 0; attempt++) raw_request(serial, boot, index, ok);
  endtask

  task automatic run_eth_tests(longint n);
    logic [31:0] serial, other;
    logic [15:0] old_boot, new_boot;
    int          index, second, retries, dropped, refusals;
    bit          done, ok, same;
    eth_tests_passed = 0;
    if (!use_eth) begin
      check(0, $sformatf("protocol tests at crossing %0d need the Ethernet host (+host=eth)", n));
      return;
    end
    eth_read(REG_TTC_STABLE, probe_value, ok);
    eth_test(ok && probe_value == ttc_stable, $sformatf("TTC_STABLE reads %0d before the protocol tests", probe_value));

    // Lost request
    retries = u_eth.retries;
    u_eth.drop_requests = 1;
    probe(probe_value + 1);
    u_eth.exchange(done);
    eth_test(done && u_eth.retries == retries + 1 && probe_read(probe_value),
             "lost request: the retry executes it once");
    probe_value++;
    probe_holds(probe_value, "lost request");

    // Lost response
    retries = u_eth.retries;
    u_eth.drop_responses = 1;
    probe(probe_value + 1);
    u_eth.exchange(done);
    eth_test(done && u_eth.retries == retries + 1 && probe_read(probe_value),
             $sformatf("lost response: the retry is answered from the cache (read %0d, expected %0d)",
                       done ? u_eth.result_word[0] : 0, probe_value));
    probe_value++;
    probe_holds(probe_value, "lost response");

    // Duplicated request
    serial = fresh_sequence();
    probe(probe_value + 1);
    u_eth.duplicate_requests = 1;
    u_eth.send(serial, u_eth.boot_number);
    u_eth.duplicate_requests = 0;
    u_eth.receive(serial, index, ok);
    ok = ok && probe_read(probe_value);
    u_eth.receive(serial, second, same);
    same = same && probe_read(probe_value);
    eth_test(ok && same && u_eth.count_responses(serial) == 2,
             $sformatf("duplicated request: two answers, both of the first execution (%0d answers)",
                       u_eth.count_responses(serial)));
    probe_value++;
    probe_holds(probe_value, "duplicated request");

    // Old duplicate after its successor
    serial = fresh_sequence();
    probe(probe_value + 1);
    raw_request(serial, u_eth.boot_number, index, ok);
    eth_test(ok && u_eth.last_status == 0 && probe_read(probe_value), "reordered duplicate: first request executes");
    probe_value++;
    other = fresh_sequence();
    probe(probe_value + 1);
    raw_request(other, u_eth.boot_number, index, ok);
    eth_test(ok && u_eth.last_status == 0 && probe_read(probe_value), "reordered duplicate: second request executes");
    probe_value++;
    probe(probe_value - 1);
    raw_request(serial, u_eth.boot_number, index, ok);
    eth_test(ok && u_eth.last_status == 3 && u_eth.last_taken == other,
             $sformatf("reordered duplicate: the old request is answered out of sequence (status %0d, last taken %0d)",
                       u_eth.last_status, u_eth.last_taken));
    probe_holds(probe_value, "reordered duplicate");

    // Stale boot number
    serial = fresh_sequence();
    probe(probe_value + 1);
    old_boot = u_eth.boot_number == 16'd1 ? 16'hFFFF : u_eth.boot_number - 16'd1;
    raw_request(serial, old_boot, index, ok);
    eth_test(ok && u_eth.last_status == 1 && u_eth.last_boot == u_eth.boot_number && u_eth.last_taken == serial - 1,
             $sformatf("stale boot number %0d: refused with boot %0d, last taken %0d", old_boot, u_eth.boot_number,
                       u_eth.last_taken));
    u_eth.sequence_number = serial;
    probe_holds(probe_value, "stale boot number");

    // Malformed request: its response would exceed 1,472 bytes
    serial = fresh_sequence();
    probe(probe_value + 1);
    u_eth.add_block(20'h10000, 256);
    u_eth.add_block(20'h10000, 256);
    raw_request(serial, u_eth.boot_number, index, ok);
    eth_test(ok && u_eth.last_status == 2, "oversized request: refused as malformed");

    // A malformed request leaves the cache alone, so its number runs when it
    // is sent again with a read.
    u_eth.clear_operations();
    u_eth.add_read(REG_TTC_STABLE);
    raw_request(serial, u_eth.boot_number, index, ok);
    eth_test(ok && u_eth.last_status == 0 && u_eth.result_word[0] == probe_value,
             $sformatf("oversized request: nothing executed, its number runs again (status %0d)", u_eth.last_status));
    probe_holds(probe_value, "oversized request");

    // Client restart: boot 0 from a number far from the board's, refused
    // with the last number taken, and the client goes on after it.
    refusals = u_eth.refusals;
    serial = u_eth.sequence_number;
    u_eth.boot_number = 16'd0;
    u_eth.sequence_number = serial + 32'd1000;
    probe(probe_value + 1);
    u_eth.exchange(done);
    eth_test(done && u_eth.refusals == refusals + 1 && u_eth.sequence_number == serial + 32'd1 &&
             probe_read(probe_value),
             $sformatf("client restart: boot 0 refused, the command runs once as request %0d (next %0d)", serial,
                       u_eth.sequence_number));
    probe_value++;
    probe_holds(probe_value, "client restart");

    // Ethernet reset between a request and its retry
    serial = fresh_sequence();
    old_boot = u_eth.boot_number;
    dropped = u_eth.responses_dropped;
    probe(probe_value + 1);
    u_eth.drop_responses = 1;
    raw_request(serial, old_boot, index, ok);
    eth_test(index < 0 && u_eth.responses_dropped == dropped + 1, "Ethernet reset: first try executed, answer lost");
    ethernet_reset();
    retry_after_reset(serial, old_boot, ok);
    new_boot = old_boot == 16'hFFFF ? 16'd1 : old_boot + 16'd1;
    eth_test(ok && u_eth.last_status == 1 && u_eth.last_boot == new_boot && u_eth.last_taken == serial - 1,
             $sformatf("Ethernet reset: the retry is refused with boot %0d (seen %0d, status %0d, last taken %0d)",
                       new_boot, u_eth.last_boot, u_eth.last_status, u_eth.last_taken));
    if (ok && u_eth.last_status == 1) u_eth.boot_number = u_eth.last_boot;
    probe_value++;
    probe_holds(probe_value, "Ethernet reset, the command ran once before it");

    // Ethernet reset after a lost request: the retry is refused, the read
    // back shows that nothing ran, and the command is sent again.
    serial = fresh_sequence();
    old_boot = u_eth.boot_number;
    probe(probe_value + 1);
    u_eth.drop_requests = 1;
    raw_request(serial, old_boot, index, ok);
    eth_test(index < 0, "Ethernet reset after a lost request: no answer to the first try");
    ethernet_reset();
    retry_after_reset(serial, old_boot, ok);
    new_boot = old_boot == 16'hFFFF ? 16'd1 : old_boot + 16'd1;
    eth_test(ok && u_eth.last_status == 1 && u_eth.last_boot == new_boot && u_eth.last_taken == serial - 1,
             $sformatf("Ethernet reset after a lost request: the retry is refused with boot %0d (seen %0d, status %0d)",
                       new_boot, u_eth.last_boot, u_eth.last_status));
    if (ok && u_eth.last_status == 1) u_eth.boot_number = u_eth.last_boot;
    u_eth.sequence_number = serial;
    probe_holds(probe_value, "Ethernet reset after a lost request, the read-back");
    probe(probe_value + 1);
    u_eth.exchange(done);
    eth_test(done && probe_read(probe_value), "Ethernet reset after a lost request: the command sent again runs once");
    probe_value++;
    probe_holds(probe_value, "Ethernet reset after a lost request");

    // Block reads: 256 words (count 0) against four blocks of 64 and single reads
    u_eth.clear_operations();
    u_eth.add_block(20'h10000, 256);
    u_eth.exchange(done);
    table_words.delete();
    for (int i = 0; done && i < u_eth.result_word.size(); i++) table_words.push_back(u_eth.result_word[i]);
    eth_test(done && u_eth.result_status[0] == 0 && table_words.size() == 256, "block read of 256 words");
    u_eth.clear_operations();
    for (int block = 0; block < 4; block++) u_eth.add_block(20'h10000 + 20'(64 * block), 64);
    u_eth.exchange(done);
    same = done && table_words.size() == 256 && u_eth.result_word.size() == 256;
    for (int i = 0; same && i < 256; i++) if (u_eth.result_word[i] != table_words[i]) same = 0;
    eth_test(same, "four blocks of 64 words read the same as one of 256");
    u_eth.clear_operations();
    for (int i = 0; i < 32; i++) u_eth.add_read(20'h10000 + 20'(i));
    u_eth.exchange(done);
    same = done && table_words.size() == 256;
    for (int i = 0; same && i < 32; i++) if (u_eth.result_word[i] != table_words[i]) same = 0;
    eth_test(same, "single reads give the words of the block read");

    host_write(REG_TTC_STABLE, ttc_stable, ok);
    check(ok, "TTC_STABLE restored after the protocol tests");
    $display("protocol tests from crossing %0d to %0d: %0d passed, boot number %0d", n, current_crossing(),
             eth_tests_passed, u_eth.boot_number);
  endtask
