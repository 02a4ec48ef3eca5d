# COLOMBO-ASD reference model

BUCKETS = 512
ROWS = 4
RULES = 16
QUEUE_DEPTH = 8
FLAG_LATENCY = 13
MINIMUM_STAGE = 11
FIRST_ACCEPT_DELAY = 3
RESET_EPOCH_PERIOD = 1024
COUNT_MAX = (1 << 14) - 1
DECAY_LIMIT = 14
WARM_EPOCHS = 14
POLYNOMIAL = 0x1002D

STATUS = 0x0000
EPOCH_PERIOD = 0x0001
EPOCH = 0x0002
INGRESS_EVENTS = 0x0010
EGRESS_EVENTS = 0x0014
INGRESS_UNMATCHED = 0x0018
EGRESS_UNMATCHED = 0x0019
FLAGS = 0x001A
RECORDS_SENT = 0x001B
RECORDS_DROPPED = 0x001C
RULE_STAGE = 0x0100
THRESHOLD = 0x0110
RULE_BASE = 0x0180
SECRET_STAGE = 0x0200
SECRET_APPLY = 0x0210

STATUS_CORE_RESET = 1 << 0
STATUS_SECRET_REFUSED = 1 << 1
STATUS_WARMING = 1 << 2
STATUS_ARMED = 1 << 8

THRESHOLD_RESET = 0xFFFF00F0
THRESHOLD_FIELDS = 0xFFFF00FF
CONTROL_FIELDS = 0x33
MASK32 = 0xFFFFFFFF


def rule_value_lo(rule):
    return RULE_BASE + 8 * rule


def rule_control(rule):
    return RULE_BASE + 8 * rule + 4


def control_word(enable, direction, klass):
    return (1 if enable else 0) | (direction << 1) | (klass << 4)


def threshold_word(shift, multiplier, offset):
    return (offset << 16) | (multiplier << 4) | shift


def carryless_multiply(a, b):
    product = 0
    for i in range(16):
        if (b >> i) & 1:
            product ^= a << i
    return product


def reduce(value):
    for i in range(30, 15, -1):
        if (value >> i) & 1:
            value ^= POLYNOMIAL << (i - 16)
    return value


class RowHash:
    """Multilinear hash of one row, tabulated by host byte for speed."""

    def __init__(self, secret):
        self.tables = []
        for i in range(8):
            key_word = (secret >> (16 * i)) & 0xFFFF
            for byte in range(2):
                table = [reduce(carryless_multiply(key_word, value << (8 * byte))) for value in range(256)]
                self.tables.append(table)
        self.cache = {}

    def __call__(self, host):
        index = self.cache.get(host)
        if index is None:
            h = 0
            for position, table in enumerate(self.tables):
                h ^= table[(host >> (8 * position)) & 0xFF]
            index = h & (BUCKETS - 1)
            self.cache[host] = index
        return index


def reference_hash(secret, host):
    """Direct form of the hash: products summed, then one reduction."""
    total = 0
    for i in range(8):
        total ^= carryless_multiply((secret >> (16 * i)) & 0xFFFF, (host >> (16 * i)) & 0xFFFF)
    return reduce(total)


_hash_cache = {}


def row_hash(secret):
    hasher = _hash_cache.get(secret)
    if hasher is None:
        hasher = RowHash(secret)
        _hash_cache[secret] = hasher
    return hasher


def host_key(header):
    version = (header >> 52) & 0xF
    if version == 4:
        return (0xFFFF << 32) | ((header >> 128) & MASK32)
    return header >> 128


def classification_field(header):
    return (header >> 64) & ((1 << 64) - 1)


def header_tag(header):
    return (header >> 56) & 0xFF


def make_header(host, field, tag=0, version=6):
    return (host << 128) | (field << 64) | (tag << 56) | (version << 52)


def make_field(protocol=0, tcp_flags=0, source_port=0, destination_port=0, application_flags=0):
    return (protocol << 56) | (tcp_flags << 48) | (source_port << 32) | (destination_port << 16) | application_flags


def make_record(host, tag, epoch, ingress, egress, klass, ipv4):
    return (host << 48) | (tag << 40) | (epoch << 32) | (ingress << 18) | (egress << 4) | (klass << 2) | (int(ipv4) << 1)


def judge(threshold, ingress, egress):
    shift = threshold & 0xF
    multiplier = (threshold >> 4) & 0xF
    offset = threshold >> 16
    return (ingress << shift) >= multiplier * egress + offset


class Rule:
    def __init__(self):
        self.value = 0
        self.mask = 0
        self.klass = 0
        self.direction = 0
        self.enable = False

    def copy(self):
        rule = Rule()
        rule.value, rule.mask, rule.klass, rule.direction, rule.enable = (
            self.value, self.mask, self.klass, self.direction, self.enable)
        return rule


def classify(rules, field, direction):
    for rule in rules:
        if rule.enable and rule.direction == direction and ((field ^ rule.value) & rule.mask) == 0:
            return rule.klass
    return None


