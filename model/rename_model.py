from collections import deque, namedtuple
from dataclasses import dataclass, field

# SIZES
SLOTS = 10
SOURCES = 3
SOURCE_PORTS = SLOTS * SOURCES
REG_W = 6
TAG_W = 9
CLASSES = 2
REGISTERS = 64
TAGS = 512
NUM_CHECKPOINTS = 22

INTEGER = 0
VECTOR = 1

# A freed tag is given out again no earlier than this many cycles after the free.
REUSE_DELAY = 3

# A write reaches stage A from the second cycle after it is accepted.
CONFIG_DELAY = 2

Entry = namedtuple("Entry", "zero tag")
RESET_ENTRY = Entry(1, 0)


class ModelError(Exception):
    pass


def register(tag_class, index):
    return tag_class << 5 | index


def register_class(reg):
    return reg >> 5


# PORT PACKING
def pack_vector(values, width):
    packed = 0
    for position, value in enumerate(values):
        packed |= (int(value) & ((1 << width) - 1)) << (position * width)
    return packed


def unpack_vector(packed, width, count):
    mask = (1 << width) - 1
    return [(packed >> (position * width)) & mask for position in range(count)]


def pack_fields(values, layout):
    packed = 0
    offset = 0
    for name, width in layout:
        packed |= (values.get(name, 0) & ((1 << width) - 1)) << offset
        offset += width
    return packed


def unpack_fields(packed, layout):
    values = {}
    offset = 0
    for name, width in layout:
        values[name] = (packed >> offset) & ((1 << width) - 1)
        offset += width
    return values


# DECODE GROUP
DECODE_LAYOUT = [
    ("dec_slot_valid", SLOTS),
    ("dec_src_valid", SOURCE_PORTS),
    ("dec_src_reg", SOURCE_PORTS * REG_W),
    ("dec_dst_valid", SLOTS),
    ("dec_dst_reg", SLOTS * REG_W),
    ("dec_zero_idiom", SLOTS),
    ("dec_move_idiom", SLOTS),
    ("dec_checkpoint", 1),
    ("pad", 9),
]
DECODE_BITS = sum(width for _, width in DECODE_LAYOUT)
END_OF_CASE = 0x1FF


@dataclass
class Slot:
    valid: bool = False
    src_valid: list = field(default_factory=lambda: [False] * SOURCES)
    src_reg: list = field(default_factory=lambda: [0] * SOURCES)
    dst_valid: bool = False
    dst_reg: int = 0
    zero_idiom: bool = False
    move_idiom: bool = False


def instruction(dst=None, sources=(), zero=False, move=False):
    slot = Slot(valid=True, zero_idiom=zero, move_idiom=move)
    for position, reg in enumerate(sources):
        if reg is not None:
            slot.src_valid[position] = True
            slot.src_reg[position] = reg
    if dst is not None:
        slot.dst_valid = True
        slot.dst_reg = dst
    return slot


@dataclass
class Group:
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])
    checkpoint: bool = False

    @classmethod
    def of(cls, *slots, checkpoint=False):
        padded = list(slots) + [Slot() for _ in range(SLOTS - len(slots))]
        return cls(padded, checkpoint)

    def ports(self):
        src_valid = [slot.src_valid[s] for slot in self.slots for s in range(SOURCES)]
        src_reg = [slot.src_reg[s] for slot in self.slots for s in range(SOURCES)]
        return {
            "dec_slot_valid": pack_vector([slot.valid for slot in self.slots], 1),
            "dec_src_valid": pack_vector(src_valid, 1),
            "dec_src_reg": pack_vector(src_reg, REG_W),
            "dec_dst_valid": pack_vector([slot.dst_valid for slot in self.slots], 1),
            "dec_dst_reg": pack_vector([slot.dst_reg for slot in self.slots], REG_W),
            "dec_zero_idiom": pack_vector([slot.zero_idiom for slot in self.slots], 1),
            "dec_move_idiom": pack_vector([slot.move_idiom for slot in self.slots], 1),
            "dec_checkpoint": int(self.checkpoint),
        }

    @classmethod
    def from_ports(cls, ports):
        slot_valid = unpack_vector(ports["dec_slot_valid"], 1, SLOTS)
        src_valid = unpack_vector(ports["dec_src_valid"], 1, SOURCE_PORTS)
        src_reg = unpack_vector(ports["dec_src_reg"], REG_W, SOURCE_PORTS)
        dst_valid = unpack_vector(ports["dec_dst_valid"], 1, SLOTS)
        dst_reg = unpack_vector(ports["dec_dst_reg"], REG_W, SLOTS)
        zero = unpack_vector(ports["dec_zero_idiom"], 1, SLOTS)
        move = unpack_vector(ports["dec_move_idiom"], 1, SLOTS)
        slots = []
        for i in range(SLOTS):
            window = slice(SOURCES * i, SOURCES * i + SOURCES)
            slots.append(Slot(
                valid=bool(slot_valid[i]),
                src_valid=[bool(bit) for bit in src_valid[window]],
                src_reg=src_reg[window],
                dst_valid=bool(dst_valid[i]),
                dst_reg=dst_reg[i],
                zero_idiom=bool(zero[i]),
                move_idiom=bool(move[i]),
            ))
        return cls(slots, bool(ports["dec_checkpoint"]))

    def to_bits(self):
        return pack_fields(self.ports(), DECODE_LAYOUT)

    @classmethod
    def from_bits(cls, packed):
        return cls.from_ports(unpack_fields(packed, DECODE_LAYOUT))


