#!/usr/bin/env python3
import argparse
import json
import os
import random

NUM_LINKS = 14
ORBIT = 3564
ABORT_GAP = 119
K_E = 0xE4
K_A = 0x1B
CROSSING_PS = 24950.1
UI_PS = CROSSING_PS / 14
MOCK_CORE_PHASE_PS = 500.0
READ_DELAY = 21                  # core cycles, written at crossing 0
TRAINING = 200


# WORDS
def parity28(value):
    return bin(value).count("1") & 1


def encode(energy, kind, byte, address, spd):
    word = (energy << 20) | (kind << 18) | ((byte >> 4) << 14) | (address << 6) | ((byte & 0xF) << 2) | (spd << 1)
    return word | parity28(word)


def idle_word(byte, label):
    if byte & 1:
        return encode(K_E, 3, byte, K_A, 0)
    return encode(0xC6 | (label >> 5) << 3, 3, byte, 0x80 | (label & 0x1F) << 2, 0)


def word_byte(word):
    return (((word >> 14) & 0xF) << 4) | ((word >> 2) & 0xF)


# MESSAGES
def crc8(value, bits):
    crc = 0
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> i) & 1)
        crc = ((crc << 1) & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def with_crc(message):
    return message | crc8(message >> 8, 118)


IDLE_MESSAGE = with_crc(0b01 << 124)


# READOUT
# The mock sends one frame every 50 crossings from crossing 300 on, every
# fifth a marker, and this many frames in the basic case.
READOUT_FRAMES = 18


def readout_header(number, marker):
    word = (0b11 << 26) | (int(marker) << 25) | ((number & 0xFFFFFF) << 1)
    return word | (parity28(word) ^ 1)


def readout_body(number, index):
    word = (((number * 2654435761 + index * 40503) & ((1 << 64) - 1)) >> 4) & 0x7FFFFFF
    word &= ~1
    return word | parity28(word)


def readout_lines(frames):
    lines = ["# readout frames of the mock"]
    for number in range(frames):
        if number % 5 == 4:
            lines.append(f"{number:06x} M")
            continue
        words = [readout_header(number, False)] + [readout_body(number, index) for index in range(1, 18)]
        lines.append(f"{number:06x} E {(words[1] >> 16) & 0xFFF:03x} " + " ".join(f"{word:07x}" for word in words))
    return lines


# The mock's message: the XOR of the valid words, the word of link (BCID mod
# 14), the energy sum and SPD count of the valid non-IDLE words and the number
# of invalid links.
def mock_message(bcid, words, valid):
    fold = 0
    chosen = 0
    total = 0
    spd = 0
    lost = 0
    for link in range(NUM_LINKS):
        word = words[link]
        if not valid[link]:
            lost += 1
            continue
        fold ^= word
        if link == bcid % NUM_LINKS:
            chosen = word
        if (word >> 18) & 3 != 3:
            total += (word >> 20) & 0xFF
            spd += (word >> 1) & 1
    message = (0b10 << 124) | ((bcid & 0xFF) << 116) | (fold << 88) | (chosen << 60) | (total << 16)
    message |= (spd << 12) | (lost << 8)
    return with_crc(message)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []
        self.regs = []
        self.windows = []            # (first, last, kind): X, I, or - for no line
        self.invalid = set()         # (link, crossing)
        self.commission = None
        self.counters = []

    def build(self):
        rng = self.rng
        first_bcr = 400
        self.bcid0 = (ORBIT - 1 - first_bcr) % ORBIT
        self.first_bcr = first_bcr
        second_bcr = first_bcr + ORBIT
        drift = self.name == "basic"

        if self.name == "basic":
            self.crossings = 1400
        elif self.name == "commission":
            self.crossings = 4200
        elif self.name == "resets":
            self.crossings = second_bcr + ORBIT + 700
        elif self.name == "ttc":
            self.crossings = second_bcr + 400
        else:
            raise SystemExit(f"no mock case called {self.name}")
        count = self.crossings

        # Link timing
        self.delays = []
        for link in range(NUM_LINKS):
            skew = rng.randint(0, 4)
            phase = rng.uniform(0, CROSSING_PS)
            offset = rng.uniform(0, 1200)
            pair = (0.0, offset) if rng.random() < 0.5 else (offset, 0.0)
            slope = rng.uniform(-3, 3) if drift else 0.0
            self.delays.append((skew, phase, slope, pair[0], pair[1]))
        self.labels = rng.sample(range(256), NUM_LINKS)

        # Words
        self.fields = [[None] * NUM_LINKS for _ in range(count)]
        for n in range(count):
            bcid = (n + self.bcid0) % ORBIT
            byte = bcid & 0xFF
            for link in range(NUM_LINKS):
                word = idle_word(byte, self.labels[link])
                if n >= TRAINING and bcid < ORBIT - ABORT_GAP and rng.random() < 0.3:
                    word = encode(rng.randint(0, 255), rng.randint(0, 2), byte, rng.randint(0, 255),
                                  int(rng.random() < 0.3))
                self.fields[n][link] = word

        self.regs.append((0, f"{0x4:05x} {READ_DELAY:08x}"))
        for link in range(NUM_LINKS):
            self.regs.append((0, f"{0x1000 + 0x40 * link:05x} {self.labels[link]:08x}"))
        self.regs.append((0, "wait_lock 3fff"))

        if self.name == "basic":
            self.basic()
        elif self.name == "commission":
            self.commission_case()
        elif self.name == "resets":
            self.resets(second_bcr)
        else:
            self.ttc(second_bcr)

    def basic(self):
        rng = self.rng
        kinds = ["parity", "type", "bcid"]
        used = set()
        for index in range(9):
            while True:
                n = rng.randint(self.first_bcr + 50, self.crossings - 200)
                link = rng.choice([0, 1, 2, 4, 6, 7, 8, 10, 11, 12, 13])
                if all(abs(n - m) > 8 or k != link for m, k in used):
                    break
            used.add((n, link))
            self.events.append((n, f"error {kinds[index % 3]} {link}"))
            self.invalid.add((link, n))

        # Cable of link 3 pulled, link 5 dead with a sub-crossing cut, link 9 in PRBS
        start = self.first_bcr + 300
        for n in range(start, start + 40):
            self.fields[n][3] = "Z"
        self.windows.append((start - 12, start + 40 + 120, "-"))
        dead = self.first_bcr + 500
        self.events.append((dead, "link_dead 5"))
        self.events.append((dead + 30, "link_back 5"))
        for n in range(dead, dead + 30):
            self.fields[n][5] = "Z"
        self.windows.append((dead - 12, dead + 30 + 120, "-"))
        snapshot = self.crossings - 100
        self.events.append((snapshot, "snapshot"))
        self.regs.append((snapshot + 10, "read 00000 4c305303"))
        self.regs.append((snapshot + 10, "read 00004 00000015"))
        self.regs.append((snapshot + 10, "read 00009 00000100 0000ffff"))
        self.regs.append((snapshot + 10, "readerr 00005"))
        counts = {}
        for n, text in self.events:
            words = text.split()
            if words[0] == "error":
                key = (int(words[2]), words[1])
                counts[key] = counts.get(key, 0) + 1
        names = {"parity": "PARITY_ERRORS", "type": "TYPE_ERRORS", "bcid": "BCID_ERRORS"}
        for link in range(NUM_LINKS):
            if link in (3, 5, 9):
                continue
            for kind, name in names.items():
                value = counts.get((link, kind), 0)
                self.counters.append(f"{snapshot} {name} {link} {value} {value}")
            self.counters.append(f"{snapshot} WORDS {link} 1 4294967295")

        prbs = self.first_bcr + 700
        for n in range(prbs, prbs + 40):
            self.fields[n][9] = "P"
        self.fields[prbs + 20][9] = "P0004000"
        self.windows.append((prbs - 12, prbs + 40 + 120, "-"))

    def commission_case(self):
        self.regs = [item for item in self.regs if not item[1].startswith("00004")]
        at = self.first_bcr + 60
        self.regs.append((at, "commission"))
        # The default READ_DELAY of 30 is clean here, so the search takes at
        # most 6 steps, and the lags take 8, each step about 90 crossings.
        end = at + 1600
        self.commission = (at, end)
        self.windows.append((self.first_bcr - 12, end, "-"))

    # The resets come an orbit after the second BC reset, after the protocol
    # tests that the Ethernet runs make from crossing 300.
    def resets(self, second_bcr):
        bcr = second_bcr + ORBIT
        core = bcr - 300
        self.events.append((core, "reset core"))
        self.windows.append((core - 11, core + 30, "X"))
        self.windows.append((core + 31, bcr - 8, "I"))
        self.windows.append((bcr - 7, bcr - 5, "X"))
        frame = bcr + 150
        self.events.append((frame, "reset frame_l 20"))
        self.windows.append((frame - 10, frame + 20 + 200, "-"))

    def ttc(self, second_bcr):
        stop = second_bcr - 900
        start = stop + 300
        phase = self.rng.randint(1000, 20000)
        self.events.append((0, "osc_ppm 100"))
        self.events.append((stop, "ttc stop"))
        self.events.append((start, f"ttc start {phase}"))
        self.windows.append((stop - 10, stop + 40, "X"))
        self.windows.append((stop + 41, start - 20, "I"))
        self.windows.append((start - 19, start + 160, "X"))
        self.windows.append((start + 161, second_bcr - 8, "I"))
        self.windows.append((second_bcr - 7, second_bcr - 5, "X"))

    # EXPECTED MESSAGES
    def sent_word(self, n, link):
        field = self.fields[n][link]
        return field if isinstance(field, int) else None

    def kind_of(self, n):
        rank = {None: 0, "I": 1, "X": 2, "-": 3}
        kind = None
        for first, last, window_kind in self.windows:
            if first <= n <= last and rank[window_kind] > rank[kind]:
                kind = window_kind
        return kind

    def expected(self):
        lines = []
        data_from = self.first_bcr - 6
        for n in range(self.crossings):
            if n < 16 or n >= self.crossings - 16:
                kind = "-"
            elif n <= data_from - 2:
                kind = "I"
            elif n <= data_from:
                kind = "X"
            else:
                kind = "D"
            override = self.kind_of(n)
            if override in ("X", "-") or (override == "I" and kind == "D"):
                kind = override
            if kind == "-":
                continue
            words = []
            valid = []
            for link in range(NUM_LINKS):
                word = self.sent_word(n, link)
                words.append(word or 0)
                valid.append(word is not None and (link, n) not in self.invalid)
            message = mock_message((n + self.bcid0) % ORBIT, words, valid)
            if kind == "I":
                message = IDLE_MESSAGE
            if kind == "D" and self.name == "basic" and n % 50 == 0:
                lines.append(f"{n} A {message ^ (1 << 50):032x} {message:032x}")
                continue
            lines.append(f"{n} {kind} {message:032x}")
        return lines

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "links.hex"), "w") as handle:
            for n in range(self.crossings):
                fields = []
                for link in range(NUM_LINKS):
                    field = self.fields[n][link]
                    fields.append(field if isinstance(field, str) else f"{field:07x}")
                handle.write(f"{n} {' '.join(fields)}\n")
        with open(os.path.join(directory, "ttc.hex"), "w") as handle:
            for n in range(self.crossings):
                command = 2 if (n + self.bcid0) % ORBIT == ORBIT - 1 else 0
                if n == 0:
                    command |= 4
                handle.write(f"{n} {command:x}\n")
        with open(os.path.join(directory, "delays.txt"), "w") as handle:
            handle.write("# link skew phase_ps drift_ps_per_1000 pair0_ps pair1_ps\n")
            for link, (skew, phase, slope, offset0, offset1) in enumerate(self.delays):
                handle.write(f"{link} {skew} {phase:.1f} {slope:.2f} {offset0:.1f} {offset1:.1f}\n")
        with open(os.path.join(directory, "events.txt"), "w") as handle:
            for n, text in sorted(self.events):
                handle.write(f"{n} {text}\n")
        with open(os.path.join(directory, "regs.txt"), "w") as handle:
            for n, text in sorted(self.regs, key=lambda item: item[0]):
                handle.write(f"{n} {text}\n")
        with open(os.path.join(directory, "expected.txt"), "w") as handle:
            handle.write("\n".join(self.expected()) + "\n")
        with open(os.path.join(directory, "scenario.json"), "w") as handle:
            commission = list(self.commission) if self.commission else [0, 0]
            json.dump({"name": self.name, "crossings": self.crossings, "bcid0": self.bcid0,
                       "commission": commission, "readout_check": False, "host": "port",
                       "eth_tests": None, "flash_tests": None}, handle, indent=1)
        with open(os.path.join(directory, "readout.txt"), "w") as handle:
            frames = READOUT_FRAMES if self.name == "basic" else 0
            handle.write("\n".join(readout_lines(frames)) + "\n")
        if self.counters:
            with open(os.path.join(directory, "counters.txt"), "w") as handle:
                for line in self.counters:
                    handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the files of one mock testbench case.")
    parser.add_argument("case", choices=["basic", "commission", "resets", "ttc"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    case = Case(arguments.case, arguments.seed)
    case.build()
    case.write(arguments.directory)


if __name__ == "__main__":
    main()
