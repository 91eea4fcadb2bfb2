"""Write the test cases of the top-level testbench into tests/cases/NAME/.

Run from the repository root as ``python3 model/gen_cases.py [NAME ...]``.
Without names every case is written. The seeds are fixed, so the files only
change when the model or a scenario changes.
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mendon_model import (D_MAX, FILL, LAGS, OP_APPLY, OP_HANDOVER, OP_READ, OP_WRITE,  # noqa: E402
                          REG_ACC_LOG, REG_COMB_SHIFT, REG_DEPTH_A, REG_DEPTH_B, REG_INTERP,
                          REG_NCO_FREQ, REG_NCO_PHASE, REG_SHIFT, REG_STATUS, REG_WA, REG_WB,
                          RESET_VALUES, Mendon, beamform, case_text)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

APPLY_LEAD = 1100                # slots between a command and its slot
APPLY_SPACING = 1160             # slots between back-to-back APPLYs
COMBINER_LEAD = 20               # slots presented after slot s when the combiner takes s


def clamp10(value):
    return max(-512, min(511, int(round(value))))


def quantize(z, scale=1.0):
    return clamp10(z.real * scale), clamp10(z.imag * scale)


class Frame:
    """Band-limited complex signal made of random QPSK symbols."""

    def __init__(self, generator, length, spacing=2.0, amplitude=300.0, taps=8):
        self.symbols = [complex(generator.choice((-1, 1)), generator.choice((-1, 1))) * amplitude / 1.41421356
                        for _ in range(int(length / spacing) + 4 * taps)]
        self.spacing = spacing
        self.taps = taps

    def __call__(self, t):
        position = t / self.spacing + 2 * self.taps
        centre = int(math.floor(position))
        total = 0j
        for m in range(centre - self.taps + 1, centre + self.taps + 1):
            if 0 <= m < len(self.symbols):
                x = position - m
                window = 0.5 + 0.5 * math.cos(math.pi * x / self.taps)
                sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
                total += self.symbols[m] * sinc * window
        return total


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.stim = []
        self.packets = []
        self.ready = [(0, 100)]
        self.slot = 0
        self.first_high = None
        self.registers = dict(RESET_VALUES)
        self.last_apply = None
        self.done_gaps = []

    @property
    def cycle(self):
        return len(self.stim)

    def noise(self):
        return tuple(self.random.randint(-512, 511) for _ in range(8))

    def line(self, rst_n, enable, values=None):
        if values is None:
            values = self.noise()
        if rst_n and enable and self.first_high is not None and self.cycle >= self.first_high + 2:
            self.slot += 1
        self.stim.append((rst_n, enable) + tuple(values))

    # RESET AND TRAFFIC
    def reset(self, length=8, enable=0.5):
        for _ in range(length):
            self.line(0, int(self.random.random() < enable))
        self.first_high = self.cycle
        self.slot = 0

    def run(self, slots, source=None, gap=0.0, longest=3):
        target = self.slot + slots
        while self.slot < target:
            if gap and self.random.random() < gap:
                for _ in range(self.random.randint(1, longest)):
                    self.line(1, 0)
                continue
            self.line(1, 1, source(self.slot) if source else None)

    def until(self, slot, source=None, gap=0.0, longest=3):
        self.run(slot - self.slot, source, gap, longest)

    def idle(self, cycles):
        for _ in range(cycles):
            self.line(1, 0)

    def set_ready(self, pct):
        self.ready.append((self.cycle, pct))

    def ready_pulse(self):
        """pkt_out_ready high in this cycle alone, between stretches held low."""
        self.ready.append((self.cycle, 100))
        self.ready.append((self.cycle + 1, 0))

    # PACKETS
    def send(self, words):
        for index, word in enumerate(words):
            self.packets.append(('W', self.cycle, word & 0xFFFFFFFF, int(index == len(words) - 1)))

    def send_raw(self, words):
        for word, last in words:
            self.packets.append(('W', self.cycle, word & 0xFFFFFFFF, last))

    def abandon(self, cycle):
        self.packets.append(('A', cycle))

    def write(self, address, values):
        self.send([(OP_WRITE << 24) | (address << 16) | len(values)] + list(values))
        for offset, value in enumerate(values):
            self.registers[address + offset] = value

    def read(self, address, length):
        self.send_raw([((OP_READ << 24) | (address << 16) | length, 1)])

    def apply(self, slot=None):
        if slot is None:
            slot = -(-(self.slot + APPLY_LEAD) // 4) * 4
        self.send([(OP_APPLY << 24) | 1, slot])
        self.last_apply = slot
        return slot

    def handover(self, slot, to_b, period):
        self.send([(OP_HANDOVER << 24) | 2, slot, (int(to_b) << 31) | period])

    def done_in_gap(self, last, length, source=None):
        """Hold the enable low over the done pulse of the fade whose last step is at slot last."""
        self.until(last + COMBINER_LEAD + 1, source)
        self.idle(length)
        self.done_gaps.append(last)

    def configure(self, weights_a=None, weights_b=None, shift_a=None, shift_b=None, depth_a=None,
                  depth_b=None, interp=None, freq=None, phase=None, comb_shift=None, acc_log=None):
        values = dict(self.registers)
        for base, weights in ((REG_WA, weights_a), (REG_WB, weights_b)):
            if weights is not None:
                for k, (wi, wq) in enumerate(weights):
                    values[base + k] = (wi & 0xFF) | (wq & 0xFF) << 8
        if shift_a is not None or shift_b is not None:
            old = values[REG_SHIFT]
            a = old & 0xF if shift_a is None else shift_a
            b = (old >> 8) & 0xF if shift_b is None else shift_b
            values[REG_SHIFT] = a | b << 8
        for address, value in ((REG_DEPTH_A, depth_a), (REG_DEPTH_B, depth_b), (REG_INTERP, interp),
                               (REG_NCO_FREQ, freq), (REG_NCO_PHASE, phase),
                               (REG_COMB_SHIFT, comb_shift), (REG_ACC_LOG, acc_log)):
            if value is not None:
                values[address] = value & 0xFFFFFF
        changed = [a for a in range(0x10, 0x20) if values[a] != self.registers[a]]
        if changed:
            first, last = min(changed), max(changed)
            self.write(first, [values[a] for a in range(first, last + 1)])

    # OUTPUT
    def fade_ends(self, epoch):
        ends = []
        weight = 0
        for start, target, period in sorted(epoch.handovers):
            if target != weight:
                ends.append(start + (abs(target - weight) - 1) * (period + 1))
            weight = target
        return ends

    def finish(self, lags=LAGS):
        epochs = Mendon(lags).run(self.stim, self.packets, self.ready)
        outputs, responses, reports, dones = case_text(epochs)
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)

        # done gaps are checked in the first epoch only
        for last in self.done_gaps:
            if last not in self.fade_ends(epochs[0]):
                raise ValueError("no fade of the first epoch ends at slot %d" % last)

        def dump(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))

        dump("stim.hex", ("%x %x " % line[:2] + " ".join("%03x" % (v & 0x3FF) for v in line[2:])
                          for line in self.stim))
        packet_lines = []
        for item in self.packets:
            if item[0] == 'A':
                packet_lines.append("A %x" % item[1])
            else:
                packet_lines.append("%x %08x %d" % item[1:])
        dump("pkt.txt", packet_lines)
        dump("out.hex", outputs)
        dump("rsp.txt", responses)
        dump("rep.txt", reports)
        dump("ready.txt", ("%d %d" % item for item in self.ready))
        optional = (("done.txt", ["%d" % slot for slot in self.done_gaps]),
                    ("dpk.txt", dones if any(line != "R" for line in dones) else []))
        for name, lines in optional:
            if lines:
                dump(name, lines)
            elif os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))

        samples = sum(len(e.outputs) for e in epochs)
        delivered = [r for e in epochs for r in e.reports if r.get('delivery') in ('certain', 'maybe')]
        sent = [d for e in epochs for d in e.dones if d['state'] == 'sent']
        size = sum(os.path.getsize(os.path.join(folder, n)) for n in os.listdir(folder))
        print("%-10s cycles %6d  samples %6d  reports %3d (%d uncertain)  responses %3d  DONEs %2d (%d dropped)  %5.1f MB"
              % (self.name, len(self.stim), samples, len(delivered),
                 sum(r['delivery'] == 'maybe' for r in delivered),
                 sum(len(e.responses) for e in epochs), len(sent),
                 sum(d['state'] == 'dropped' for e in epochs for d in e.dones), size / 1e6))
        return epochs


# SIGNALS

def random_weights(generator, size=100):
    return [(generator.randint(-size, size), generator.randint(-size, size)) for _ in range(4)]


def fit_shift(generator, weights, source, target=40.0):
    """Smallest beamformer shift that keeps the beam's spread near the target."""
    for shift in range(16):
        values = [beamform(source(n), weights, shift) for n in range(0, 2000, 7)]
        spread = math.sqrt(sum(i * i + q * q for i, q in values) / (2 * len(values)))
        if spread <= target:
            return shift
    return 15


