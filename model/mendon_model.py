import bisect
import math
from fractions import Fraction

FILL = 8320
D_MAX = 8160
LAGS = 72
MASK32 = 0xFFFFFFFF

# Margins the model demands before it trusts a decision that depends on the
# exact cycle of an event inside the block.
LATENCY_RANGE = (18, 34)         # enabled cycles from input slot to the combiner
REPORT_RANGE = (20, 300)         # enabled cycles after the end of an accumulation
LATE_MARGIN = 1000               # slots either way of the late limit
READ_QUIET = 48                  # cycles after a READ with no other packet
READ_QUIET_SLOW = 400            # the same under backpressure
READY_MARGIN = 200               # cycles between a ready change and a report window
RESET_MARGIN = 40                # cycles between a READ and the next reset
LOAD_DELAY = 4                   # cycles from a free output register to the next word in it
PULSE_GAP = 16                   # cycles between single cycles of pkt_out_ready

REG_ID, REG_STATUS, REG_COUNTS, REG_SLOT = 0x00, 0x01, 0x02, 0x03
REG_WA, REG_WB = 0x10, 0x14
REG_SHIFT, REG_DEPTH_A, REG_DEPTH_B, REG_INTERP = 0x18, 0x19, 0x1A, 0x1B
REG_NCO_FREQ, REG_NCO_PHASE, REG_COMB_SHIFT, REG_ACC_LOG = 0x1C, 0x1D, 0x1E, 0x1F

OP_WRITE, OP_READ, OP_APPLY, OP_HANDOVER = 0x01, 0x02, 0x03, 0x04
OP_READ_RESP, OP_REPORT, OP_DONE = 0x82, 0x90, 0x91
VERSION = 2

WRITABLE = range(0x10, 0x20)
READABLE = set(range(0x00, 0x04)) | set(WRITABLE)

FIELD_MASK = {addr: 0xFFFF for addr in range(0x10, 0x18)}
FIELD_MASK.update({
    REG_SHIFT: 0x0F0F,
    REG_DEPTH_A: 0x1FFF,
    REG_DEPTH_B: 0x1FFF,
    REG_INTERP: 0xF,
    REG_NCO_FREQ: 0xFFFFFF,
    REG_NCO_PHASE: 0xFFFFFF,
    REG_COMB_SHIFT: 0x7,
    REG_ACC_LOG: 0xF,
})

RESET_VALUES = {addr: 0 for addr in WRITABLE}
RESET_VALUES[REG_COMB_SHIFT] = 5
RESET_VALUES[REG_ACC_LOG] = 12

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


class AmbiguousTiming(Exception):
    pass


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_away(fraction):
    magnitude = abs(fraction)
    whole = int(magnitude + Fraction(1, 2))
    return whole if fraction >= 0 else -whole


def lagrange_row(phase):
    mu = Fraction(phase, 16)
    basis = (
        -mu * (mu - 1) * (mu - 2) / 6,
        (mu + 1) * (mu - 1) * (mu - 2) / 2,
        -(mu + 1) * mu * (mu - 2) / 2,
        (mu + 1) * mu * (mu - 1) / 6,
    )
    return tuple(round_away(256 * c) for c in basis)


COEFFICIENTS = tuple(lagrange_row(p) for p in range(16))

SINE_TABLE = tuple(
    math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5)
    for i in range(1024))


def sin_cos(theta):
    q = (theta >> 12) & 0xFFF
    half, index = q >> 10, q & 0x3FF
    low, high = SINE_TABLE[index], SINE_TABLE[1023 - index]
    return ((low, high), (high, -low), (-low, -high), (-high, low))[half]


def beamform(x, weights, shift):
    real = imag = 0
    for k in range(4):
        wi, wq = weights[k]
        xi, xq = x[2 * k], x[2 * k + 1]
        real += wi * xi - wq * xq
        imag += wi * xq + wq * xi
    return sat(rnd(real, shift), 8), sat(rnd(imag, shift), 8)


def interpolate(taps, phase):
    row = COEFFICIENTS[phase]
    real = sum(c * t[0] for c, t in zip(row, taps))
    imag = sum(c * t[1] for c, t in zip(row, taps))
    return sat(rnd(real, 8), 8), sat(rnd(imag, 8), 8)


def rotate(u, theta):
    sine, cosine = sin_cos(theta)
    real = u[0] * cosine - u[1] * sine
    imag = u[0] * sine + u[1] * cosine
    return sat(rnd(real, 11), 8), sat(rnd(imag, 11), 8)


def combine(a, b, wb, shift):
    wa = 128 - wb
    return (sat(rnd(wa * a[0] + wb * b[0], shift), 10),
            sat(rnd(wa * a[1] + wb * b[1], shift), 10))


