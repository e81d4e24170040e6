# Pearlfish-REX reference model

import math
import os
import re

TAPS = 4
LINE_PIXELS = 512
SLOTS = 6
FILLED = 0x8000
IDENTITY = 0x52455801
TAP_POSITIONS = (-3, -1, 1, 3)
YAW_SUM_LIMIT = 85
Y_STEP = 255
CARRY_LIMIT = 2048

# Register addresses
CTRL = 0x000
BANK = 0x004
STATUS = 0x008
DROP_COUNT = 0x00C
LINE_ERROR_COUNT = 0x010
SKIP_COUNT = 0x014
LATTICE_X0 = 0x020
LATTICE_PX = 0x024
LATTICE_Y0 = 0x028
LATTICE_PY = 0x02C
MASK_GEOMETRY = 0x030
LEVELS = 0x040
WINDOW = 0x044
CURVATURE = 0x048
MARGIN = 0x04C
GAIN = 0x050
OFFSET_BASE = 0x060
OFFSET_COMMON_X = 0x080
LINE_COUNT = 0x084
ID = 0x0FC
MASK_BASE = 0x400
MASK_END = 0x7FC

FIELD_MASKS = {
    CTRL: 0x1,
    LATTICE_X0: 0xFFFFF,
    LATTICE_PX: 0xFFFF,
    LATTICE_Y0: 0xFFFF,
    LATTICE_PY: 0xFFFF,
    MASK_GEOMETRY: 0x3F01FF,
    LEVELS: 0x0FFF0FFF,
    WINDOW: 0x07FF07FF,
    CURVATURE: 0x3FFFFFF,
    MARGIN: 0xFFFFFF,
    GAIN: 0x707,
}
SHADOW_REGISTERS = (LATTICE_X0, LATTICE_PX, LATTICE_Y0, LATTICE_PY, MASK_GEOMETRY)

KERNEL = (
    (-2, 128, 2, 0), (-5, 125, 8, -1), (-7, 121, 16, -1), (-9, 115, 24, -2),
    (-9, 107, 34, -4), (-9, 98, 44, -5), (-9, 88, 55, -6), (-8, 77, 66, -7),
    (-7, 66, 77, -8), (-6, 55, 88, -9), (-5, 44, 98, -9), (-4, 34, 107, -9),
    (-2, 24, 115, -9), (-1, 16, 121, -7), (-1, 8, 125, -5), (0, 2, 128, -2),
)

# Cycle windows in which an event may act
OPERATION_CYCLES = 40
RELEASE_CYCLES = 16
LINE_START_CYCLES = 32
UPDATE_CYCLES = 110
SUM_CYCLES = 45
STREAM_START_CYCLES = 30
SAMPLE_BEFORE = 6
SAMPLE_AFTER = 12
SEARCH_CYCLES = 12
SKIPPED_SEARCH_CYCLES = 13
SEARCH_ROWS = 13


class AmbiguousTiming(Exception):
    pass


def read_lags_x(root):
    with open(os.path.join(root, "rtl", "rex_params.vh")) as handle:
        text = handle.read()
    match = re.search(r"`define\s+REX_CORR_LAGS_X\s+(\d+)", text)
    if not match:
        raise RuntimeError("REX_CORR_LAGS_X not found in rtl/rex_params.vh")
    lags = int(match.group(1))
    if lags not in (3, 5, 7):
        raise RuntimeError("REX_CORR_LAGS_X must be 3, 5 or 7, found %d" % lags)
    return lags


def keys_table():
    def keys(distance):
        a = -0.5
        distance = abs(distance)
        if distance <= 1:
            return (a + 2) * distance ** 3 - (a + 3) * distance ** 2 + 1
        if distance < 2:
            return a * distance ** 3 - 5 * a * distance ** 2 + 8 * a * distance - 4 * a
        return 0.0

    def round_away(value):
        magnitude = int(math.floor(abs(value) * 128 + 0.5))
        return magnitude if value >= 0 else -magnitude

    table = []
    for phase in range(16):
        t = (phase + 0.5) / 16
        table.append(tuple(round_away(keys(d)) for d in (t + 1, t, 1 - t, 2 - t)))
    return tuple(table)


def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def shift_floor(value, shift):
    return value >> shift


def rounded(offset):
    return (offset + 128) >> 8


def rounding_error(offset):
    return offset - 256 * rounded(offset)


class Geometry:
    def __init__(self, x0=0, px=0, y0=0, py=0, period=0, rows=0):
        self.x0 = x0
        self.px = px
        self.y0 = y0
        self.py = py
        self.period = period
        self.rows = rows

    @classmethod
    def from_registers(cls, values):
        mask_geometry = values[MASK_GEOMETRY]
        return cls(values[LATTICE_X0], values[LATTICE_PX], values[LATTICE_Y0],
                   values[LATTICE_PY], mask_geometry & 0x1FF, (mask_geometry >> 16) & 0x3F)

    def legal(self, lags_x):
        return self.lattice_legal(lags_x) and 1 <= self.period <= 256 and 1 <= self.rows <= 32

    # The partitions check the pitches only
    def lattice_legal(self, lags_x):
        return self.px >= 256 * max(4, lags_x) and self.py >= 5 * 256


class Line:
    def __init__(self, tap, start):
        self.tap = tap
        self.start = start
        self.end = None
        self.pixels = []
        self.cycles = []
        self.overlong = None
        self.cut = False


class Epoch:
    def __init__(self, index, first, last, reset_cycle):
        self.index = index
        self.first = first
        self.last = last
        self.reset_cycle = reset_cycle
        self.lines = [[] for _ in range(TAPS)]
        self.cut = [None] * TAPS
        self.errors = []
        self.starts = [[] for _ in range(TAPS)]


def split_epochs(words):
    low = [((word >> 57) & 1) == 0 for word in words]
    if not low or not low[0]:
        raise RuntimeError("a run must begin with rst_n low")
    epochs = []
    cycle = 0
    while cycle < len(words) and low[cycle]:
        cycle += 1
    while cycle < len(words):
        first = cycle
        while cycle < len(words) and not low[cycle]:
            cycle += 1
        reset_cycle = cycle if cycle < len(words) else None
        epochs.append(Epoch(len(epochs), first, cycle - 1, reset_cycle))
        while cycle < len(words) and low[cycle]:
            cycle += 1
    return epochs