def mixed_source(generator, length):
    """Four subarrays that each carry two band-limited signals and some noise."""
    first = Frame(generator, length + 9000, spacing=2.5)
    second = Frame(generator, length + 9000, spacing=1.5)
    phases = [(cmath.exp(1j * generator.uniform(0, 6.283)), cmath.exp(1j * generator.uniform(0, 6.283)))
              for _ in range(4)]

    def source(n):
        x, y = first(n), second(n)
        values = []
        for p, q in phases:
            z = 0.8 * p * x + 0.6 * q * y + complex(generator.gauss(0, 25), generator.gauss(0, 25))
            values.extend(quantize(z))
        return tuple(values)
    return source


def cached(source, length):
    table = [source(n) for n in range(length)]
    return lambda n: table[n] if n < len(table) else table[n % len(table)]


# CASES

def workload():
    case = Case("workload", 101)
    gen = case.random
    source = cached(mixed_source(gen, 22000), 22000)
    case.reset(10)
    case.run(16, source, gap=0.1, longest=1)

    # random setup with rich outputs
    weights_a, weights_b = random_weights(gen), random_weights(gen)
    case.configure(weights_a=weights_a, weights_b=weights_b,
                   shift_a=fit_shift(gen, weights_a, source, 60), shift_b=fit_shift(gen, weights_b, source, 60),
                   depth_a=gen.randint(1, 3000), depth_b=gen.randint(1, 3000), interp=gen.randint(1, 15),
                   freq=gen.randint(-3000, 3000), phase=gen.randint(0, 1 << 24), comb_shift=5)
    case.apply()
    case.until(9000, source, gap=0.1, longest=1)

    # change during traffic
    weights_a = random_weights(gen)
    case.configure(weights_a=weights_a, shift_a=fit_shift(gen, weights_a, source, 60),
                   depth_a=gen.randint(1, D_MAX), depth_b=gen.randint(1, D_MAX), interp=gen.randint(0, 15),
                   freq=gen.randint(-20000, 20000), phase=gen.randint(0, 1 << 24))
    case.apply(14000)
    case.until(15500, source, gap=0.1, longest=1)
    case.handover(17000, True, 7)
    case.until(21150, source, gap=0.1, longest=1)
    return case.finish()