def crossfade(w0, target, period, start, slot):
    if slot < start or target == w0:
        return w0
    direction = 1 if target > w0 else -1
    steps = min(abs(target - w0), 1 + (slot - start) // (period + 1))
    return w0 + direction * steps


def cordic(x, y):
    x, y = signed(x, 24), signed(y, 24)
    z = 0
    if x < 0:
        x, y, z = signed(-x, 24), signed(-y, 24), 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = signed(x + (y >> i), 24), signed(y - (x >> i), 24)
            z += angle
        else:
            x, y = signed(x - (y >> i), 24), signed(y + (x >> i), 24)
            z -= angle
    return z & 0xFFFF


def estimate(cells, lags):
    best = None
    for k, (real, imag) in enumerate(cells):
        magnitude = abs(real) + abs(imag)
        if best is None or magnitude > best[1]:
            best = (k, magnitude)
    k, magnitude = best
    return k, magnitude, cordic(*cells[k])


# SETTINGS

class Settings:
    def __init__(self, registers):
        def weights(base):
            return tuple((signed(registers[base + k], 8), signed(registers[base + k] >> 8, 8))
                         for k in range(4))
        self.weights_a = weights(REG_WA)
        self.weights_b = weights(REG_WB)
        self.shift_a = registers[REG_SHIFT] & 0xF
        self.shift_b = (registers[REG_SHIFT] >> 8) & 0xF
        self.depth_a = registers[REG_DEPTH_A]
        self.depth_b = registers[REG_DEPTH_B]
        self.phase = registers[REG_INTERP]
        self.freq = registers[REG_NCO_FREQ]
        self.nco_phase = registers[REG_NCO_PHASE]
        self.comb_shift = registers[REG_COMB_SHIFT]
        self.acc_log = registers[REG_ACC_LOG]


class Schedule:
    """Values keyed by the slot from which they hold."""

    def __init__(self, initial):
        self.starts = [0]
        self.values = [initial]

    def add(self, slot, value):
        self.starts.append(slot)
        self.values.append(value)

    def at(self, slot):
        return self.values[bisect.bisect_right(self.starts, slot) - 1]


PRIORITY = {'rsp': 0, 'done': 1, 'rep': 2}


class Packet:
    """One packet to the modem on its way through the output register."""

    def __init__(self, kind, epoch, index, low, high, words, record):
        self.kind = kind
        self.epoch = epoch
        self.rank = (PRIORITY[kind], index)
        self.low, self.high = low, high   # cycles in which it may be queued
        self.words = words
        self.record = record
        self.start = None                 # window of the header's load
        self.load = None                  # window of the last word's load
        self.context = None               # held stretch in which its place is exact
        self.place = None
        self.dropped = False


# TIMELINE OF ONE RESET EPOCH

class Epoch:
    def __init__(self, index, reset_edge, first_high):
        self.index = index
        self.reset_edge = reset_edge
        self.first_high = first_high
        self.end_edge = None           # next reset edge, or the end of the run
        self.slot_cycles = []          # edge at which each slot was presented
        self.samples = []
        self.applies = []              # (slot, Settings)
        self.handovers = []            # (slot, target, period)
        self.dones = []                # one for every accepted HANDOVER
        self.reads = []
        self.outputs = []
        self.reports = []
        self.responses = []

    def slots_before(self, cycle):
        return bisect.bisect_left(self.slot_cycles, cycle)

    def cycle_of(self, slot):
        if slot < 0:
            return self.first_high
        if slot < len(self.slot_cycles):
            return self.slot_cycles[slot]
        return math.inf


# THE BLOCK

class Mendon:
    def __init__(self, lags=LAGS):
        if lags % 2 or lags < 20:
            raise ValueError("LAGS must be even and at least 20")
        self.lags = lags

    # ENTRY
    def run(self, stim, packets, ready=((0, 100),), tail=400):
        self.stim = stim
        self.ready = sorted(ready)
        self.end_cycle = len(stim) + tail
        self._find_epochs()
        packets = list(packets)

        # Reports depend on the APPLYs alone. A first parse finds them, and the second judges
        # every HANDOVER against the DONE packets that the port holds behind those reports.
        self.port_model = False
        self._parse_packets(packets)
        for epoch in self.epochs:
            self._paths(epoch)
        self._report_fifo()
        first_applies = [self._apply_list(epoch) for epoch in self.epochs]

        self.port_model = True
        for epoch in self.epochs:
            epoch.applies, epoch.handovers, epoch.dones, epoch.reads = [], [], [], []
        self._parse_packets(packets)
        if first_applies != [self._apply_list(epoch) for epoch in self.epochs]:
            raise ValueError("the APPLYs differ between the two parses")

        self._walk_port()
        self._check_locks()
        self._check_held_reads()
        for epoch in self.epochs:
            self._combine(epoch)
            self._finish_dones(epoch)
            self._finish_reads(epoch)
        return self.epochs

    @staticmethod
    def _apply_list(epoch):
        return [(slot, vars(settings)) for slot, settings in epoch.applies]

    # RESETS AND SLOTS
    def _find_epochs(self):
        stim = self.stim
        if not stim or stim[0][0] != 0:
            raise ValueError("stimulus must open with rst_n low")
        self.epochs = []
        reset_edge = 0
        epoch = None
        for cycle, line in enumerate(stim):
            rst_n, enable = line[0], line[1]
            if not all(-512 <= value <= 511 for value in line[2:10]):
                raise ValueError("subarray sample at cycle %d is outside 10 bits" % cycle)
            previous = stim[cycle - 1][0] if cycle else 1
            if rst_n == 0 and previous == 1:
                if epoch is not None:
                    epoch.end_edge = cycle
                epoch = None
                reset_edge = cycle
            elif rst_n == 1 and previous == 0:
                if cycle - reset_edge < 8:
                    raise ValueError("reset at cycle %d shorter than 8 cycles" % reset_edge)
                epoch = Epoch(len(self.epochs), reset_edge, cycle)
                self.epochs.append(epoch)
            if epoch is not None and rst_n == 1 and enable and cycle >= epoch.first_high + 2:
                epoch.slot_cycles.append(cycle)
                epoch.samples.append(tuple(line[2:10]))
        if epoch is not None:
            epoch.end_edge = self.end_cycle

    def _epoch_ready(self, cycle):
        for epoch in self.epochs:
            if epoch.first_high + 4 <= cycle <= epoch.end_edge:
                return epoch
        return None

    def _ready_pct(self, cycle):
        pct = self.ready[0][1]
        for start, value in self.ready:
            if start <= cycle:
                pct = value
        return pct

    def _ready_changes(self):
        return [start for start, _ in self.ready[1:]]

    # PACKETS
    def _parse_packets(self, packets):
        items = list(packets)
        reset_edges = {epoch.reset_edge for epoch in self.epochs} | {0}
        abandon_at = {}
        block_start = 0
        for index, item in enumerate(items):
            if item[0] == 'A':
                for word_index in range(block_start, index):
                    abandon_at[word_index] = (item[1], index + 1)
                block_start = index + 1
            elif index and items[index - 1][0] == 'A':
                block_start = index

        self.accepted = []
        self.locks = []                 # (cycle, DONE, lock) of every judged HANDOVER
        pointer = 0
        previous_accept = -1
        self._control_reset(None)
        for cycle in range(self.end_cycle):
            while pointer < len(items) and items[pointer][0] == 'A':
                pointer += 1
            if pointer in abandon_at and cycle >= abandon_at[pointer][0]:
                pointer = abandon_at[pointer][1]
                self._drop_packet()
                continue
            epoch = self._epoch_ready(cycle)
            ready = epoch is not None
            taken = None
            if pointer < len(items) and ready:
                _, offer, word, last = items[pointer]
                if offer <= cycle and cycle > previous_accept:
                    taken = (word, last)
                    previous_accept = cycle
                    pointer += 1
            if cycle in reset_edges and cycle > 0:
                self._control_reset(cycle)
                continue
            if taken is not None:
                self.accepted.append((cycle, taken[0], taken[1]))
                self._word(epoch, cycle, taken[0], taken[1])
        if pointer < len(items):
            raise ValueError("packet words left untaken at the end of the run")

    def _control_reset(self, cycle):
        self.shadow = dict(RESET_VALUES)
        self.in_force_acc_log = RESET_VALUES[REG_ACC_LOG]
        self.malformed = 0
        self.refused = 0
        self.parser = None
        self.apply_busy = None          # (first cycle, earliest end, latest end)
        self.handover_busy = None
        self.last_done = None
        self.weight_target = 0
        self.last_read = None
        self.last_read_length = 0
        self.last_read_held = False
        if cycle is not None:
            for epoch in self.epochs:
                if epoch.end_edge == cycle:
                    for read in epoch.reads:
                        if cycle - read['cycle'] < RESET_MARGIN:
                            raise AmbiguousTiming("READ at %d too near the reset at %d"
                                                  % (read['cycle'], cycle))

    def _drop_packet(self):
        self.parser = None

    def _count_malformed(self):
        self.malformed = min(255, self.malformed + 1)

    def _count_refused(self):
        self.refused = min(255, self.refused + 1)

    def _word(self, epoch, cycle, word, last):
        # A READ may follow a READ at once, because the second one only waits for the
        # first response. Any other word must wait until the responses have been built.
        reading = self.parser is None and word >> 24 == OP_READ
        if self.last_read is not None and not reading and not self.last_read_held:
            quiet = READ_QUIET if self._ready_pct(cycle) == 100 else READ_QUIET_SLOW
            if cycle - self.last_read < quiet:
                raise AmbiguousTiming("word at cycle %d follows a READ at %d" % (cycle, self.last_read))
        state = self.parser
        if state is None:
            self._header(epoch, cycle, word, last)
            return
        if state['kind'] == 'drop':
            if last:
                self.parser = None
            return
        state['data'].append(word)
        expected = state['length']
        count = len(state['data'])
        if state['kind'] == 'write':
            if count == expected and not last:
                self._count_malformed()
                self.parser = {'kind': 'drop'}
                return
            if last and count < expected:
                self._count_malformed()
                self.parser = None
                return
            self._write_word(epoch, cycle, state, state['address'] + count - 1, word)
            if last:
                if state['out_of_range']:
                    self._count_refused()
                self.parser = None
            return
        # commands
        if count == expected and not last:
            self._count_malformed()
            self.parser = {'kind': 'drop'}
            return
        if last and count < expected:
            self._count_malformed()
            self.parser = None
            return
        if last:
            self.parser = None
            if state['kind'] == 'apply':
                self._apply(epoch, cycle, state['data'][0])
            else:
                self._handover(epoch, cycle, state['data'][0], state['data'][1])

    def _header(self, epoch, cycle, word, last):
        opcode, address, length = word >> 24, (word >> 16) & 0xFF, word & 0xFFFF
        if opcode == OP_WRITE:
            span = set(range(address, address + length))
            if not 1 <= length <= 16 or not span <= set(WRITABLE):
                self._count_malformed()
                self.parser = None if last else {'kind': 'drop'}
                return
            if last:
                self._count_malformed()
                return
            busy = self._busy_state(self.apply_busy, cycle, "WRITE during an APPLY")
            self.parser = {'kind': 'write', 'address': address, 'length': length, 'data': [],
                           'blocked': busy, 'out_of_range': False}
            if busy:
                self._count_refused()
            return
        if opcode == OP_READ:
            span = set(range(address, address + length))
            if not last:
                self._count_malformed()
                self.parser = {'kind': 'drop'}
                return
            if not 1 <= length <= 16 or not span <= READABLE:
                self._count_malformed()
                return
            self._read(epoch, cycle, address, length)
            return
        if opcode in (OP_APPLY, OP_HANDOVER):
            expected = 1 if opcode == OP_APPLY else 2
            if last or length != expected:
                self._count_malformed()
                self.parser = None if last else {'kind': 'drop'}
                return
            self.parser = {'kind': 'apply' if opcode == OP_APPLY else 'handover',
                           'length': expected, 'data': []}
            return
        self._count_malformed()
        self.parser = None if last else {'kind': 'drop'}

    def _write_word(self, epoch, cycle, state, address, word):
        if state['blocked']:
            return
        self._busy_state(self.apply_busy, cycle, "WRITE during an APPLY")
        value = word & FIELD_MASK[address]
        if address in (REG_DEPTH_A, REG_DEPTH_B) and value > D_MAX:
            state['out_of_range'] = True
            return
        if address == REG_ACC_LOG and not 8 <= value <= 12:
            state['out_of_range'] = True
            return
        self.shadow[address] = value

    def _busy_state(self, busy, cycle, what):
        if busy is None:
            return False
        first, end_low, end_high = busy
        if cycle < end_low - 8:
            return True
        if cycle > end_high + 8:
            return False
        raise AmbiguousTiming("%s at cycle %d, busy ends between %s and %s"
                              % (what, cycle, end_low, end_high))

    def _late(self, epoch, cycle, slot):
        difference = signed(slot - epoch.slots_before(cycle), 32)
        if abs(difference - 64) < LATE_MARGIN:
            raise AmbiguousTiming("command for slot %d at cycle %d is %d slots from its limit"
                                  % (slot, cycle, difference - 64))
        return difference < 64

    def _end_window(self, epoch, slot):
        low = epoch.cycle_of(slot + LATENCY_RANGE[0])
        high = epoch.cycle_of(slot + LATENCY_RANGE[1]) + 4
        return low, high

    def _apply(self, epoch, cycle, slot):
        busy = self._busy_state(self.apply_busy, cycle, "APPLY during an APPLY")
        late = self._late(epoch, cycle, slot)
        acc_log = self.shadow[REG_ACC_LOG]
        misaligned = acc_log != self.in_force_acc_log and slot % (1 << acc_log)
        if busy or late or slot % 4 or misaligned:
            self._count_refused()
            return
        epoch.applies.append((slot, Settings(self.shadow)))
        self.in_force_acc_log = acc_log
        self.apply_busy = (cycle,) + self._end_window(epoch, slot)

    def _handover(self, epoch, cycle, slot, control):
        if self.port_model:
            lock = self._handover_lock()
            busy = self._busy_state(lock, cycle, "HANDOVER while a handover or its DONE is busy")
            if lock is not None:
                self.locks.append((cycle, self.last_done, busy))
        else:
            # The first parse is only there for the APPLYs.
            try:
                busy = self._busy_state(self.handover_busy, cycle, "")
            except AmbiguousTiming:
                busy = True
        late = self._late(epoch, cycle, slot)
        if busy or late:
            self._count_refused()
            return
        target = 128 if control >> 31 else 0
        period = control & 0xFFFF
        steps = abs(target - self.weight_target)
        epoch.handovers.append((slot, target, period))
        if steps == 0:
            self.handover_busy = (cycle, cycle, self._end_window(epoch, slot)[1])
        else:
            self.handover_busy = (cycle,) + self._end_window(epoch, slot + (steps - 1) * (period + 1))
        self.weight_target = target
        self.last_done = {
            'cycle': cycle,
            'words': [(OP_DONE << 24) | 2, slot & MASK32, control & 0x8000FFFF],
            'pulse': self.handover_busy[1:],
            'state': None,
            'load': None,
            'order': None,
        }
        epoch.dones.append(self.last_done)

    def _handover_lock(self):
        """The window in which a HANDOVER stops being refused: the last word of the DONE loaded."""
        done = self.last_done
        if done is None:
            return None
        if done['pulse'][0] == math.inf:
            return (done['cycle'], math.inf, math.inf)
        self._walk_port()
        if done['load'] is None:
            raise AmbiguousTiming("DONE of slot %d never loaded" % done['words'][1])
        return (done['cycle'],) + done['load']

    def _read(self, epoch, cycle, address, length):
        if self.last_read is not None:
            cycle = max(cycle, self.last_read + self.last_read_length + 8)
        self.last_read = cycle
        self.last_read_length = length
        pct = self._ready_pct(cycle)

        # A READ while pkt_out_ready is held low waits for the port walk to place its response.
        held = pct == 0
        if 0 < pct < 25:
            raise AmbiguousTiming("READ at cycle %d while pkt_out_ready is %d%%" % (cycle, pct))
        self.last_read_held = held
        quiet = READ_QUIET if pct == 100 else READ_QUIET_SLOW
        epoch.reads.append({
            'cycle': cycle,
            'quiet': quiet,
            'held': held,
            'to': None if held else cycle + quiet,
            'done': self.last_done,
            'address': address,
            'length': length,
            'shadow': dict(self.shadow),
            'malformed': self.malformed,
            'refused': self.refused,
            'apply_busy': self.apply_busy,
            'handover_busy': self.handover_busy,
        })

    # DATAPATH
    def _paths(self, epoch):
        slots = len(epoch.samples)
        settings = Schedule(Settings(RESET_VALUES))
        for slot, value in sorted(epoch.applies, key=lambda item: item[0]):
            settings.add(slot, value)
        epoch.settings = settings

        # beamformer
        beam_a, beam_b = [], []
        for n, x in enumerate(epoch.samples):
            s = settings.at(n)
            beam_a.append(beamform(x, s.weights_a, s.shift_a))
            beam_b.append(beamform(x, s.weights_b, s.shift_b))

        # buffers, interpolator and rotator
        a_path, b_path = {}, {}
        zero = (0, 0)
        for s in range(max(0, FILL - 256), slots):
            position = bisect.bisect_right(settings.starts, s) - 1
            st = settings.values[position]
            index = s - st.depth_a
            a_path[s] = beam_a[index] if index >= 0 else zero
            taps = []
            for j in range(4):
                index = s - st.depth_b + 1 - j
                taps.append(beam_b[index] if 0 <= index < slots else zero)
            u = interpolate(taps, st.phase)
            theta = (st.nco_phase + st.freq * (s - settings.starts[position])) & 0xFFFFFF
            b_path[s] = rotate(u, theta)
        epoch.a_path, epoch.b_path = a_path, b_path

        # correlator
        self._correlate(epoch, settings)

    def _combine(self, epoch):
        settings = epoch.settings

        # crossfade weight
        fades = []
        w0 = 0
        for start, target, period in sorted(epoch.handovers):
            fades.append((start, w0, target, period))
            w0 = target

        def wb_at(slot):
            value = 0
            for start, first, target, period in fades:
                if slot >= start:
                    value = crossfade(first, target, period, start, slot)
            return value
        epoch.wb_at = wb_at

        # The last slot waits for the next sample's tap, so it can never leave.
        epoch.outputs = []
        for s in range(FILL, len(epoch.samples) - 1):
            epoch.outputs.append(combine(epoch.a_path[s], epoch.b_path[s], wb_at(s), settings.at(s).comb_shift))

    def _accumulation_starts(self, epoch, settings):
        slots = len(epoch.samples)
        starts = []
        s = FILL
        while s < slots:
            length = 1 << settings.at(s).acc_log
            if s % length == 0:
                starts.append(s)
                s += length
                continue
            s += 1
        # an ACC_LOG change must fall on a boundary of both lengths
        for start in starts:
            length = 1 << settings.at(start).acc_log
            for slot in settings.starts:
                if start < slot < start + length and settings.at(slot).acc_log != settings.at(start).acc_log:
                    raise ValueError("accumulation at %d cut by an ACC_LOG change" % start)
        return starts

    def _correlate(self, epoch, settings):
        slots = len(epoch.samples)
        lags = self.lags
        a4 = {s: (v[0] >> 4, v[1] >> 4) for s, v in epoch.a_path.items()}
        b4 = {s: (v[0] >> 4, v[1] >> 4) for s, v in epoch.b_path.items()}
        previous_phase = None
        window_count = math.ceil(64 / lags) if lags < 64 else 1
        for number, start in enumerate(self._accumulation_starts(epoch, settings)):
            length = 1 << settings.at(start).acc_log
            if start + length > slots:
                break
            window = number % window_count
            if lags >= 64:
                a_delay, b_extra, lag_offset = lags // 2, 0, -(lags // 2)
            else:
                a_delay, b_extra, lag_offset = 32, window * lags, window * lags - 32
            a_seq = [a4[s - a_delay] for s in range(start, start + length)]
            cells = []
            for k in range(lags):
                real = imag = 0
                shift = k + b_extra
                for s, (ai, aq) in zip(range(start, start + length), a_seq):
                    bi, bq = b4[s - shift]
                    real += ai * bi + aq * bq
                    imag += aq * bi - ai * bq
                cells.append((signed(real, 21), signed(imag, 21)))
            k, magnitude, phase = estimate(cells, lags)
            valid = previous_phase is not None
            doppler = (phase - previous_phase) & 0xFFFF if valid else 0
            previous_phase = phase
            epoch.reports.append({
                'slot': start,
                'length': length,
                'lag': k + lag_offset,
                'window': window,
                'magnitude': magnitude,
                'phase': phase,
                'doppler': doppler,
                'valid': valid,
                'cells': cells,
            })

    # REPORT FIFO AND DELIVERY
    def _report_window(self, epoch, report):
        end = report['slot'] + report['length']
        return (epoch.cycle_of(end + REPORT_RANGE[0]), epoch.cycle_of(end + REPORT_RANGE[1]))

    def _report_fifo(self):
        changes = self._ready_changes()
        self.dropped_events = []       # (epoch, earliest cycle, latest cycle)
        for epoch in self.epochs:
            fifo = 0
            last_pct = None
            final_slots = len(epoch.samples)
            for report in epoch.reports:
                low, high = self._report_window(epoch, report)
                end = report['slot'] + report['length']
                if end + REPORT_RANGE[0] > final_slots or low >= epoch.end_edge:
                    report['delivery'] = 'none'
                    continue
                if epoch.end_edge < self.end_cycle:
                    certain = high <= epoch.end_edge - 20
                else:
                    certain = end + REPORT_RANGE[1] <= final_slots
                for change in changes:
                    if low - READY_MARGIN <= change <= (high if high != math.inf else low) + READY_MARGIN:
                        raise AmbiguousTiming("ready change at %d near the report of slot %d"
                                              % (change, report['slot']))
                pct = self._ready_pct(low)
                if pct and last_pct == 0:
                    fifo = 0
                if pct and pct < 25:
                    raise ValueError("pkt_out_ready below 25% is not modelled")
                if pct == 0:
                    if fifo >= 4:
                        report['delivery'] = 'dropped'
                        self.dropped_events.append((epoch, low, high))
                        last_pct = pct
                        continue
                    fifo += 1
                last_pct = pct
                report['delivery'] = 'certain' if certain else 'maybe'
                if pct == 0 and not any(low < start < epoch.end_edge and value
                                        for start, value in self.ready):
                    raise AmbiguousTiming("report of slot %d still held at the end of its epoch"
                                          % report['slot'])
            maybe = [r for r in epoch.reports if r['delivery'] == 'maybe']
            if len(maybe) > 1:
                raise AmbiguousTiming("%d reports may or may not leave epoch %d"
                                      % (len(maybe), epoch.index))
            if maybe and maybe[0] is not [r for r in epoch.reports
                                          if r['delivery'] in ('certain', 'maybe')][-1]:
                raise AmbiguousTiming("an uncertain report is not the last of epoch %d" % epoch.index)

    def _dropped_at(self, epoch, cycle, to):
        count = 0
        for owner, low, high in self.dropped_events:
            if owner is not epoch:
                continue
            if high < cycle:
                count += 1
            elif low <= to:
                raise AmbiguousTiming("READ at %d near a dropped report" % cycle)
        return min(255, count)

    # PACKETS TO THE MODEM
    # Packets are sent whole, and between packets a read response goes first, then a DONE,
    # then the oldest report. While pkt_out_ready is high most of the time, a packet's load is
    # bounded by margins. While it is held low, and in single cycles of it, the walk follows
    # the output register word by word, and is certain of the order.
    def _port_packets(self):
        packets = []
        for epoch in self.epochs:
            for index, report in enumerate(epoch.reports):
                if report.get('delivery') in ('certain', 'maybe'):
                    low, high = self._report_window(epoch, report)
                    packets.append(Packet('rep', epoch, index, low + 1, high + 1, 5, report))
            for index, read in enumerate(epoch.reads):
                packets.append(Packet('rsp', epoch, index, read['cycle'] + 1, read['cycle'] + LOAD_DELAY,
                                      read['length'] + 1, read))
            for index, done in enumerate(epoch.dones):
                low, high = done['pulse']
                if low == math.inf:
                    continue
                if high == math.inf:
                    raise AmbiguousTiming("handover of slot %d may end with the run" % done['words'][1])
                packets.append(Packet('done', epoch, index, low + 1, high + 2, 3, done))
        packets.sort(key=lambda p: (p.low, p.rank))
        return packets

    def _segments(self):
        resets = {epoch.end_edge for epoch in self.epochs if epoch.end_edge < self.end_cycle}
        cuts = {0, self.end_cycle} | resets
        cuts |= {start for start, _ in self.ready if 0 < start < self.end_cycle}
        cuts = sorted(cuts)
        segments = []
        for start, end in zip(cuts, cuts[1:]):
            pct = self._ready_pct(start)
            if segments and segments[-1][2] == pct and start not in resets:
                segments[-1] = (segments[-1][0], end, pct)
            else:
                segments.append((start, end, pct))
        return segments, resets

    @staticmethod
    def _factor(pct):
        return 2 if pct == 100 else 800 // pct

    @staticmethod
    def _drain_window(start, position, factor):
        return (start + position - 1, start + factor * position + 8)

    def _walk_port(self):
        packets = self._port_packets()
        segments, resets = self._segments()
        mode = 'free'                   # free, held (exact) or blind (held, contents unknown)
        busy_until = drain_end = -1
        register, taken, queue, blind = None, 0, [], []
        context, places = 0, 0
        last_pulse = -PULSE_GAP
        pointer = 0

        def place(packet):
            nonlocal places
            packet.context, packet.place = context, places
            places += 1

        def go_blind(reason, packet=None):
            nonlocal mode, register, queue
            for waiting in ([register] if register else []) + queue + ([packet] if packet else []):
                if waiting.kind != 'rep':
                    raise AmbiguousTiming(reason)
                waiting.context = waiting.place = None
                blind.append(waiting)
            register, queue = None, []
            mode = 'blind'

        for number, (start, end, pct) in enumerate(segments):
            if start in resets:
                for waiting in ([register] if register else []) + queue + blind:
                    if waiting.kind != 'done':
                        raise AmbiguousTiming("%s held at the reset at %d" % (waiting.kind, start))
                    waiting.dropped = True
                register, taken, queue, blind = None, 0, [], []
                mode, busy_until, drain_end = 'free', -1, -1

            arrivals = []
            while pointer < len(packets) and packets[pointer].low < end:
                arrivals.append(packets[pointer])
                pointer += 1
            pulse = (pct == 100 and end - start == 1 and 0 < number < len(segments) - 1
                     and segments[number - 1][2] == 0 and segments[number + 1][2] == 0)

            # pkt_out_ready held low
            if pct == 0:
                if mode == 'free':
                    context, places = context + 1, 0
                    mode = 'held'
                    if busy_until >= start - 8:
                        go_blind("the port may be busy when pkt_out_ready falls at %d" % start)
                for k, packet in enumerate(arrivals):
                    if mode == 'blind':
                        go_blind("%s at %d reaches a port in an unknown state" % (packet.kind, packet.low), packet)
                        continue
                    if packet.high >= end - 8:
                        go_blind("%s at %d too near cycle %d" % (packet.kind, packet.low, end), packet)
                        continue
                    if register is not None:
                        queue.append(packet)
                        continue
                    rival = next((other for other in arrivals[k + 1:]
                                  if not (other.kind == packet.kind == 'rep')), None)
                    if rival is not None and rival.low <= packet.high + 2:
                        go_blind("%s and %s may reach an idle port together at %d"
                                 % (packet.kind, rival.kind, packet.low), packet)
                        continue
                    register, taken = packet, 0
                    packet.start = (packet.low, packet.high + LOAD_DELAY)
                    place(packet)
                continue

            # a single cycle of pkt_out_ready takes the standing word
            if pulse:
                for packet in arrivals:
                    go_blind("%s arrives in the single ready cycle %d" % (packet.kind, start), packet)
                if start - last_pulse < PULSE_GAP:
                    go_blind("single ready cycles %d and %d too close" % (last_pulse, start))
                last_pulse = start
                if mode != 'held' or register is None:
                    continue
                if register.kind == 'rep':
                    go_blind("a report word leaves in the single ready cycle %d" % start)
                    continue
                taken += 1
                if taken == register.words:
                    register = None
                    if queue:
                        queue.sort(key=lambda waiting: waiting.rank)
                        register, taken = queue.pop(0), 0
                        register.start = (start, start + LOAD_DELAY)
                        place(register)
                if register is not None and taken == register.words - 1 and register.load is None:
                    register.load = (start, start + LOAD_DELAY)
                continue

            # pkt_out_ready high: the backlog leaves in order, then packets flow
            factor = self._factor(pct)
            drained = mode
            if mode == 'held':
                position = 0
                for packet in ([register] if register else []) + sorted(queue, key=lambda q: q.rank):
                    first = position - (taken if packet is register else 0)
                    last = first + packet.words - 1
                    if packet is not register:
                        packet.start = self._drain_window(start, first, factor)
                        place(packet)
                    if packet.load is None:
                        packet.load = self._drain_window(start, last, factor)
                    position = last + 1
                if position:
                    busy_until = drain_end = start + factor * position + 16
            elif mode == 'blind' and blind:
                busy_until = drain_end = start + factor * 5 * len(blind) + 16
                for packet in blind:
                    packet.start = (packet.low, busy_until)
                    packet.load = (packet.low + packet.words - 1, busy_until)
            if drain_end < start:
                drained = 'free'
            register, taken, queue, blind = None, 0, [], []
            mode = 'free'
            following = segments[number + 1][2] if number + 1 < len(segments) else None

            for packet in arrivals:
                if drained != 'free' and packet.low <= drain_end + LOAD_DELAY:
                    if packet.kind != 'rep':
                        raise AmbiguousTiming("%s at %d while the port drains" % (packet.kind, packet.low))
                    if drained == 'held':
                        place(packet)
                near = sum(other.words for other in packets
                           if other is not packet and other.epoch is packet.epoch
                           and other.low <= packet.high and other.high + 128 >= packet.low)
                wait = factor * (packet.words + near) + 16 + max(0, drain_end - packet.low)
                packet.start = (packet.low, packet.high + wait)
                packet.load = (packet.low + packet.words - 1, packet.high + wait)
                busy_until = max(busy_until, packet.load[1])
                if packet.kind != 'rep' and packet.load[1] >= end - 8 and end < self.end_cycle \
                        and (end in resets or following != pct):
                    raise AmbiguousTiming("%s at %d may still be on the port at %d" % (packet.kind, packet.low, end))

        for waiting in ([register] if register else []) + queue + blind:
            if waiting.kind != 'rep':
                raise AmbiguousTiming("%s still held at the end of the run" % waiting.kind)

        # results
        for epoch in self.epochs:
            for done in epoch.dones:
                done['state'] = 'none' if done['pulse'][0] == math.inf else None
        for packet in packets:
            if packet.kind == 'done':
                done = packet.record
                done['packet'] = packet
                if packet.dropped:
                    done['state'] = 'dropped'
                    done['load'] = (packet.epoch.end_edge, packet.epoch.end_edge)
                else:
                    if packet.load[1] + 16 >= packet.epoch.end_edge:
                        raise AmbiguousTiming("DONE at %d may be cut by the end of its epoch" % packet.low)
                    done['state'] = 'sent'
                    done['load'] = packet.load
            elif packet.kind == 'rsp':
                packet.record['packet'] = packet
                if packet.record['held']:
                    if packet.load is None:
                        raise AmbiguousTiming("held READ at %d never answered" % packet.record['cycle'])
                    packet.record['to'] = packet.load[1]
        self.port_packets = packets

    def _finish_dones(self, epoch):
        packets = [p for p in self.port_packets if p.epoch is epoch and not p.dropped and p.kind != 'done']
        for done in epoch.dones:
            if done['state'] != 'sent':
                continue
            packet = done['packet']
            counts = {'rsp': [0, 0], 'rep': [0, 0]}
            for other in packets:
                started = other.start[1] if other.start else math.inf
                if other.context is not None and other.context == packet.context:
                    before = other.place < packet.place
                    after = not before
                elif other.kind == 'rsp':
                    before = other.high < packet.low or started < packet.low
                    after = other.low > packet.start[1]
                else:
                    before = started < packet.low
                    after = other.low > packet.high
                if other.kind == 'rep' and other.record['delivery'] == 'maybe':
                    before = False
                counts[other.kind][1] += int(not after)
                counts[other.kind][0] += int(before)
            done['order'] = counts['rsp'] + counts['rep']

    def _check_locks(self):
        for cycle, done, busy in self.locks:
            if done['pulse'][0] == math.inf:
                lock = (done['cycle'], math.inf, math.inf)
            else:
                lock = (done['cycle'],) + done['load']
            if self._busy_state(lock, cycle, "HANDOVER near the end of a DONE") != busy:
                raise AmbiguousTiming("HANDOVER at %d judged on an earlier walk of the port" % cycle)

    def _check_held_reads(self):
        # A held READ keeps pkt_in_ready low until its response is loaded, so the parser's
        # cycles hold only for words offered after that.
        cycles = [cycle for cycle, _, _ in self.accepted]
        for epoch in self.epochs:
            for read in epoch.reads:
                if not read['held']:
                    continue
                later = bisect.bisect_right(cycles, read['cycle'])
                if later < len(cycles) and cycles[later] <= read['to'] + 8:
                    raise AmbiguousTiming("word at %d offered while the READ at %d waits"
                                          % (cycles[later], read['cycle']))

    # READ RESPONSES
    def _finish_reads(self, epoch):
        for read in epoch.reads:
            cycle, to = read['cycle'], read['to']
            words = [((OP_READ_RESP << 24) | (read['address'] << 16) | read['length'], MASK32)]
            for address in range(read['address'], read['address'] + read['length']):
                if address == REG_ID:
                    words.append((0x4D480000 | VERSION << 8 | self.lags, MASK32))
                elif address == REG_STATUS:
                    words.append(self._status(epoch, read))
                elif address == REG_COUNTS:
                    dropped = self._dropped_at(epoch, cycle, to)
                    value = read['malformed'] | read['refused'] << 8 | dropped << 16
                    words.append((value, MASK32))
                elif address == REG_SLOT:
                    low = epoch.slots_before(cycle - 4)
                    high = epoch.slots_before(to)
                    mask = MASK32
                    while (low & mask) != (high & mask):
                        mask = (mask << 1) & MASK32
                    words.append((low & mask, mask))
                else:
                    words.append((read['shadow'][address], MASK32))
            epoch.responses.append(words)

    def _status(self, epoch, read):
        cycle, to = read['cycle'], read['to']
        value, mask = 0, MASK32

        def bit_of(busy):
            if busy is None:
                return 0
            first, end_low, end_high = busy
            if to < end_low:
                return 1
            if cycle - 4 > end_high:
                return 0
            return None

        # DONE waiting rises in the cycle after the pulse and falls with the last word loaded.
        done = read['done']
        waiting = 0
        if done is not None and done['state'] != 'none':
            (pulse_low, pulse_high), (load_low, load_high) = done['pulse'], done['load']
            response, packet = read['packet'], done.get('packet')
            ahead = (packet is not None and response.context is not None and response.context == packet.context
                     and response.place < packet.place)
            if cycle - 4 > pulse_high + 1 and (to < load_low or ahead):
                waiting = 1
            elif not (to < pulse_low or cycle - 4 > load_high + 1):
                waiting = None

        bits = ((0, bit_of(read['apply_busy'])), (1, bit_of(read['handover_busy'])), (3, waiting))
        for position, bit in bits:
            if bit is None:
                mask &= ~(1 << position)
            else:
                value |= bit << position

        low = epoch.slots_before(cycle - 4)
        high = epoch.slots_before(to)
        if low >= FILL:
            value |= 4
        elif high >= FILL:
            mask &= ~4

        first = max(0, low - LATENCY_RANGE[1] - 8)
        last = max(0, high - LATENCY_RANGE[0])
        weights = {epoch.wb_at(s) for s in (first, last)}
        weights |= {epoch.wb_at(s) for s in range(first, last + 1, 16)}
        if len(weights) == 1:
            value |= weights.pop() << 8
        else:
            mask &= ~0xFF00
        return value, mask & MASK32


# FILE TEXT

def report_words(report):
    lag = report['lag'] & 0xFF
    mask4 = MASK32
    return [
        ((OP_REPORT << 24) | 4, MASK32),
        (report['slot'] & MASK32, MASK32),
        ((report['phase'] << 16) | (report['window'] << 8) | lag, MASK32),
        ((int(report['valid']) << 31) | report['magnitude'], MASK32),
        (report['doppler'] if report['valid'] else 0, mask4),
    ]


def packet_lines(words):
    return ["%08x %08x %d" % (word, mask, int(i == len(words) - 1))
            for i, (word, mask) in enumerate(words)]


def done_lines(done):
    lines = packet_lines([(word, MASK32) for word in done['words']])
    lines[0] += " %x %x %x %x" % tuple(done['order'])
    return lines


def case_text(epochs):
    outputs, responses, reports, dones = [], [], [], []
    for number, epoch in enumerate(epochs):
        if number:
            for lines in (outputs, responses, reports, dones):
                lines.append("R")
        outputs.extend("%03x %03x" % (i & 0x3FF, q & 0x3FF) for i, q in epoch.outputs)
        for words in epoch.responses:
            responses.extend(packet_lines(words))
        for report in epoch.reports:
            if report.get('delivery') in ('certain', 'maybe'):
                reports.extend(packet_lines(report_words(report)))
        for done in epoch.dones:
            if done['state'] == 'sent':
                dones.extend(done_lines(done))
    return outputs, responses, reports, dones