class Detector:
    """Port-level model of asd_top, stepped once for every clk_core cycle."""

    def __init__(self):
        self.cycle = 0
        self.reset_low = True
        self.records = []
        self.dropped_records = []
        self.estimates = {}
        self.reset_core()

    # Core reset state

    def reset_core(self):
        self.rules = [Rule() for _ in range(RULES)]
        self.rule_stage = [0, 0, 0, 0]
        self.thresholds = [THRESHOLD_RESET] * 4
        self.secrets = [0] * ROWS
        self.secret_stage = [0, 0, 0, 0]
        self.epoch_period = RESET_EPOCH_PERIOD
        self.epoch_count = 0
        self.next_step = None
        self.first_accept = None
        self.core_reset_flag = True
        self.secret_refused = False
        self.warm_row = None
        self.warm_until = 0
        self.counters = {}
        self.queue = []
        self.pending = {}
        self.in_flight = {}
        self.ingress = [dict() for _ in range(ROWS)]
        self.egress = [dict() for _ in range(ROWS)]

    # Derived state

    @property
    def epoch(self):
        return self.epoch_count & 0xFF

    def armed(self):
        return any(rule.enable for rule in self.rules)

    def warming(self):
        return self.warm_row is not None and self.epoch_count < self.warm_until

    def count(self, address, amount=1):
        self.counters[address] = (self.counters.get(address, 0) + amount) & MASK32

    # Register port

    def read(self, address):
        if address == STATUS:
            value = int(self.core_reset_flag) | (int(self.secret_refused) << 1)
            if self.warming():
                value |= STATUS_WARMING | (self.warm_row << 4)
            if self.armed():
                value |= STATUS_ARMED
            return value
        if address == EPOCH_PERIOD:
            return self.epoch_period
        if address == EPOCH:
            return self.epoch
        if INGRESS_EVENTS <= address <= RECORDS_DROPPED:
            return self.counters.get(address, 0)
        if RULE_STAGE <= address < RULE_STAGE + 4:
            return self.rule_stage[address - RULE_STAGE]
        if THRESHOLD <= address < THRESHOLD + 4:
            return self.thresholds[address - THRESHOLD]
        if RULE_BASE <= address < RULE_BASE + 8 * RULES:
            rule = self.rules[(address - RULE_BASE) >> 3]
            word = (address - RULE_BASE) & 7
            if word == 0:
                return rule.value & MASK32
            if word == 1:
                return rule.value >> 32
            if word == 2:
                return rule.mask & MASK32
            if word == 3:
                return rule.mask >> 32
            if word == 4:
                return control_word(rule.enable, rule.direction, rule.klass)
        return 0

    def write(self, address, data):
        data &= MASK32
        if address == STATUS:
            if data & STATUS_CORE_RESET:
                self.core_reset_flag = False
            if data & STATUS_SECRET_REFUSED:
                self.secret_refused = False
        elif address == EPOCH_PERIOD:
            self.epoch_period = max(16, data)
        elif INGRESS_EVENTS <= address <= RECORDS_DROPPED:
            self.counters[address] = 0
        elif RULE_STAGE <= address < RULE_STAGE + 4:
            self.rule_stage[address - RULE_STAGE] = data
        elif THRESHOLD <= address < THRESHOLD + 4:
            if not self.core_reset_flag:
                self.thresholds[address - THRESHOLD] = data & THRESHOLD_FIELDS
        elif RULE_BASE <= address < RULE_BASE + 8 * RULES and (address - RULE_BASE) & 7 == 4:
            if not self.core_reset_flag:
                rule = self.rules[(address - RULE_BASE) >> 3]
                rule.value = self.rule_stage[0] | (self.rule_stage[1] << 32)
                rule.mask = self.rule_stage[2] | (self.rule_stage[3] << 32)
                rule.enable = bool(data & 1)
                rule.direction = (data >> 1) & 1
                rule.klass = (data >> 4) & 3
        elif SECRET_STAGE <= address < SECRET_STAGE + 4:
            self.secret_stage[address - SECRET_STAGE] = data
        elif SECRET_APPLY <= address < SECRET_APPLY + ROWS:
            if not self.core_reset_flag:
                self.apply_secret(address - SECRET_APPLY)

    def apply_secret(self, row):
        if self.armed() and self.warming():
            self.secret_refused = True
            return
        self.secrets[row] = sum(word << (32 * w) for w, word in enumerate(self.secret_stage))
        self.ingress[row] = {}
        self.egress[row] = {}
        if self.armed():
            self.warm_row = row
            self.warm_until = self.epoch_count + WARM_EPOCHS
            self.leave_out_in_flight(row)

    # Buckets

    def decayed(self, bucket, epoch_count):
        if bucket is None:
            return [0, 0, 0, 0]
        counts, stamp = bucket
        elapsed = epoch_count - stamp
        if elapsed >= DECAY_LIMIT:
            return [0, 0, 0, 0]
        return [c >> elapsed for c in counts]

    def update(self, array, index, klass, epoch_count):
        counts = self.decayed(array.get(index), epoch_count)
        counts[klass] = min(counts[klass] + 1, COUNT_MAX)
        array[index] = (counts, epoch_count)
        return counts[klass]

    # Events

    def ingress_event(self, header, cycle):
        field = classification_field(header)
        klass = classify(self.rules, field, 0)
        tag = header_tag(header)
        if klass is None:
            self.count(INGRESS_UNMATCHED)
            self.pending[cycle + FLAG_LATENCY] = (0, 0, tag, None)
            return
        self.count(INGRESS_EVENTS + klass)
        host = host_key(header)
        left_out = {self.warm_row} if self.warming() else set()
        ingress_counts = []
        egress_counts = []
        for row in range(ROWS):
            index = row_hash(self.secrets[row])(host)
            ingress_counts.append(self.update(self.ingress[row], index, klass, self.epoch_count))
            egress_counts.append(self.decayed(self.egress[row].get(index), self.epoch_count)[klass])
        ipv4 = ((header >> 52) & 0xF) == 4
        event = (klass, tag, host, ipv4, self.epoch, self.thresholds[klass], ingress_counts, egress_counts, left_out)
        self.in_flight = {c: e for c, e in self.in_flight.items() if c + MINIMUM_STAGE > cycle}
        self.in_flight[cycle] = event
        self.judge_event(cycle, event)

    def judge_event(self, cycle, event):
        klass, tag, host, ipv4, epoch, threshold, ingress_counts, egress_counts, left_out = event
        rows = [row for row in range(ROWS) if row not in left_out]
        ingress_min = min(ingress_counts[row] for row in rows)
        egress_min = min(egress_counts[row] for row in rows)
        self.estimates[cycle + FLAG_LATENCY] = (klass, ingress_min, egress_min)
        flag = judge(threshold, ingress_min, egress_min)
        record = None
        if flag:
            record = make_record(host, tag, epoch, ingress_min, egress_min, klass, ipv4)
        self.pending[cycle + FLAG_LATENCY] = (int(flag), klass, tag, record)

    def leave_out_in_flight(self, row):
        """Leave a row that starts to warm out of every event whose minimums are formed after the apply."""
        applied = self.cycle - 1
        for cycle, event in self.in_flight.items():
            if cycle + MINIMUM_STAGE - 1 > applied:
                event[-1].add(row)
                self.judge_event(cycle, event)

    def egress_event(self, header):
        field = classification_field(header)
        klass = classify(self.rules, field, 1)
        if klass is None:
            self.count(EGRESS_UNMATCHED)
            return
        self.count(EGRESS_EVENTS + klass)
        host = host_key(header)
        for row in range(ROWS):
            index = row_hash(self.secrets[row])(host)
            self.update(self.egress[row], index, klass, self.epoch_count)

    # Cycle

    def step(self, reset_low, ingress, egress, ready):
        """Advance one clk_core cycle and return its outputs.

        reset_low is rst_core_n low at the edge that ends the cycle, ingress and
        egress are headers or None, ready is mr_ready. The outputs are those
        seen in the cycle: (fl_valid, fl_flag, fl_class, fl_tag, mr_valid,
        mr_data or None).
        """
        cycle = self.cycle
        self.cycle += 1

        # Outputs of this cycle
        presented = self.pending.pop(cycle, None)
        head = self.queue[0] if self.queue else None
        if presented is None:
            outputs = (0, 0, 0, 0, int(head is not None), head)
        else:
            outputs = (1, presented[0], presented[1], presented[2], int(head is not None), head)

        # Enter or leave reset
        if reset_low:
            if not self.reset_low:
                self.records.extend((cycle, record, True) for record in self.queue)
            self.reset_core()
            self.reset_low = True
            return outputs
        if self.reset_low:
            self.reset_low = False
            self.first_accept = cycle + FIRST_ACCEPT_DELAY
        if self.first_accept is None or cycle < self.first_accept:
            return outputs

        # Step the epoch
        if cycle == self.first_accept:
            self.next_step = cycle + RESET_EPOCH_PERIOD
        elif cycle == self.next_step:
            self.epoch_count += 1
            self.next_step = cycle + self.epoch_period

        # Queue at the closing edge
        held = len(self.queue)
        if presented is not None and presented[0]:
            self.count(FLAGS)
            if held >= QUEUE_DEPTH:
                self.count(RECORDS_DROPPED)
                self.dropped_records.append(presented[3])
            else:
                self.queue.append(presented[3])
        if head is not None and ready:
            self.queue.pop(0)
            self.records.append((cycle, head, False))
            self.count(RECORDS_SENT)

        # Events, ingress first so that it misses this cycle's egress event
        if ingress is not None:
            self.ingress_event(ingress, cycle)
        if egress is not None:
            self.egress_event(egress)
        return outputs