# DISPATCH GROUP
DISPATCH_VECTORS = [
    ("slot_valid", 1, SLOTS),
    ("src_tag", TAG_W, SOURCE_PORTS),
    ("src_zero", 1, SOURCE_PORTS),
    ("dst_valid", 1, SLOTS),
    ("dst_tag", TAG_W, SLOTS),
    ("old_tag", TAG_W, SLOTS),
    ("zero_idiom", 1, SLOTS),
    ("move_idiom", 1, SLOTS),
]
DISPATCH_SCALARS = ["squashed", "checkpoint", "checkpoint_id"]
UNSPECIFIED_WHEN_SQUASHED = {"src_tag", "src_zero", "old_tag"}


@dataclass
class Dispatch:
    squashed: int = 0
    slot_valid: list = field(default_factory=lambda: [0] * SLOTS)
    src_tag: list = field(default_factory=lambda: [0] * SOURCE_PORTS)
    src_zero: list = field(default_factory=lambda: [0] * SOURCE_PORTS)
    dst_valid: list = field(default_factory=lambda: [0] * SLOTS)
    dst_tag: list = field(default_factory=lambda: [0] * SLOTS)
    old_tag: list = field(default_factory=lambda: [0] * SLOTS)
    zero_idiom: list = field(default_factory=lambda: [0] * SLOTS)
    move_idiom: list = field(default_factory=lambda: [0] * SLOTS)
    checkpoint: int = 0
    checkpoint_id: int = 0

    @classmethod
    def from_ports(cls, ports):
        observed = cls()
        for name in DISPATCH_SCALARS:
            setattr(observed, name, int(ports["dispatch_" + name]))
        for name, width, count in DISPATCH_VECTORS:
            setattr(observed, name, unpack_vector(ports["dispatch_" + name], width, count))
        return observed


def compare_dispatch(expected, observed):
    mismatches = []
    for name in DISPATCH_SCALARS:
        want, got = int(getattr(expected, name)), int(getattr(observed, name))
        if want != got:
            mismatches.append(f"{name}: expected {want}, observed {got}")
    for name, _, count in DISPATCH_VECTORS:
        if expected.squashed and name in UNSPECIFIED_WHEN_SQUASHED:
            continue
        for position in range(count):
            want = int(getattr(expected, name)[position])
            got = int(getattr(observed, name)[position])
            if want == got:
                continue
            if count == SOURCE_PORTS:
                where = f"slot {position // SOURCES} source {position % SOURCES}"
            else:
                where = f"slot {position}"
            mismatches.append(f"{where} {name}: expected {want}, observed {got}")
    return mismatches


# RETIRE
@dataclass
class RetireSlot:
    valid: bool = False
    squash: bool = False
    reg: int = 0
    tag: int = 0
    zero: int = 0
    free_tag: int = 0


def retirement(group, dispatch, squash=False):
    slots = [RetireSlot() for _ in range(SLOTS)]
    for i, slot in enumerate(group.slots):
        if not dispatch.dst_valid[i]:
            continue
        if squash:
            slots[i] = RetireSlot(True, True, slot.dst_reg, 0, 0, dispatch.dst_tag[i])
        else:
            slots[i] = RetireSlot(True, False, slot.dst_reg, dispatch.dst_tag[i],
                                  dispatch.zero_idiom[i], dispatch.old_tag[i])
    return slots


# FREE LIST
class FreeList:
    def __init__(self):
        self.freed_at = {tag: None for tag in range(1, TAGS)}

    def __len__(self):
        return len(self.freed_at)

    def __contains__(self, tag):
        return tag in self.freed_at

    def available(self, cycle):
        return sorted(tag for tag, freed in self.freed_at.items()
                      if freed is None or freed + REUSE_DELAY <= cycle)

    def take(self, tag):
        self.freed_at.pop(tag, None)

    def give_back(self, tag, cycle):
        if tag in self.freed_at:
            raise ModelError(f"tag {tag} freed while already free")
        self.freed_at[tag] = cycle


