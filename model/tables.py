from dataclasses import dataclass, field, replace

NUM_UES = 16
NUM_DESCRIPTORS = 128
NUM_BANKS = 4
NUM_PRBS = 273

BANK_BASE = 0x1000
BANK_STRIDE = 0x1000
UE_OFFSET = 0x000
DESCRIPTOR_OFFSET = 0x400
COMMIT_ADDRESS = 0x0100
CONTROL_ADDRESS = 0x0008

SPI_WRITE = 0x02
SPI_READ = 0x0B

KIND_UNUSED = 0
KIND_DMRS = 1
KIND_PTRS = 2
KIND_RESERVED = 3
KIND_PTRS_TP = 4
KIND_HARQ_SET = 5
KIND_HARQ = 6
KIND_CSI1 = 7
KIND_CSI2 = 8

PERIODS = (1, 2, 4)
PTRS_GROUPS = (2, 4, 8)
PTRS_SAMPLES = (2, 4)
QM_VALUES = (1, 2, 4, 6, 8)


class TableError(ValueError):
    pass


# UE ENTRY

@dataclass
class UeEntry:
    valid: bool = False
    transform_precoding: bool = False
    two_layers: bool = False
    layer: int = 0
    qm: int = 0
    first_symbol: int = 0
    symbol_count: int = 0
    llr_scale: int = 0
    prb_start: int = 0
    prb_count: int = 0
    cb_count: int = 0
    cb_short_count: int = 0
    e_short: int = 0

    @property
    def layer_count(self):
        return 2 if self.two_layers else 1

    @property
    def symbols(self):
        return range(self.first_symbol, self.first_symbol + self.symbol_count)

    @property
    def layers(self):
        return (0, 1) if self.two_layers else (self.layer,)

    @property
    def e_step(self):
        return self.layer_count * self.qm

    def cb_lengths(self):
        return [self.e_short if r < self.cb_short_count else self.e_short + self.e_step
                for r in range(self.cb_count)]

    def check(self):
        """Raise TableError for an entry that the contract does not allow."""
        if not self.valid:
            return
        if self.qm not in QM_VALUES:
            raise TableError(f"qm {self.qm}")
        if self.qm == 1 and not self.transform_precoding:
            raise TableError("pi/2-BPSK needs transform precoding")
        if self.transform_precoding and self.two_layers:
            raise TableError("transform precoding is single layer")
        if not 1 <= self.symbol_count <= 14 or self.first_symbol + self.symbol_count > 14:
            raise TableError(f"symbols {self.first_symbol} + {self.symbol_count}")
        if not 1 <= self.prb_count <= NUM_PRBS or self.prb_start + self.prb_count > NUM_PRBS:
            raise TableError(f"PRBs {self.prb_start} + {self.prb_count}")
        if self.transform_precoding and not is_tp_prb_count(self.prb_count):
            raise TableError(f"transform precoding over {self.prb_count} PRBs")
        if not 1 <= self.cb_count <= 255 or not 0 <= self.cb_short_count <= self.cb_count:
            raise TableError(f"C {self.cb_count}, short {self.cb_short_count}")
        if self.e_short <= 0 or self.e_short % self.e_step:
            raise TableError(f"e_short {self.e_short} with NL x Qm {self.e_step}")
        if max(self.cb_lengths()) >= 1 << 18:
            raise TableError("E over 18 bits")
        if not 0 <= self.llr_scale <= 255:
            raise TableError(f"llr_scale {self.llr_scale}")

    def words(self):
        w0 = (int(self.valid) << 31 | int(self.transform_precoding) << 30 | int(self.two_layers) << 29
              | (self.layer & 1) << 28 | (self.qm & 0xF) << 24 | (self.first_symbol & 0xF) << 20
              | (self.symbol_count & 0xF) << 16 | (self.llr_scale & 0xFF) << 8)
        w1 = (self.prb_start & 0x1FF) << 16 | (self.prb_count & 0x1FF)
        w2 = (self.cb_count & 0xFF) << 24 | (self.cb_short_count & 0xFF) << 16
        w3 = self.e_short & 0x3FFFF
        return [w0, w1, w2, w3]

    @classmethod
    def from_words(cls, words):
        w0, w1, w2, w3 = (int(word) for word in words)
        return cls(valid=bool(w0 >> 31 & 1), transform_precoding=bool(w0 >> 30 & 1),
                   two_layers=bool(w0 >> 29 & 1), layer=w0 >> 28 & 1, qm=w0 >> 24 & 0xF,
                   first_symbol=w0 >> 20 & 0xF, symbol_count=w0 >> 16 & 0xF,
                   llr_scale=w0 >> 8 & 0xFF, prb_start=w1 >> 16 & 0x1FF, prb_count=w1 & 0x1FF,
                   cb_count=w2 >> 24 & 0xFF, cb_short_count=w2 >> 16 & 0xFF, e_short=w3 & 0x3FFFF)