def parse_tap(words, epoch, tap):
    shift = 14 * tap
    current = None
    for cycle in range(epoch.first, epoch.last + 1):
        field = (words[cycle] >> shift) & 0x3FFF
        if not field & 0x2000:
            continue
        start = bool(field & 0x1000)
        value = field & 0xFFF
        if start:
            if cycle < epoch.first + RELEASE_CYCLES:
                raise AmbiguousTiming("tap %d line start %d too close to the core reset release" % (tap, cycle))
            if current is not None:
                close_line(epoch, current, cycle)
            epoch.starts[tap].append((cycle, len(epoch.lines[tap])))
            current = Line(tap, cycle)
            current.pixels.append(value)
            current.cycles.append(cycle)
        elif current is not None:
            if len(current.pixels) < LINE_PIXELS:
                current.pixels.append(value)
                current.cycles.append(cycle)
                if len(current.pixels) == LINE_PIXELS:
                    current.end = cycle
            elif current.overlong is None:
                current.overlong = cycle
                epoch.errors.append((cycle, tap))
    if current is not None:
        if current.end is not None:
            epoch.lines[tap].append(current)
        elif epoch.reset_cycle is None:
            raise RuntimeError("tap %d ends the run inside a line of %d pixels" % (tap, len(current.pixels)))
        elif len(current.pixels) >= 2:
            current.cut = True
            current.end = current.cycles[-1]
            epoch.cut[tap] = current


def close_line(epoch, line, cycle):
    if line.end is None:
        line.end = cycle
    if len(line.pixels) >= 2:
        epoch.lines[line.tap].append(line)
    else:
        epoch.errors.append((cycle, line.tap))


class Operation:
    # A racing transfer meets a reset or a swap on purpose. A write then may get OKAY or SLVERR, and a read may
    # also get SLVERR with data 0. A read with two values (expect, other) may return either of them whole, and a
    # straddling read takes those two values from the register's change that it meets.
    # A paired operation is offered together with the next one, and a held write raises one of its valids late.
    # Summed reads of a counter are checked only by their total, at the read that carries the total flag.
    def __init__(self, cycle, kind, address, data=0, strobe=0xF, mask=0xFFFFFFFF,
                 phase=0, expect=None, racing=False, other=None, paired=False, hold=None, delay=False,
                 summed=False, total=False, straddle=False):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.strobe = strobe
        self.mask = mask
        self.phase = phase
        self.expect = expect
        self.racing = racing
        self.other = other
        self.paired = paired
        self.hold = hold
        self.delay = delay
        self.summed = summed
        self.total = total
        self.straddle = straddle
        self.response = 0
        self.low = None
        self.high = None

    def encode(self):
        code = {"write": 0, "read": 1, "ignore": 2}[self.kind]
        data = self.data if self.kind == "write" else (self.expect or 0)
        mask = self.mask if self.kind == "read" else 0
        if self.kind == "read" and self.other is not None:
            mask = self.other
        strobe = self.strobe if self.kind == "write" else 0
        flags = int(self.racing) | (int(self.other is not None) << 1) | (int(self.paired) << 2)
        flags |= (int(self.hold == "data") << 3) | (int(self.hold == "address") << 4) | (int(self.delay) << 5)
        flags |= (int(self.summed) << 6) | (int(self.total) << 7)
        value = (self.cycle << 96) | (code << 92) | (strobe << 88) | (self.address << 76)
        value |= (self.response << 74) | (self.phase << 72) | (flags << 64)
        value |= ((data & 0xFFFFFFFF) << 32) | (mask & 0xFFFFFFFF)
        return value


class Timeline:
    def __init__(self):
        self.changes = {}

    def add(self, key, low, high, value):
        self.changes.setdefault(key, []).append((low, high, value))

    def value(self, key, low, high, default=0):
        result = default
        for change_low, change_high, value in self.changes.get(key, []):
            if change_high < low:
                result = value
            elif change_low > high:
                break
            elif value != result:
                raise AmbiguousTiming("%s changes in cycles %d to %d while sampled in %d to %d"
                                      % (key, change_low, change_high, low, high))
        return result