def handover():
    case = Case("handover", 102)
    gen = case.random
    delay, frequency, offset = 13.25, 1.0 / 4096, 0.3
    frame = Frame(gen, 14000, spacing=2.0, amplitude=280)

    def source(n):
        x = frame(n)
        y = frame(n - delay) * cmath.exp(2j * math.pi * (offset + frequency * n))
        noise = [complex(gen.gauss(0, 6), gen.gauss(0, 6)) for _ in range(4)]
        return quantize(x + noise[0]) + quantize(1j * x + noise[1]) + quantize(y + noise[2]) + quantize(
            -y + noise[3])
    source = cached(source, 12900)

    case.reset(8)
    case.run(12, source, gap=0.1)
    # A from subarrays 0 and 1, B from 2 and 3
    case.configure(weights_a=[(64, 0), (0, -64), (0, 0), (0, 0)], weights_b=[(0, 0), (0, 0), (64, 0), (-64, 0)],
                   shift_a=9, shift_b=9, acc_log=8)
    case.apply(1280)
    case.until(1400, source, gap=0.1)

    # align at 9216: A waits for the whole and B for the fractional part of the delay
    aligned = 9216
    depth_a, interp = 14, 12
    centre = aligned - interp / 16.0
    turn = -(offset + frequency * centre)
    case.configure(depth_a=depth_a, depth_b=0, interp=interp, freq=-round(frequency * (1 << 24)),
                   phase=round(turn * (1 << 24)) % (1 << 24))
    case.apply(aligned)
    case.until(8700, source, gap=0.1)
    case.handover(9984, True, 7)
    case.until(10500, source, gap=0.1)
    case.read(REG_STATUS, 1)

    # both done pulses in an enable gap, each followed by STATUS and COUNTS
    case.until(10990, source, gap=0.1)
    case.done_in_gap(9984 + 127 * 8, 1, source)
    case.until(11200, source, gap=0.1)
    case.read(REG_STATUS, 2)
    case.until(11300, source, gap=0.1)
    case.handover(12416, False, 0)
    case.until(12500, source, gap=0.1)
    case.done_in_gap(12416 + 127, 3, source)
    case.until(12700, source, gap=0.1)
    case.read(REG_STATUS, 2)
    case.until(12800, source, gap=0.1)
    return case.finish()


