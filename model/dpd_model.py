from dataclasses import dataclass
import random

ID_VALUE = 0x44500200
ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_COEF = 0x0010
ADDRESS_RING = 0x0040
ADDRESS_POINT = 0x0080
ADDRESS_TABLE_ADDR = 0x0100
ADDRESS_TABLE_DATA = 0x0101

WRITE_LATENCY = 7
READ_DELAY = 3
SAMPLE_LATENCY = 13
QUEUE_READY_LIMIT = 30


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate16(value):
    return clamp(value, -32768, 32767)


def pack_entry(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_entry(entry):
    return signed(entry, 16), signed(entry >> 16, 16)


def round_to_12(x16):
    return min(2047, (x16 + 8) >> 4)


def adaptation_delta(error, k):
    return (error + (1 << (k - 1))) >> k


def update_entry(entry, error_i, error_q, k):
    return clamped_update(entry, error_i, error_q, k)[0]


def clamped_update(entry, error_i, error_q, k):
    """New entry, and whether I or Q was clamped."""
    i, q = unpack_entry(entry)
    sum_i = i + adaptation_delta(error_i, k)
    sum_q = q + adaptation_delta(error_q, k)
    clamped = saturate16(sum_i) != sum_i or saturate16(sum_q) != sum_q
    return pack_entry(saturate16(sum_i), saturate16(sum_q)), clamped


def round_half_even_64(total):
    quotient, remainder = divmod(total, 64)
    if remainder > 32 or (remainder == 32 and quotient & 1):
        quotient += 1
    return quotient


def output_sample(total):
    return saturate16(round_half_even_64(total))


def filter_taps(coefficients, span):
    return [coefficients[min(k, 2 * span - k)] for k in range(2 * span + 1)]


def interpolate(window, coefficients, span):
    """window[j] is the 12-bit point x[n-j] as (i, q), j = 0 .. span."""
    taps = filter_taps(coefficients, span)
    sums = []
    for phase, count in ((0, span + 1), (1, span)):
        total_i = sum(taps[2 * j + phase] * window[j][0] for j in range(count))
        total_q = sum(taps[2 * j + phase] * window[j][1] for j in range(count))
        sums.append((output_sample(total_i), output_sample(total_q)))
    return sums


def pack_samples(sums):
    (i0, q0), (i1, q1) = sums
    return (((q1 & 0xFFFF) << 48) | ((i1 & 0xFFFF) << 32)
            | ((q0 & 0xFFFF) << 16) | (i0 & 0xFFFF))


def symbol_word(label, group=0, header=False, pilot=False, ignored=0):
    return ((ignored & 0x3F) << 10) | (int(pilot) << 9) | (int(header) << 8) | ((group & 3) << 6) | (label & 63)


def error_word(context, error_i, error_q, ignored=0):
    return (((error_q & 0xFFFF) << 32) | ((error_i & 0xFFFF) << 16)
            | ((ignored & 0x7F) << 9) | (context & 0x1FF))


class UndefinedEntry(Exception):
    pass


@dataclass
class Operation:
    kind: str
    context: int
    error_i: int = 0
    error_q: int = 0
    value: int = 0
    accepted: int = 0
    write_edge: int = 0
    result: int = None
    done: bool = False


@dataclass
class Slot:
    kind: str = "zero"
    label: int = 0
    ring: int = 0
    outer: int = 0
    context: int = 0


@dataclass
class Output:
    valid: bool
    data: int
    point: tuple = (0, 0)


class DpdModel:
    def __init__(self, span=12):
        self.span = span
        self.table = [None] * 512
        self.table_addr = None
        self.pending = []
        self.reset()

    # compute domain reset, acting at the edge self.edge, at which nothing is written
    def reset(self):
        for operation in self.pending:
            if operation.kind == "readback" and operation.write_edge == self.edge:
                # its result is taken at the edge before the write of its slot
                self._apply(operation)
            elif operation.kind != "error":
                self.table_addr = (self.table_addr - 1) & 511
        self.control_group = 0
        self.adapt_enable = False
        self.step_size = 0
        self.coefficients = [0] * (self.span + 1)
        self.ring_map = [(0, 0)] * 64
        self.points = [(0, 0)] * 4
        self.group_mismatch = False
        self.saturated = False
        self.edge = 0
        self.pending = []
        self.last_write = -(1 << 30)
        self.slots = {}
        self.window = [(0, 0)] * (self.span + 1)
        self.sample_valid = False
        self.outputs = {}

    # register access while the compute domain is quiet
    def quiet(self):
        return not self.pending

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.control_group = data & 3
            self.adapt_enable = bool(data >> 4 & 1)
            self.step_size = data >> 8 & 7
        elif address == ADDRESS_STATUS:
            if data & 1:
                self.group_mismatch = False
            if data & 2:
                self.saturated = False
        elif ADDRESS_COEF <= address <= ADDRESS_COEF + self.span:
            self.coefficients[address - ADDRESS_COEF] = signed(data, 12)
        elif ADDRESS_RING <= address < ADDRESS_RING + 64:
            self.ring_map[address - ADDRESS_RING] = (data & 3, data >> 2 & 1)
        elif ADDRESS_POINT <= address < ADDRESS_POINT + 4:
            self.points[address - ADDRESS_POINT] = unpack_entry(data)
        elif address == ADDRESS_TABLE_ADDR:
            self.table_addr = data & 511
        elif address == ADDRESS_TABLE_DATA:
            assert self.quiet(), "immediate table load with updates pending"
            self.table[self._table_address()] = data
            self.table_addr = (self.table_addr + 1) & 511

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE | self.span
        if address == ADDRESS_CONTROL:
            return self.control_group | int(self.adapt_enable) << 4 | self.step_size << 8
        if address == ADDRESS_STATUS:
            if self.saturated is None:
                raise UndefinedEntry("SATURATED after an error on a context never loaded")
            return int(self.group_mismatch) | int(self.saturated) << 1 | self.queue_level() << 8
        if ADDRESS_COEF <= address <= ADDRESS_COEF + self.span:
            return self.coefficients[address - ADDRESS_COEF] & 0xFFFFFFFF
        if ADDRESS_RING <= address < ADDRESS_RING + 64:
            ring, outer = self.ring_map[address - ADDRESS_RING]
            return ring | outer << 2
        if ADDRESS_POINT <= address < ADDRESS_POINT + 4:
            return pack_entry(*self.points[address - ADDRESS_POINT])
        if address == ADDRESS_TABLE_ADDR:
            return self._table_address()
        if address == ADDRESS_TABLE_DATA:
            assert self.quiet(), "immediate readback with updates pending"
            value = self.table[self._table_address()]
            if value is None:
                raise UndefinedEntry(f"readback of context {self.table_addr}")
            self.table_addr = (self.table_addr + 1) & 511
            return value
        return 0

    def _table_address(self):
        if self.table_addr is None:
            raise UndefinedEntry("TABLE_ADDR before its first write")
        return self.table_addr

    # queue
    def queue_level(self, edge=None):
        edge = self.edge - 1 if edge is None else edge
        return sum(1 for operation in self.pending
                   if operation.kind == "error" and operation.accepted <= edge < operation.write_edge - 4)

    def error_tready(self):
        return self.queue_level() <= QUEUE_READY_LIMIT

    def _schedule(self, operation):
        operation.write_edge = max(operation.accepted + WRITE_LATENCY, self.last_write + 1)
        self.last_write = operation.write_edge
        self.pending.append(operation)

    def _apply(self, operation):
        entry = self.table[operation.context]
        if operation.kind == "error":
            if entry is None:
                self.saturated = None
            else:
                entry, clamped = clamped_update(entry, operation.error_i, operation.error_q, 4 + self.step_size)
                if clamped:
                    self.saturated = True
            self.table[operation.context] = entry
        elif operation.kind == "load":
            self.table[operation.context] = operation.value
        else:
            if entry is None:
                raise UndefinedEntry(f"readback of context {operation.context}")
            operation.result = entry
        operation.done = True

    def _table_access(self, write, value):
        operation = Operation("load" if write else "readback", self._table_address(), value=value, accepted=self.edge)
        self.table_addr = (self.table_addr + 1) & 511
        self._schedule(operation)
        return operation

    # one rising edge of clk
    def step(self, symbol=None, error=None, access=None, access_first=False):
        """symbol and error are the tdata of transfers made at this edge, or None.

        access is (write, value) for a table access that reaches the compute domain at this edge;
        access_first orders it ahead of an error accepted at the same edge.
        Returns the access's Operation, whose result a readback fills at its write edge.
        """
        edge = self.edge
        operation = None

        # transfers
        if access is not None and access_first:
            operation = self._table_access(*access)
        if error is not None and self.adapt_enable:
            self._schedule(Operation("error", error & 511, signed(error >> 16, 16), signed(error >> 32, 16),
                                     accepted=edge))
        if access is not None and not access_first:
            operation = self._table_access(*access)

        # writes
        while self.pending and self.pending[0].write_edge == edge:
            self._apply(self.pending.pop(0))

        # slot formation
        slot = Slot()
        if symbol is not None:
            label = symbol & 63
            if symbol >> 8 & 3:
                slot = Slot("special", label)
            else:
                ring, outer = self.ring_map[label]
                slot = Slot("data", label, ring, outer)
                if (symbol >> 6 & 3) != self.control_group:
                    self.group_mismatch = True
        self.slots[edge] = slot

        # context of the slot before
        current = self.slots.get(edge - 1)
        if current is not None and current.kind == "data":
            previous = self.slots.get(edge - 2, Slot())
            current.context = current.label << 3 | slot.ring << 1 | previous.outer

        # table read and filter
        read = self.slots.pop(edge - READ_DELAY, None)
        if read is not None:
            self._read_slot(edge - READ_DELAY, read)

        self.edge += 1
        return operation

    def _read_slot(self, slot_number, slot):
        if slot.kind == "data":
            entry = self.table[slot.context]
            if entry is None:
                raise UndefinedEntry(f"slot {slot_number} reads context {slot.context}")
            point16 = unpack_entry(entry)
        elif slot.kind == "special":
            point16 = self.points[slot.label & 3]
        else:
            point16 = (0, 0)
        point = (round_to_12(point16[0]), round_to_12(point16[1]))
        self.window = [point] + self.window[:-1]
        if slot.kind != "zero":
            self.sample_valid = True
        data = pack_samples(interpolate(self.window, self.coefficients, self.span)) if self.sample_valid else 0
        self.outputs[slot_number] = Output(self.sample_valid, data, point)

    def output(self, slot_number):
        """Pair of a slot, seen on sample_tdata in the cycle after edge slot_number + 13."""
        return self.outputs[slot_number]


# self-check against plain reference computations
def _check_filter(rng, span):
    coefficients = [rng.randint(-2048, 2047) for _ in range(span + 1)]
    taps = filter_taps(coefficients, span)
    points = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(200)]
    upsampled = []
    for point in points:
        upsampled += [point, (0, 0)]
    for n in range(len(points)):
        window = [points[n - j] if n - j >= 0 else (0, 0) for j in range(span + 1)]
        sums = interpolate(window, coefficients, span)
        for phase in (0, 1):
            m = 2 * n + phase
            direct_i = sum(taps[k] * upsampled[m - k][0] for k in range(len(taps)) if m - k >= 0)
            direct_q = sum(taps[k] * upsampled[m - k][1] for k in range(len(taps)) if m - k >= 0)
            expected = tuple(saturate16(round(total / 64)) for total in (direct_i, direct_q))
            assert sums[phase] == expected, (n, phase, sums[phase], expected)