class Model:
    def __init__(self, lags_x):
        if keys_table() != KERNEL:
            raise RuntimeError("kernel table does not match the Keys cubic")
        self.lags_x = lags_x
        self.half = (lags_x - 1) // 2
        self.lag_count = 5 * lags_x

    # Stimulus and register operations
    def run(self, words, operations, aresets=()):
        self.words = words
        self.operations = operations
        self.epochs = split_epochs(words)
        for epoch in self.epochs:
            for tap in range(TAPS):
                parse_tap(words, epoch, tap)
        self.place_operations(aresets)
        self.records = []
        self.events = []
        self.trace = []
        for epoch in self.epochs:
            self.simulate_epoch(epoch)
        self.answer_reads()
        return self.records

    def in_force_at(self, epoch_index, line):
        # Offsets in force for a line, from the last update two or more lines before it
        state = {"ox": [0] * TAPS, "common": 0, "oy": [0] * TAPS}
        for entry in self.trace:
            if entry["epoch"] == epoch_index and entry["line"] + 2 <= line:
                state = entry["after"]
        return state

    def epoch_at(self, cycle):
        for epoch in self.epochs:
            end = epoch.reset_cycle if epoch.reset_cycle is not None else len(self.words)
            if epoch.first <= cycle < end:
                return epoch
        return None

    def place_operations(self, aresets):
        resets = [(epoch.reset_cycle, self.epochs[epoch.index + 1].first)
                  for epoch in self.epochs if epoch.reset_cycle is not None]
        previous_high = 0
        for operation in self.operations:
            low = operation.cycle
            high = max(operation.cycle, previous_high) + OPERATION_CYCLES
            for assert_cycle, release_cycle in resets:
                if low < assert_cycle <= high and not operation.racing:
                    raise AmbiguousTiming("operation at %d is in flight at the core reset %d"
                                          % (operation.cycle, assert_cycle))
                if assert_cycle <= low < release_cycle + RELEASE_CYCLES:
                    low = max(low, release_cycle)
                    high = max(high, release_cycle + RELEASE_CYCLES + OPERATION_CYCLES)
            for assert_cycle, release_cycle in aresets:
                if low < assert_cycle <= high and not operation.racing:
                    raise AmbiguousTiming("operation at %d is in flight at the AXI reset %d"
                                          % (operation.cycle, assert_cycle))
                if assert_cycle <= low < release_cycle:
                    low = release_cycle
                    high = max(high, release_cycle + 8 + OPERATION_CYCLES)
            operation.low = low
            operation.high = high
            previous_high = high
            if operation.kind == "write" and self.epoch_at(low) is None:
                raise AmbiguousTiming("write at %d while the core is in reset" % operation.cycle)

    def operations_in(self, epoch):
        end = epoch.reset_cycle if epoch.reset_cycle is not None else len(self.words)
        return [op for op in self.operations if epoch.first <= op.low < end]

    # Line timing
    def start_of(self, epoch, tap, line):
        lines = epoch.lines[tap]
        if line < len(lines):
            return lines[line].start
        if line == len(lines) and epoch.cut[tap] is not None:
            return epoch.cut[tap].start
        return None

    def latest_start(self, epoch, line):
        starts = [self.start_of(epoch, tap, line) for tap in range(TAPS)]
        return None if None in starts else max(starts)

    def earliest_start(self, epoch, line):
        starts = [s for s in (self.start_of(epoch, tap, line) for tap in range(TAPS)) if s is not None]
        return min(starts) if starts else None

    def latest_end(self, epoch, line):
        return max(epoch.lines[tap][line].end for tap in range(TAPS))

    def next_line_after(self, epoch, tap, cycle_low, cycle_high):
        line = 0
        while True:
            start = self.start_of(epoch, tap, line)
            if start is None:
                return None
            if cycle_low - SAMPLE_AFTER <= start <= cycle_high + SAMPLE_BEFORE:
                raise AmbiguousTiming("tap %d line %d starts at %d inside cycles %d to %d"
                                      % (tap, line, start, cycle_low, cycle_high))
            if start > cycle_high:
                return line
            line += 1

    # Epoch simulation
    def simulate_epoch(self, epoch):
        counts = {len(epoch.lines[tap]) for tap in range(TAPS)}
        if len(counts) != 1:
            raise RuntimeError("epoch %d: taps accepted different line counts %s" % (epoch.index, counts))
        line_total = counts.pop()
        self.interpret_writes(epoch)
        self.line_total = line_total
        self.running_geometry(epoch)

        buffers = [dict() for _ in range(TAPS)]
        arrived = {}
        state = {"ox": [0] * TAPS, "oy": [0] * TAPS, "common": 0,
                 "jitter_x": 0, "jitter_y": 0, "yaw_x": 0, "yaw_y": 0,
                 "held": {}, "carry": [0] * TAPS, "yaw_sum_x": 0}
        in_force = {0: snapshot(state), 1: snapshot(state)}
        next_row = [0] * TAPS
        geometry_index = [None] * TAPS
        zero_rows = set()

        for cycle, tap in epoch.errors:
            self.events.append((cycle, cycle + LINE_START_CYCLES, "line_error", tap, 1))

        for low, high, line, between in self.enable_events:
            if line is None:
                continue
            for tap in range(TAPS):
                arrived[(tap, line)] = True
                if between:
                    arrived[(tap, line + 1)] = True

        for n in range(line_total + 1):
            final = n == line_total
            if final and not any(epoch.cut):
                break
            force = in_force.get(n)
            if force is None:
                force = in_force[n - 1]
                in_force[n] = force
            sums = [None] * TAPS
            for tap in range(TAPS):
                line = epoch.cut[tap] if final else epoch.lines[tap][n]
                if line is None:
                    continue
                geometry_number = self.geometry_for_line(n)
                geometry = self.geometries[geometry_number]
                window = self.sample(epoch, WINDOW, line.start - SAMPLE_BEFORE, line.start + SAMPLE_AFTER)
                levels = self.pixel_levels(line)
                enabled = self.sample(epoch, CTRL, line.start - SAMPLE_BEFORE, line.start + SAMPLE_AFTER) & 1
                words = self.write_stage(tap, line.pixels, levels, window)
                have_row = arrived.get((tap, n), False)
                if enabled and not have_row:
                    self.events.append((line.start, line.start + LINE_START_CYCLES, "mask_late", tap, 1))
                if not final:
                    sums[tap] = self.correlate(tap, n, words, buffers[tap], force, geometry_number,
                                               have_row and n >= 4 and n not in zero_rows)
                if geometry_index[tap] != geometry_number:
                    geometry_index[tap] = geometry_number
                    next_row[tap] = 0
                if geometry.legal(self.lags_x):
                    next_row[tap] = self.resample(epoch, tap, n, line, words, buffers, force,
                                                  geometry_number, next_row[tap], final)
                buffers[tap][n] = words
                buffers[tap].pop(n - SLOTS - 1, None)
                if tap == 0 and not final:
                    self.events.append((line.end, line.end + SUM_CYCLES, "line_count", 0, n + 1))

            if final:
                break
            end = self.latest_end(epoch, n)
            update_low = end
            update_high = end + UPDATE_CYCLES
            if self.sample(epoch, CTRL, update_low, end + SUM_CYCLES) & 1:
                if not self.check_loop_timing(epoch, n):
                    zero_rows.add(n + 2)
                settings = {name: self.sample(epoch, name, update_low, update_high)
                            for name in (CURVATURE, MARGIN, GAIN)}
                result = self.update(state, force, sums, settings, n)
                in_force[n + 2] = snapshot(state)
                for tap in range(TAPS):
                    arrived[(tap, n + 2)] = True
                self.events.append((update_low, update_high, "offsets", None, snapshot(state)))
                if result["saturated"]:
                    self.events.append((update_low, update_high, "saturated", None, 1))
                self.trace.append({"epoch": epoch.index, "line": n, "force": force,
                                   "after": snapshot(state), **result})
            else:
                state["held"] = {}

    def interpret_writes(self, epoch):
        operations = self.operations_in(epoch)
        self.timeline = Timeline()
        shadow = {name: 0 for name in SHADOW_REGISTERS}
        registers = {}
        banks = getattr(self, "banks", None) or [[None] * 256, [None] * 256]
        self.banks = banks
        active = 0
        requested = 0
        self.geometries = [Geometry()]
        self.bank_of_geometry = [0]
        self.geometry_first_line = [0]
        self.geometry_time = [epoch.first]
        self.swap_starts = set()
        self.bank_snapshots = [list(banks[0])]
        self.enable_events = []
        pending = False
        pending_until = None
        enabled = 0
        self.events.append((epoch.first, epoch.first, "illegal", None, 1))
        self.events.append((epoch.first, epoch.first, "bank", None, (0, 0)))
        for operation in operations:
            address = operation.address

            # Refuse a transfer that would wait for a pending swap
            if pending and pending_until is not None and operation.low > pending_until + LINE_START_CYCLES:
                pending = False
            waits = MASK_BASE <= address <= MASK_END or (operation.kind == "write" and
                                                         (address == BANK or address in SHADOW_REGISTERS))
            if pending and waits:
                if pending_until is not None and operation.high >= pending_until:
                    if not (operation.racing and operation.kind != "write" and MASK_BASE <= address <= MASK_END):
                        raise AmbiguousTiming("transfer at %d to %d meets the swap at the line start %d"
                                              % (operation.low, operation.high, pending_until))

                    # Answer a racing mask read from the bank that the swap makes inactive, or else refuse it
                    operation.registers = dict(registers)
                    operation.inactive_bank = list(banks[1 - (active ^ (requested & 1))])
                    continue
                operation.response = 2
                if operation.kind != "write":
                    operation.expect = 0
                    operation.mask = 0xFFFFFFFF
                continue

            if operation.kind != "write":
                operation.shadow = dict(shadow)
                operation.registers = dict(registers)
                operation.inactive_bank = list(banks[1 - (active ^ (requested & 1))])
                continue
            if MASK_BASE <= address <= MASK_END:
                target = 1 - (active ^ (requested & 1))
                index = (address - MASK_BASE) >> 2
                old = banks[target][index]
                new = old if old is not None else 0
                for half in range(2):
                    if (operation.strobe >> (2 * half)) & 3 == 3:
                        new = (new & ~(0xFFFF << (16 * half))) | (operation.data & (0xFFFF << (16 * half)))
                    elif old is None:
                        raise RuntimeError("partial write of the never written mask word %d" % index)
                banks[target][index] = new
                continue
            if address in FIELD_MASKS:
                old = shadow[address] if address in SHADOW_REGISTERS else registers.get(address, 0)
                value = merge_strobes(old, operation.data, operation.strobe) & FIELD_MASKS[address]
                if address in SHADOW_REGISTERS:
                    shadow[address] = value
                else:
                    registers[address] = value
                    self.timeline.add(address, operation.low, operation.high, value)
                if address == CTRL:
                    if value & 1 and not enabled:
                        self.enable_events.append(self.stream_at_enable(epoch, operation))
                    enabled = value & 1
                continue
            if address == BANK and operation.strobe & 1 and operation.data & 1:
                first_line, effect, immediate = self.swap_effect(epoch, operation.low, operation.high)
                if effect is None:
                    pending = True
                    pending_until = None
                    self.events.append((operation.low, operation.high, "bank", None,
                                        (1, active ^ (requested & 1))))
                    continue
                requested += 1
                pending = not immediate
                pending_until = effect
                active_new = active ^ (requested & 1)
                geometry = Geometry.from_registers(shadow)
                self.geometries.append(geometry)
                self.bank_of_geometry.append(active_new)
                self.geometry_first_line.append(first_line)
                self.geometry_time.append(effect)
                self.bank_snapshots.append(list(banks[active_new]))
                illegal = 0 if geometry.legal(self.lags_x) else 1
                if immediate:
                    self.events.append((operation.low, operation.high, "bank", None, (0, active_new)))
                    self.events.append((operation.low, effect + LINE_START_CYCLES, "illegal", None, illegal))
                else:
                    old_active = active ^ ((requested - 1) & 1)
                    self.events.append((operation.low, operation.high, "bank", None, (1, old_active)))
                    self.events.append((effect - 2, effect + LINE_START_CYCLES, "bank", None, (0, active_new)))
                    settle = self.latest_start(epoch, first_line)
                    settle = effect + 600 if settle is None else settle + LINE_START_CYCLES
                    self.events.append((effect - 2, settle, "illegal", None, illegal))

    def running_geometry(self, epoch):
        # Each tap flags the pitches of its line in progress from its first line start on
        for tap in range(TAPS):
            flag = 0
            for cycle, index in epoch.starts[tap]:
                if self.start_of(epoch, tap, index) == cycle:
                    number = self.geometry_for_line(index)
                elif (tap, cycle) in self.swap_starts:
                    number = self.geometry_at(cycle)
                else:
                    # A dropped line takes the geometry that is active at its start
                    for time in self.geometry_time[1:]:
                        if time - SAMPLE_BEFORE <= cycle <= time + LINE_START_CYCLES:
                            raise AmbiguousTiming("tap %d drops a line at %d next to the swap at %d"
                                                  % (tap, cycle, time))
                    number = self.geometry_at(cycle)
                illegal = 0 if self.geometries[number].lattice_legal(self.lags_x) else 1
                if illegal != flag:
                    self.events.append((cycle, cycle + LINE_START_CYCLES, "running_illegal_%d" % tap, tap, illegal))
                    flag = illegal

    def swap_effect(self, epoch, low, high):
        # Count every valid line start, a dropped line's too, and give each tap the geometry from its next line start,
        # which has the number of the next accepted line
        starts = [cycle for tap in range(TAPS) for cycle, _ in epoch.starts[tap]]
        if not starts or high < min(starts) - SAMPLE_BEFORE:
            return 0, high, True
        counted = []
        first_lines = set()
        for tap in range(TAPS):
            for position, (start, index) in enumerate(epoch.starts[tap]):
                # Refuse a request that the line start may or may not count for
                if low - SAMPLE_AFTER <= start <= high + SAMPLE_BEFORE:
                    raise AmbiguousTiming("swap at %d to %d meets tap %d's line start %d" % (low, high, tap, start))
                if start > high:
                    break
            else:
                return None, None, False
            counted.append((tap, start, position))
            first_lines.add(index + 1 if self.start_of(epoch, tap, index) == start else index)
        if len(first_lines) != 1:
            raise AmbiguousTiming("swap at %d to %d takes effect at lines %s in different taps"
                                  % (low, high, sorted(first_lines)))
        effect = max(start for _, start, _ in counted)

        # Refuse a line start that may come before or after the swap
        for tap, start, position in counted:
            following = epoch.starts[tap][position + 1:position + 2]
            if following and following[0][0] <= effect + LINE_START_CYCLES:
                raise AmbiguousTiming("tap %d starts a line at %d next to the swap at %d" % (tap, following[0][0], effect))
            self.swap_starts.add((tap, start))
        return first_lines.pop(), effect, False

    def geometry_for_line(self, line):
        number = 0
        for index, first in enumerate(self.geometry_first_line):
            if index and line >= first:
                number = index
        return number

    def geometry_at(self, cycle):
        number = 0
        for index, time in enumerate(self.geometry_time):
            if index and cycle > time:
                number = index
        return number

    def stream_at_enable(self, epoch, operation):
        line = None
        for tap in range(TAPS):
            next_line = self.next_line_after(epoch, tap, operation.low, operation.high)
            if next_line is None:
                continue
            start = self.start_of(epoch, tap, next_line)
            if start < operation.high + STREAM_START_CYCLES + 10:
                raise AmbiguousTiming("loop enable at %d leaves no time to stream the row of line %d"
                                      % (operation.cycle, next_line))
            if line is not None and line != next_line:
                raise AmbiguousTiming("loop enable at %d falls between the taps' line starts" % operation.cycle)
            line = next_line
        if line is not None and self.geometry_at(operation.high) != self.geometry_for_line(line):
            raise AmbiguousTiming("loop enable at %d streams a row of another bank" % operation.cycle)
        between = True
        if line:
            previous = epoch.lines[0][line - 1]
            between = previous.end is not None and previous.end < operation.low
        return operation.low, operation.high, line, between

    def check_loop_timing(self, epoch, line):
        end = self.latest_end(epoch, line)
        target = line + 2
        if target < self.line_total:
            earliest = self.earliest_start(epoch, target)
            if earliest is not None and earliest < end + UPDATE_CYCLES:
                raise AmbiguousTiming("line %d starts %d cycles after the end of line %d"
                                      % (target, earliest - end, line))
        number = self.geometry_for_line(target)
        low = end + STREAM_START_CYCLES
        high = end + UPDATE_CYCLES

        # A row streamed before the first swap after the core reset is all zeros, whatever line it is for
        if number and self.geometry_at(high) == 0:
            return False
        if self.geometry_at(low) != number or self.geometry_at(high) != number:
            raise AmbiguousTiming("the row for line %d is streamed across a bank swap" % target)
        return True

    def sample(self, epoch, name, low, high):
        return self.timeline.value(name, low, high)

    # Write stage and line buffer
    def pixel_levels(self, line):
        # Give each pixel the levels in force at the pins, where a write near the pixel may apply to it or not
        changes = self.timeline.changes.get(LEVELS, [])
        levels = []
        for column, cycle in enumerate(line.cycles):
            value = 0
            choices = set()
            for low, high, new in changes:
                if high < cycle - SAMPLE_BEFORE:
                    value = new
                elif low <= cycle + SAMPLE_AFTER:
                    choices.add(new)
            flags = {level_flags(line.pixels[column], level) for level in choices | {value}}
            if len(flags) > 1:
                raise AmbiguousTiming("a LEVELS write meets tap %d column %d at %d and changes its flags"
                                      % (line.tap, column, cycle))
            levels.append(value)
        return levels

    def write_stage(self, tap, pixels, levels, window):
        first = window & 0x7FF
        last = (window >> 16) & 0x7FF
        words = []
        for column, value in enumerate(pixels):
            saturation = levels[column] & 0xFFF
            dark = (levels[column] >> 16) & 0xFFF
            flags = 0
            if value >= saturation:
                flags |= 1
            if value <= dark:
                flags |= 2
            global_column = LINE_PIXELS * tap + column
            if global_column < first or global_column > last:
                flags |= 4
            words.append(value | (flags << 12))
        return words

    @staticmethod
    def stored(buffer, row, column):
        words = buffer.get(row)
        if words is None or column >= len(words):
            return FILLED
        return words[column]

    # Strip correlator
    def mask_row_bits(self, geometry_number, row):
        geometry = self.geometries[geometry_number]
        bank = self.bank_snapshots[geometry_number]
        bits = []
        for bit in range(geometry.period):
            word = bank[8 * row + bit // 32]
            if word is None:
                raise RuntimeError("mask row %d reads a never written word" % row)
            bits.append((word >> (bit % 32)) & 1)
        return bits

    def correlate(self, tap, n, words, buffer, force, geometry_number, valid):
        sums = [[0] * self.lags_x for _ in range(5)]
        if not valid:
            return sums
        geometry = self.geometries[geometry_number]
        if not (1 <= geometry.period <= 256 and 1 <= geometry.rows <= 32):
            return sums
        first_line = self.geometry_first_line[geometry_number]
        row = (n - first_line - 2 + rounded(force["oy"][tap])) % geometry.rows
        bits = self.mask_row_bits(geometry_number, row)
        base = LINE_PIXELS * tap + rounded(force["ox"][tap])
        count = len(words)
        rows = []
        for a in range(5):
            r = n - 4 + a
            if a == 4:
                rows.append([word & 0xFFF for word in words])
            else:
                values = []
                for column in range(count):
                    word = self.stored(buffer, r, column)
                    values.append(0 if word & FILLED else word & 0xFFF)
                rows.append(values)
        for b in range(self.lags_x):
            dx = b - self.half
            columns = [c for c in range(count) if bits[(base + c + dx) % geometry.period]]
            for a in range(5):
                values = rows[a]
                sums[a][b] = sum(values[c] for c in columns)
        return sums

    # Tracking loop
    def measure(self, sums, settings, force, tap):
        lags = self.lags_x
        flat = [sums[a][b] for a in range(5) for b in range(lags)]
        peak = max(flat)
        index = flat.index(peak)
        a, b = divmod(index, lags)
        if not (1 <= a <= 3 and 1 <= b <= lags - 2):
            return None
        curvature_x = 2 * peak - sums[a][b - 1] - sums[a][b + 1]
        curvature_y = 2 * peak - sums[a - 1][b] - sums[a + 1][b]
        threshold = settings[CURVATURE]
        if curvature_x <= threshold or curvature_y <= threshold:
            return None
        if 5 * lags * (peak - settings[MARGIN]) - sum(flat) <= 0:
            return None
        fit_x = fit(sums[a][b + 1] - sums[a][b - 1], curvature_x)
        fit_y = fit(sums[a + 1][b] - sums[a - 1][b], curvature_y)
        residual_x = 256 * (b - self.half) + fit_x - rounding_error(force["ox"][tap])
        residual_y = -(256 * (a - 2) + fit_y) - rounding_error(force["oy"][tap])
        return residual_x, residual_y

    def update(self, state, force, sums, settings, n):
        # Hold each tap's first qualified measurement with its row position
        held = state["held"]
        for tap in range(TAPS):
            result = self.measure(sums[tap], settings, force, tap)
            if result is not None and tap not in held:
                held[tap] = result + (n + rounded(force["oy"][tap]),)
        waiting = [n + rounded(force["oy"][tap]) for tap in range(TAPS) if tap not in held]
        released = bool(held) and (not waiting or min(waiting) >= min(entry[2] for entry in held.values()))
        measured = {tap: held[tap][:2] for tap in held} if released else {}
        if released:
            state["held"] = {}
        count = len(measured)
        outcome = {"qualified": sorted(measured), "residuals": measured, "saturated": False,
                   "limited": False, "change_y": [0] * TAPS}
        if count:
            jitter_gain = settings[GAIN] & 7
            yaw_gain = (settings[GAIN] >> 8) & 7
            positions = [TAP_POSITIONS[tap] for tap in sorted(measured)]
            scale = {1: 65536, 2: 32768, 3: 21845, 4: 16384}[count]
            for axis, name in ((0, "x"), (1, "y")):
                residuals = [measured[tap][axis] for tap in sorted(measured)]
                total = sum(residuals)
                jitter = (total * scale) >> 16
                state["jitter_" + name] += shift_floor(jitter - state["jitter_" + name], jitter_gain)
                check_filter(state["jitter_" + name])
                if count >= 3:
                    denominator = count * sum(p * p for p in positions) - sum(positions) ** 2
                    slope_scale = {80: 819, 24: 2731, 56: 1170}[denominator]
                    numerator = count * sum(p * r for p, r in zip(positions, residuals)) - sum(positions) * total
                    yaw = (numerator * slope_scale) >> 16
                    state["yaw_" + name] += shift_floor(yaw - state["yaw_" + name], yaw_gain)
                    check_filter(state["yaw_" + name])

            # Keep x as the common offset plus the tap position times a bounded yaw sum
            value, clipped = saturate16(state["common"] + state["jitter_x"])
            state["common"] = value
            outcome["saturated"] |= clipped
            total = state["yaw_sum_x"] + state["yaw_x"]
            state["yaw_sum_x"] = min(max(total, -YAW_SUM_LIMIT), YAW_SUM_LIMIT)
            outcome["saturated"] |= state["yaw_sum_x"] != total
            outcome["limited"] |= state["yaw_sum_x"] != total
            for tap in range(TAPS):
                value, clipped = saturate16(state["common"] + TAP_POSITIONS[tap] * state["yaw_sum_x"])
                state["ox"][tap] = value
                outcome["saturated"] |= clipped

        # Move y by at most Y_STEP and carry the rest, also in updates without a release
        for tap in range(TAPS):
            change = state["carry"][tap]
            if count:
                change += state["jitter_y"] + TAP_POSITIONS[tap] * state["yaw_y"]
            step = min(max(change, -Y_STEP), Y_STEP)
            carry = change - step
            bounded_carry = min(max(carry, -CARRY_LIMIT), CARRY_LIMIT - 1)
            state["carry"][tap] = bounded_carry
            outcome["change_y"][tap] = change
            value, clipped = saturate16(state["oy"][tap] + step)
            state["oy"][tap] = value
            outcome["saturated"] |= clipped or bounded_carry != carry
        return outcome

    # Resampler
    def resample(self, epoch, tap, n, line, words, buffers, force, geometry_number, row, final):
        geometry = self.geometries[geometry_number]
        first_line = self.geometry_first_line[geometry_number]
        ox = force["ox"][tap]
        oy = force["oy"][tap]
        skipped = 0
        while True:
            y = 256 * first_line + geometry.y0 + row * geometry.py
            position = y - oy
            top = position >> 8
            if top < n - 6:
                skipped += 1
                row += 1
                continue
            break
        # Count skipped rows when the line ends, where the lattice commits them
        if skipped and not final:
            self.events.append((line.end, line.end + LINE_START_CYCLES, "skip", tap, skipped))
        if top > n - 4:
            return row
        fraction_y = position & 0xFF
        count = len(words)
        neighbour = None
        if tap < TAPS - 1:
            if final:
                neighbour_line = epoch.cut[tap + 1]
            else:
                neighbour_line = epoch.lines[tap + 1][n]
            neighbour = (buffers[tap + 1], neighbour_line)
        limit = 511 if tap == TAPS - 1 else 516
        search = n == first_line and owner((geometry.x0 - force["common"]) >> 8) != tap
        first = self.first_offer(tap, search, skipped, owner((geometry.x0 - force["common"]) >> 8) == tap)
        made = first is None
        offered = 0
        j = 0
        while geometry.x0 + j * geometry.px < 2048 * 256:
            x = geometry.x0 + j * geometry.px
            owner_column = (x - force["common"]) >> 8
            if owner(owner_column) == tap:
                if not made:
                    made = self.in_time(tap, line, x - ox, first + offered, skipped)
                    offered += 1
                if not made:
                    if not final:
                        high = max(line.cycles[min(1, len(line.cycles) - 1)], line.start + first + offered)
                        self.events.append((line.start, high + LINE_START_CYCLES, "skip", tap, 1))
                else:
                    record, last = self.cluster(tap, x, ox, top, fraction_y, row, j, count,
                                                buffers[tap], neighbour, limit)
                    if not final or last != 0xFFFF:
                        self.records.append((epoch.index, tap, n, last, record))
            j += 1
        return row + 1

    @staticmethod
    def first_offer(tap, search, skipped, owns_first):
        # Cycles after pixel 0 from which the first owned cluster of a late row takes columns, or None when the row is
        # due from the line start and nothing waits for the generator
        if search:
            if not skipped:
                return SEARCH_CYCLES
            if skipped <= SEARCH_ROWS:
                return SKIPPED_SEARCH_CYCLES
            return skipped + 2
        if skipped:
            return skipped + (1 if owns_first else 2)
        return None

    @staticmethod
    def in_time(tap, line, position, cycles, skipped):
        # A cluster offered while the ones before it are given up takes only columns that pass from its offer on
        for m in range(4):
            local = min(max((position >> 8) - 1 + m - LINE_PIXELS * tap, 0), LINE_PIXELS if tap < TAPS - 1 else 511)
            if local >= len(line.cycles) or (local == 0 and not skipped):
                continue
            if line.cycles[local] - line.cycles[0] < cycles:
                return False
        return True

    def cluster(self, tap, x, ox, top, fraction_y, row, j, count, buffer, neighbour, limit):
        position = x - ox
        left = (position >> 8) - 1
        fraction_x = position & 0xFF
        coefficients = KERNEL[fraction_x >> 4]
        edge = False
        flags = 0
        total = 0
        exempt = False
        highest = 0
        for m in range(4):
            local = left + m - LINE_PIXELS * tap
            if local < 0:
                local = 0
                edge = True
            elif local > limit:
                local = limit
                edge = True
            highest = max(highest, local)
            pair = []
            for r in (top, top + 1):
                if local < LINE_PIXELS:
                    if local >= count:
                        word = FILLED
                        exempt = True
                    else:
                        word = self.stored(buffer, r, local)
                else:
                    neighbour_buffer, neighbour_line = neighbour
                    column = local - LINE_PIXELS
                    if count < LINE_PIXELS:
                        exempt = True
                    if neighbour_line is None or column >= len(neighbour_line.pixels):
                        word = FILLED
                        exempt = True
                    else:
                        word = self.stored(neighbour_buffer, r, column)
                pair.append(word)
            flags |= (pair[0] | pair[1]) >> 12
            upper = 0 if pair[0] & FILLED else pair[0] & 0xFFF
            lower = 0 if pair[1] & FILLED else pair[1] & 0xFFF
            blend = 256 * upper + fraction_y * (lower - upper)
            total += coefficients[m] * blend
        intensity = min(max(total >> 11, 0), 65535)
        record = (1 << 47) | (tap << 45) | (int(edge) << 44) | ((flags & 0xF) << 40)
        record |= ((row % 4096) << 28) | ((j & 0xFFF) << 16) | intensity
        last = 0xFFFF if exempt else min(highest, LINE_PIXELS - 1)
        return record, last

    # Register reads
    def answer_reads(self):
        self.events.sort(key=lambda event: event[0])
        last_clear = {}
        for operation in self.operations:
            if operation.kind == "write":
                continue
            if operation.response or operation.other is not None or operation.summed:
                operation.model_value = operation.expect
                continue
            value = self.read_value(operation, last_clear)
            if isinstance(value, tuple):
                value, other = value
                operation.other = other & operation.mask
            operation.model_value = value
            if operation.kind == "read" and operation.expect is None:
                if value is None:
                    raise RuntimeError("read of 0x%03x at %d has no model value" % (operation.address, operation.cycle))
                operation.expect = value & operation.mask

    def state_events(self, kind, low, high, epoch, default, straddle=False):
        # A straddling read may meet one change, and returns the values before and after it
        value = default
        after = None
        for event_low, event_high, event_kind, tap, payload in self.events:
            if event_kind != kind or event_high < epoch.first:
                continue
            if epoch.reset_cycle is not None and event_low >= epoch.reset_cycle:
                continue
            if event_high < low and after is None:
                value = payload
            elif event_low <= high and payload != (value if after is None else after):
                if not straddle or after is not None:
                    raise AmbiguousTiming("%s changes in cycles %d to %d during a read in %d to %d"
                                          % (kind, event_low, event_high, low, high))
                after = payload
        if straddle:
            return value, value if after is None else after
        return value

    def counted_events(self, kinds, low, high, epoch, since):
        found = []
        for event in self.events:
            event_low, event_high, kind, tap, payload = event
            if kind not in kinds or event_high < max(epoch.first, since):
                continue
            if epoch.reset_cycle is not None and event_low >= epoch.reset_cycle:
                continue
            if event_high < low:
                if event_low <= since:
                    raise AmbiguousTiming("%s in cycles %d to %d meets an earlier read" % (kind, event_low, event_high))
                found.append(event)
            elif event_low <= high:
                raise AmbiguousTiming("%s in cycles %d to %d during a read in %d to %d"
                                      % (kind, event_low, event_high, low, high))
        return found

    def read_value(self, operation, last_clear):
        address = operation.address
        epoch = self.epoch_at(operation.low)
        if epoch is None:
            raise AmbiguousTiming("read at %d while the core is in reset" % operation.cycle)
        low, high = operation.low, operation.high
        registers = operation.registers
        if address == ID:
            return IDENTITY
        if address == CTRL or address in FIELD_MASKS and address not in SHADOW_REGISTERS:
            return registers.get(address, 0)
        if address in SHADOW_REGISTERS:
            return operation.shadow[address]
        if address == BANK:
            states = self.state_events("bank", low, high, epoch, (0, 0), operation.straddle)
            values = [pending | (active << 1) for pending, active in (states if operation.straddle else [states])]
            return tuple(values) if operation.straddle else values[0]
        if address in (STATUS, DROP_COUNT, LINE_ERROR_COUNT, SKIP_COUNT):
            since = max(last_clear.get((epoch.index, address), epoch.first), epoch.first)
            last_clear[(epoch.index, address)] = high
            if address == STATUS:
                value = 0
                for _, _, kind, tap, _ in self.counted_events(("mask_late", "line_error", "skip", "saturated"),
                                                              low, high, epoch, since):
                    bit = {"mask_late": 4, "line_error": 8, "skip": 12}.get(kind)
                    value |= (1 << 17) if bit is None else (1 << (bit + tap))
                value |= self.state_events("illegal", low, high, epoch, 1) << 16
                for tap in range(TAPS):
                    value |= self.state_events("running_illegal_%d" % tap, low, high, epoch, 0) << 18
                return value
            if address == DROP_COUNT:
                return 0
            kind = "line_error" if address == LINE_ERROR_COUNT else "skip"
            total = sum(event[4] for event in self.counted_events((kind,), low, high, epoch, since))
            return min(total, 0xFFFF)
        if OFFSET_BASE <= address < OFFSET_BASE + 32 or address == OFFSET_COMMON_X:
            states = self.state_events("offsets", low, high, epoch, None, operation.straddle)
            values = [offset_field(state, address) for state in (states if operation.straddle else [states])]
            return tuple(values) if operation.straddle else values[0]
        if address == LINE_COUNT:
            counts = self.state_events("line_count", low, high, epoch, 0, operation.straddle)
            return tuple(count & 0xFFFF for count in counts) if operation.straddle else counts & 0xFFFF
        if MASK_BASE <= address <= MASK_END:
            if operation.inactive_bank is None:
                raise AmbiguousTiming("mask read at %d while a swap is pending" % operation.cycle)
            word = operation.inactive_bank[(address - MASK_BASE) >> 2]
            if word is None:
                raise RuntimeError("mask read of a never written word at 0x%03x" % address)
            return word
        return 0


def level_flags(value, levels):
    return (value >= levels & 0xFFF, value <= (levels >> 16) & 0xFFF)


def offset_field(state, address):
    if state is None:
        return 0
    if address == OFFSET_COMMON_X:
        return state["common"] & 0xFFFF
    tap = (address - OFFSET_BASE) >> 3
    key = "oy" if address & 4 else "ox"
    return state[key][tap] & 0xFFFF


def merge_strobes(old, data, strobe):
    value = old
    for byte in range(4):
        if (strobe >> byte) & 1:
            value = (value & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
    return value


def fit(difference, curvature):
    magnitude = (abs(difference) * 128) // curvature
    return magnitude if difference >= 0 else -magnitude


def check_filter(value):
    if not -(1 << 19) <= value < (1 << 19):
        raise RuntimeError("filter state %d leaves 20 bits" % value)


def owner(column):
    if column < 0 or column > 2047:
        return None
    if column < 2:
        return 0
    return (column - 2) // LINE_PIXELS


def snapshot(state):
    return {"ox": list(state["ox"]), "oy": list(state["oy"]), "common": state["common"],
            "jitter_x": state["jitter_x"], "jitter_y": state["jitter_y"],
            "yaw_x": state["yaw_x"], "yaw_y": state["yaw_y"], "carry": list(state["carry"])}


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == "f" * digits or line == "F" * digits:
                break
            values.append(int(line, 16))
    return values


def low_periods(words, bit):
    periods = []
    start = None
    for cycle, word in enumerate(words):
        low = not (word >> bit) & 1
        if low and start is None:
            start = cycle
        elif not low and start is not None:
            periods.append((start, cycle))
            start = None
    return periods


def decode_operation(value):
    kind = ("write", "read", "ignore")[(value >> 92) & 0xF]
    other = value & 0xFFFFFFFF if (value >> 65) & 1 else None
    flags = (value >> 64) & 0xFF
    hold = "data" if flags & 8 else "address" if flags & 16 else None
    operation = Operation(value >> 96, kind, (value >> 76) & 0xFFF, strobe=(value >> 88) & 0xF,
                          mask=0xFFFFFFFF if other is not None else value & 0xFFFFFFFF, phase=(value >> 72) & 3,
                          racing=bool(flags & 1), other=other, paired=bool(flags & 4), hold=hold,
                          delay=bool(flags & 32), summed=bool(flags & 64), total=bool(flags & 128))
    if other is not None:
        operation.expect = (value >> 32) & 0xFFFFFFFF
    if kind == "write":
        operation.data = (value >> 32) & 0xFFFFFFFF
    else:
        operation.file_value = (value >> 32) & 0xFFFFFFFF
    return operation


def check_folder(folder, lags_x):
    words = read_hex(os.path.join(folder, "cycles.hex"), 16)
    operations = [decode_operation(v) for v in read_hex(os.path.join(folder, "axi.hex"), 32)]
    expected = read_hex(os.path.join(folder, "expected.hex"), 24)
    print("check %s: %d cycles, %d operations, %d records" % (folder, len(words), len(operations), len(expected)),
          flush=True)
    model = Model(lags_x)
    records = model.run(words, operations, low_periods(words, 58)[1:])
    made = []
    for tap in range(TAPS):
        for epoch, record_tap, line, last, record in records:
            if record_tap == tap:
                made.append((epoch << 88) | (tap << 80) | (line << 64) | (last << 48) | record)
    failures = 0
    if made != expected:
        failures += 1
        for index, (mine, theirs) in enumerate(zip(made, expected)):
            if mine != theirs:
                print("  record %d differs: model %024x, file %024x" % (index, mine, theirs))
                break
        if len(made) != len(expected):
            print("  the model makes %d records, the file holds %d" % (len(made), len(expected)))
    for operation in operations:
        if operation.kind != "read" or operation.summed:
            continue
        mask = operation.mask
        if operation.address == DROP_COUNT:
            continue
        if operation.address == STATUS:
            mask &= ~0xF
        if (operation.model_value ^ operation.file_value) & mask:
            failures += 1
            print("  read of 0x%03x at cycle %d: model %08x, file %08x, mask %08x"
                  % (operation.address, operation.cycle, operation.model_value, operation.file_value, mask))
    print("  %s (DROP_COUNT and the overflow bits of STATUS depend on cycle timing and are not compared)"
          % ("mismatch" if failures else "match"))
    return failures == 0


if __name__ == "__main__":
    import sys
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lags = read_lags_x(root)
    folders = sys.argv[1:] or sorted(os.path.join(root, "tests", "cases", name)
                                     for name in os.listdir(os.path.join(root, "tests", "cases")))
    results = [check_folder(folder, lags) for folder in folders]
    sys.exit(0 if all(results) else 1)