# CHECKPOINTS
class Checkpoints:
    def __init__(self):
        self.rows = {}
        self.live = deque()
        self.next_id = 0

    def take(self, speculative):
        checkpoint = self.next_id
        if checkpoint in self.live:
            self.live.remove(checkpoint)
        self.rows[checkpoint] = list(speculative)
        self.live.append(checkpoint)
        self.next_id = (checkpoint + 1) % NUM_CHECKPOINTS
        return checkpoint

    def release(self):
        if self.live:
            self.live.popleft()

    def restore(self, checkpoint):
        if checkpoint not in self.live:
            return None
        while self.live[-1] != checkpoint:
            self.live.pop()
        self.next_id = (checkpoint + 1) % NUM_CHECKPOINTS
        return list(self.rows[checkpoint])


# AXI REGISTERS
ADDR_CONTROL = 0x00
ADDR_CHECKPOINT_LIMIT = 0x04
ADDR_STALL_TAGS = 0x08
ADDR_STALL_CHECKPOINTS = 0x0C
ADDR_STALL_DISPATCH = 0x10
ADDR_STATUS = 0x14
READ_ONLY = {ADDR_STALL_TAGS, ADDR_STALL_CHECKPOINTS, ADDR_STALL_DISPATCH, ADDR_STATUS}

CONTROL_RESET = 0x3
ZERO_IDIOM_ENABLE = 0x1
MOVE_IDIOM_ENABLE = 0x2
LIMIT_RESET = NUM_CHECKPOINTS

OKAY = "OKAY"
SLVERR = "SLVERR"


# ALLOCATION POLICIES
def lowest_free(tag_class, available, sequence, slot):
    return available[0]


class ObservedTags:
    def __init__(self, dispatches):
        self.dispatches = list(dispatches)

    def __call__(self, tag_class, available, sequence, slot):
        # Groups still in flight when the trace ended were never dispatched, so they take the lowest tag.
        if sequence >= len(self.dispatches):
            return available[0] if available else 0
        return self.dispatches[sequence].dst_tag[slot]


# MODEL
@dataclass
class RenamedGroup:
    sequence: int
    group: Group
    expected: Dispatch
    accepted_cycle: int
    errors: list = field(default_factory=list)


