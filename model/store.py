from dataclasses import dataclass, field

import numpy as np

STORE_WORDS = 49_152
LLRS_PER_WORD = 7
STORE_LLRS = STORE_WORDS * LLRS_PER_WORD      # 344,064
PAGE_WORDS = 64
PAGES = STORE_WORDS // PAGE_WORDS               # 768
PAGE_LLRS = PAGE_WORDS * LLRS_PER_WORD          # 448

WAITING, OPEN, PENDING, RELEASED, ABORTED = "waiting", "open", "pending", "released", "aborted"


def pages_for(res, qm):
    """Pages of a CB holding res REs: tiles of 7 REs by Qm rows, floor(64 / Qm) tiles a page."""
    tiles = -(-res // LLRS_PER_WORD)
    return -(-tiles // (PAGE_WORDS // max(qm, 1)))


@dataclass
class CodeBlock:
    slot: int
    ue: int
    index: int
    qm: int
    e: int
    state: str = WAITING
    last_frame: int = None      # frame (in link order) that holds the last RE
    llrs: np.ndarray = None     # (E / Qm, Qm) in RE order, once complete

    @property
    def res(self):
        return self.e // self.qm


@dataclass
class UeCodeword:
    """One UE's code blocks of one slot, filled in codeword order."""
    slot: int
    ue: int
    qm: int
    blocks: list
    received: int = 0           # data REs taken, the extra ones included
    chunks: list = field(default_factory=list)
    chunk_start: int = 0        # codeword index of chunks[0]
    current: int = 0            # block being filled

    @classmethod
    def from_entry(cls, slot, ue, entry):
        blocks = [CodeBlock(slot, ue, r, entry.qm, e) for r, e in enumerate(entry.cb_lengths())]
        return cls(slot, ue, entry.qm, blocks)

    @property
    def capacity(self):
        return sum(block.res for block in self.blocks)

    def add(self, llrs, frame):
        """Append LLRs (n, Qm) of the next data REs. Returns the blocks they complete."""
        completed = []
        llrs = np.asarray(llrs)
        room = max(0, self.capacity - self.received)
        self.received += len(llrs)
        llrs = llrs[:room]
        if len(llrs):
            self.chunks.append(llrs)
        while self.current < len(self.blocks):
            block = self.blocks[self.current]
            have = sum(len(chunk) for chunk in self.chunks)
            if block.state == WAITING and have:
                block.state = OPEN
            if have < block.res:
                break
            joined = np.concatenate(self.chunks)
            block.llrs = joined[:block.res]
            block.state = PENDING
            block.last_frame = frame
            completed.append(block)
            rest = joined[block.res:]
            self.chunks = [rest] if len(rest) else []
            self.current += 1
        if self.current < len(self.blocks) and self.chunks:
            self.blocks[self.current].state = OPEN
        return completed

    def pages_in_use(self):
        """Pages of the block being filled and of blocks waiting for their frame's verdict."""
        filling = sum(len(chunk) for chunk in self.chunks)
        pending = sum(pages_for(block.res, self.qm) for block in self.blocks if block.state == PENDING)
        return pages_for(filling, self.qm) + pending

    @property
    def mismatch(self):
        return self.received != self.capacity


def pages_in_use(codewords):
    return sum(codeword.pages_in_use() for codeword in codewords)
