# Pearlfish-REX test case generator

import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rex_model import (BANK, CTRL, CURVATURE, DROP_COUNT, GAIN, ID, LATTICE_PX,
                       LATTICE_PY, LATTICE_X0, LATTICE_Y0, LEVELS, LINE_COUNT, LINE_ERROR_COUNT,
                       LINE_PIXELS, MARGIN, MASK_BASE, MASK_GEOMETRY, Model, OFFSET_BASE,
                       OFFSET_COMMON_X, OPERATION_CYCLES, Operation, SAMPLE_AFTER, SAMPLE_BEFORE, SEARCH_CYCLES,
                       SKIPPED_SEARCH_CYCLES, SKIP_COUNT, STATUS, STREAM_START_CYCLES, TAPS, TAP_POSITIONS, UPDATE_CYCLES,
                       WINDOW, level_flags, read_lags_x, rounded)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

RESET_BIT = 1 << 57
ARESET_BIT = 1 << 58
READY_BIT = 1 << 56
IDLE_WORD = RESET_BIT | ARESET_BIT | READY_BIT

OPERATION_SPACING = 48
STRADDLE_READS = 10
STRADDLE_SPACING = 10
OFFSETS = [OFFSET_BASE + 4 * index for index in range(2 * TAPS)]
MID_LINE = 140
READS_PER_LINE = 7
SATURATION_LEVEL = 4000
LOW_SATURATION_LEVEL = 2400
DARK_LEVEL = 40
WINDOW_FIRST = 8
WINDOW_LAST = 2039
TEST_MODE_BIT = 1 << 59
TEST_MODE_TAIL = 100
PAUSE_COLUMN = 100
SATURATING_BURST = 16400
COUNTED_BURST = 600
COUNTED_READS = 8
REGISTER_SWEEP = [CTRL, BANK, STATUS, DROP_COUNT, LINE_ERROR_COUNT, SKIP_COUNT, LATTICE_X0, LATTICE_PX,
                  LATTICE_Y0, LATTICE_PY, MASK_GEOMETRY, LEVELS, WINDOW, CURVATURE, MARGIN, GAIN,
                  OFFSET_COMMON_X, LINE_COUNT, ID]
UNUSED_ADDRESSES = [0x018, 0x054, 0x088, 0x0F8, 0x3FC, 0x800, 0xFFC]
DRIFT_START = 76
DRIFT_LINES = 87
DRIFT_FINAL = 13.6
SWAP_LINE = 175
SWAP_GAP = 12
SPARSE_LINE = 185
SPARSE_GAP = 40
FRACTION_END = 80
BOUND_START = 135
YAW_LINES = 172
STEP_LINES = 78
STEP_SCENE = 62
STEP_Y = (-1.02, 1.78, 1.78, 1.78)
FRACTION_TOLERANCE = 24
FRACTION_SPREAD = 4
YAW_TOLERANCE = 0.2
DISABLE_IN_UPDATE = 50
RESPONSE_DELAY = 12


class Lattice:
    def __init__(self, first_row, x0, px, y0, py):
        self.first_row = first_row
        self.x0 = x0
        self.px = px
        self.y0 = y0
        self.py = py


class Scene:
    def __init__(self, lattices, seed, amplitude=1800.0, background=180.0, sigma=0.75,
                 noise=6.0, motion=None, dark_rows=()):
        self.lattices = lattices
        self.amplitude = amplitude
        self.background = background
        self.sigma = sigma
        self.noise = noise
        self.motion = motion or (lambda row, tap: (0.0, 0.0))
        self.dark_rows = set(dark_rows)
        self.random = random.Random(seed)
        self.seed = seed

    def lattice_at(self, row):
        chosen = self.lattices[0]
        for lattice in self.lattices:
            if row >= lattice.first_row:
                chosen = lattice
        return chosen

    def brightness(self, i, j):
        hashed = ((i * 73856093) ^ (j * 19349663) ^ (self.seed * 83492791)) & 0xFFFFFF
        fraction = (hashed % 1000) / 1000.0
        if fraction > 0.97:
            return 4200.0
        return self.amplitude * (0.6 + 0.8 * fraction)

    def line(self, row, tap, count=LINE_PIXELS):
        if row in self.dark_rows:
            return [max(0, min(4095, int(round(20 + self.random.gauss(0, 3))))) for _ in range(count)]
        shift_x, shift_y = self.motion(row, tap)
        lattice = self.lattice_at(row)
        values = [self.background] * count
        reach = 3.5 * self.sigma
        spread = 2 * self.sigma * self.sigma
        y = row + shift_y
        first_i = math.ceil((y - reach - lattice.y0) / lattice.py)
        last_i = math.floor((y + reach - lattice.y0) / lattice.py)
        origin = LINE_PIXELS * tap + shift_x
        first_j = max(0, math.ceil((origin - reach - lattice.x0) / lattice.px))
        last_j = math.floor((origin + count - 1 + reach - lattice.x0) / lattice.px)
        for i in range(first_i, last_i + 1):
            weight_y = math.exp(-((y - lattice.y0 - i * lattice.py) ** 2) / spread)
            for j in range(first_j, last_j + 1):
                centre = lattice.x0 + j * lattice.px - origin
                if centre >= 2048 - LINE_PIXELS * tap + reach:
                    break
                height = self.brightness(i, j) * weight_y
                for column in range(max(0, math.ceil(centre - reach)), min(count, math.floor(centre + reach) + 1)):
                    values[column] += height * math.exp(-((column - centre) ** 2) / spread)
        return [max(0, min(4095, int(round(v + self.random.gauss(0, self.noise))))) for v in values]


