#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


class Runner:
    def __init__(self, build, vpi):
        self.build = build
        self.vpi = vpi
        self.passed = 0
        self.failed = 0

    def command(self, simulator, program, arguments):
        if simulator == "verilator":
            return [os.path.join(self.build, "verilator", program)] + arguments
        return ["vvp", "-n", "-M", self.vpi, "-m", "tb_exit",
                os.path.join(self.build, "icarus", program + ".vvp")] + arguments

    def run(self, name, simulator, program, arguments, must_fail=None, timeout=900):
        if must_fail is not None:
            arguments = arguments + ["+report_limit=100000"]
        log = os.path.join(self.build, "logs", f"{name}-{simulator}.log")
        os.makedirs(os.path.dirname(log), exist_ok=True)
        try:
            result = subprocess.run(self.command(simulator, program, arguments), capture_output=True,
                                    text=True, timeout=timeout)
            output, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            output, code = "timed out\n", None
        with open(log, "w") as handle:
            handle.write(output)
        lines = output.strip().splitlines()
        last = SUMMARY.match(lines[-1]) if lines else None
        if code is None or last is None:
            ok, why = False, "no summary line at the end" if code is not None else "timed out"
        elif must_fail is None:
            ok = code == 0 and int(last.group(2)) == 0 and int(last.group(1)) > 0
            why = f"exit {code}, {lines[-1]}"
        else:
            seen = any(line.startswith("FAIL") and must_fail in line for line in lines)
            ok = code != 0 and int(last.group(2)) > 0 and seen
            why = f"exit {code}, {lines[-1]}, {'found' if seen else 'missing'} FAIL '{must_fail}'"
        self.passed += ok
        self.failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name} ({simulator}): {why}")
        return ok


def generate(case, directory, seed=1):
    subprocess.run([sys.executable, os.path.join(HERE, "mock_case.py"), case, directory, "--seed", str(seed)],
                   check=True)