def gaps():
    case = Case("gaps", 103)
    gen = case.random
    source = cached(mixed_source(gen, 11000), 11000)
    case.reset(8)
    case.run(12, source)
    weights_a, weights_b = random_weights(gen), random_weights(gen)
    case.configure(weights_a=weights_a, weights_b=weights_b, shift_a=fit_shift(gen, weights_a, source),
                   shift_b=fit_shift(gen, weights_b, source), depth_a=5, depth_b=10, interp=7, freq=1234,
                   acc_log=8)
    case.apply(1280)
    case.until(1400, source, gap=0.05)
    case.handover(6000, True, 63)
    case.until(8396, source, gap=0.05)

    def pattern(start):
        # one idle cycle after a slot of each phase
        for phase in range(4):
            case.until(start + 65 * phase + 1, source)
            case.idle(1)
        case.run(100, source)
        # enable toggling every cycle
        for _ in range(300):
            case.run(1, source)
            case.idle(1)
        case.run(200, source)

    pattern(8448)
    case.configure(depth_a=4 * 700 + 3, depth_b=4 * 900, interp=15)
    apply_slot = case.apply()
    case.until(apply_slot - 64, source, gap=0.05)
    case.until(apply_slot + 100, source)
    pattern(apply_slot + 104)
    case.until(case.slot + 400, source, gap=0.05)
    return case.finish()