class RenameModel:
    def __init__(self, allocation="lowest"):
        self.allocation = lowest_free if allocation == "lowest" else allocation
        self.cycle = 0
        self.sequence = 0
        self.in_flight = deque()
        self.zero_enable = True
        self.move_enable = True
        self.checkpoint_limit = LIMIT_RESET
        self.reset_axi()
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.speculative = [RESET_ENTRY] * REGISTERS
        self.committed = [RESET_ENTRY] * REGISTERS
        self.free = [FreeList() for _ in range(CLASSES)]
        self.checkpoints = Checkpoints()
        self.decode_register = None

        # Groups lost in the reset never reach the dispatch port, so their numbers go to the next groups.
        self.sequence -= len(self.in_flight)
        self.in_flight = deque()
        self.stalled = False
        self._clear_inputs()

    def reset_axi(self):
        self.control = CONTROL_RESET
        self.limit = LIMIT_RESET
        self.config_changes = [(self.cycle + 1, CONTROL_RESET, LIMIT_RESET)]

    def _clear_inputs(self):
        self.accepted = None
        self.retiring = []
        self.releasing = False
        self.flushing = None

    # PORT EVENTS OF THE CURRENT CYCLE
    def decode(self, group):
        self.accepted = group

    def retire(self, slots, release=False):
        self.retiring = list(slots)
        self.releasing = release

    def flush(self, committed=False, checkpoint=0):
        self.flushing = (committed, checkpoint)

    def decode_stalled(self):
        self.stalled = True

    def peek_dispatch(self):
        if not self.in_flight:
            return None
        return self.in_flight[0].expected

    def check_dispatch(self, observed):
        if not self.in_flight:
            return ["dispatch with no renamed group in flight"]
        record = self.in_flight.popleft()
        mismatches = record.errors + compare_dispatch(record.expected, observed)
        return [f"group {record.sequence}: {text}" for text in mismatches]

    # END OF CYCLE
    def clock(self):
        self._commit()
        self._free()
        if self.releasing:
            self.checkpoints.release()

        if self.flushing is not None:
            self._restore(*self.flushing)
            self.decode_register = None
        else:
            self._stage_a()
            self.decode_register = self.accepted

        self._clear_inputs()
        self.cycle += 1

    def _commit(self):
        for slot in self.retiring:
            if slot.valid and not slot.squash:
                self.committed[slot.reg] = Entry(int(slot.zero), slot.tag)

    def _free(self):
        for slot in self.retiring:
            if slot.valid and slot.free_tag != 0:
                self.free[register_class(slot.reg)].give_back(slot.free_tag, self.cycle)

    def _restore(self, committed, checkpoint):
        for record in self.in_flight:
            record.expected.squashed = 1

        restored = None if committed else self.checkpoints.restore(checkpoint)
        if restored is None:
            self.checkpoints.live.clear()
            restored = list(self.committed)
        self.speculative = restored

    def _stage_a(self):
        self._apply_config()
        group = self.decode_register
        if group is None:
            return

        record = RenamedGroup(self.sequence, group, Dispatch(), self.cycle - 1)
        self.sequence += 1
        expected = record.expected
        available = [self.free[tag_class].available(self.cycle) for tag_class in range(CLASSES)]
        working = list(self.speculative)

        for i, slot in enumerate(group.slots):
            if not slot.valid:
                continue
            expected.slot_valid[i] = 1

            for s in range(SOURCES):
                if slot.src_valid[s]:
                    entry = working[slot.src_reg[s]]
                    expected.src_tag[SOURCES * i + s] = entry.tag
                    expected.src_zero[SOURCES * i + s] = entry.zero
            if not slot.dst_valid:
                continue

            expected.dst_valid[i] = 1
            expected.old_tag[i] = working[slot.dst_reg].tag
            if slot.zero_idiom and self.zero_enable:
                expected.zero_idiom[i] = 1
                working[slot.dst_reg] = RESET_ENTRY
                continue
            expected.move_idiom[i] = int(slot.move_idiom and self.move_enable)
            tag_class = register_class(slot.dst_reg)
            tag = self._allocate(tag_class, available[tag_class], record, i)
            expected.dst_tag[i] = tag
            working[slot.dst_reg] = Entry(0, tag)

        self.speculative = working
        if group.checkpoint:
            if len(self.checkpoints.live) >= self.checkpoint_limit:
                record.errors.append(
                    f"checkpoint taken with {len(self.checkpoints.live)} live"
                    f" and the limit at {self.checkpoint_limit}")
            expected.checkpoint = 1
            expected.checkpoint_id = self.checkpoints.take(working)
        self.in_flight.append(record)

    def _allocate(self, tag_class, available, record, slot):
        if not available and self.allocation is lowest_free:
            raise ModelError(f"group {record.sequence} slot {slot}: no free tag of class {tag_class}")
        tag = self.allocation(tag_class, available, record.sequence, slot)

        if tag not in available:
            free_list = self.free[tag_class]
            if tag == 0:
                reason = "the zero tag"
            elif tag in free_list:
                reason = f"freed in cycle {free_list.freed_at[tag]}, too recently"
            else:
                reason = "not free"
            record.errors.append(f"slot {slot}: tag {tag} given out, {reason}")
        else:
            available.remove(tag)
        self.free[tag_class].take(tag)
        return tag

    def _apply_config(self):
        due = [change for change in self.config_changes if change[0] <= self.cycle]
        if not due:
            return
        _, control, limit = due[-1]
        self.zero_enable = bool(control & ZERO_IDIOM_ENABLE)
        self.move_enable = bool(control & MOVE_IDIOM_ENABLE)
        self.checkpoint_limit = limit
        self.config_changes = [change for change in self.config_changes if change[0] > self.cycle]

    # AXI4-LITE
    def axi_write(self, address, data, strobe=0xF):
        address &= 0xFC
        if address in READ_ONLY:
            return OKAY
        if address not in (ADDR_CONTROL, ADDR_CHECKPOINT_LIMIT):
            return SLVERR
        if not strobe & 1:
            return OKAY

        value = data & 0xFF
        if address == ADDR_CONTROL:
            self.control = value & (ZERO_IDIOM_ENABLE | MOVE_IDIOM_ENABLE)
        else:
            self.limit = min(max(value, 1), NUM_CHECKPOINTS)
        self.config_changes.append((self.cycle + CONFIG_DELAY, self.control, self.limit))
        return OKAY

    def axi_read(self, address):
        address &= 0xFC
        if address == ADDR_CONTROL:
            return self.control, OKAY
        if address == ADDR_CHECKPOINT_LIMIT:
            return self.limit, OKAY
        if address == ADDR_STATUS:
            return NUM_CHECKPOINTS << 8 | len(self.checkpoints.live), OKAY
        if address in READ_ONLY:
            # The stall causes are not visible at the ports, so a counter is known only while it is 0.
            return (None if self.stalled else 0), OKAY
        return 0, SLVERR

    # QUERIES
    def live_checkpoints(self):
        return list(self.checkpoints.live)

    def available_tags(self, tag_class):
        return self.free[tag_class].available(self.cycle)

    def free_tags(self, tag_class):
        return sorted(self.free[tag_class].freed_at)