def _check_arithmetic():
    assert round_to_12(32767) == 2047 and round_to_12(32759) == 2047 and round_to_12(32751) == 2047
    assert round_to_12(32743) == 2046 and round_to_12(-32768) == -2048 and round_to_12(-9) == -1
    assert round_to_12(-8) == 0 and round_to_12(7) == 0 and round_to_12(8) == 1
    assert [round_half_even_64(v) for v in (32, 96, -32, -96, 33, -33)] == [0, 2, 0, -2, 1, -1]
    assert adaptation_delta(32767, 4) == 2048 and adaptation_delta(-32768, 4) == -2048
    assert adaptation_delta(1023, 11) == 0 and adaptation_delta(1024, 11) == 1 and adaptation_delta(-1025, 11) == -1
    assert adaptation_delta(-1024, 11) == 0
    assert update_entry(pack_entry(32000, -32000), 32767, -32768, 4) == pack_entry(32767, -32768)


def _check_adaptation(rng):
    """Timed model against a plain in-order loop, with every slot's point checked while errors stream."""
    span = 8
    model = DpdModel(span)
    for context in range(512):
        model.table[context] = pack_entry(rng.randint(-3000, 3000), rng.randint(-3000, 3000))
    model.write_register(ADDRESS_CONTROL, 0x10 | 2 << 8)
    model.write_register(ADDRESS_COEF + span, 64)
    for label in range(64):
        model.write_register(ADDRESS_RING + label, label % 8)
    initial = list(model.table)
    events = []
    symbols = []
    edges = 3000
    for edge in range(edges + 100):
        busy = edge < edges
        error = None
        if busy and rng.random() < 0.9 and model.error_tready():
            error = error_word(rng.choice((5, 6, 7, 40, rng.randrange(512))), rng.randint(-32768, 32767),
                               rng.randint(-32768, 32767))
        access = None
        if busy and rng.random() < 0.05:
            access = (rng.random() < 0.5, pack_entry(rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
            model.write_register(ADDRESS_TABLE_ADDR, rng.choice((5, 6, 7, 40, rng.randrange(512))))
        symbol = symbol_word(rng.choice((0, 5, rng.randrange(64)))) if busy and rng.random() < 0.8 else None
        first = rng.random() < 0.5
        table_context = model.table_addr
        operation = model.step(symbol, error, access, first)
        symbols.append(symbol)
        if access is not None and first:
            events.append((edge, "access", table_context, access, operation))
        if error is not None:
            events.append((edge, "error", error))
        if access is not None and not first:
            events.append((edge, "access", table_context, access, operation))

    # plain in-order loop with the write edges
    table = list(initial)
    writes = {}
    last = -1
    for event in events:
        last = max(event[0] + WRITE_LATENCY, last + 1)
        if event[1] == "error":
            word = event[2]
            context = word & 511
            table[context] = update_entry(table[context], signed(word >> 16, 16), signed(word >> 32, 16), 6)
        else:
            _, _, context, (write, value), operation = event
            if write:
                table[context] = value
            else:
                assert operation.result == table[context], "readback order"
        writes[last] = (context, table[context])
    assert table == model.table, "table contents differ from the in-order loop"

    # every slot's point from the table as written at or before edge n + 3
    _check_slot_points(model, symbols[:edges], initial, writes, span)


def _check_slot_points(model, symbols, initial, writes, span):
    table = list(initial)
    for edge in range(len(symbols) + READ_DELAY):
        if edge in writes:
            context, value = writes[edge]
            table[context] = value
        n = edge - READ_DELAY
        if n < 0 or symbols[n] is None:
            continue
        label = symbols[n] & 63
        following = symbols[n + 1] if n + 1 < len(symbols) else None
        previous = symbols[n - 1] if n >= 1 else None
        ring = (following & 63) % 8 & 3 if following is not None else 0
        outer = (previous & 63) % 8 >> 2 if previous is not None else 0
        i, q = unpack_entry(table[label << 3 | ring << 1 | outer])
        point = (round_to_12(i), round_to_12(q))
        assert model.output(n).point == point, f"slot {n}"
        # only the centre tap is set, so phase 0 shows the point span/2 slots later
        later = model.output(n + span // 2)
        assert (signed(later.data, 16), signed(later.data >> 16, 16)) == point, f"sample of slot {n}"


def _check_write_timing():
    """An error at edge A into an idle queue changes slot n exactly when A + 7 <= n + 3."""
    for distance in range(-3, 4):
        model = DpdModel(span=8)
        model.table[0] = pack_entry(1600, 0)
        model.write_register(ADDRESS_CONTROL, 0x10)
        model.write_register(ADDRESS_COEF + 8, 64)
        accept = 10
        read_slot = accept + WRITE_LATENCY - READ_DELAY + distance
        for edge in range(40):
            error = error_word(0, 1600, 0) if edge == accept else None
            symbol = symbol_word(0) if edge == read_slot else None
            model.step(symbol, error)
            if edge == accept:
                assert model.queue_level() == 1
            if edge == accept + 3:
                assert model.queue_level() == 0
        expected = round_to_12(1700) if distance >= 0 else round_to_12(1600)
        assert model.output(read_slot).point == (expected, 0), distance


def _check_saturation():
    """SATURATED follows clamps of written errors only, and each STATUS bit has its own clear."""
    model = DpdModel(span=8)
    full_scale = {0: pack_entry(32767, -32768), 1: pack_entry(-32768, 32767), 2: pack_entry(30719, -30720)}
    for context, value in full_scale.items():
        model.write_register(ADDRESS_TABLE_ADDR, context)
        model.write_register(ADDRESS_TABLE_DATA, value)
    model.write_register(ADDRESS_TABLE_ADDR, 0)
    assert [model.read_register(ADDRESS_TABLE_DATA) for _ in range(3)] == [full_scale[c] for c in range(3)]

    def settle(*errors, read=True):
        for error in errors:
            model.step(error=error)
        while not model.quiet():
            model.step()
        return model.read_register(ADDRESS_STATUS) if read else None

    # discarded, exactly at the rails, then over them
    assert settle(error_word(0, 32767, -32768)) == 0
    model.write_register(ADDRESS_CONTROL, 0x10)
    assert settle(error_word(2, 32767, -32768), error_word(0, 0, 0)) == 0
    assert model.table[2] == pack_entry(32767, -32768)
    for error in (error_word(0, 16, 0), error_word(0, 0, -16), error_word(1, -16, 16), error_word(2, 32767, 0)):
        assert settle(error) == 2
        model.write_register(ADDRESS_STATUS, 1)
        assert model.read_register(ADDRESS_STATUS) == 2
        model.write_register(ADDRESS_STATUS, 2)
        assert model.read_register(ADDRESS_STATUS) == 0
    assert model.table[0] == pack_entry(32767, -32768) and model.table[1] == pack_entry(-32768, 32767)

    # a never loaded entry leaves the flag undefined until a clear or a clamp
    settle(error_word(9, 0, 0), read=False)
    try:
        model.read_register(ADDRESS_STATUS)
        raise AssertionError("SATURATED is defined after an error on a context never loaded")
    except UndefinedEntry:
        pass
    assert settle(error_word(0, 16, 16)) == 2
    model.reset()
    assert model.read_register(ADDRESS_STATUS) == 0


def _check_reset():
    """A table access is done whole before a compute reset or dropped, and TABLE_ADDR keeps its value."""
    try:
        DpdModel(span=8).read_register(ADDRESS_TABLE_ADDR)
        raise AssertionError("TABLE_ADDR is defined at power-up")
    except UndefinedEntry:
        pass
    for distance in range(WRITE_LATENCY + 2):
        for write in (True, False):
            model = DpdModel(span=8)
            model.write_register(ADDRESS_TABLE_ADDR, 94)
            model.write_register(ADDRESS_TABLE_DATA, pack_entry(5, -5))
            model.write_register(ADDRESS_TABLE_ADDR, 94)
            operation = model.step(access=(write, pack_entry(7, -7)))
            for _ in range(distance):
                model.step()
            model.reset()

            # the reset acts at edge distance + 1, and a readback's result is taken the edge before its write
            done = distance + 1 > operation.write_edge - int(not write)
            assert operation.done == done, (distance, write)
            assert model.read_register(ADDRESS_TABLE_ADDR) == (95 if done else 94)
            assert model.table[94] == (pack_entry(7, -7) if write and done else pack_entry(5, -5))
            assert write or not done or operation.result == pack_entry(5, -5)


def _self_check():
    rng = random.Random(7)
    _check_arithmetic()
    _check_saturation()
    _check_reset()
    for span in (8, 12, 16):
        _check_filter(rng, span)
    _check_write_timing()
    _check_adaptation(rng)
    print("model self-check passed")


if __name__ == "__main__":
    _self_check()