def is_tp_prb_count(count):
    rest = count
    for prime in (2, 3, 5):
        while rest % prime == 0:
            rest //= prime
    return rest == 1 and count <= 270


TP_PRB_COUNTS = [count for count in range(1, 271) if is_tp_prb_count(count)]


def segment(g_bits, cb_count, qm, layers):
    """cb_short_count and e_short of TS 38.212 section 5.4.2.1 for G bits over C CBs."""
    step = qm * layers
    if g_bits % step:
        raise TableError("G is not a multiple of NL x Qm")
    groups = g_bits // step
    remainder = groups % cb_count
    return cb_count - remainder, step * (groups // cb_count)


# MASK DESCRIPTOR

@dataclass
class Descriptor:
    kind: int = KIND_UNUSED
    all_ues: bool = False
    ue: int = 0
    layers: int = 0b11          # bit 0 layer 0, bit 1 layer 1
    period: int = 1
    symbols: int = 0            # bit s selects symbol s
    prb_first: int = 0
    prb_last: int = NUM_PRBS - 1
    pattern: int = 0
    ptrs_groups: int = 2        # kind 4
    ptrs_samples: int = 2       # kind 4
    uci_symbol: int = 0         # kinds 5 to 8
    uci_count: int = 0
    uci_spacing: int = 0
    uci_first: int = 0

    def selects(self, ue, layer, symbol):
        return ((self.all_ues or self.ue == ue) and (self.layers >> layer) & 1
                and (self.symbols >> symbol) & 1)

    def words(self):
        w0 = (self.kind & 0xF) << 28 | int(self.all_ues) << 27 | (self.ue & 0xF) << 23
        if KIND_HARQ_SET <= self.kind <= KIND_CSI2:
            w0 |= (self.uci_symbol & 0xF) << 14 | (self.uci_count & 0x1FFF)
            w1 = (self.uci_first & 0x1FFF) << 13 | (self.uci_spacing & 0x1FFF)
            return [w0, w1]
        w0 |= (self.layers & 0x3) << 21 | PERIODS.index(self.period) << 19 | (self.symbols & 0x3FFF)
        if self.kind == KIND_PTRS_TP:
            w1 = PTRS_GROUPS.index(self.ptrs_groups) << 2 | PTRS_SAMPLES.index(self.ptrs_samples)
        else:
            w1 = (self.prb_first & 0x1FF) << 21 | (self.prb_last & 0x1FF) << 12 | (self.pattern & 0xFFF)
        return [w0, w1]

    @classmethod
    def from_words(cls, words):
        w0, w1 = (int(word) for word in words)
        kind = w0 >> 28 & 0xF
        descriptor = cls(kind=kind, all_ues=bool(w0 >> 27 & 1), ue=w0 >> 23 & 0xF)
        if KIND_HARQ_SET <= kind <= KIND_CSI2:
            return replace(descriptor, uci_symbol=w0 >> 14 & 0xF, uci_count=w0 & 0x1FFF,
                           uci_first=w1 >> 13 & 0x1FFF, uci_spacing=w1 & 0x1FFF)
        period_code = w0 >> 19 & 0x3
        if period_code > 2:
            raise TableError(f"period code {period_code}")
        descriptor = replace(descriptor, layers=w0 >> 21 & 0x3, period=PERIODS[period_code],
                             symbols=w0 & 0x3FFF)
        if kind == KIND_PTRS_TP:
            groups_code = w1 >> 2 & 0x3
            if groups_code > 2:
                raise TableError(f"PTRS groups code {groups_code}")
            return replace(descriptor, ptrs_groups=PTRS_GROUPS[groups_code],
                           ptrs_samples=PTRS_SAMPLES[w1 & 1])
        return replace(descriptor, prb_first=w1 >> 21 & 0x1FF, prb_last=w1 >> 12 & 0x1FF,
                       pattern=w1 & 0xFFF)


# BANK

@dataclass
class Bank:
    ues: list = field(default_factory=lambda: [UeEntry() for _ in range(NUM_UES)])
    descriptors: list = field(default_factory=list)

    def check(self):
        if len(self.ues) != NUM_UES or len(self.descriptors) > NUM_DESCRIPTORS:
            raise TableError("bank size")
        for entry in self.ues:
            entry.check()

    def words(self):
        """Bank offset to word, every UE entry and descriptor slot included."""
        memory = {}
        for ue, entry in enumerate(self.ues):
            for index, word in enumerate(entry.words()):
                memory[UE_OFFSET + 16 * ue + 4 * index] = word
        descriptors = self.descriptors + [Descriptor()] * (NUM_DESCRIPTORS - len(self.descriptors))
        for n, descriptor in enumerate(descriptors):
            for index, word in enumerate(descriptor.words()):
                memory[DESCRIPTOR_OFFSET + 8 * n + 4 * index] = word
        return memory

    @classmethod
    def from_words(cls, memory):
        """Bank from offset to word; absent words read as zero. Unused descriptors are left out."""
        read = lambda offset: memory.get(offset, 0)
        ues = [UeEntry.from_words([read(UE_OFFSET + 16 * ue + 4 * i) for i in range(4)])
               for ue in range(NUM_UES)]
        descriptors = []
        for n in range(NUM_DESCRIPTORS):
            words = [read(DESCRIPTOR_OFFSET + 8 * n), read(DESCRIPTOR_OFFSET + 8 * n + 4)]
            descriptors.append(Descriptor.from_words(words))
        while descriptors and descriptors[-1].kind == KIND_UNUSED:
            descriptors.pop()
        return cls(ues=ues, descriptors=descriptors)


def bank_address(bank, offset=0):
    return BANK_BASE + BANK_STRIDE * bank + offset


def bank_writes(bank_index, new, old=None):
    """Write bursts (address, words) that turn bank contents old into new.

    Without old every word is written. With old only words that differ are written,
    grouped into bursts of consecutive addresses."""
    target = new.words()
    if old is None:
        changed = sorted(target)
    else:
        current = old.words()
        changed = sorted(offset for offset, word in target.items() if current.get(offset, 0) != word)
    bursts = []
    for offset in changed:
        if bursts and bursts[-1][0] + 4 * len(bursts[-1][1]) == offset:
            bursts[-1][1].append(target[offset])
        else:
            bursts.append((offset, [target[offset]]))
    return [(bank_address(bank_index, offset), words) for offset, words in bursts]


# SPI

def spi_write(address, words):
    if address % 4 or not 0 <= address < 1 << 24:
        raise TableError(f"address {address:#x}")
    data = bytearray([SPI_WRITE, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF])
    for word in words:
        data += int(word).to_bytes(4, "big")
    return bytes(data)


def spi_read(address, count):
    """Bytes on spi_mosi for a read of count words. spi_miso carries the data from byte 5."""
    if address % 4 or not 0 <= address < 1 << 24:
        raise TableError(f"address {address:#x}")
    return bytes([SPI_READ, address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF, 0]) + bytes(4 * count)


def spi_read_data(miso):
    """Words of a read from the bytes seen on spi_miso over the whole transaction."""
    data = bytes(miso)[5:]
    if len(data) % 4:
        raise TableError("read data is not whole words")
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def spi_commit(bank, slot):
    return spi_write(COMMIT_ADDRESS, [(bank & 0x3) << 16 | (slot & 0xFFFF)])


def parse_spi(data):
    """(command, address, words) of one transaction on spi_mosi.

    Words cut short by the end of the transaction are discarded, as the port does."""
    data = bytes(data)
    if len(data) < 4:
        raise TableError("transaction shorter than command and address")
    command = data[0]
    address = int.from_bytes(data[1:4], "big")
    if command == SPI_WRITE:
        body = data[4:]
    elif command == SPI_READ:
        return command, address, (len(data) - 5) // 4
    else:
        raise TableError(f"command {command:#04x}")
    words = [int.from_bytes(body[i:i + 4], "big") for i in range(0, len(body) - len(body) % 4, 4)]
    return command, address, words


# HOST REGISTER AND BANK STATE

class TableMemory:
    """The host-visible bank memory and commits, as the SPI writes leave them."""

    def __init__(self):
        self.memory = [dict() for _ in range(NUM_BANKS)]
        self.committed = [None] * NUM_BANKS
        self.refused = 0

    def write(self, address, words, in_use=()):
        for index, word in enumerate(words):
            target = address + 4 * index
            if target == COMMIT_ADDRESS:
                self.committed[word >> 16 & 0x3] = word & 0xFFFF
            elif BANK_BASE <= target < BANK_BASE + NUM_BANKS * BANK_STRIDE:
                bank = (target - BANK_BASE) // BANK_STRIDE
                if bank in in_use:
                    self.refused += 1
                    continue
                self.committed[bank] = None
                self.memory[bank][(target - BANK_BASE) % BANK_STRIDE] = word

    def bank_for_slot(self, slot):
        """Lowest-numbered committed bank with this slot number, or None."""
        for bank in range(NUM_BANKS):
            if self.committed[bank] == slot & 0xFFFF:
                return bank
        return None

    def bank(self, index):
        return Bank.from_words(self.memory[index])
