# Register protocol and spy readout over the RGMII pins

The directed register protocol tests, which had run only against the mock
board, now run on `board_top` over the RGMII pins in the case
`eth_protocol`. The Ethernet host judges every answer of every Ethernet
case by the lookup rules of the protocol, `histogram` and `spy` make their
register accesses over Ethernet, and `spy_eth` reads a full link spy and the
full output spy with block reads. All runs below use one Verilator 5.046 build
of `make build/tb/verilator/tb_top` at `c55921c` (later commits change only
case files, the mock case and a comment), run as
`build/tb/verilator/tb_top +stimulus=build/tb/CASE +seed=N` on stimulus from
`make tb-stimulus CASE=CASE`. The machine was shared and loaded (load
average 12 to 20 on 15 cores), so the run times are long.

## The protocol tests on the board

The existing tests passed on the board at once (15 checks), but needed about
12,000 crossings. A first case that gave them 2,781 crossings ended with
`FAIL register sequence completes`. A request over the pins takes from 2.7 us
(one read and one write) to about 60 us (256 words), and each test with a
lost frame waits for a timeout of 10 us or more.
`eth_protocol` therefore writes `READ_DELAY` (23, the value commissioning
found for its skews) instead of commissioning, which takes 20,000 crossings
over Ethernet, and loads 4 table cells a link, which leaves 128 setup writes
in three requests. The tests start at crossing 6,000 and end by crossing
18,779 on every seed.