class Case:
    def __init__(self, name, covers, scene):
        self.name = name
        self.covers = covers
        self.scene = scene
        self.words = []
        self.operations = []
        self.aresets = []
        self.row = 0
        self.starts = []
        self.epoch_base = 0
        self.notes = []
        self.pairs = []
        self.joined_ends = []

        # Hold both resets for the first eight cycles
        self.extend(8)
        for t in range(8):
            self.words[t] &= ~(RESET_BIT | ARESET_BIT)

    # Stimulus words
    def extend(self, cycle):
        while len(self.words) <= cycle:
            self.words.append(IDLE_WORD)

    def core_reset(self, cycle, length):
        self.extend(cycle + length)
        for t in range(cycle, cycle + length):
            self.words[t] &= ~RESET_BIT

    def axi_reset(self, cycle, length):
        self.extend(cycle + length)
        for t in range(cycle, cycle + length):
            self.words[t] &= ~ARESET_BIT
        self.aresets.append((cycle, cycle + length))

    def ready_low(self, cycle, length):
        self.extend(cycle + length)
        for t in range(cycle, cycle + length):
            self.words[t] &= ~READY_BIT

    def pixel(self, cycle, tap, value, start=False):
        self.extend(cycle)
        shift = 14 * tap
        field = 0x2000 | (0x1000 if start else 0) | (value & 0xFFF)
        self.words[cycle] &= ~(0x3FFF << shift)
        self.words[cycle] |= field << shift

    def emit(self, cycle, tap, values, gaps=()):
        t = cycle
        gaps = set(gaps)
        for column, value in enumerate(values):
            while t in gaps:
                t += 1
            self.pixel(t, tap, value, column == 0)
            t += 1
        return t

    def lines(self, count, start, skew=(0, 0, 0, 0), gap=0, lengths=None, pause=0):
        base = start
        for index in range(count):
            length = LINE_PIXELS if lengths is None else lengths[index]
            cycles = []
            for tap in range(TAPS):
                values = self.scene.line(self.row, tap)
                values = values[:length] + values[-1:] * (length - LINE_PIXELS)
                first = base + skew[tap]
                self.emit(first, tap, values, range(first + PAUSE_COLUMN, first + PAUSE_COLUMN + pause))
                cycles.append(first)
            self.starts.append(cycles)
            self.row += 1
            base += max(length, LINE_PIXELS) + pause + gap
        return base

    def start(self, line):
        return self.starts[line][0]

    def mid(self, line, offset=MID_LINE):
        return max(self.starts[line]) + offset

    # Register operations
    def write(self, cycle, address, data, strobe=0xF, phase=0, racing=False, delay=False):
        self.operations.append(Operation(cycle, "write", address, data, strobe, phase=phase, racing=racing,
                                         delay=delay))
        return cycle + OPERATION_SPACING

    def read(self, cycle, address, expect=None, mask=0xFFFFFFFF, phase=0, racing=False, other=None,
             straddle=False, summed=False, total=False):
        self.operations.append(Operation(cycle, "read", address, mask=mask, phase=phase, expect=expect,
                                         racing=racing, other=other, straddle=straddle, summed=summed,
                                         total=total))
        return cycle + OPERATION_SPACING

    def pair(self, cycle, address, data, hold=None):
        # Offer a write and a read of one register together, and let finish() order them as the port serves them
        write = Operation(cycle, "write", address, data, hold=hold)
        read = Operation(cycle, "read", address)
        self.operations += [write, read]
        self.pairs.append((write, read))
        return cycle + 2 * OPERATION_SPACING

    def read_lines(self, line, addresses, phase=0):
        # Read only between a line's loop update and its end, where offsets and flags hold still
        for index in range(0, len(addresses), READS_PER_LINE):
            cycle = self.mid(line + index // READS_PER_LINE)
            for address in addresses[index:index + READS_PER_LINE]:
                cycle = self.read(cycle, address, phase=phase)

    def levels(self, cycle):
        cycle = self.write(cycle, LEVELS, SATURATION_LEVEL | (DARK_LEVEL << 16))
        return self.write(cycle, WINDOW, WINDOW_FIRST | (WINDOW_LAST << 16))

    def loop_settings(self, cycle, curvature, margin, gain):
        cycle = self.write(cycle, CURVATURE, curvature)
        cycle = self.write(cycle, MARGIN, margin)
        return self.write(cycle, GAIN, gain)

    def geometry(self, cycle, x0, px, y0, py, period, rows):
        cycle = self.write(cycle, LATTICE_X0, x0)
        cycle = self.write(cycle, LATTICE_PX, px)
        cycle = self.write(cycle, LATTICE_Y0, y0)
        cycle = self.write(cycle, LATTICE_PY, py)
        return self.write(cycle, MASK_GEOMETRY, period | (rows << 16))

    def mask(self, cycle, words):
        for index, word in words:
            cycle = self.write(cycle, MASK_BASE + 4 * index, word)
        return cycle

    def lattice_registers(self, lattice, first_line, period, rows):
        first_row = self.epoch_base + first_line
        index = math.ceil((first_row - lattice.y0) / lattice.py - 1e-9)
        y0 = lattice.y0 + index * lattice.py - first_row
        return (int(round(lattice.x0 * 256)), int(round(lattice.px * 256)), int(round(y0 * 256)),
                int(round(lattice.py * 256)), period, rows)

    def mask_words(self, lattice, first_line, period, rows):
        words = []
        for row in range(rows):
            set_row = (first_line + row - (int(lattice.y0) - self.epoch_base)) % int(lattice.py) == 0
            for word in range((period + 31) // 32):
                value = 0
                for bit in range(32):
                    column = 32 * word + bit
                    if set_row and column < period and (column - int(lattice.x0)) % int(lattice.px) == 0:
                        value |= 1 << bit
                words.append((8 * row + word, value))
        return words

    def setup(self, cycle, lattice, period, rows, curvature=0, margin=0, gain=0, mask=True):
        cycle = self.read(cycle, ID)
        cycle = self.read(cycle, STATUS)
        cycle = self.levels(cycle)
        cycle = self.loop_settings(cycle, curvature, margin, gain)
        cycle = self.geometry(cycle, *self.lattice_registers(lattice, 0, period, rows))
        cycle = self.read(cycle, LATTICE_PX)
        if mask:
            words = self.mask_words(lattice, 0, period, rows)
            cycle = self.mask(cycle, words)
            marked = [index for index, word in words if word] or [words[-1][0]]
            cycle = self.read(cycle, MASK_BASE + 4 * marked[0])
        cycle = self.write(cycle, BANK, 1)
        cycle = self.read(cycle, BANK)
        cycle = self.read(cycle, STATUS)
        return cycle + 2 * OPERATION_SPACING

    def order_pairs(self):
        # Serve the read first after a reset of the AXI side, or after a write, or while the write holds a valid back
        for write, read in self.pairs:
            index = min(self.operations.index(write), self.operations.index(read))
            if {id(op) for op in self.operations[index:index + 2]} != {id(write), id(read)}:
                raise RuntimeError("the pair at cycle %d shares its cycle with another operation" % write.cycle)
            previous = self.operations[index - 1] if index else None
            reset = previous is None or any(previous.cycle < start <= write.cycle for start, _ in self.aresets)
            first, second = (read, write) if write.hold or reset or previous.kind == "write" else (write, read)
            first.paired = True
            second.paired = False
            self.operations[index:index + 2] = [first, second]

    def fill_idle_data(self):
        # Drive random data on every pixel port whose valid is low, which the block must ignore
        generator = random.Random(self.scene.seed)
        for t, word in enumerate(self.words):
            for tap in range(TAPS):
                shift = 14 * tap
                if not word & (0x2000 << shift):
                    word = (word & ~(0xFFF << shift)) | (generator.getrandbits(12) << shift)
            self.words[t] = word
        self.notes.append("Pixel data is random in every cycle in which its tap's valid is low.")

    # Output
    def finish(self, tail=400):
        self.operations.sort(key=lambda op: op.cycle)
        self.order_pairs()
        last_operation = max((op.cycle for op in self.operations), default=0)
        self.extend(max(len(self.words) + tail, last_operation + 4 * OPERATION_SPACING))

    def part_ends(self):
        # Last cycle of each part, and whether that part reads back a FIFO overflow and so may lose records
        return self.joined_ends or [(len(self.words) - 1, hasattr(self, "overflow_status"))]


def evaluate(case, lags_x):
    model = Model(lags_x)
    records = model.run(case.words, case.operations, case.aresets)
    return model, records


def join(name, parts):
    # Run the parts one after another in one run
    # Each part begins with both resets low for eight cycles, so each starts from the reset of both domains,
    # as it does alone. The mask and line buffer SRAMs keep their contents across it.
    joined = copy.deepcopy(parts[0])
    joined.name = name
    joined.covers = "; and after a reset of both domains, ".join(part.covers for part in parts)
    joined.joined_ends = parts[0].part_ends()
    for index, part in enumerate(parts[1:], 2):
        part = copy.deepcopy(part)
        offset = len(joined.words)
        joined.joined_ends += [(end + offset, lossy) for end, lossy in part.part_ends()]
        for operation in part.operations:
            operation.cycle += offset
        joined.words += part.words
        joined.operations += part.operations
        joined.aresets += [(offset, offset + 8)] + [(low + offset, high + offset) for low, high in part.aresets]
        joined.starts += [[cycle + offset for cycle in starts] for starts in part.starts]
        joined.notes.append("Part %d starts at cycle %d." % (index, offset))
        joined.notes += part.notes
    return joined


def write_case(case, model, records):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)

    # Write the per-cycle stimulus
    with open(os.path.join(folder, "cycles.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in case.words))
        handle.write("f" * 16 + "\n")

    # Write the register operations
    with open(os.path.join(folder, "axi.hex"), "w") as handle:
        handle.write("".join("%032x\n" % op.encode() for op in case.operations))
        handle.write("f" * 32 + "\n")

    # Write the expected records by tap
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for tap in range(TAPS):
            for epoch, record_tap, line, last, record in records:
                if record_tap == tap:
                    value = (epoch << 88) | (tap << 80) | (line << 64) | (last << 48) | record
                    handle.write("%024x\n" % value)
        handle.write("f" * 24 + "\n")

    # Write one flag per epoch, set where every record must arrive in order
    # The last epoch of each part ends at the reset that starts the next part or at the end of the run, after the
    # part's drain tail, so it loses no record unless the part overflows a FIFO on purpose.
    strict = {model.epoch_at(end).index for end, lossy in case.part_ends() if not lossy}
    with open(os.path.join(folder, "strict.hex"), "w") as handle:
        handle.write("".join("%02x\n" % (epoch.index in strict) for epoch in model.epochs))
        handle.write("ff\n")

    with open(os.path.join(folder, "GENERATED.txt"), "w") as handle:
        handle.write("Generated by model/cases.py with the command python3 model/cases.py.\n")
        handle.write("Edit the generator or the model, not these files.\n\n")
        handle.write("Run %s covers %s.\n" % (case.name, case.covers))
        handle.write("It lasts %d core cycles, issues %d register operations and expects %d records.\n"
                     % (len(case.words), len(case.operations), len(records)))
        for note in case.notes:
            handle.write(note + "\n")
        if strict:
            numbers = [str(epoch) for epoch in sorted(strict)]
            listed = numbers[0] if len(numbers) == 1 else ", ".join(numbers[:-1]) + " and " + numbers[-1]
            handle.write("Every record of epoch%s %s must arrive in order (strict.hex).\n"
                         % ("s" if len(numbers) > 1 else "", listed))
            if len(strict) < len(model.epochs):
                handle.write("Records of the other epochs may be lost at a core reset.\n")
        else:
            handle.write("No epoch must keep every record (strict.hex), because the run overflows a FIFO.\n")


def loop_report(model, case, first=10):
    errors = []
    for entry in model.trace:
        if entry["line"] < first or not entry["qualified"]:
            continue
        for tap, (rx, ry) in entry["residuals"].items():
            errors.append((abs(rx), abs(ry)))
    if not errors:
        return "no qualified updates"
    mean_x = sum(e[0] for e in errors) / len(errors) / 256
    mean_y = sum(e[1] for e in errors) / len(errors) / 256
    qualified = sum(1 for entry in model.trace if entry["qualified"])
    return ("%d of %d updates qualified, mean residual %.3f px and %.3f rows after line %d"
            % (qualified, len(model.trace), mean_x, mean_y, first))


def tracking_error(model, case, first=0):
    worst = 0.0
    for entry in model.trace:
        if entry["line"] < first:
            continue
        line = entry["line"] + 2
        row = case.epoch_base + line
        for tap in range(TAPS):
            true_x, true_y = case.scene.motion(row, tap)
            worst = max(worst, abs(entry["after"]["ox"][tap] / 256 - true_x),
                        abs(entry["after"]["oy"][tap] / 256 - true_y))
    return worst


def jitter_table(seed, rows, sigma):
    generator = random.Random(seed)
    return [generator.gauss(0, sigma) for _ in range(rows)]


def build_workload(lags_x):
    lines = 110
    jitter_x = jitter_table(11, lines + 8, 0.04)
    jitter_y = jitter_table(12, lines + 8, 0.03)

    def motion(row, tap):
        p = TAP_POSITIONS[tap]
        return (0.3 + 0.004 * row + jitter_x[row] + 0.03 * p,
                0.35 + 0.003 * row + jitter_y[row] + 0.01 * p)

    lattice = Lattice(0, 4, 8, 3, 6)
    case = Case("workload", "sustained back-to-back 512-pixel lines on all taps with the loop on, "
                "mild drift, jitter and yaw, offsets read as loop updates write them, and the saturation level "
                "changed in mid-line", Scene([lattice], 101, motion=motion))
    cycle = case.setup(20, lattice, 8, 6, curvature=40000, margin=20000, gain=0x201)
    case.lines(lines, cycle)
    case.write(case.mid(1), CTRL, 1)
    for line in (40, 80, 105):
        case.read_lines(line, OFFSETS + [OFFSET_COMMON_X, STATUS])

    # Lower the saturation level in mid-line and raise it again in the next line
    low_levels = LOW_SATURATION_LEVEL | (DARK_LEVEL << 16)
    line, cycle = quiet_levels_cycle(case, 70, low_levels)
    case.write(cycle, LEVELS, low_levels)
    line, cycle = quiet_levels_cycle(case, line + 1, low_levels)
    case.write(cycle, LEVELS, SATURATION_LEVEL | (DARK_LEVEL << 16))

    # Read offsets every few cycles while a loop update writes them
    for line in (60, 95):
        for index in range(STRADDLE_READS):
            address = (OFFSET_BASE, OFFSET_COMMON_X)[index % 2]
            case.read(case.start(line) + STRADDLE_SPACING * (index + 1), address, straddle=True)
    case.finish()
    cycle = len(case.words) - 300
    cycle = case.read(cycle, LINE_COUNT)
    cycle = case.read(cycle, DROP_COUNT)
    case.read(cycle, SKIP_COUNT)
    case.finish(0)
    return case





def quiet_levels_cycle(case, first, other):
    # Find a cycle in mid-line where a LEVELS write changes the flags of no pixel that it may or may not reach,
    # and of some pixel after those, from line first on
    levels = SATURATION_LEVEL | (DARK_LEVEL << 16)

    def changed(low, high):
        for cycle in range(low, high):
            for tap in range(TAPS):
                field = (case.words[cycle] >> (14 * tap)) & 0x3FFF
                if field & 0x2000 and level_flags(field & 0xFFF, levels) != level_flags(field & 0xFFF, other):
                    return True
        return False

    for line in range(first, len(case.starts) - 1):
        end = min(case.starts[line + 1])
        for cycle in range(case.mid(line), end - 100):
            if not changed(cycle - SAMPLE_AFTER, cycle + OPERATION_CYCLES + SAMPLE_BEFORE + 1) and \
                    changed(cycle + OPERATION_CYCLES + SAMPLE_BEFORE + 1, end):
                return line, cycle
    raise RuntimeError("no line from %d on has a quiet cycle for a LEVELS write" % first)


def build_stall(lags_x):
    pitch = max(4, lags_x)
    lattice = Lattice(0, 2.3, pitch, 0.4, 5)
    case = Case("stall", "rec_ready alternating, random stalls, and stalls of exactly 150 cycles "
                "at the densest legal lattice (R4, R18)", Scene([lattice], 202))
    cycle = case.setup(20, lattice, pitch, 5, mask=False)
    case.lines(48, cycle)

    # Alternate rec_ready for the first lines
    for t in range(case.start(2), case.start(16)):
        if t % 2:
            case.ready_low(t, 1)

    # Stall at random
    generator = random.Random(203)
    t = case.start(16)
    while t < case.start(31):
        if generator.random() < 1 / 40:
            length = generator.randint(1, 40)
            case.ready_low(t, length)
            t += length
        t += 1

    # Stall exactly the stated bound in dense sweeps
    for line in (34, 39, 44):
        case.ready_low(case.start(line) + 60, 150)
    case.ready_low(case.start(46) + 300, 150)
    case.notes.append("Rows are due in lines 4, 9, 14 and so on, and the 150-cycle stalls start 60 cycles "
                      "into lines 34, 39 and 44.")

    cycle = case.mid(45)
    cycle = case.read(cycle, STATUS)
    case.read(cycle, DROP_COUNT)
    case.finish()
    return case


def build_overstall(lags_x):
    pitch = max(4, lags_x)
    lattice = Lattice(0, 2.3, pitch, 0.4, 5)
    case = Case("overstall", "a rec_ready stall beyond the stated bound during a dense sweep, "
                "with the overflow flag and the drop counter (R18)", Scene([lattice], 303))
    cycle = case.setup(20, lattice, pitch, 5, mask=False)
    case.lines(28, cycle)
    stall_start = case.start(13) + 100
    stall_end = case.start(20) + 100
    case.ready_low(stall_start, stall_end - stall_start)
    cycle = case.mid(21)
    cycle = case.read(cycle, STATUS)
    case.overflow_status = case.operations[-1]
    cycle = case.read(cycle, DROP_COUNT)
    case.overflow_count = case.operations[-1]
    cycle = case.read(cycle, DROP_COUNT)
    case.read(cycle, STATUS)
    case.finish()
    return case


def build_short(lags_x):
    lattice = Lattice(0, 4.6, 8, 2.75, 5)
    case = Case("short", "one-pixel lines, short lines, pixel gaps, overlong lines, stray pixels, a saturated "
                "line error counter, a counter read while it counts in every cycle, an illegal x pitch, every "
                "register written and read, writes with every strobe clear, and a power-up reset in test mode held "
                "through the first line (R10)",
                Scene([lattice], 404))
    scene = case.scene

    # Read every register at its reset value
    cycle = 20
    for address in REGISTER_SWEEP + OFFSETS:
        cycle = case.read(cycle, address)

    # Write ones to every register and unused address, then read them back
    # Bit 0 of CTRL and BANK stays clear, because a one would start the loop or request a swap.
    for address in REGISTER_SWEEP + OFFSETS + UNUSED_ADDRESSES:
        cycle = case.write(cycle, address, 0xFFFFFFFE if address in (CTRL, BANK) else 0xFFFFFFFF)

    # Write with every strobe clear, which must neither request a swap, start the loop nor change a shadow
    for address in (BANK, CTRL, LATTICE_PX):
        cycle = case.write(cycle, address, 0x00000001, strobe=0x0)
    for address in REGISTER_SWEEP + OFFSETS[:2] + UNUSED_ADDRESSES:
        cycle = case.read(cycle, address)

    cycle = case.setup(cycle, lattice, 8, 5, mask=False)

    def line(start, length, gaps=()):
        ends = []
        for tap in range(TAPS):
            values = scene.line(case.row, tap)
            values = values[:length] + values[-1:] * (length - LINE_PIXELS)
            ends.append(case.emit(start, tap, values, gaps))
        case.starts.append([start] * TAPS)
        case.row += 1
        return max(ends)

    def dropped(start, count=1):
        for t in range(start, start + count):
            for tap in range(TAPS):
                case.pixel(t, tap, 1000 + tap, True)
        return start + count

    # Send stray pixels before the first line start
    for t in range(cycle, cycle + 30):
        for tap in range(TAPS):
            case.pixel(t, tap, 777)
    t = cycle + 40

    t = line(t, 512)

    # Hold test_mode from the power-up reset to the end of the first line
    # In test mode the reset ports act at once, so the partitions leave reset with rst_n and must take the first line.
    case.extend(t + TEST_MODE_TAIL)
    for cycle in range(t + TEST_MODE_TAIL):
        case.words[cycle] |= TEST_MODE_BIT
    case.notes.append("test_mode is 1 from cycle 0 to cycle %d, through the power-up reset and line 0." % (t + TEST_MODE_TAIL - 1))

    line_count_read = t
    t += 300
    t = line(t, 300)
    t += 100
    t = dropped(t)
    t += 60
    generator = random.Random(405)
    gaps = [t + k for k in range(1, 700) if generator.random() < 0.12]
    t = line(t, 512, gaps)
    t = line(t, 2)
    t += 60
    case.extend(t)
    case.words[t] |= 0x1000 | (0x1000 << 14) | (0x1000 << 28) | (0x1000 << 42)
    t += 30
    t = line(t, 520)
    t = dropped(t)
    t = line(t, 512)
    t = dropped(t) + 100
    t = line(t, 100)
    t += 50
    for _ in range(10):
        t = line(t, 512)

    # Saturate the line error counter with one-pixel lines in every cycle
    burst_start = t + 20
    t = dropped(burst_start, SATURATING_BURST)
    t += 20
    for _ in range(16):
        t = line(t, 512)

    # Read the line error counter while one-pixel lines count in every cycle, and check the reads by their total
    count_start = t + 100
    t = dropped(count_start, COUNTED_BURST)
    t = line(t + 100, 512)
    for index in range(COUNTED_READS):
        case.read(count_start + 20 + index * COUNTED_BURST // COUNTED_READS, LINE_ERROR_COUNT, summed=True)
    case.read(count_start + COUNTED_BURST + 160, LINE_ERROR_COUNT, total=True)

    for index in range(STRADDLE_READS):
        case.read(line_count_read + STRADDLE_SPACING * index, LINE_COUNT, straddle=True)
    cycle = case.start(1) - 250
    cycle = case.read(cycle, LINE_COUNT)
    cycle = case.read(cycle, STATUS)
    case.read(case.mid(8), STATUS)
    case.read(case.mid(8) + OPERATION_SPACING, LINE_ERROR_COUNT)
    cycle = case.write(case.mid(17) - 2 * OPERATION_SPACING, LINE_ERROR_COUNT, 0)
    case.write(cycle, STATUS, 0xFFFFFFFF)
    cycle = case.read(case.mid(17), LINE_ERROR_COUNT, expect=0xFFFF)
    cycle = case.read(cycle, STATUS)
    case.read(cycle, LINE_ERROR_COUNT, expect=0)

    # Swap to an x pitch half a pixel below the smallest legal one, then back to the lattice
    narrow = max(4, lags_x) - 0.5
    case.geometry(case.mid(18), *case.lattice_registers(Lattice(0, 4.6, narrow, 2.75, 5), 21, 8, 5))
    case.write(case.mid(19), BANK, 1)
    cycle = case.read(case.mid(22), STATUS)
    case.read(cycle, LATTICE_PX)
    case.geometry(case.mid(23), *case.lattice_registers(lattice, 26, 8, 5))
    case.write(case.mid(24), BANK, 1)
    cycle = case.read(case.mid(27), STATUS)
    case.read(cycle, BANK)
    case.notes.append("Line 6 is 100 pixels long and extracts a row from lines 2 (pixel gaps) and 3 "
                      "(two pixels), so its records carry the filled flag. A one-pixel line 100 cycles "
                      "before line 6 already has that row due.")
    case.notes.append("Cycles %d to %d start a one-pixel line in every tap and every cycle, %d line errors "
                      "in all, so that LINE_ERROR_COUNT saturates at 0xFFFF."
                      % (burst_start, burst_start + SATURATING_BURST - 1, TAPS * SATURATING_BURST))
    case.notes.append("Cycles %d to %d start a one-pixel line in every tap and every cycle while LINE_ERROR_COUNT "
                      "is read %d times, and the reads must add up to %d." % (count_start, count_start + COUNTED_BURST - 1,
                                                                            COUNTED_READS + 1, TAPS * COUNTED_BURST))
    case.notes.append("Lines 21 to 25 have an illegal x pitch of %g pixels and make no records. Line 26 "
                      "returns to the lattice, whose first row is due in line 31." % narrow)
    t = illegal_mask_geometry(case, lattice, t)
    window_mid_line(case, t)
    case.finish()
    cycle = len(case.words) - 300
    cycle = case.read(cycle, LINE_COUNT)
    case.read(cycle, LINE_ERROR_COUNT)
    case.finish(0)
    return case


# Mask geometries that are illegal with legal pitches, each active for ten lines before the lattice returns
ILLEGAL_MASKS = ((0, 5), (267, 5), (193, 38))
GEOMETRY_LINES = 10

# Window written in mid-line and the cycles into the line at which the write starts
MID_WINDOW = 504 | (1688 << 16)
WINDOW_CYCLE = 262


def illegal_mask_geometry(case, lattice, cycle):
    # Swap to each illegal mask period or row count, then back to a legal one
    first = len(case.starts)
    geometries = ILLEGAL_MASKS + ((8, 5),)
    end = case.lines(GEOMETRY_LINES * len(geometries), cycle + 100)
    for index, (period, rows) in enumerate(geometries):
        line = first + GEOMETRY_LINES * index + 1
        case.geometry(case.mid(line - 2), *case.lattice_registers(lattice, line, period, rows))
        case.write(case.mid(line - 1), BANK, 1)
        cycle = case.read(case.mid(line + 2), STATUS)
        case.read(cycle, MASK_GEOMETRY)
    case.notes.append("Lines %d to %d run on mask periods and row counts of %s with legal pitches, %d lines each, "
                      "and make no records. Line %d returns to a legal mask geometry."
                      % (first + 1, first + GEOMETRY_LINES * len(ILLEGAL_MASKS),
                         ", ".join("%d and %d" % geometry for geometry in ILLEGAL_MASKS), GEOMETRY_LINES,
                         first + GEOMETRY_LINES * len(ILLEGAL_MASKS) + 1))
    return end


def window_mid_line(case, cycle):
    # Write WINDOW in mid-line into the lower row of a cluster row, then back into the upper row of the next
    # A record flags the outside pixels of both its rows, so only these rows show a window taken in mid-line.
    first = len(case.starts)
    case.lines(16, cycle)
    line = first + (4 - first) % 5
    case.write(case.mid(line, WINDOW_CYCLE), WINDOW, MID_WINDOW)
    case.write(case.mid(line + 4, WINDOW_CYCLE), WINDOW, WINDOW_FIRST | (WINDOW_LAST << 16))
    case.notes.append("WINDOW is written %d cycles into line %d, the lower row of a cluster row, and written back "
                      "in line %d, the upper row of the next. Each write takes effect at the next line."
                      % (WINDOW_CYCLE, line, line + 4))


def build_skew(lags_x):
    jitter = jitter_table(21, 60, 0.03)

    def motion(row, tap):
        return (0.3 + 0.01 * row + jitter[row], 0.2 + 0.005 * row + 0.5 * jitter[row + 1])

    # Repeat the pitch of 7 over a period of seven mask words, in which every word differs from the first
    period = 32 * 7
    lattice = Lattice(0, 3, 7, 2, 5)
    case = Case("skew", "taps up to 16 cycles apart, a mask period of 224 pixels (seven words) that does not "
                "divide 512, a rec_ready stall in every line, and a loop enable whose stream waits for an update's "
                "stream (R13, R16)", Scene([lattice], 505, motion=motion))
    cycle = case.setup(20, lattice, period, 5, curvature=40000, margin=20000, gain=0x201)
    cycle = case.lines(20, cycle, skew=(0, 0, 16, 16))
    case.lines(24, cycle + 24, skew=(16, 0, 9, 3))
    case.write(case.mid(1), CTRL, 1)

    # Stall rec_ready once a line, so that the skewed taps drain unevenly and leave pairs of taps to the merge
    generator = random.Random(506)
    for line in range(4, 42):
        case.ready_low(case.start(line) + generator.randint(20, 380), generator.randint(20, 120))
    for line in (16, 30, 41):
        case.read_lines(line, OFFSETS + [STATUS])

    # Disable and enable the loop again after an update has sampled the enable, so that the enable's stream
    # request arrives while the update's seven-word stream runs and waits for it
    end = max(case.starts[QUEUE_LINE]) + LINE_PIXELS - 1
    cycle = case.write(end + QUEUE_WRITE, CTRL, 0)
    case.write(cycle - OPERATION_SPACING + QUEUE_GAP, CTRL, 1)
    case.notes.append("The loop is disabled %d cycles after the last pixel of line %d at the latest tap, once the "
                      "update has sampled the enable, and enabled again right after, while the update streams."
                      % (QUEUE_WRITE, QUEUE_LINE))
    case.finish()
    return case


# Line of run skew whose update meets a loop enable, and the cycles of the two writes after its last pixel
QUEUE_LINE = 24
QUEUE_WRITE = 48
QUEUE_GAP = 10


def build_core_reset(lags_x):
    jitter = jitter_table(31, 60, 0.03)

    def motion(row, tap):
        return (0.3 + 0.005 * row + jitter[row], 0.3 + 0.5 * jitter[row + 1])

    lattice = Lattice(0, 4, 8, 3, 6)
    case = Case("core_reset", "core resets alone swept over the phases of a register write and of a read "
                "crossing, a core reset swept over a mask write, a core reset in mid-traffic with a swap pending, a "
                "response waiting and rec_ready low, an AXI access in the first cycle after it and pixel traffic on "
                "through the reset (R14)", Scene([lattice], 606, motion=motion))
    cycle = sweep_core_reset(case, 20)
    cycle = sweep_mask_reset(case, cycle)
    cycle = case.setup(cycle, lattice, 8, 6, curvature=40000, margin=20000, gain=0x201)
    cycle = case.lines(19, cycle)
    case.write(case.mid(1), CTRL, 1)
    case.read_lines(12, OFFSETS[:6] + [STATUS])

    # Reset in the middle of line 18 while its pixels keep coming
    # A swap request is pending at the reset, a write response waits on the bus through it, and rec_ready is low
    # across it.
    reset_start = case.start(18) + 300
    case.write(case.start(18) + 150, BANK, 1)
    case.write(reset_start - 20, CURVATURE, 40000, racing=True, delay=True)
    case.ready_low(reset_start - 40, 100)
    case.core_reset(reset_start, 24)
    release = reset_start + 24
    case.notes.append("The core reset holds rst_n low in cycles %d to %d, in the middle of line 18; "
                      "the sensor keeps sending that line's pixels. The epoch after it starts at line 19."
                      % (reset_start, release - 1))
    case.notes.append("A swap requested in cycle %d is still pending at that reset, the response of the CURVATURE "
                      "write from cycle %d waits %d aclk cycles for bready, and rec_ready is low in cycles %d to %d."
                      % (case.start(18) + 150, reset_start - 20, RESPONSE_DELAY, reset_start - 40, reset_start + 59))

    # Continue the traffic as a new epoch
    next_start = case.start(18) + LINE_PIXELS
    case.epoch_base = case.row
    case.starts = []
    case.lines(22, next_start)
    cycle = case.read(release, ID)
    cycle = case.levels(cycle)
    cycle = case.read(cycle, STATUS)
    cycle = case.read(cycle, BANK)
    cycle = case.read(cycle, CTRL)
    cycle = case.read(cycle, LATTICE_PX)
    cycle = case.loop_settings(cycle, 40000, 20000, 0x201)
    cycle = case.geometry(cycle, *case.lattice_registers(lattice, 5, 8, 6))
    words = case.mask_words(lattice, 5, 8, 6)
    cycle = case.mask(cycle, words)
    if cycle > case.mid(2):
        raise RuntimeError("the settings after the core reset reach into line 2")

    # Read STATUS while the taps run on the reset geometry
    case.read(case.mid(2), STATUS)
    case.write(case.mid(3), BANK, 1)
    case.read(case.mid(4), BANK)
    case.write(case.mid(6), CTRL, 1)
    case.read_lines(18, OFFSETS + [STATUS, SKIP_COUNT])
    case.finish()
    return case


# Offsets of a reset's first low cycle from the start of the transfer that it meets
SWEEP_OFFSETS = range(-2, 9)
SWEEP_SPACING = 256
MASK_SWEEP_WORD = 240
MASK_SWEEP_OLD = 0x5AA5C33C


def sweep_core_reset(case, cycle):
    # Align each transfer to the first aclk phase, so that an offset is the same phase of every crossing
    cycle += -cycle % 4
    first = cycle
    for offset in SWEEP_OFFSETS:
        value = 0x100 + offset + 2
        case.write(cycle, CURVATURE, value, phase=1, racing=True)
        case.core_reset(cycle + offset, 6)
        case.read(cycle + 128, CURVATURE, expect=value, other=0)
        cycle += SWEEP_SPACING
    for offset in SWEEP_OFFSETS:
        value = 0x200 + offset + 2
        case.write(cycle, CURVATURE, value)
        case.read(cycle + 64, CURVATURE, expect=value, other=0, phase=1, racing=True)
        case.core_reset(cycle + 64 + offset, 6)
        case.read(cycle + 192, CURVATURE, expect=0)
        cycle += SWEEP_SPACING
    case.notes.append("Cycles %d to %d sweep a six-cycle core reset from two cycles before to eight cycles after "
                      "the start of a CURVATURE write, then of a CURVATURE read." % (first, cycle))
    return cycle


def sweep_mask_reset(case, cycle):
    # Sweep a core reset over mask writes whose old and new values have no bit in common, so that a torn word shows
    cycle += -cycle % 4
    first = cycle
    for index in range(len(SWEEP_OFFSETS)):
        cycle = case.write(cycle, MASK_BASE + 4 * (MASK_SWEEP_WORD + index), MASK_SWEEP_OLD)
    cycle += -cycle % 4
    for index, offset in enumerate(SWEEP_OFFSETS):
        address = MASK_BASE + 4 * (MASK_SWEEP_WORD + index)
        case.write(cycle, address, MASK_SWEEP_OLD ^ 0xFFFFFFFF, phase=1, racing=True)
        case.core_reset(cycle + offset, 6)
        case.read(cycle + 128, address, expect=MASK_SWEEP_OLD ^ 0xFFFFFFFF, other=MASK_SWEEP_OLD)
        cycle += SWEEP_SPACING
    case.notes.append("Cycles %d to %d sweep a six-cycle core reset from two cycles before to eight cycles after "
                      "the start of a MASK write." % (first, cycle))
    return cycle


def build_axi_reset(lags_x):
    jitter = jitter_table(41, 60, 0.03)

    def motion(row, tap):
        return (0.3 + 0.005 * row + jitter[row], 0.25 + 0.5 * jitter[row + 1])

    lattice = Lattice(0, 4, 8, 3, 6)
    case = Case("axi_reset", "an AXI reset alone in mid-traffic, a write and a read offered together in the first cycle after it, "
                "and AXI resets alone swept over the phases of a register write and of a read crossing",
                Scene([lattice], 707, motion=motion))
    # Set the peak margin just below tap 0's excess in line 17 at 25 lags, so that the margin decides that line before the offsets are read
    cycle = case.setup(20, lattice, 8, 6, curvature=40000, margin=78400, gain=0x201)
    case.lines(28, cycle)
    case.write(case.mid(1), CTRL, 1)
    cycle = case.mid(10)
    cycle = case.read(cycle, OFFSET_BASE)
    case.read(cycle, STATUS)
    reset_start = case.mid(12) + 20
    reset_start += reset_start % 2
    case.axi_reset(reset_start, 20)
    release = reset_start + 20
    cycle = case.pair(release, LATTICE_PY, 0x0610)
    cycle = case.read(cycle, CTRL)
    cycle = case.read(cycle, OFFSET_BASE)
    cycle = case.read(cycle, LATTICE_PX)
    cycle = case.read(cycle, BANK)
    cycle = case.read(cycle, GAIN)
    case.read(cycle, STATUS)
    case.read_lines(20, OFFSETS)
    cycle = sweep_axi_reset(case, case.start(27) + 2 * LINE_PIXELS)
    offered_axi_reset(case, cycle)
    case.finish()
    return case


def sweep_axi_reset(case, cycle):
    # Align each transfer to the first aclk phase, so that an offset is the same phase of every crossing
    cycle += -cycle % 4
    first = cycle
    for offset in SWEEP_OFFSETS:
        # Give the old and new values no bit in common, so that a mix of the two shows
        old = 0x5A5A00 + offset + 2
        new = old ^ 0xFFFFFF
        case.write(cycle, MARGIN, old)
        case.write(cycle + 64, MARGIN, new, phase=1, racing=True)
        case.axi_reset(cycle + 64 + offset, 12)
        case.read(cycle + 192, MARGIN, expect=old, other=new)

        # Write a known value again, since the register may hold either
        case.write(cycle + 240, MARGIN, old)
        cycle += SWEEP_SPACING + 64
    for offset in SWEEP_OFFSETS:
        case.read(cycle, MARGIN, phase=1, racing=True)
        case.axi_reset(cycle + offset, 12)
        case.read(cycle + 128, MARGIN)
        cycle += SWEEP_SPACING
    case.notes.append("Cycles %d to %d sweep a twelve-cycle AXI reset from two cycles before to eight cycles after "
                      "the start of a MARGIN write, then of a MARGIN read." % (first, cycle))
    return cycle


# Stimulus bit that keeps the bench's manager running through an AXI reset, and the cycles from the start of a
# transfer pair to the aclk edge at which the first response is taken
MANAGER_BIT = 1 << 60
PAIR_RESPONSE = 8


def offered_axi_reset(case, cycle):
    # Let a manager that is not reset offer a transfer at aclk edge 2 of an AXI reset, either raised at edge 1
    # or waiting behind a response taken at edge 1, and see it served once after the reset
    cycle += -cycle % 4
    first = cycle
    for phase in (0, 2):
        start = cycle + phase
        axi_reset_running(case, start - 1)
        case.read(start, ID, expect=0x52455801)
        start += SWEEP_SPACING
        axi_reset_running(case, start - 1)
        case.write(start, MARGIN, 0x3C3C00 + phase)
        case.read(start + 128, MARGIN, expect=0x3C3C00 + phase)
        start += SWEEP_SPACING
        case.pair(start, MARGIN, 0x3C3C00 + phase)
        case.operations[-1].racing = case.operations[-2].racing = True
        axi_reset_running(case, start + PAIR_RESPONSE - 1)
        start += SWEEP_SPACING
        case.write(start - 64, MARGIN, 0x3C3C00 + phase)
        case.pair(start, MARGIN, 0xC3C300 + phase)
        case.operations[-1].racing = case.operations[-2].racing = True
        axi_reset_running(case, start + PAIR_RESPONSE - 1)
        case.read(start + 192, MARGIN, expect=0xC3C300 + phase)
        cycle += 4 * SWEEP_SPACING
    case.notes.append("Cycles %d to %d hold aresetn low for twelve cycles while the manager keeps running, so that "
                      "a read and a write are offered at aclk edge 2 of the reset, raised at edge 1 or waiting "
                      "behind the response taken at edge 1, at both aclk phases." % (first, cycle))
    return cycle


def axi_reset_running(case, cycle):
    case.axi_reset(cycle, 12)
    for t in range(cycle, cycle + 12):
        case.words[t] |= MANAGER_BIT


def build_swap(lags_x):
    jitter = jitter_table(51, 120, 0.03)

    def motion(row, tap):
        return (0.3 + 0.004 * row + jitter[row], 0.3 + 0.002 * row + 0.5 * jitter[row + 1])

    lattice = Lattice(0, 4, 8, 3, 6)
    case = Case("swap", "mask writes right behind a swap request, refused and written again after polling, "
                "register writes and clear-on-read reads at both aclk phases, byte strobes, writes with every strobe "
                "clear, a write and a read offered together, rec_ready low across a swap, a swap requested after the "
                "lines stop, and line starts moved one cycle at a time over a mask read and a BANK read at the swap "
                "(R11, R12)", Scene([lattice], 808, motion=motion))
    cycle = case.setup(20, lattice, 8, 6, curvature=40000, margin=20000, gain=0x201)
    lengths = [520 if line in (22, 30) else LINE_PIXELS for line in range(50)]
    case.lines(50, cycle, lengths=lengths)
    case.write(case.mid(1), CTRL, 1)

    # Load the second geometry and mask into the inactive bank
    cycle = case.geometry(case.mid(9), *case.lattice_registers(lattice, 14, 16, 6))
    case.mask(cycle, case.mask_words(lattice, 14, 16, 6) + [(SPARE_WORD, 0x0F1E2D3C)])

    # Request a swap and see the writes right behind it refused while it is pending
    # rec_ready is low across the line start at which the swap takes place, which must not hold it back.
    case.ready_low(case.start(13) - 60, 120)
    cycle = case.write(case.mid(12), BANK, 1, phase=1)
    cycle = case.read(cycle, BANK)
    third = case.mask_words(lattice, 20, 24, 12)
    cycle = case.mask(cycle, third[:2])
    cycle = case.write(cycle, LATTICE_PY, 0x600, phase=2)
    cycle = case.read(cycle, MASK_BASE + 4 * third[0][0])
    case.read(cycle, BANK)

    # Poll the pending bit after the line boundary and write the third mask again
    cycle = case.read(case.mid(13), BANK)
    case.mask(cycle, third + [(SPARE_WORD, 0x7A6B5C4D)])
    cycle = case.read(case.mid(14) + OPERATION_SPACING, BANK)
    for index, word in third[:4]:
        cycle = case.read(cycle, MASK_BASE + 4 * index)

    # Activate the third geometry and mask, writing LATTICE_X0 and LATTICE_PY a few bytes at a time
    x0, px, y0, py, period, rows = case.lattice_registers(lattice, 20, 24, 12)
    cycle = case.geometry(case.mid(16), 0xFFFFF, px, y0, 0, period, rows)
    for strobe in (0x1, 0x2, 0x4):
        cycle = case.write(cycle, LATTICE_X0, x0 | 0xFFF00000, strobe=strobe)
    cycle = case.write(cycle, LATTICE_PY, py | 0xFFFF0000, strobe=0x2)
    cycle = case.write(cycle, LATTICE_PY, py, strobe=0x9)
    cycle = case.read(cycle, LATTICE_X0)
    cycle = case.read(cycle, LATTICE_PY)
    case.read(cycle, LATTICE_Y0)
    case.write(case.mid(18), BANK, 1, phase=2)
    case.read(case.mid(19), BANK, phase=1)

    # Enable the loop again while it runs, which streams nothing
    case.write(case.mid(21), CTRL, 1)

    # Clear status at both phases
    cycle = case.read(case.mid(23), STATUS, phase=1)
    cycle = case.read(cycle, STATUS, phase=2)
    cycle = case.read(cycle, LINE_ERROR_COUNT, phase=2)
    case.read(cycle, LINE_ERROR_COUNT, phase=1)
    cycle = case.read(case.mid(31), STATUS, phase=2)
    cycle = case.read(cycle, STATUS, phase=1)
    cycle = case.read(cycle, LINE_ERROR_COUNT, phase=1)
    case.read(cycle, LINE_ERROR_COUNT, phase=2)

    # Write gain bytes at both phases
    cycle = case.write(case.mid(26), GAIN, 0x0002, strobe=0x1, phase=2)
    cycle = case.read(cycle, GAIN, phase=1)
    cycle = case.write(cycle, GAIN, 0x0100, strobe=0x2, phase=1)
    case.read(cycle, GAIN, phase=2)

    # Offer a write and a read together, once after a read and once after a write
    cycle = case.pair(case.mid(28), LATTICE_X0, x0 + 0x100)
    cycle = case.write(cycle, LATTICE_X0, x0 + 0x180)
    case.pair(cycle, LATTICE_X0, x0 + 0x200)

    # Offer a read while a write has only its address valid, then only its data valid
    cycle = case.pair(case.mid(29), LATTICE_X0, x0 + 0x300, hold="data")
    case.pair(cycle, LATTICE_X0, x0, hold="address")

    # Stop and restart the loop at both phases
    case.write(case.mid(34), CTRL, 0, phase=2)
    cycle = case.write(case.mid(36), CTRL, 1, phase=1)
    case.read(cycle, CTRL, phase=2)

    # Write mask word halves
    cycle = case.write(case.mid(40), MASK_BASE + 4 * 252, 0x12345678)
    cycle = case.write(cycle, MASK_BASE + 4 * 252, 0x0000ABCD, strobe=0x3, phase=1)
    cycle = case.write(cycle, MASK_BASE + 4 * 252, 0x99990000, strobe=0xC, phase=2)
    cycle = case.write(cycle, MASK_BASE + 4 * 252, 0x77000000, strobe=0x4)
    cycle = case.write(cycle, MASK_BASE + 4 * 252, 0xFFFFFFFF, strobe=0x0)
    cycle = case.read(cycle, MASK_BASE + 4 * 252)

    case.read_lines(45, OFFSETS + [OFFSET_COMMON_X, STATUS])

    # Stop the loop before the last lines, so that no stream meets the swaps that follow them
    case.write(case.mid(47), CTRL, 0)
    cycle = swap_idle(case, case.start(49) + 2 * LINE_PIXELS)
    swap_sweep(case, cycle + 2 * OPERATION_SPACING)
    case.finish()
    return case


def swap_idle(case, cycle):
    # Request a swap after the lines stop, so that it stays pending, and see every waiting transfer refused
    first = cycle
    cycle = case.write(cycle, BANK, 1)
    cycle = case.write(cycle, MASK_BASE + 4 * 5, 0x5A5A0F0F)
    cycle = case.read(cycle, BANK)
    cycle = case.read(cycle, MASK_BASE + 4 * 5)
    cycle = case.write(cycle, LATTICE_PX, 0x0900)
    cycle = case.write(cycle, BANK, 1)
    cycle = case.write(cycle, GAIN, 0x0305)
    cycle = case.read(cycle, GAIN)
    cycle = case.read(cycle, LATTICE_PX)
    cycle = case.read(cycle, ID)

    # Write with every strobe clear, which is refused all the same
    for address in (BANK, LATTICE_Y0, MASK_BASE + 4 * 5):
        cycle = case.write(cycle, address, 0xFFFFFFFF, strobe=0x0)
    case.notes.append("From cycle %d on, after the last line, a swap request stays pending, and the mask, "
                      "shadow and BANK writes and the mask read behind it get SLVERR, with or without strobes." % first)
    return cycle


def swap_sweep(case, cycle):
    # Move a two-pixel line start over the read of the swap's pending bit or of a mask word, one cycle at a time,
    # so that one read of each kind acts in the cycle in which the swap takes place
    cycle += -cycle % 4
    first = cycle
    for straddle in (False, True):
        for offset in SWAP_SWEEP_OFFSETS:
            if straddle:
                case.read(cycle + SWAP_SWEEP_READ, BANK, straddle=True, phase=1)
            else:
                case.read(cycle + SWAP_SWEEP_READ, MASK_BASE + 4 * SPARE_WORD, racing=True, phase=1)
            start = cycle + SWAP_SWEEP_READ + offset
            for tap in range(TAPS):
                case.emit(start, tap, case.scene.line(case.row, tap, 2))
            case.starts.append([start] * TAPS)
            case.row += 1
            cycle += SWAP_SWEEP_SPACING
            if offset == SWAP_SWEEP_OFFSETS[0] and not straddle:
                case.read(cycle - OPERATION_SPACING, BANK)
            case.write(cycle, BANK, 1)
    case.lines(1, cycle + SWAP_SWEEP_READ)
    case.notes.append("Cycles %d to %d complete the pending swap and then request one swap after another, each taken "
                      "by a two-pixel line whose start moves from %d to %d cycles after the start of a racing mask read, "
                      "then of a BANK read." % (first, cycle, SWAP_SWEEP_READ + SWAP_SWEEP_OFFSETS[0],
                                                SWAP_SWEEP_READ + SWAP_SWEEP_OFFSETS[-1]))


# Mask word that no geometry of run swap streams, written with a different value in each bank
SPARE_WORD = 200
SWAP_SWEEP_OFFSETS = range(-16, 9)
SWAP_SWEEP_READ = 96
SWAP_SWEEP_SPACING = 320


def build_drift(lags_x):
    lines = 200
    jitter = jitter_table(61, lines + 8, 0.02)
    rate = 0.025 * (lags_x - 1) / 2

    def motion(row, tap):
        x = 0.2 + rate * row + jitter[row] + 0.01 * TAP_POSITIONS[tap]
        if row < 100:
            y = 0.2 + 0.045 * row
        else:
            y = 0.2 + 4.5 - 0.7 - 0.01 * (row - 100)
        return x, y + 0.25 * TAP_POSITIONS[tap] + 0.5 * jitter[row + 1]

    # Give the mask 30 rows, five pitches, so that the outer taps' row lines fall on both sides of 32 once the y offsets reach four rows
    lattice = Lattice(0, 4, 8, 2, 6)
    case = Case("drift", "a drift of about 2 lag spans in x and 4.5 rows in y with a y yaw that puts the outer "
                "taps 1.5 rows apart, a mask of 30 rows, a pause of 12 cycles in the pixels of every line, and a y "
                "offset that steps back by 0.7 rows at line 100 (R1, R2)", Scene([lattice], 909, motion=motion))
    cycle = case.setup(20, lattice, 8, 30, curvature=40000, margin=20000, gain=0x000)
    case.lines(lines, cycle, pause=12)
    case.write(case.mid(1), CTRL, 1)
    for line in (50, 98, 104, 150, 190):
        case.read_lines(line, OFFSETS + [OFFSET_COMMON_X, STATUS, SKIP_COUNT])
    case.finish()
    return case


def build_yaw(lags_x):
    lines = YAW_LINES + STEP_LINES
    jitter = jitter_table(81, lines + 8, 0.01)

    def settle(row, first, length):
        return min(1.0, max(0.0, (row - first) / length))

    def motion(row, tap):
        p = TAP_POSITIONS[tap]
        if row < FRACTION_END:
            return 0.4, 0.4
        if row >= YAW_LINES:
            return 0.4, 0.62 + (STEP_Y[tap] if row >= YAW_LINES + STEP_SCENE else 0.0)
        ramp = settle(row, FRACTION_END, 40)
        bulge = 0.15 * settle(row, BOUND_START, 4) * (1 - settle(row, BOUND_START + 12, 4))
        x = 0.4 + ramp * (0.3 + bulge) * p + jitter[row]
        y = 0.4 + ramp * (1.1 + p / 15)
        return x, y + 0.5 * jitter[row + 1]

    lattice = Lattice(0, 4, 8, 3, 6)
    case = Case("yaw", "a constant offset of 0.4 pixel and row, taps straddling a whole row under a y yaw "
                "with a sparse mask, an x yaw beyond the seam bound, a core reset overlapped by an AXI reset, the "
                "loop disabled during an update, and after the reset a y step at a loop enable with gain 1 that "
                "would move a tap by more than two rows in one update",
                Scene([lattice], 1212, motion=motion))
    cycle = case.setup(20, lattice, 8, 6, curvature=40000, margin=20000, gain=0x201)
    case.lines(YAW_LINES, cycle)
    case.write(case.mid(1), CTRL, 1)
    for line in (FRACTION_END - 20, FRACTION_END - 2):
        case.read_lines(line, OFFSETS + [OFFSET_COMMON_X])

    # Read the flag after the x excursion and the offsets under the yaw
    case.read(case.mid(BOUND_START - 2), STATUS)
    case.read(case.mid(BOUND_START + 20), STATUS, expect=1 << 17, mask=1 << 17)
    for line in (YAW_LINES - 12, YAW_LINES - 4):
        case.read_lines(line, OFFSETS + [OFFSET_COMMON_X])
    case.read(case.mid(YAW_LINES - 2), SKIP_COUNT, expect=0)

    # Reset the core and start again with a common shift
    # An AXI reset overlaps the core reset and ends after it, with a read in flight when both assert.
    reset_start = case.start(YAW_LINES - 1) + 300
    case.read(reset_start - 2, ID, racing=True)
    case.core_reset(reset_start, 24)
    case.axi_reset(reset_start + 2, 24)
    next_start = case.start(YAW_LINES - 1) + LINE_PIXELS
    case.epoch_base = case.row
    case.starts = []
    case.lines(STEP_LINES, next_start)
    cycle = case.read(reset_start + 30, ID)
    cycle = case.levels(cycle)
    cycle = case.loop_settings(cycle, 40000, 20000, 0x201)
    cycle = case.geometry(cycle, *case.lattice_registers(lattice, 5, 8, 6))
    case.mask(cycle, case.mask_words(lattice, 5, 8, 6))
    case.write(case.mid(3), BANK, 1)
    case.write(case.mid(6), CTRL, 1)

    # Stop the loop during an update, after it has sampled the enable, set gain 1 and restart it after the step
    cycle = case.write(case.start(STEP_SCENE - 3) + DISABLE_IN_UPDATE, CTRL, 0)
    cycle = case.read(cycle, SKIP_COUNT)
    case.write(cycle, GAIN, 0x000)
    case.write(case.mid(STEP_SCENE), CTRL, 1)
    case.notes.append("An AXI reset holds aresetn low in cycles %d to %d, inside the core reset of cycles %d to %d "
                      "and after it, and a read of ID starts in cycle %d, so that both resets meet it in flight."
                      % (reset_start + 2, reset_start + 25, reset_start, reset_start + 23, reset_start - 2))
    case.notes.append("In epoch 1 the loop is disabled %d cycles after the start of line %d, while the update of line "
                      "%d runs." % (DISABLE_IN_UPDATE, STEP_SCENE - 3, STEP_SCENE - 4))
    for line in range(STEP_SCENE + 3, STEP_SCENE + 12, 2):
        case.read_lines(line, OFFSETS[1::2])
    case.read(case.mid(STEP_LINES - 2), SKIP_COUNT, expect=0)
    case.notes.append("The shift is 0.4 pixel and row in every tap until line %d. The x offsets then move to "
                      "0.4 + 0.3 p pixels and the y offsets to 1.5 + p / 15 rows (1.3, 1.43, 1.57 and 1.7, "
                      "rounding to 1, 1, 2 and 2). In lines %d to %d the x yaw grows to 0.45 p, beyond the "
                      "seam bound. A core reset in line %d starts epoch 1 with a shift of 0.4 pixel and "
                      "0.62 rows. The loop stops in its line %d, the y shift steps by %s rows in line %d, and "
                      "the loop restarts with gain 1 in that line."
                      % (FRACTION_END, BOUND_START, BOUND_START + 16, YAW_LINES - 1, STEP_SCENE - 3,
                         ", ".join("%g" % v for v in STEP_Y), STEP_SCENE))
    case.finish()
    return case


def build_edges(lags_x):
    # Place the second and third lattices by the offsets in force at their swaps, which the lines before them decide
    second = Lattice(SWAP_LINE, 40, 64, SWAP_LINE + DRIFT_FINAL - 13.5, 5)
    sparse = Lattice(SPARSE_LINE, 42.5, 64, SPARSE_LINE + 8.2, 5)
    model, _ = evaluate(assemble_edges(lags_x, second, sparse), lags_x)
    second = second_lattice(model.in_force_at(0, SWAP_LINE))
    model, _ = evaluate(assemble_edges(lags_x, second, sparse), lags_x)
    sparse = sparse_lattice(model.in_force_at(0, SPARSE_LINE))
    return assemble_edges(lags_x, second, sparse)


def second_lattice(force):
    # Start the first windows of taps 2 and 3 where the search for the first cluster of a row due after skipped
    # rows ends, so that a longer search, or one from a wrong tracked cluster in a later row, ends too late
    pitch = 64 * 256
    for x0 in range(pitch):
        starts = []
        for tap in range(1, TAPS):
            j = first_owned(x0, pitch, force["common"], tap)
            starts.append(((x0 + j * pitch - force["ox"][tap]) >> 8) - 1 - LINE_PIXELS * tap)
        if starts[1:] == [SKIPPED_SEARCH_CYCLES] * 2 and starts[0] >= SKIPPED_SEARCH_CYCLES - SWAP_GAP:
            return Lattice(SWAP_LINE, x0 / 256, pitch / 256, SWAP_LINE + DRIFT_FINAL - 13.5, 5)
    raise RuntimeError("no origin starts tap 3's first window of the second lattice at the end of the search")


def sparse_lattice(force):
    # Put tap 1's first cluster on global column 514 with its window from local column 0, which needs a tap 1
    # x offset above the common one
    common = force["common"]
    if force["ox"][1] <= common:
        raise RuntimeError("tap 1's x offset %d is not above the common one %d" % (force["ox"][1], common))
    first = 514 * 256 + common

    # Find a pitch that puts the last cluster below tap 2 on global column 1024, where bit 14 of its position
    # is clear, and starts the first windows of taps 2 and 3 where the search for the first cluster ends
    for pitch in range(5 * 256, 64 * 256):
        x0 = first % pitch
        starts = []
        for tap in range(1, TAPS):
            j = first_owned(x0, pitch, common, tap)
            starts.append(((x0 + j * pitch - force["ox"][tap]) >> 8) - 1 - LINE_PIXELS * tap)
        below = x0 + (first_owned(x0, pitch, common, 2) - 1) * pitch
        if starts != [0, SEARCH_CYCLES, SEARCH_CYCLES] or below < 1024 * 256 or below & (1 << 14):
            continue
        return Lattice(SPARSE_LINE, x0 / 256, pitch / 256, SPARSE_LINE + 8.2, 5)
    raise RuntimeError("no sparse pitch puts the first windows of taps 2 and 3 at the end of the search")


def first_owned(x0, pitch, common, tap):
    j = 0
    while (x0 + j * pitch - common) >> 8 < LINE_PIXELS * tap + 2:
        j += 1
    return j


def assemble_edges(lags_x, second, sparse):
    lines = SPARSE_LINE + 8
    jitter_x = jitter_table(71, lines + 8, 0.05)
    jitter_y = jitter_table(72, lines + 8, 0.04)

    half = (lags_x - 1) // 2
    y_start = 0.25
    y_step = 1.3

    def motion(row, tap):
        step = -(half - 0.65) if row >= 40 else 0.0
        x = 0.3 + jitter_x[row] + step + (half + 0.3 if 61 <= row <= 63 else 0.0)
        y = y_start + jitter_y[row] - (y_step if row >= 52 else 0.0)
        drift = min(max(row - DRIFT_START, 0), DRIFT_LINES) / DRIFT_LINES
        return x, y + drift * (DRIFT_FINAL - y_start + y_step)

    # Repeat the pitch up to a period of eight mask words, which differ because the pitch does not divide 32
    pitch = max(4, lags_x)
    period = pitch * (256 // pitch)
    lattice = Lattice(0, 2, pitch, 2, 5)

    # The second lattice starts 13.5 rows above the swap line as seen through the offsets.
    # Its rows 0 and 1 have then left the buffer and its row 2 is due in the same line, after the skips.

    # The third lattice starts 8.2 rows below its first line, where a y offset of 13.2 to 14.2 rows makes row 0 due at once,
    # six rows deep. Its y origin is written as it stands, beyond one pitch, so that no earlier row of the scene belongs to it.
    case = Case("edges", "the smallest legal pitches with jitter, dark lines, an offset step at the edge "
                "of the capture range, a peak on an edge lag, a mask period of eight words, every filter "
                "gain, a swap to a lattice whose first row has already left the buffer, and a swap to one "
                "whose first row is due at once, with first windows that the search for the first cluster just "
                "reaches and a tap 1 window at local column 0 during a pixel pause (R3, R9)",
                Scene([lattice, second, sparse], 1010, motion=motion, dark_rows=range(20, 24)))
    cycle = case.setup(20, lattice, period, 5, curvature=40000, margin=20000, gain=0x201)
    cycle = case.write(cycle, CTRL, 1)
    cycle = case.lines(SWAP_LINE, cycle + 4 * OPERATION_SPACING)

    # Pause the pixels of taps 0 and 1 in the first line of the second lattice, where its late row starts
    gaps = range(cycle + 1, cycle + 1 + SWAP_GAP)
    for tap in range(TAPS):
        case.emit(cycle, tap, case.scene.line(case.row, tap), gaps if tap < 2 else ())
    case.starts.append([cycle] * TAPS)
    case.row += 1
    cycle = case.lines(SPARSE_LINE - SWAP_LINE - 1, cycle + LINE_PIXELS + SWAP_GAP)

    # Pause tap 1 after pixel 0 of the sparse lattice's first line beyond the search, so that its first window is
    # captured between local columns 0 and 1
    gaps = range(cycle + 1, cycle + 1 + SPARSE_GAP)
    for tap in range(TAPS):
        case.emit(cycle, tap, case.scene.line(case.row, tap), gaps if tap == 1 else ())
    case.starts.append([cycle] * TAPS)
    case.row += 1
    case.lines(lines - SPARSE_LINE - 1, cycle + LINE_PIXELS + SPARSE_GAP)

    case.read(case.mid(2), STATUS)
    case.notes.append("The loop is enabled before the first line, so line 0 gets its mask row at once, "
                      "and line 1, whose row nobody streams, raises mask late in every tap.")
    for line in (30, 48, 66, 69):
        case.read_lines(line, OFFSETS + [STATUS])

    # Step through the larger filter gains, one update each
    for index, gain in enumerate((0x403, 0x605, 0x707, 0x000)):
        case.write(case.mid(72 + index), GAIN, gain)

    # Load the second lattice with a period of 256 while the scene drifts down
    cycle = case.geometry(case.mid(100), *case.lattice_registers(second, SWAP_LINE, 256, 5))
    case.mask(cycle, case.mask_words(second, SWAP_LINE, 256, 5))
    case.read_lines(DRIFT_START + DRIFT_LINES, OFFSETS[1::2] + [SKIP_COUNT])

    # Swap with the loop stopped, then restart it on the second lattice
    # Neither swap follows a line with a due row, because a row due in the very next line abandons the last clusters of that row.
    case.write(case.mid(SWAP_LINE - 3), CTRL, 0)
    case.write(case.mid(SWAP_LINE - 2), BANK, 1)
    cycle = case.read(case.mid(SWAP_LINE + 1), SKIP_COUNT)
    cycle = case.read(cycle, STATUS)
    case.read(cycle, SKIP_COUNT)
    case.write(case.mid(SWAP_LINE + 4), CTRL, 1)

    # Swap to the sparse lattice with the loop stopped again
    cycle = case.geometry(case.mid(SWAP_LINE + 5), int(round(sparse.x0 * 256)), int(round(sparse.px * 256)),
                          int(round((sparse.y0 - SPARSE_LINE) * 256)), int(sparse.py * 256), 64, 5)
    case.mask(cycle, case.mask_words(sparse, SPARSE_LINE, 64, 5))
    case.read_lines(SPARSE_LINE - 4, OFFSETS[1::2])
    case.write(case.mid(SPARSE_LINE - 3), CTRL, 0)
    case.write(case.mid(SPARSE_LINE - 2), BANK, 1)
    cycle = case.read(case.mid(SPARSE_LINE + 1), SKIP_COUNT)
    case.read(cycle, STATUS)
    case.read_lines(lines - 2, OFFSETS + [STATUS])
    case.notes.append("Gains 0x403, 0x605, 0x707 and 0 are set in lines 72 to 75. The scene then drifts down "
                      "by %g rows in lines %d to %d, and the loop stops in line %d. From line %d a lattice of "
                      "pitch 64 with a mask period of 256 is active, whose rows 0 and 1 are skipped in every "
                      "tap and whose row 2 is due in the same line, during a pause of the pixels in taps 0 and 1. Its first windows "
                      "in taps 2 and 3 start at local column %d, where the search for a row due after skipped rows ends. "
                      "The loop restarts in line %d and stops in "
                      "line %d, and from line %d a lattice of origin %g and pitch %g is active, whose row 0 is due "
                      "in its first line from six rows back. Tap 1's first window there starts at its local column 0 "
                      "and tap 1 pauses for %d cycles after pixel 0. The first windows of taps 2 and 3 start at local "
                      "column %d, the first column that the search for the first cluster reaches, and the last "
                      "clusters before them lie on global columns 1024 and 1536."
                      % (DRIFT_FINAL - y_start + y_step, DRIFT_START, DRIFT_START + DRIFT_LINES, SWAP_LINE - 3,
                         SWAP_LINE, SKIPPED_SEARCH_CYCLES, SWAP_LINE + 4, SPARSE_LINE - 3, SPARSE_LINE, sparse.x0, sparse.px,
                         SPARSE_GAP, SEARCH_CYCLES))
    case.finish()
    return case


def build_seam(lags_x):
    pitch = max(6.5, lags_x + 0.5)
    last = math.floor(2041 / pitch)
    yaw_start = 36

    # Ramp the yaw up, hold it, reverse it, hold it and end it
    def yaw(row):
        points = ((6, 0.0), (20, 0.3), (34, 0.3), (54, -0.3), (68, -0.3), (80, 0.0))
        if row <= points[0][0]:
            return 0.0
        for (row_low, low), (row_high, high) in zip(points, points[1:]):
            if row <= row_high:
                return low + (high - low) * (row - row_low) / (row_high - row_low)
        return 0.0

    # Swing every tap over 1.1 pixels in 13 lines, so that the clusters cross the ownership boundaries
    def motion(row, tap):
        if row < yaw_start:
            return 0.0, 0.0
        row -= yaw_start
        sweep = 0.55 * (1 - abs((row % 13) - 6.5) / 3.25)
        return sweep + TAP_POSITIONS[tap] * yaw(row), 0.3 + 0.002 * row

    # Put the last lattice's clusters near local columns -0.1, 0.9 and 1.9 of taps 1, 2 and 3, since 512 mod 9 is 8
    lattices = [Lattice(0, 3.5, 8, 0.25, 5), Lattice(13, 0.5, 8, 13.4, 5),
                Lattice(25, 2046.5 - last * pitch, pitch, 25.6, 5), Lattice(37, 7.9, 9, 39, 5)]
    case = Case("seam", "clusters centred on global columns 511.5, 1023.5 and 1535.5, on the outer edges "
                "of taps 0 and 3, and single-record beats (R8, R17), then clusters near every seam while an "
                "x yaw that the loop tracks moves each tap's x offset up to most of a pixel above and below "
                "the common one", Scene(lattices, 1111, motion=motion))
    cycle = case.setup(20, lattices[0], 8, 5, mask=False)
    cycle = case.lines(yaw_start, cycle)
    cycle = case.lines(42, cycle + 32, skew=(16, 0, 16, 0))
    case.lines(42, cycle + 32, skew=(0, 16, 0, 16))
    for lattice, line, first in ((lattices[1], 11, 13), (lattices[2], 23, 25)):
        cycle = case.geometry(case.mid(line - 2), *case.lattice_registers(lattice, first, 8, 5))
        case.write(case.mid(line), BANK, 1)

    # Load the yaw lattice with its mask, swap it in and enable the loop
    cycle = case.geometry(case.mid(26), *case.lattice_registers(lattices[3], 37, 9, 5))
    cycle = case.mask(cycle, case.mask_words(lattices[3], 37, 9, 5))
    case.loop_settings(cycle, 40000, 20000, 0x000)
    case.write(case.mid(35), BANK, 1)
    case.write(case.mid(38), CTRL, 1)
    for line in (66, 98):
        case.read_lines(line, OFFSETS + [OFFSET_COMMON_X, STATUS])
    case.notes.append("Geometry A (x origin 3.5, pitch 8) holds lines 0 to 12, B (origin 0.5, pitch 8) "
                      "lines 13 to 24, C (origin %g, pitch %g) lines 25 to 36 and D (origin 7.9, pitch 9) "
                      "lines 37 on. The loop runs from line 38." % (lattices[2].x0, lattices[2].px))
    case.notes.append("From line 36 the taps' line starts are skewed by 16 cycles, the odd taps first "
                      "until line 77 and the even taps first from line 78.")
    case.finish()
    return case


# Idle cycles, one-pixel line lengths and overlong pixels of run gaps
GAP_CYCLES = (120, 400)
DROPPED_CYCLES = (140, 300)
OVERLONG_PIXELS = (120, 300)


def build_gaps(lags_x):
    lines = 45
    jitter = jitter_table(31, lines + 8, 0.04)

    def motion(row, tap):
        p = TAP_POSITIONS[tap]
        return (0.3 + 0.012 * row + jitter[row] + 0.02 * p, 0.3 + 0.009 * row + 0.5 * jitter[row + 1])

    lattice = Lattice(0, 4, 8, 3, 5)
    skew = (0, 7, 16, 3)
    case = Case("gaps", "loop updates that reach the partitions before the next line starts, after idle cycles, "
                "after a one-pixel line, after an overlong line's 512th pixel and after a gap with a one-pixel "
                "line in it, with the loop on, drift and jitter in both axes, and taps up to 16 cycles apart",
                Scene([lattice], 1414, motion=motion))
    scene = case.scene
    generator = random.Random(1415)

    def dropped(start):
        for tap in range(TAPS):
            case.pixel(start + skew[tap], tap, scene.line(case.row, tap)[0], start=True)
        return start + generator.randint(*DROPPED_CYCLES)

    # Lock the loop on back-to-back lines
    cycle = case.setup(20, lattice, 8, 5, curvature=40000, margin=20000, gain=0x101)
    cycle = case.lines(10, cycle, skew=skew)
    case.write(case.mid(1), CTRL, 1)

    # Put an early update after lines 0 and 2 of every five, taking the kinds in turn on each
    # The mask marks cluster rows only, so the update of the first line of five moves the offsets and the
    # second line extracts a cluster row.
    kinds = []
    turns = {0: 0, 2: 2}
    while len(case.starts) < lines:
        line = len(case.starts)
        if line % 5 not in turns:
            cycle = case.lines(1, cycle, skew=skew)
            continue
        kind = turns[line % 5] % 4
        turns[line % 5] += 1
        if kind == 0:
            cycle = case.lines(1, cycle, skew=skew, gap=generator.randint(*GAP_CYCLES))
        elif kind == 1:
            cycle = dropped(case.lines(1, cycle, skew=skew))
        elif kind == 2:
            length = LINE_PIXELS + generator.randint(*OVERLONG_PIXELS)
            cycle = case.lines(1, cycle, skew=skew, lengths=[length])
        else:
            cycle = case.lines(1, cycle, skew=skew, gap=generator.randint(*GAP_CYCLES))
            cycle = dropped(cycle)
        kinds.append((kind, line))
    case.early_lines = kinds
    case.notes.append("After lines 0 and 2 of every five from line 10 on, the taps idle for %d to %d cycles, deliver a "
                      "one-pixel line lasting %d to %d cycles, run an overlong line %d to %d pixels past its 512th, "
                      "or idle and then deliver a one-pixel line, in turn."
                      % (GAP_CYCLES + DROPPED_CYCLES + OVERLONG_PIXELS))
    for line in (24, 38):
        case.read_lines(line, OFFSETS + [OFFSET_COMMON_X])
    case.finish()
    return case


def check_gaps(model, case, records):
    # Check that every kind of early update reaches the partitions before the next line starts and changes its records
    names = ("idle cycles", "a one-pixel line", "an overlong line", "idle cycles and a one-pixel line")
    windows = [(low, high) for low, high, kind, _, _ in model.events if kind == "offsets"]
    updates = {entry["line"]: entry["after"] for entry in model.trace}
    arrivals = {entry["line"]: window[1] for entry, window in zip(model.trace, windows)}
    found = [0] * len(names)
    rounded_changes = 0
    for kind, line in case.early_lines:
        if line - 1 not in updates or arrivals.get(line, len(case.words)) >= min(case.starts[line + 1]):
            raise RuntimeError("line %d: its update does not arrive before the next line starts" % line)
        before = updates[line - 1]
        after = updates[line]
        if after != before and any(record[2] == line + 1 for record in records):
            found[kind] += 1
        if any(rounded(after[axis][tap]) != rounded(before[axis][tap]) for axis in ("ox", "oy") for tap in range(TAPS)):
            rounded_changes += 1
    summary = ", ".join("%s %d" % (name, count) for name, count in zip(names, found))
    print("  lines with records after an early update that moved the offsets: %s" % summary)
    print("  early updates that change a rounded offset: %d" % rounded_changes)
    if min(found) == 0 or rounded_changes == 0:
        raise RuntimeError("some kind of early update is followed by no line with records, or none changes a rounded offset")
    case.notes.append("Lines with records that follow an early update of other offsets than the update before it: %s. "
                      "%d early updates change a rounded offset." % (summary, rounded_changes))


def check_spread(model, case):
    above = 0
    below = 0
    for entry in model.trace:
        after = entry["after"]
        for tap in range(TAPS):
            spread = after["ox"][tap] - after["common"]
            if abs(spread) > 255:
                raise RuntimeError("line %d: tap %d's x offset lies %d/256 from the common one"
                                   % (entry["line"], tap, spread))
            above = max(above, spread)
            below = min(below, spread)
    note = "Tap x offsets reach %d/256 above and %d/256 below the common x offset." % (above, -below)
    case.notes.append(note)
    print("  " + note)

LATE_DRIFT_END = 520
LATE_SKEW = (16, 0, 16, 0)
LATE_SWAPS = (526, 532, 538, 544)
LATE_DEPTHS = (19, 13, 1, 0)
LATE_NOISE = 400.0


def build_late(lags_x):
    # Place each late lattice's rows by the y offsets frozen at the end of the drift
    model, _ = evaluate(assemble_late(lags_x, None), lags_x)
    return assemble_late(lags_x, model.in_force_at(0, LATE_SWAPS[0]))


def late_origin(force, skips):
    # Put row number skips 5.5 rows above the line in progress, so that the rows before it have left the buffer
    lowest = min(force["oy"])
    return int(round(lowest - skips * 5 * 256 - 5.5 * 256))


def late_seam_origin(force, pitch, start):
    # Move the origin up until taps 0 and 2 each own a cluster whose window reaches the right neighbour's columns
    for x0 in range(start, start + pitch):
        reach = set()
        for j in range((2048 * 256 - x0) // pitch):
            column = (x0 + j * pitch - force["common"]) >> 8
            if 510 <= column <= 513 or 1534 <= column <= 1537:
                reach.add(column // 1024)
        if reach == {0, 1}:
            return x0
    raise RuntimeError("no origin puts seam windows in taps 0 and 2")


def assemble_late(lags_x, force):
    lines = LATE_SWAPS[-1] + 6
    jitter = jitter_table(91, lines + 8, 0.02)

    def motion(row, tap):
        y = 0.3 + 0.2 * min(max(row - 4, 0), LATE_DRIFT_END - 4)
        return 0.3 + jitter[row], y + 0.5 * jitter[row + 1]

    lattice = Lattice(0, 4, 8, 2, 6)
    case = Case("late", "rows that become due after 19, 13 and 1 skipped rows and at once in the first line of "
                "a geometry, during the search for the first cluster and after it, on a dense lattice whose "
                "windows meet the first columns that each tap's clusters can still take, with taps 0 and 2 "
                "starting their lines 16 cycles after taps 1 and 3, so that the right neighbour's seam columns of "
                "the line arrive before the row is due", Scene([lattice], 919, motion=motion))
    cycle = case.setup(20, lattice, 8, 30, curvature=40000, margin=20000, gain=0x000)
    cycle = case.lines(LATE_DRIFT_END + 4, cycle, skew=LATE_SKEW)
    case.write(case.mid(1), CTRL, 1)
    case.write(case.mid(LATE_DRIFT_END + 2), CTRL, 0)

    # Make every pixel of the late lattices' lines differ, so that a seam window filled from another line shows
    case.scene.noise = LATE_NOISE
    case.lines(lines - LATE_DRIFT_END - 4, cycle, skew=LATE_SKEW)
    if force is None:
        case.finish()
        return case

    # Swap to dense lattices with the loop stopped, each with its own origin and depth of skipped rows
    pitch = max(lags_x, 5) + 0.3
    for index, (line, skips) in enumerate(zip(LATE_SWAPS, LATE_DEPTHS)):
        x0 = late_seam_origin(force, int(round(pitch * 256)), int(round((1.1 + 0.7 * index) * 256)))
        cycle = case.geometry(case.mid(line - 2), x0, int(round(pitch * 256)), late_origin(force, skips), 5 * 256, 8, 30)
        case.write(case.mid(line - 1), BANK, 1)
        cycle = case.read(case.mid(line + 1), SKIP_COUNT)
        case.read(cycle, STATUS)
    case.notes.append("The scene moves down 0.2 rows a line from line 4 to line %d, which the loop follows to y "
                      "offsets of %.1f to %.1f rows, and the loop stops in line %d. From line %d the pixel noise "
                      "is %g." % (LATE_DRIFT_END, min(force["oy"]) / 256, max(force["oy"]) / 256,
                                  LATE_DRIFT_END + 2, LATE_DRIFT_END + 4, LATE_NOISE))
    case.notes.append("Lattices of pitch %g become active at lines %s, with %s rows skipped before the row that is "
                      "due in the first line, and with origins that give taps 0 and 2 windows on the seam."
                      % (pitch, ", ".join(str(line + 1) for line in LATE_SWAPS), ", ".join(str(d) for d in LATE_DEPTHS)))
    case.finish()
    return case


# Short lines under cluster rows 0 and 1 (line, pixels, extracting line)
# Each short row ends one column past the third window column of clusters 2 and 5, where the extracting line pauses.
HELD_LINES = ((3, 22, 6), (7, 46, 11))


def build_held(lags_x):
    lattice = Lattice(0, 4.6, 8, 2.75, 5)
    case = Case("held", "window columns taken before a one-cycle pixel gap and used after it, in rows extracted "
                "from a short line that ends at the gap, so that the column vector of the gap reads filled",
                Scene([lattice], 606))
    cycle = case.setup(20, lattice, 8, 5, mask=False)
    short = {line: length for line, length, _ in HELD_LINES}
    gap_after = {extract: length for _, length, extract in HELD_LINES}

    # Pause every tap for one cycle after the short row's last column, in the line that extracts it
    for line in range(16):
        if line in short:
            cycle = case.lines(1, cycle, lengths=[short[line]])
        elif line in gap_after:
            gaps = [cycle + gap_after[line]]
            for tap in range(TAPS):
                case.emit(cycle, tap, case.scene.line(case.row, tap), gaps)
            case.starts.append([cycle] * TAPS)
            case.row += 1
            cycle += LINE_PIXELS + 1
        else:
            cycle = case.lines(1, cycle)
    for line, length, extract in HELD_LINES:
        case.notes.append("Line %d has %d pixels, and line %d, which extracts a row from it, pauses for one cycle "
                          "after column %d." % (line, length, extract, length - 1))
    case.finish()
    return case


# Last window column, inside tap 0 and with bit 2 set, and the x origin that puts a cluster window on global
# columns 296 to 299
TAP_WINDOW_LAST = 300
TAP_WINDOW_X0 = 1.5


def build_window(lags_x):
    lattice = Lattice(0, TAP_WINDOW_X0, 8, 2.75, 5)
    case = Case("window", "a window whose last column lies in tap 0, with one cluster window ending a column "
                "inside it and the next lying beyond it", Scene([lattice], 707))
    cycle = case.setup(20, lattice, 8, 5, mask=False)

    # Narrow the window before the first line start
    cycle = case.write(cycle, WINDOW, WINDOW_FIRST | (TAP_WINDOW_LAST << 16))
    case.lines(12, cycle + OPERATION_SPACING)
    case.notes.append("WINDOW holds global columns %d to %d from the first line, and the cluster windows of "
                      "tap 0 include global columns 296 to 299 and 304 to 307."
                      % (WINDOW_FIRST, TAP_WINDOW_LAST))
    case.finish()
    return case


# Search geometries in register units (x origin, x pitch, y origin, y pitch, mask period and rows)
# Every x pitch has bit 13 set, so the first step of the search, 256 pitches, has bit 21 set.
SEARCH_GEOMETRIES = ((0x5D31, 0x3BD6, 0x085E, 0x06DF, 0x7A, 5), (0xE68C, 0x254D, 0x0066, 0x0580, 0x70, 4),
                     (0x195E6, 0x6A3C, 0x0099, 0x0733, 0xD4, 6))

# Line lengths of each geometry, full where a row is read or extracted
SEARCH_LINES = ((512, 64, 64, 64, 64, 64, 64, 64, 512, 512, 64, 64, 512, 64),
                (512, 512, 64, 64, 512, 64),
                (512, 512, 64, 64, 512))


def build_search(lags_x):
    first_lines = [search_first_line(index) for index in range(len(SEARCH_LINES))]
    lattices = [Lattice(first, x0 / 256, px / 256, first + y0 / 256, py / 256)
                for first, (x0, px, y0, py, _, _) in zip(first_lines, SEARCH_GEOMETRIES)]
    case = Case("search", "the search for the first owned cluster in the first line of a geometry at x pitches "
                "of %s and %.2f pixels, where taps 1 to 3 search and then make every record of the first row"
                % (", ".join("%.2f" % lattice.px for lattice in lattices[:-1]), lattices[-1].px),
                Scene(lattices, 1313))

    # Write the first geometry as listed, since its y origin lies beyond one pitch, and swap it in
    cycle = case.levels(20)
    cycle = case.geometry(cycle, *SEARCH_GEOMETRIES[0])
    cycle = case.read(cycle, LATTICE_Y0)
    cycle = case.write(cycle, BANK, 1)
    cycle = case.read(cycle, BANK) + 2 * OPERATION_SPACING

    # Send the lines back to back
    for lengths in SEARCH_LINES:
        for length in lengths:
            for tap in range(TAPS):
                case.emit(cycle, tap, case.scene.line(case.row, tap)[:length])
            case.starts.append([cycle] * TAPS)
            case.row += 1
            cycle += length

    # Load each later geometry in a full line and request its swap two lines before its first line
    # A swap takes place at the next line start, and each tap takes the new geometry at its line start after that.
    for index in range(1, len(SEARCH_GEOMETRIES)):
        first = first_lines[index]
        registers = case.lattice_registers(lattices[index], first, *SEARCH_GEOMETRIES[index][4:])
        if registers[:4] != SEARCH_GEOMETRIES[index][:4]:
            raise RuntimeError("geometry %d is not written as listed: %s" % (index, registers))
        case.geometry(case.mid(first_lines[index - 1] + 1), *registers)
        case.write(case.mid(first - 2), BANK, 1)

    # Read the skip count and status once the last row is made
    cycle = case.read(cycle + 2 * OPERATION_SPACING, SKIP_COUNT)
    case.read(cycle, STATUS)
    for index, lattice in enumerate(lattices):
        owned = [first_owned(int(lattice.x0 * 256), int(lattice.px * 256), 0, tap) for tap in range(1, TAPS)]
        case.notes.append("Lines %d to %d hold x origin %.2f and pitch %.2f. The first row is extracted in line %d, "
                          "and the first owned clusters of taps 1 to 3 are %s."
                          % (first_lines[index], first_lines[index] + len(SEARCH_LINES[index]) - 1, lattice.x0,
                             lattice.px, search_row_line(index), ", ".join(str(j) for j in owned)))
    case.notes.append("Every line but the full ones, in which rows are read or extracted, is %d pixels long."
                      % min(min(lengths) for lengths in SEARCH_LINES))
    case.finish()
    return case


def search_first_line(index):
    return sum(len(lengths) for lengths in SEARCH_LINES[:index])


def search_row_line(index):
    # The loop stays off, so the first row is due four lines after its upper row
    return search_first_line(index) + (SEARCH_GEOMETRIES[index][2] >> 8) + 4


def check_search(records):
    for index, (x0, pitch, _, _, _, _) in enumerate(SEARCH_GEOMETRIES):
        line = search_row_line(index)
        firsts = [first_owned(x0, pitch, 0, tap) for tap in range(TAPS)]
        firsts.append((2048 * 256 - x0 + pitch - 1) // pitch)
        for tap in range(1, TAPS):
            made = [(record >> 16) & 0xFFF for _, record_tap, record_line, _, record in records
                    if record_tap == tap and record_line == line and (record >> 28) & 0xFFF == 0]
            if made != list(range(firsts[tap], firsts[tap + 1])):
                raise RuntimeError("tap %d makes clusters %s of the first row at pitch %.2f, not %d to %d"
                                   % (tap, made, pitch / 256, firsts[tap], firsts[tap + 1] - 1))
        print("  search: taps 1 to 3 make clusters %s of the first row at pitch %.2f"
              % (", ".join("%d to %d" % (firsts[tap], firsts[tap + 1] - 1) for tap in range(1, TAPS)), pitch / 256))


LONE_TAP = 2
LONE_LINES = 3


def build_lone_tap(lags_x):
    narrow = Lattice(0, 4.6, max(4, lags_x) - 0.5, 2.75, 5)
    case = Case("lone_tap", "lines on tap %d alone after the core reset, on an x pitch below the smallest legal "
                "one with a legal mask geometry, so that STATUS bit 18 comes from that tap alone" % LONE_TAP,
                Scene([narrow], 808))
    cycle = case.setup(20, narrow, 8, 5, mask=False)

    # Send lines to one tap while the others stay idle, then the same lines to the others
    # The model takes only runs in which every tap accepts the same number of lines.
    lone_start = cycle
    for tap_group in ([LONE_TAP], [tap for tap in range(TAPS) if tap != LONE_TAP]):
        for line in range(LONE_LINES):
            for tap in tap_group:
                case.emit(cycle, tap, case.scene.line(line, tap))
            cycle += LINE_PIXELS
    case.row += LONE_LINES

    # Read STATUS in every line of the lone tap, after it has taken the pitch at its line start
    for line in range(LONE_LINES):
        case.read(lone_start + LINE_PIXELS * line + MID_LINE, STATUS)
    case.read(cycle - LINE_PIXELS + MID_LINE, STATUS)
    case.notes.append("Only tap %d delivers pixels in its %d lines from cycle %d, on an x pitch of %g pixels, "
                      "and the other taps deliver their lines after it."
                      % (LONE_TAP, LONE_LINES, lone_start, narrow.px))
    case.finish()
    return case


# First line of each geometry of part dropped, cycles from each one-pixel line start to the next line start,
# and each tap's delay
DROPPED_SWAPS = (8, 22)
DROPPED_LINES = 32
DROPPED_LENGTH = 200
DROPPED_SKEW = (4, 0, 16, 9)


def build_dropped(lags_x):
    def motion(row, tap):
        return 0.3, 0.25

    lattice = Lattice(0, 4, 8, 2, 5)
    first, second = DROPPED_SWAPS
    case = Case("dropped", "two bank swaps that take place in a one-pixel line on a still scene, with tap 2 the "
                "last to start it: the first swap after the core reset with the loop enabled, so that a loop update "
                "streams a row while the dropped line lasts and the row is streamed again once the next line "
                "starts, and a swap with the loop stopped, which is enabled again in the first line of the new "
                "geometry",
                Scene([lattice], 717, motion=motion))

    # Load the first geometry and mask but no swap, so that every row streams as zeros until the swap
    cycle = case.read(20, ID)
    cycle = case.levels(cycle)
    cycle = case.loop_settings(cycle, 40000, 20000, 0x201)
    cycle = case.geometry(cycle, *case.lattice_registers(lattice, first, 8, 10))
    cycle = case.mask(cycle, case.mask_words(lattice, first, 8, 10))
    cycle = case.read(cycle, STATUS)
    cycle = case.lines(first, cycle + 2 * OPERATION_SPACING, skew=DROPPED_SKEW)
    case.write(case.mid(1), CTRL, 1)

    # Request the first swap in the line before the dropped one
    # The loop update of that line streams the row of the line after next while the dropped line lasts, and the top
    # streams the row again once the next line starts.
    case.write(case.mid(first - 1), BANK, 1)
    cycle = dropped_line(case, cycle, DROPPED_SKEW, DROPPED_LENGTH)
    cycle = case.lines(second - first, cycle, skew=DROPPED_SKEW)
    case.read(case.mid(first), BANK)
    case.read_lines(first + 3, OFFSETS + [OFFSET_COMMON_X, STATUS])

    # Load the second geometry, stop the loop before the line ahead of the swap ends, and swap
    next_cycle = case.geometry(case.mid(first + 6), *case.lattice_registers(lattice, second, 8, 10))
    case.mask(next_cycle, case.mask_words(lattice, second, 8, 10))
    case.read_lines(second - 4, OFFSETS + [OFFSET_COMMON_X, LINE_ERROR_COUNT])
    case.write(case.mid(second - 2), CTRL, 0)
    case.write(case.mid(second - 1), BANK, 1)
    cycle = dropped_line(case, cycle, DROPPED_SKEW, DROPPED_LENGTH)
    case.lines(DROPPED_LINES - second, cycle, skew=DROPPED_SKEW)
    case.write(case.mid(second), CTRL, 1)
    case.read(case.mid(second) + 2 * OPERATION_SPACING, BANK)
    case.read_lines(second + 5, OFFSETS + [OFFSET_COMMON_X, STATUS])
    case.read_lines(DROPPED_LINES - 3, OFFSETS + [OFFSET_COMMON_X, LINE_ERROR_COUNT])
    case.notes.append("Lines %d and %d are the first of their geometries, and each follows a one-pixel line of %d "
                      "cycles in which the swap takes place. Taps 0 to 3 start their lines %s cycles late."
                      % (first, second, DROPPED_LENGTH, ", ".join(str(skew) for skew in DROPPED_SKEW)))
    case.finish()
    return case


def dropped_line(case, cycle, skew, length):
    # Start a one-pixel line at every tap and the next line the given number of cycles later
    for tap in range(TAPS):
        case.emit(cycle + skew[tap], tap, case.scene.line(case.row, tap, 1))
    return cycle + length


# First line of the geometry of part open_swap, and the lines of that part
OPEN_SWAP_FIRST = 14
OPEN_SWAP_LINES = 20


def build_open_swap(lags_x):
    def motion(row, tap):
        return 0.3 + 0.02 * row, 0.1 + 0.005 * row

    lattice = Lattice(0, 4, 8, 2, 5)
    first = OPEN_SWAP_FIRST
    case = Case("open_swap", "a bank swap with the loop enabled that takes place while every tap's line is in "
                "progress, on lines back to back that every tap ends, so that the loop update streams the row of "
                "the new geometry's first line while the line in progress at the swap lasts, and that row carries "
                "the lattice row, so that every tap measures in that line",
                Scene([lattice], 919, motion=motion))
    cycle = case.setup(20, lattice, 8, 10, curvature=40000, margin=20000, gain=0x201)
    case.lines(OPEN_SWAP_LINES, cycle)
    case.write(case.mid(1), CTRL, 1)

    # Load the same lattice as a geometry whose first line is the given one, and request the swap in the line
    # before the one in progress at the swap
    # The row streamed for the first line is then the geometry's last row but one, which holds the lattice row
    # two lines before it, while the geometry's first row holds none.
    cycle = case.geometry(case.mid(3), *case.lattice_registers(lattice, first, 8, 10))
    case.mask(cycle, case.mask_words(lattice, first, 8, 10))
    case.write(case.mid(first - 2), BANK, 1)
    case.read_lines(first - 1, OFFSETS + [OFFSET_COMMON_X, STATUS])
    case.read(case.mid(first) + READS_PER_LINE * OPERATION_SPACING, BANK)
    case.read_lines(first + 1, OFFSETS + [OFFSET_COMMON_X, STATUS])
    case.notes.append("Line %d is the first of the geometry swapped in at the start of line %d, with the loop "
                      "enabled and lines back to back, and every tap measures in it." % (first, first - 1))
    case.finish()
    return case


# Bench runs and the parts of each, since the bench allows at most twelve runs
RUNS = [("workload", [build_workload]), ("stall", [build_stall]), ("overstall", [build_overstall]),
        ("short", [build_short, build_gaps, build_held]), ("skew", [build_skew]),
        ("core_reset", [build_lone_tap, build_core_reset]), ("axi_reset", [build_axi_reset]),
        ("swap", [build_swap, build_late, build_dropped, build_open_swap]), ("drift", [build_drift]),
        ("edges", [build_edges]),
        ("seam", [build_seam, build_window, build_search]), ("yaw", [build_yaw])]


def check_part(model, case, records, lags_x):
    if hasattr(case, "overflow_status"):
        expect_overflow(case, records)
    if case.name == "workload":
        check_lock(model, case)
    if case.name == "seam":
        check_spread(model, case)
    if case.name == "search":
        check_search(records)
    if case.name == "dropped":
        check_dropped(model)
    if case.name == "open_swap":
        check_open_swap(model)
    if case.name == "gaps":
        check_gaps(model, case, records)
    if case.name == "drift":
        check_rows_once(records)
        check_follow(model, case, lags_x)
    if case.name == "yaw":
        for epoch in (0, 1):
            check_rows_once([record for record in records if record[0] == epoch])
        check_yaw(model, case)


def main():
    lags_x = read_lags_x(ROOT)
    only = sys.argv[1:]
    total = 0
    for name, builders in RUNS:
        if only and name not in only:
            continue
        print("generate %s" % name, flush=True)

        # Build and check each part alone
        parts = []
        for builder in builders:
            case = builder(lags_x)
            case.fill_idle_data()
            model, records = evaluate(case, lags_x)
            if len(builders) > 1:
                print("  part %s: %d cycles, %d records" % (case.name, len(case.words), len(records)), flush=True)
            check_part(model, case, records, lags_x)
            if model.trace:
                print("  loop: %s" % loop_report(model, case))
            if case.name == "workload":
                workload_figures(case, records)
            parts.append(case)

        # Join the parts and take the expected records from the whole run
        if len(parts) > 1:
            case = join(name, parts)
            model, records = evaluate(case, lags_x)
        write_case(case, model, records)
        total += len(case.words)
        print("  %d cycles, %d operations, %d records" % (len(case.words), len(case.operations), len(records)))
    print("all cases: %d core cycles" % total)


def expect_overflow(case, records):
    stalled = case.overflow_status
    stalled.expect |= 0xF
    produced = sum(1 for record in records if record[2] in (14, 19))
    low = produced - 184
    high = produced - 152
    mask = 0xFFFF
    while (low & mask) != (high & mask):
        mask = (mask << 1) & 0xFFFF
    case.overflow_count.mask = 0xFFFF0000 | mask
    case.overflow_count.expect = low & mask
    case.notes.append("Lines 14 and 19 make %d records during the stall. The drop count is read with mask 0x%08x "
                      "because 152 to 184 records can be held in the FIFOs, the tap buffers and the merge."
                      % (produced, case.overflow_count.mask))
    print("  overflow: %d records in the stalled sweeps, DROP_COUNT mask 0x%08x expects 0x%04x"
          % (produced, case.overflow_count.mask, case.overflow_count.expect))


def check_lock(model, case):
    error = tracking_error(model, case, 20)
    if error > 0.35:
        raise RuntimeError("the workload loop does not lock: error %.3f pixels after line 20" % error)
    print("  the loop locks: offsets within %.3f pixels or rows of the scene after line 20" % error)


def check_follow(model, case, lags_x):
    last = model.trace[-1]
    travel = min(abs(value) for value in last["after"]["ox"]) / 256
    error = tracking_error(model, case, len(model.trace) - 12)
    if travel < 2 * (lags_x - 1) or error > ((lags_x - 1) // 2 - 0.5) / 2:
        raise RuntimeError("the drift run does not follow: travel %.2f, error %.3f" % (travel, error))
    print("  the loop follows %.2f pixels of drift, %.1f times the lag span, ending within %.3f"
          % (travel, travel / lags_x, error))


def check_yaw(model, case):
    def truth(entry, tap):
        return case.scene.motion(entry["line"] + 2, tap)

    # Check that the offsets settle near 0.4 without hunting
    settled = [entry for entry in model.trace if entry["epoch"] == 0 and FRACTION_END - 20 <= entry["line"] < FRACTION_END - 2]
    values = [entry["after"][key][tap] for entry in settled for key in ("ox", "oy") for tap in range(TAPS)]
    worst = max(abs(value - 0.4 * 256) for value in values)
    spread = max(values) - min(values)
    print("  fraction: offsets %d to %d in lines %d to %d, %.1f/256 from 0.4 at worst"
          % (min(values), max(values), FRACTION_END - 20, FRACTION_END - 3, worst), flush=True)
    if worst > FRACTION_TOLERANCE or spread > FRACTION_SPREAD:
        raise RuntimeError("the offsets do not settle at a constant shift of 0.4")

    # Check that the y offsets follow each tap's own position under the yaw
    held = [entry for entry in model.trace if entry["epoch"] == 0 and YAW_LINES - 14 <= entry["line"] < YAW_LINES - 4]
    error = max(abs(entry["after"]["oy"][tap] / 256 - truth(entry, tap)[1]) for entry in held for tap in range(TAPS))
    print("  yaw: y offsets within %.3f rows of every tap's position in lines %d to %d"
          % (error, YAW_LINES - 14, YAW_LINES - 5), flush=True)
    if error > YAW_TOLERANCE:
        raise RuntimeError("the y offsets do not follow the yaw")

    # Check the seam bound and the y step in every update
    spread = max(abs(entry["after"]["ox"][tap] - entry["after"]["common"]) for entry in model.trace for tap in range(TAPS))
    limited = [entry["line"] for entry in model.trace if entry["limited"]]
    asked = max(abs(change) for entry in model.trace for change in entry["change_y"])
    moved = max(abs(after - before) for previous, entry in zip(model.trace, model.trace[1:])
                if previous["epoch"] == entry["epoch"]
                for after, before in zip(entry["after"]["oy"], previous["after"]["oy"]))
    print("  x offsets within %d/256 of the common one, bound acting in lines %s" % (spread, limited[:6]), flush=True)
    print("  largest y change asked %d/256, largest applied %d/256" % (asked, moved), flush=True)
    if spread > 255 or not limited or moved > 255 or asked <= 512:
        raise RuntimeError("the seam bound or the y step does not act as intended")


def check_dropped(model):
    # Check that both geometries start after the one-pixel lines and that only the first swap meets a loop update
    first, second = DROPPED_SWAPS
    updated = {entry["line"] for entry in model.trace}
    if model.geometry_first_line[1:] != [first, second]:
        raise RuntimeError("the swaps take effect at lines %s" % model.geometry_first_line[1:])
    if first - 1 not in updated or updated & {second - 2, second - 1}:
        raise RuntimeError("the loop updates around the swaps do not run as intended")
    print("  geometries start at lines %d and %d, after the one-pixel lines" % (first, second))


def check_open_swap(model):
    # Check that the geometry starts at its first line, that the update two lines before it streams its row after the
    # swap, and that every tap measures in that line
    first = OPEN_SWAP_FIRST
    if model.geometry_first_line[1:] != [0, first]:
        raise RuntimeError("the swaps take effect at lines %s" % model.geometry_first_line[1:])
    updates = {entry["line"]: entry for entry in model.trace}
    if first - 2 not in updates:
        raise RuntimeError("no loop update streams the row of line %d" % first)
    epoch = model.epochs[-1]
    stream_low = model.latest_end(epoch, first - 2) + STREAM_START_CYCLES
    stream_high = model.latest_end(epoch, first - 2) + UPDATE_CYCLES
    open_end = min(epoch.lines[tap][first - 1].end for tap in range(TAPS))
    if not model.geometry_time[-1] < stream_low or not stream_high < open_end:
        raise RuntimeError("the row of line %d is streamed in cycles %d to %d, not between the swap at %d and the "
                           "first end of line %d at %d"
                           % (first, stream_low, stream_high, model.geometry_time[-1], first - 1, open_end))
    if updates.get(first, {}).get("qualified") != list(range(TAPS)):
        raise RuntimeError("the taps that measure in line %d are %s"
                           % (first, updates.get(first, {}).get("qualified")))
    print("  the geometry starts at line %d, its row is streamed in cycles %d to %d while line %d lasts, and every "
          "tap measures in it" % (first, stream_low, stream_high, first - 1))


def check_rows_once(records):
    for tap in range(TAPS):
        rows = []
        for epoch, record_tap, line, last, record in records:
            row = (record >> 28) & 0xFFF
            if record_tap == tap and (not rows or rows[-1] != row):
                rows.append(row)
        if rows != list(range(rows[0], rows[0] + len(rows))):
            raise RuntimeError("tap %d does not extract every lattice row once: %s" % (tap, rows))
    print("  every lattice row is extracted exactly once in each tap")


def workload_figures(case, records):
    lines = len(case.starts)
    print("  records per line: %.2f on average (%d records over %d lines)" % (len(records) / lines, len(records), lines))
    print("  expected mean cycles per line at the output: %d" % LINE_PIXELS)


if __name__ == "__main__":
    main()