def lags():
    case = Case("lags", 104)
    gen = case.random
    first = 8448
    offsets = list(range(-32, 32))
    gen.shuffle(offsets)
    tail = [0, 1, -1, 31, -32]
    symbols = [complex(gen.choice((-1, 1)), gen.choice((-1, 1))) * 212 for _ in range(30000)]

    def offset_of(n):
        j = (n + 32 - first) // 256
        if j < 0:
            return offsets[0], 0.0
        if j < len(offsets):
            return offsets[j], 0.37 * j
        j -= len(offsets)
        return tail[min(j, len(tail) - 1)], 0.37 * (len(offsets) + j)

    def source(n):
        lag, turn = offset_of(n)
        x = symbols[n + 40]
        y = symbols[n + 40 + lag] * cmath.exp(2j * math.pi * turn)
        return quantize(x) + (0, 0) + quantize(y) + (0, 0)
    source = cached(source, first + 256 * (len(offsets) + len(tail)) + 600)

    case.reset(8)
    case.run(12, source)
    case.configure(weights_a=[(127, 0), (0, 0), (0, 0), (0, 0)], weights_b=[(0, 0), (0, 0), (127, 0), (0, 0)],
                   shift_a=8, shift_b=8, acc_log=8)
    case.apply(1280)
    case.until(1400, source, gap=0.02)
    switch = first + 256 * len(offsets)
    case.until(switch - 1200, source, gap=0.02)
    case.configure(interp=15)
    case.apply(switch)
    case.until(switch + 256 * len(tail) + 300, source, gap=0.02)
    return case.finish()


def latency():
    case = Case("latency", 105)
    gen = case.random
    source = cached(mixed_source(gen, 12500), 12500)
    case.reset(8)
    case.run(12, source)
    weights_a, weights_b = random_weights(gen), random_weights(gen)
    case.configure(weights_a=weights_a, weights_b=weights_b, shift_a=fit_shift(gen, weights_a, source),
                   shift_b=fit_shift(gen, weights_b, source), interp=3)
    case.apply(1280)
    case.until(1400, source, gap=0.02)
    case.handover(3000, True, 127)
    case.until(8000, source, gap=0.02)
    case.until(8800, source)

    # D = 4k+1, 4k+2, 4k+3, enable high around each change
    for depth_a, depth_b in ((4001, 4005), (4002, 1234), (4003, 2047)):
        case.configure(depth_a=depth_a, depth_b=depth_b)
        slot = case.apply()
        case.until(slot - 200, source, gap=0.02)
        case.until(slot + 400, source)
    return case.finish()


def depthstep():
    case = Case("depthstep", 106)
    gen = case.random
    source = cached(mixed_source(gen, 14200), 14200)
    case.reset(8)
    case.run(12, source)
    weights_a, weights_b = random_weights(gen), random_weights(gen)
    freq = 777
    case.configure(weights_a=weights_a, weights_b=weights_b, shift_a=fit_shift(gen, weights_a, source),
                   shift_b=fit_shift(gen, weights_b, source), depth_a=1500, depth_b=1000, interp=15, freq=freq)
    previous = case.apply(1280)
    phase = 0
    case.until(1400, source, gap=0.05)
    case.handover(8000, True, 31)

    # across the phase wrap and back, in the fade and then with B alone
    for slot, depth_b, interp in ((8704, 1001, 0), (9920, 1000, 15), (12288, 1001, 0), (13504, 1000, 15)):
        case.until(slot - APPLY_LEAD - 40, source, gap=0.05)
        phase = (phase + freq * (slot - previous)) % (1 << 24)
        case.configure(depth_b=depth_b, interp=interp, phase=phase)
        previous = case.apply(slot)
    case.until(14000, source, gap=0.05)
    return case.finish()