def spoil(source, target, name, change):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, name)
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines = change(lines)
    if lines is None:
        os.remove(path)
        return
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def flip_first_data_bit(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 3 and fields[1] == "D":
            value = int(fields[2], 16) ^ (1 << 100)
            lines[index] = f"{fields[0]} D {value:032x}"
            flip_first_data_bit.crossing = fields[0]
            return lines
    raise SystemExit("no D line to spoil")


def spoil_alternative(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 4 and fields[1] == "A":
            value = int(fields[3], 16) ^ (1 << 60)
            lines[index] = f"{fields[0]} A {fields[2]} {value:032x}"
            spoil_alternative.crossing = fields[0]
            return lines
    raise SystemExit("no A line to spoil")


def to_idle(lines, first_only):
    idle = f"{(1 << 124) | 0x61:032x}"
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 3 and fields[1] in ("D", "A"):
            lines[index] = f"{fields[0]} I {idle}"
            if first_only:
                break
    return lines


def spoil_read(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 4 and fields[1] == "read" and fields[2] == "00004":
            lines[index] = f"{fields[0]} read 00004 00000016"
            return lines
    raise SystemExit("no read line to spoil")


def drop_last_event(lines):
    for index in range(len(lines) - 1, -1, -1):
        fields = lines[index].split()
        if len(fields) > 1 and fields[1] == "E":
            del lines[index]
            return lines
    raise SystemExit("no readout event to drop")


def lose_event(number):
    def spoil_lines(lines):
        for index, line in enumerate(lines):
            fields = line.split()
            if len(fields) > 1 and fields[1] in ("E", "M") and int(fields[0], 16) == number:
                lines[index] = f"{fields[0]} L"
                return lines
        raise SystemExit(f"no readout frame {number}")
    return spoil_lines


def first_data_crossing(directory):
    with open(os.path.join(directory, "expected.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[1] in ("D", "A"):
                return int(fields[0])
    raise SystemExit("no D line")


def main():
    parser = argparse.ArgumentParser(description="Self-tests of the top-level testbench.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--vpi", required=True)
    parser.add_argument("--quick", action="store_true", help="Verilator only")
    arguments = parser.parse_args()
    runner = Runner(arguments.build, arguments.vpi)
    cases = os.path.join(arguments.build, "cases")

    for case in ("basic", "commission", "resets", "ttc"):
        generate(case, os.path.join(cases, case))

    def stimulus(case):
        return [f"+stimulus={os.path.join(cases, case)}", f"+out={os.path.join(cases, case)}", "+seed=1"]

    # TRANSMITTER
    for simulator in ("verilator",) if arguments.quick else ("verilator", "icarus"):
        runner.run("tx", simulator, "tx_check", [])
        runner.run("tx-reversed", simulator, "tx_check", ["+reversed"], must_fail="bits differ")

    # RUNS THAT MUST PASS
    for case in ("basic", "commission", "resets", "ttc"):
        runner.run(case, "verilator", "tb_mock", stimulus(case))
    if not arguments.quick:
        runner.run("basic", "icarus", "tb_mock", stimulus("basic"))

    # RUNS THAT MUST FAIL
    spoiled = os.path.join(arguments.build, "spoiled")
    basic = os.path.join(cases, "basic")
    resets = os.path.join(cases, "resets")

    target = os.path.join(spoiled, "flipped")
    spoil(basic, target, "expected.txt", flip_first_data_bit)
    runner.run("flipped-expected", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail=f"crossing {flip_first_data_bit.crossing} D")

    with open(os.path.join(basic, "scenario.json")) as handle:
        bcid0 = json.load(handle)["bcid0"]
    crossing = first_data_crossing(basic) + 100
    runner.run("mock-crc", "verilator", "tb_mock",
               stimulus("basic") + ["+mock_bug=crc", f"+mock_bug_crossing={(crossing + bcid0) % 3564}"],
               must_fail="CRC error")
    runner.run("mock-latency", "verilator", "tb_mock", stimulus("resets") + ["+mock_bug=latency"],
               must_fail="latency after the reset core")
    runner.run("mock-host", "verilator", "tb_mock", stimulus("resets") + ["+mock_bug=host"],
               must_fail="access in the first cycle after the core reset")
    runner.run("mock-counter", "verilator", "tb_mock", stimulus("basic") + ["+mock_bug=counter"],
               must_fail="PARITY_ERRORS of link 0")

    target = os.path.join(spoiled, "no-delays")
    spoil(basic, target, "delays.txt", lambda lines: None)
    runner.run("missing-delays", "verilator", "tb_mock", [f"+stimulus={target}"], must_fail="cannot open")

    target = os.path.join(spoiled, "no-lines")
    spoil(basic, target, "expected.txt", lambda lines: ["# nothing expected"])
    runner.run("empty-expected", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail="expected.txt has no line")

    target = os.path.join(spoiled, "bad-event")
    spoil(basic, target, "events.txt", lambda lines: lines + ["600 reset everything"])
    runner.run("bad-event", "verilator", "tb_mock", [f"+stimulus={target}"], must_fail="events.txt line")

    runner.run("mock-slow", "verilator", "tb_mock", stimulus("basic") + ["+mock_bug=slow"],
               must_fail="at most 14 crossings")
    runner.run("mock-bcid", "verilator", "tb_mock",
               stimulus("basic") + ["+mock_bug=bcid", f"+mock_bug_crossing={(crossing + bcid0) % 3564}"],
               must_fail="BCID byte of every data message")
    runner.run("mock-write", "verilator", "tb_mock", stimulus("basic") + ["+mock_bug=write"],
               must_fail="write 00004 = 00000015")
    runner.run("mock-snapshot", "verilator", "tb_mock", stimulus("basic") + ["+mock_bug=snapshot"],
               must_fail="completes")
    runner.run("mock-outage", "verilator", "tb_mock", stimulus("ttc") + ["+mock_bug=outage"],
               must_fail="register bus answers during the ttc outage")
    runner.run("mock-lag", "verilator", "tb_mock", stimulus("commission") + ["+mock_bug=lag"],
               must_fail="commissioning sets every lag window")
    if not arguments.quick:
        runner.run("mock-unknown", "icarus", "tb_mock",
                   stimulus("basic") + ["+mock_bug=unknown", "+xcheck_from=300"], must_fail="no unknown output")

    target = os.path.join(spoiled, "wrong-alternative")
    spoil(basic, target, "expected.txt", spoil_alternative)
    runner.run("wrong-alternative", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail=f"crossing {spoil_alternative.crossing} A")

    target = os.path.join(spoiled, "idle-line")
    spoil(basic, target, "expected.txt", lambda lines: to_idle(lines, first_only=True))
    runner.run("idle-line", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail=f"crossing {first_data_crossing(basic)} I")

    target = os.path.join(spoiled, "no-data")
    spoil(basic, target, "expected.txt", lambda lines: to_idle(lines, first_only=False))
    runner.run("no-data", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail="a data message gives the latency")

    target = os.path.join(spoiled, "fallback")
    spoil(basic, target, "counters.txt", lambda lines: None)
    runner.run("fallback-counters", "verilator", "tb_mock", [f"+stimulus={target}", "+mock_bug=counter"],
               must_fail="link 0 PARITY_ERRORS reads")

    target = os.path.join(spoiled, "late-snapshot")
    spoil(basic, target, "events.txt", lambda lines: ["2 snapshot"] + lines)
    runner.run("late-snapshot", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail="snapshot of crossing 2 applied in time")

    target = os.path.join(spoiled, "late-lock")
    spoil(basic, target, "regs.txt", lambda lines: lines + ["1 00004 00000015"])
    runner.run("wait-lock-deadline", "verilator", "tb_mock", [f"+stimulus={target}"],
               must_fail="locked between crossings 0 and 1")

    # READOUT, READ LINES AND ETHERNET
    readout = ["+mock_readout=18", "+readout=check"]
    ethernet = ["+host=eth", "+eth_timeout_us=3"]
    runner.run("readout", "verilator", "tb_mock", stimulus("basic") + readout)
    runner.run("readout-bit", "verilator", "tb_mock", stimulus("basic") + readout + ["+mock_bug=readout"],
               must_fail="word 7 is")
    target = os.path.join(spoiled, "readout-short")
    spoil(basic, target, "readout.txt", drop_last_event)
    runner.run("readout-extra", "verilator", "tb_mock", [f"+stimulus={target}"] + readout,
               must_fail="received after the last line of readout.txt")
    runner.run("readout-missing", "verilator", "tb_mock", stimulus("basic") + ["+mock_readout=17", "+readout=check"],
               must_fail="not received")

    target = os.path.join(spoiled, "readout-lost-5")
    spoil(basic, target, "readout.txt", lose_event(5))
    runner.run("readout-lost", "verilator", "tb_mock", [f"+stimulus={target}"] + readout + ["+mock_bug=readout"])
    target = os.path.join(spoiled, "readout-lost-4")
    spoil(basic, target, "readout.txt", lose_event(4))
    runner.run("readout-lost-next", "verilator", "tb_mock", [f"+stimulus={target}"] + readout + ["+mock_bug=readout"],
               must_fail="word 7 is")

    target = os.path.join(spoiled, "wrong-read")
    spoil(basic, target, "regs.txt", spoil_read)
    runner.run("read-value", "verilator", "tb_mock", [f"+stimulus={target}"], must_fail="read 00004 gives 00000015")
    target = os.path.join(spoiled, "read-no-err")
    spoil(basic, target, "regs.txt", lambda lines: lines + ["1310 readerr 00004"])
    runner.run("read-err", "verilator", "tb_mock", [f"+stimulus={target}"], must_fail="read 00004 answers")

    runner.run("ethernet", "verilator", "tb_mock", stimulus("basic") + ethernet + readout)
    runner.run("ethernet-tests", "verilator", "tb_mock", stimulus("resets") + ethernet + ["+eth_tests=300"])
    runner.run("ethernet-ttc", "verilator", "tb_mock", stimulus("ttc") + ethernet)
    runner.run("outage-write", "verilator", "tb_mock", stimulus("ttc") + ["+mock_bug=outage_write"],
               must_fail="of the ttc outage, last written")
    runner.run("ethernet-fcs", "verilator", "tb_mock", stimulus("basic") + ethernet + ["+mock_bug=fcs"],
               must_fail="FCS")
    runner.run("ethernet-mute", "verilator", "tb_mock", stimulus("basic") + ethernet + ["+mock_bug=mute", "+eth_tries=2"],
               must_fail="no executed answer to register request 5")
    runner.run("ethernet-repeat", "verilator", "tb_mock",
               stimulus("resets") + ethernet + ["+eth_tests=300", "+mock_bug=repeat"],
               must_fail="the retry is answered from the cache")
    runner.run("ethernet-silent", "verilator", "tb_mock",
               stimulus("resets") + ethernet + ["+eth_tests=300", "+mock_bug=silent"],
               must_fail="the old request is answered out of sequence")
    runner.run("ethernet-short-refusal", "verilator", "tb_mock", stimulus("basic") + ethernet + ["+mock_bug=short_refusal"],
               must_fail="with status 1 has 8 bytes")
    runner.run("ethernet-reply-byte", "verilator", "tb_mock",
               stimulus("resets") + ethernet + ["+eth_tests=300", "+eth_fault=reply_byte"],
               must_fail="rule cached")
    runner.run("ethernet-drop-retry", "verilator", "tb_mock",
               stimulus("resets") + ethernet + ["+eth_tests=300", "+eth_fault=drop_retry"],
               must_fail="lost request: the retry executes it once")
    if not arguments.quick:
        runner.run("ethernet", "icarus", "tb_mock", stimulus("basic") + ethernet + readout)

    print(f"{runner.passed} passed, {runner.failed} failed")
    return 0 if runner.failed == 0 and runner.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