Two tests were added: a client restart (boot 0 from a number 1,000 ahead of
the board's) and an Ethernet reset after a lost request, where the read-back
must show that nothing ran before the command is sent again. Both passed on
the first run. The tries sent right after the release of `RESET` bit 3
were left unanswered once on seed 1 and twice on seeds 2 and 3, and the
next try was answered each time. We take these for frames that reached the
MAC while its domains were still leaving reset, which the specification
allows (a frame in flight at an Ethernet reset is lost), but the timing of
those tries against the release was not measured.

The counters of `eth_protocol` are compared at a snapshot (see below). It
was first at crossing 19,679, 900 crossings after the tests ended on seed 3,
but each try left unanswered after a reset costs about 900 crossings of
timeout, so the snapshot moved to crossing 23,243 and the body to 22,000
crossings. The results below are from that version, and the three RTL
mutants ran on the former one.

    protocol tests from crossing 6000 to 18779: 19 passed, boot number 3
    Ethernet: 44 answers judged by the protocol rules (1 malformed, 5 stale boot, 2 from the cache, 1 out of sequence, 35 executed), 2 requests unanswered at Ethernet resets
    readout: 578 frames compared with 578 lines, 0 taken by L lines, 0 framing faults inside resets or outages

## Counters at the end of an Ethernet case

With the counters compared at the end, every Ethernet case failed the same
way, with 4 BCID errors and one lock loss on all 14 links (and 1 to 4 lag
errors a link in the commissioned cases `spy` and `histogram`), while every
message, readout frame and read line matched:

    FAIL BCID_ERRORS of link 0 at crossing 21763 reads 4                    , expected 0 to 0
    FAIL LOCK_LOSSES of link 0 at crossing 21763 reads 1                    , expected 0 to 0

The same stimulus over the host port passed. A build with a monitor on the
receivers of links 0 and 9 showed the errors at crossings 21,799 to 21,802
and the lock loss at 21,803, in both runs: the stimulus ends at 21,793 and
the inputs then carry zeros. The end snapshot is taken 30 crossings before
the stimulus ends. Over the host port the `SNAPSHOT` write lands within a
few crossings, but over Ethernet it reaches the bus after the stopped inputs
have been counted. This is a limit of the end snapshot, not of the RTL.
`smoke` and `ttc_loss` had set `"snapshot_at_end": false` from the start.
The Ethernet cases now do the same and compare all counters at a `snapshot`
event inside the body, far from a BC reset, so that the counts of the
model's window stay right although the write lands late. The monitor run
puts the late copy after crossing 21,803 for a snapshot of crossing 21,763,
so the write took more than 40 crossings (1 us).

## Histogram and spy over Ethernet

The host-port timing of `histogram` cannot hold over Ethernet. Its hot bin
is read every 15 crossings while the cell counts, and a request of one read
and one write took 108 crossings (2.7 us) in `eth_protocol`, so the later
steps would fall outside their quiet stretches. We spaced the steps 200 to 900 crossings apart and moved
every start of `spy` at least 500 crossings ahead of its BCID, with its steps
an orbit apart. The former timings were not run over Ethernet.
`histogram_port` and `spy_port` keep the former cases over the host port.

The first Ethernet run of `histogram` ended before the final comparison of
all 3,584 bins (18 of 3,602 read lines checked). A block read moves a word
in about 245 ns with its frames (one request of four 64-word blocks took
2,517 crossings), and the body is now 52,000 crossings. The first run of
`spy` read all 2,048 messages of the output spy, because the read list of
the event had been lost in the edit, and did not finish either.

## Results

Every case passed on seeds 1, 2 and 3. `histogram_port` and `spy_port` give
the same counts as `histogram` and `spy` over the host port in the earlier
record of the cases (41,895 and 37,139 checks). `spy_eth` compared 12,289
read lines: 4,096 words of link 6, 8,192 words of the output spy and one
status read.

| case | crossings | checks, seeds 1, 2, 3 | result | run time | note |
|---|---|---|---|---|---|
| `eth_protocol` | 27,793 | 28,853, 28,854, 28,854 | 0 failed | 230 to 242 s | the protocol tests in traffic, readout compared |
| `smoke` | 38,281 | 39,528, 39,528, 39,528 | 0 failed | 310 to 350 s | unchanged, run again for the host changes |
| `ttc_loss` | 39,863 | 40,968, 40,968, 40,968 | 0 failed | 312 to 361 s | unchanged, run again for the host changes |
| `histogram` | 81,781 | 86,565, 86,565, 86,565 | 0 failed | 613 to 683 s | now over Ethernet |
| `spy` | 71,781 | 73,729, 73,729, 73,729 | 0 failed | 573 to 659 s | now over Ethernet |
| `spy_eth` | 164,781 | 178,314, 178,314, 178,314 | 0 failed | 1191 to 1262 s | full link spy and output spy, long case |
| `histogram_port` | 37,793 | 41,895, 41,895, 41,895 | 0 failed | 288 to 295 s | former histogram, host port |
| `spy_port` | 35,793 | 37,139, 37,139, 37,139 | 0 failed | 266 to 289 s | former spy, host port |

## Planted faults

`make tb-eth-faults` (seed 1) plants each fault of the Ethernet host and
looks for the `FAIL` line of the check that should catch it:

    fault reply_byte: caught (exit 1, 24820 passed, 3 failed): FAIL register answer to request 8 under boot 1, rule cached: the bytes of the cached answer; seen number 8, status 0, boot 1, 28 bytes, last taken 268435465
    fault drop_retry: caught (exit 1, 24805 passed, 19 failed): FAIL lost request: the retry executes it once
    fault spy_word: caught (exit 1, 73728 passed, 1 failed): FAIL regs.txt line 358: read 40000 gives 0d5f8aa1, expected 0d5f8aa0 under mask ffffffff

These runs were on the former `eth_protocol`. On the final one the two
faults were run again with the target's command
(`tb_top +stimulus=build/tb/eth_protocol +seed=1 +report_limit=1000
+eth_fault=NAME`): `reply_byte` gave 28,850 passed and 3 failed, first the
cached-answer rule on request 8, and `drop_retry` 28,836 passed and 18
failed, first the lost-request test.

`make tb-eth-mutants` builds the testbench on copies of the RTL whose
protocol engine lacks one rule, with the edits of `unit-regproto-mutants`,
and runs `eth_protocol` on seed 1 (its former version, with the snapshot at
crossing 19,679):

| mutant | result | first failure |
|---|---|---|
| `no_valid` (a cached number answers while the cache is empty) | caught, 5,782 passed, 18,573 failed, no answer to judge | `register sequence completes` |
| `any_sequence` (any number runs) | caught, 24,815 passed, 7 failed, 1 answer against the rules | the out-of-sequence rule on request 12, which ran |
| `no_boot_check` (the boot number is not checked) | caught, 24,733 passed, 82 failed, 42 answers against the rules | the stale-boot rule on request 0 under boot 0, which ran |

With `no_valid` the first request after the boot refusal carries number 0,
which equals the reset value of the cached number, so the board answers it
from the empty cache, and no answer left the board (3 frames received in the
whole run: the ARP reply, the echo reply and the boot refusal). None of its
six tries was answered, the tries took the rest of the run, `READ_DELAY` was
never written and every message failed. The rule check judged no answer,
because none came. The three mutant builds and runs took about 50 minutes
with one compile job.

`make tb-selftest` passed (50 runs), with the two new runs `ethernet-reply-byte`
and `ethernet-drop-retry` failing on the mock board with the same lines. Its
first run failed in `ethernet-tests`: with the two added tests the protocol
tests ran on the mock board to crossing 3,883, past the core reset of the
mock case `resets` at 3,664, which was then applied late. That case now puts
its resets an orbit later.

## Not run or not covered

- The testbench has no JTAG driver. Its host port is forced at `dut.u_host`,
  behind the arbiter, so the JTAG bridge and the arbiter's rules between the
  two masters are covered by `unit-jtag` and `unit-regproto` only.
- The reference model in `model/` has no register protocol. The lookup
  rules of the host are written from the specification and have not been
  compared with the Murphi models.
- A request that the board drops without an answer is tolerated only
  between an Ethernet reset and the first answer after it.
- Not tested over the pins: an Ethernet reset while a request executes, the
  arbiter's refusal of an Ethernet write of `RESET` bit 3, and two clients.
- `tests/unit/eth/tb_eth.sv` keeps its own frame builder on byte queues.
- `tb-smoke-icarus` (the four-state run of `smoke_port`) passed, 8,589
  passed and 0 failed in 7 min 26 s, but it makes no Ethernet access. Icarus
  runs the Ethernet host only in the self-test, on the mock board.
- `unit-eth` (982 and 39 passed) and `unit-regproto-protocol` (seeds 1 to 3,
  and `+mutate` caught) passed, although they compile none of the changed
  files. `unit-regproto-flash` and the mutants of both units were not run.
- `make coverage` runs every case of `TB_CASES`, which now holds three more
  cases, and `histogram` and `spy` are about twice as long as before.