def reset():
    case = Case("reset", 107)
    gen = case.random
    source = cached(mixed_source(gen, 9400), 9400)
    weights_a, weights_b = random_weights(gen), random_weights(gen)
    shifts = dict(shift_a=fit_shift(gen, weights_a, source), shift_b=fit_shift(gen, weights_b, source))

    def setup():
        case.configure(weights_a=weights_a, weights_b=weights_b, depth_a=100, depth_b=33, interp=5, acc_log=8,
                       **shifts)
        case.apply(1280)

    # first epoch, then a reset of 8 cycles in the middle of a WRITE
    case.reset(10)
    case.run(12, source)
    setup()
    case.until(1400, source, gap=0.05)
    case.handover(7000, True, 0)
    case.until(9100, source, gap=0.05)
    case.write(0x10, [gen.getrandbits(16) for _ in range(16)])
    case.run(6, source)
    cut = case.cycle
    case.reset(8, enable=0.7)
    case.abandon(cut + 4)
    case.registers = dict(RESET_VALUES)

    # second epoch ends at next-only with a reset inside an enable gap
    case.run(12, source, gap=0.05)
    setup()
    case.until(1400, source, gap=0.05)
    case.handover(8000, True, 3)
    case.until(9100, source, gap=0.05)
    case.idle(30)
    case.reset(9, enable=0.0)
    case.registers = dict(RESET_VALUES)
    first_high = case.cycle
    case.read(0x00, 4)
    case.idle(40)
    case.run(12, source, gap=0.05)
    if case.cycle < first_high + 60:
        case.idle(first_high + 60 - case.cycle)

    # third epoch keeps the serving beam only
    setup()
    case.until(9100, source, gap=0.05)

    # fourth epoch ends while pkt_out_ready holds its DONE back, so the reset drops it
    case.reset(8)
    case.registers = dict(RESET_VALUES)
    case.run(12, source, gap=0.05)
    case.handover(1200, True, 0)
    case.until(1000, source, gap=0.05)
    case.set_ready(0)
    case.until(1500, source, gap=0.05)
    case.reset(8)
    case.set_ready(100)

    # fifth epoch never sees the dropped DONE and takes a new HANDOVER
    case.read(0x00, 4)
    case.idle(40)
    case.run(12, source, gap=0.05)
    case.handover(1250, True, 1)
    case.until(1600, source, gap=0.05)
    case.read(REG_STATUS, 2)
    case.until(1700, source, gap=0.05)
    return case.finish()


def dsweep():
    case = Case("dsweep", 108)
    gen = case.random
    source = cached(mixed_source(gen, 12000), 12000)
    case.reset(8)
    case.run(12, source)
    weights_a, weights_b = random_weights(gen), random_weights(gen)
    case.configure(weights_a=weights_a, weights_b=weights_b, shift_a=fit_shift(gen, weights_a, source),
                   shift_b=fit_shift(gen, weights_b, source), depth_a=0, depth_b=D_MAX, interp=9)
    case.apply(1280)
    case.until(1400, source, gap=0.02)
    case.handover(2600, True, 360)

    order_a = list(range(32))
    order_b = list(range(32))
    gen.shuffle(order_a)
    gen.shuffle(order_b)
    slot = 8448
    for step in range(32):
        case.until(max(case.slot, slot - 1084), source, gap=0.02)
        case.configure(depth_a=100 + order_a[step], depth_b=D_MAX - 31 + order_b[step])
        case.apply(slot)
        slot += APPLY_SPACING
    case.until(slot - APPLY_SPACING + 600, source, gap=0.02)
    return case.finish()


def packets():
    case = Case("packets", 109)
    gen = case.random
    source = cached(mixed_source(gen, 12000), 12000)
    case.reset(8)
    case.idle(4)

    # reset values
    case.read(0x00, 4)
    case.read(0x10, 16)
    case.run(100, source)

    # every register with junk in the unused bits
    values = [gen.getrandbits(32) for _ in range(16)]
    values[REG_DEPTH_A - 0x10] = 0x3FF0000 | 77
    values[REG_DEPTH_B - 0x10] = 4321
    values[REG_ACC_LOG - 0x10] = 0xABCD0008
    values[REG_COMB_SHIFT - 0x10] = 0xFFFFFFF5
    case.write(0x10, values)
    case.run(8, source)
    case.read(0x10, 16)
    case.run(100, source)

    # out of range
    case.write(REG_DEPTH_A, [D_MAX + 1, D_MAX, 3])
    case.write(REG_ACC_LOG, [13])
    case.write(REG_ACC_LOG, [7])
    case.registers[REG_DEPTH_A] = 77
    case.registers[REG_ACC_LOG] = 8
    case.run(8, source)
    case.read(0x18, 8)
    case.run(100, source)

    # malformed
    malformed = [
        [(OP_WRITE << 24 | 0x00 << 16 | 1, 0), (5, 1)],
        [(OP_WRITE << 24 | 0x1F << 16 | 2, 0), (8, 0), (8, 1)],
        [(OP_READ << 24 | 0x04 << 16 | 1, 1)],
        [(OP_READ << 24 | 0x02 << 16 | 4, 1)],
        [(OP_READ << 24 | 0x1F << 16 | 2, 1)],
        [(OP_WRITE << 24 | 0x10 << 16 | 0, 1)],
        [(OP_READ << 24 | 0x10 << 16 | 0, 1)],
        [(OP_READ << 24 | 0x10 << 16 | 17, 1)],
        [(OP_WRITE << 24 | 0x10 << 16 | 17, 0)] + [(gen.getrandbits(32), int(i == 16)) for i in range(17)],
        [(0x05 << 24 | 2, 0), (1, 0), (2, 1)],
        [(0x00 << 24, 1)],
        [(0x82 << 24 | 0x10 << 16 | 1, 0), (3, 1)],
        [(OP_READ << 24 | 0x10 << 16 | 1, 0), (0, 1)],
        [(OP_APPLY << 24 | 1, 1)],
        [(OP_APPLY << 24 | 1, 0), (4096, 0), (0, 1)],
        [(OP_HANDOVER << 24 | 2, 0), (4096, 1)],
        [(OP_HANDOVER << 24 | 2, 0), (3000, 0), (1 << 31, 0), (0x5A5A, 1)],
    ]
    for words in malformed:
        case.send_raw(words)
    # early last keeps the first word; the word with the last flag repeats its register
    new_weight = 0x1234
    case.send_raw([(OP_WRITE << 24 | REG_WA << 16 | 4, 0), (new_weight, 0),
                   (case.registers[REG_WA + 1], 1)])
    case.registers[REG_WA] = new_weight
    # missing last writes the values already held
    case.send_raw([(OP_WRITE << 24 | (REG_WA + 2) << 16 | 2, 0), (case.registers[REG_WA + 2], 0),
                   (case.registers[REG_WA + 3], 0), (0xFFFFFFFF, 1)])
    case.run(40, source)
    case.read(0x02, 1)
    case.read(0x10, 4)
    case.run(100, source)

    # refused commands
    ahead = -(-(case.slot + 1200) // 256) * 256
    case.apply(ahead + 2)                              # not a multiple of 4
    case.apply(ahead + 4)                              # ACC_LOG 8 needs a multiple of 256
    case.run(1100, source)
    case.apply(8)                                      # late
    case.handover(12, True, 0)                         # late
    case.run(20, source)

    # writes and commands while an APPLY is busy
    case.configure(comb_shift=4)
    busy = case.apply(3072)
    case.run(20, source)
    case.write(REG_INTERP, [9])
    case.registers[REG_INTERP] = 3
    case.apply(4096)
    case.run(40, source)
    case.read(0x01, 3)
    case.read(REG_INTERP, 1)
    case.run(100, source)
    case.until(busy + 200, source, gap=0.03)
    case.read(0x00, 2)
    case.run(100, source)

    # handover with the weight in STATUS
    case.handover(6000, True, 1)
    case.until(5000, source, gap=0.03)
    case.read(0x01, 1)
    case.until(6100, source, gap=0.03)
    case.read(0x01, 1)
    case.until(6400, source, gap=0.03)
    case.read(0x01, 3)

    # A HANDOVER to the weight already held ends at once. Its DONE leaves out bits 30:16.
    case.until(6500, source, gap=0.03)
    case.send([(OP_HANDOVER << 24) | 2, 7600, (1 << 31) | 0x2A5A0000 | 12])
    case.until(8000, source, gap=0.03)

    # reports at half rate, then a stop long enough to drop reports
    case.set_ready(50)
    case.until(10000, source, gap=0.03)
    case.configure(acc_log=12)
    case.apply(12288)
    case.until(11000, source, gap=0.03)
    case.read(REG_ACC_LOG, 1)
    case.until(12500, source, gap=0.03)
    case.handover(13600, False, 0)
    case.until(13000, source, gap=0.03)
    case.set_ready(0)

    # The DONE of slot 13600 stands in the output register while pkt_out_ready is low (R11).
    # One HANDOVER comes while its header waits and one after the header has left, and both
    # are refused. Each single ready cycle takes exactly one word.
    case.until(13850, source, gap=0.03)
    case.handover(15200, True, 5)
    case.until(13950, source, gap=0.03)
    case.ready_pulse()
    case.until(14000, source, gap=0.03)
    case.handover(15300, True, 9)
    case.configure(acc_log=8)
    case.apply(16384)
    for slot in (14100, 14200):
        case.until(slot, source, gap=0.03)
        case.ready_pulse()
    case.until(14250, source, gap=0.03)
    case.read(0x01, 2)
    for slot in (14300, 14350, 14400):
        case.until(slot, source, gap=0.03)
        case.ready_pulse()

    # The next DONE waits behind the first held report, and the STATUS read after it goes
    # ahead of it, so the read sees DONE waiting. The other held reports follow the DONE.
    case.until(14500, source, gap=0.03)
    case.handover(18000, True, 0)
    case.until(17000, source, gap=0.03)
    case.configure(acc_log=12)
    case.apply(20480)
    case.until(18300, source, gap=0.03)
    case.read(REG_STATUS, 1)
    case.until(21200, source, gap=0.03)
    case.set_ready(100)
    case.until(21400, source, gap=0.03)
    case.read(0x00, 4)
    case.run(100, source)
    case.read(0x10, 16)
    case.until(21700, source, gap=0.03)
    return case.finish()


def limits():
    case = Case("limits", 110)
    gen = case.random
    full = [(127, 0), (127, 0), (127, 0), (127, 0)]

    def source(n):
        if n >= 12200:
            return (-511,) * 8
        if n % 97 < 40:
            high, low = (511, -512) if (n // 3) % 2 else (-512, 511)
            return tuple(high if k % 3 else low for k in range(8))
        return tuple(gen.choice((-512, 511, gen.randint(-512, 511))) for _ in range(8))
    source = cached(source, 16800)

    case.reset(8)
    case.run(12, source)
    case.configure(weights_a=full, weights_b=[(-128, 0), (127, 0), (-128, 127), (127, -128)],
                   shift_a=0, shift_b=2, depth_a=3, depth_b=6, interp=8, freq=0x123456, comb_shift=0)
    case.apply(1280)
    case.until(1400, source, gap=0.03)
    case.handover(3000, True, 15)
    case.until(6000, source, gap=0.03)

    # overlapping, repeated and late handovers
    case.handover(7200, False, 3)
    case.until(7000, source, gap=0.03)
    case.configure(comb_shift=1, shift_a=1, interp=13)
    case.apply(8400)
    case.handover(9600, False, 3)
    case.until(8500, source, gap=0.03)
    case.handover(9700, True, 0)
    case.handover(9600, False, 3)
    case.handover(case.slot - 1000, True, 0)
    case.until(8600, source, gap=0.03)
    case.configure(comb_shift=2, freq=0x400000 + 0x8000)
    case.apply(9800)

    # handover to the weight already held
    case.until(10300, source, gap=0.03)
    case.handover(11400, True, 0)
    case.until(11000, source, gap=0.03)
    case.configure(freq=0, phase=0, interp=0, shift_a=0, shift_b=0, comb_shift=0,
                   weights_b=full)
    case.apply(12288)
    case.until(11500, source, gap=0.03)
    case.handover(12600, False, 0)
    case.until(13000, source, gap=0.03)
    case.read(0x01, 2)
    case.until(16800, source, gap=0.03)
    return case.finish()


ALL = (workload, handover, gaps, lags, latency, depthstep, reset, dsweep, packets, limits)


def main(names):
    chosen = [case for case in ALL if not names or case.__name__ in names]
    for build in chosen:
        build()


if __name__ == "__main__":
    main(sys.argv[1:])
