# Load sessions, fault queue, downdates and swaps at transaction level
from dataclasses import dataclass, field

import numpy as np

from downdate import downdate
from words import CHAINS, CHAINS_PER_PARTITION, GRAM_LINES, GROUPS, WeightSet, GramSet, set_gram_row, weight_fields

KIND_DEAD = 0
KIND_SATURATED = 1
KIND_ABORTED = 2
KIND_REQUEUED = 3

IDLE = "idle"
WEIGHT_BEATS = "weight beats"
GRAM_BEATS = "gram beats"
DROPPING = "dropping"


class ProtocolError(Exception):
    """The host or the bench broke a rule of the load interface."""


@dataclass
class Copy:
    """One weight copy and which of its words hold defined data."""
    weights: WeightSet = field(default_factory=WeightSet.zeros)
    defined: np.ndarray = field(default_factory=lambda: np.zeros((GROUPS, CHAINS), bool))


@dataclass
class Downdate:
    chain: int
    kind: int
    read_copy: int
    gram_before: GramSet
    weights: WeightSet
    gram: GramSet


class Transactions:
    """Event-level model of the control group. Each event method applies one event in order;
    downdates start as soon as the rules allow, and finish on downdate_done."""

    def __init__(self):
        self.mask = 0
        self.abort_sticky = False
        self.fault_count = 0
        self.last_fault = 0
        self.reports = []
        self.core_reset()

    # state

    def core_reset(self):
        self.copies = [Copy(), Copy()]
        self.gram = GramSet.zeros()
        self.gram_defined = np.zeros(GRAM_LINES, bool)
        self.active = 0
        self.session = IDLE
        self.swap_pending = False
        self.drained = True
        self.queue = {}
        self.running = None
        self.committed = False
        self.mask = 0

    @property
    def idle(self):
        return 1 - self.active

    @property
    def ld_ready(self):
        return not (self.swap_pending or self.running)

    @property
    def status(self):
        return (int(self.abort_sticky) | (int(self.running is not None) << 2)
                | (int(self.swap_pending) << 3))

    # load stream

    def beat(self, address, data, last=False):
        """One ld_ beat offered. Returns whether it was accepted (ld_ready high)."""
        if not self.ld_ready:
            return False
        if self.session == DROPPING:
            if last:
                self.session = IDLE
            return True
        if address >> 12 & 1:
            self.gram_beat(address, data)
        else:
            self.weight_beat(address, data)
        self.drained = False
        if last:
            if self.session != GRAM_BEATS:
                raise ProtocolError("ld_last on a weight beat")
            self.commit()
        return True

    def weight_beat(self, address, data):
        if self.session == GRAM_BEATS:
            raise ProtocolError("weight beat after a Gram beat")
        partition = address >> 10 & 3
        group = address >> 3 & 0x7F
        chain = CHAINS_PER_PARTITION * partition + (address & 7)
        if group >= GROUPS:
            raise ProtocolError(f"weight beat for group {group}")
        self.session = WEIGHT_BEATS
        target = self.copies[self.idle]
        target.weights.re[group, chain], target.weights.im[group, chain] = weight_fields(data)
        target.defined[group, chain] = True

    def gram_beat(self, address, data):
        row = address & 0xFF
        if row >= GRAM_LINES or address >> 8 & 0xF:
            raise ProtocolError(f"Gram beat address {address:#x}")
        self.session = GRAM_BEATS
        set_gram_row(self.gram, row, data)
        self.gram_defined[row] = True

    def commit(self):
        self.session = IDLE
        self.committed = True
        self.swap_pending = True
        for chain in range(CHAINS):
            if self.mask >> chain & 1:
                self.queue.setdefault(chain, KIND_REQUEUED)
        self.advance()

    # faults

    def flags(self, dead_mask, saturated_mask):
        """det_valid at a popped tlast with the symbol's dead and saturated flags."""
        new = False
        for chain in range(CHAINS):
            dead = dead_mask >> chain & 1
            saturated = saturated_mask >> chain & 1
            if not (dead or saturated) or self.mask >> chain & 1 or chain in self.queue:
                continue
            self.queue[chain] = KIND_DEAD if dead else KIND_SATURATED
            new = True
        if new and self.session == WEIGHT_BEATS and self.committed:
            self.abort()
        self.advance()

    def abort(self):
        self.session = DROPPING
        self.abort_sticky = True
        self.reports.append(("fault", KIND_ABORTED, min(self.queue)))

    def clear_mask(self):
        self.mask = 0

    def clear_status(self):
        self.abort_sticky = False

    # downdates

    def can_start(self):
        return (self.running is None and self.queue and self.committed
                and self.session not in (WEIGHT_BEATS, GRAM_BEATS))

    def advance(self):
        if self.can_start():
            self.start(min(self.queue))

    def start(self, chain):
        kind = self.queue.pop(chain)
        read_copy = self.idle if self.swap_pending else self.active
        source = self.copies[read_copy]
        if not source.defined.all() or not self.gram_defined.all():
            raise ProtocolError(f"downdate of chain {chain} reads undefined words")
        weights, gram, _ = downdate(source.weights, self.gram, chain)
        self.running = Downdate(chain, kind, read_copy, self.gram.copy(), weights, gram)
        self.mask |= 1 << chain
        self.fault_count = min(self.fault_count + 1, 255)
        self.last_fault = (kind << 5) | chain
        self.reports.append(("fault", kind, chain))

    def downdate_done(self):
        """fault_done: the last corrected word is written."""
        if self.running is None:
            raise ProtocolError("downdate_done with no downdate running")
        target = self.copies[self.idle]
        target.weights = self.running.weights
        target.defined[:] = True
        self.gram = self.running.gram
        self.reports.append(("done", self.running.kind, self.running.chain))
        self.running = None
        self.swap_pending = True
        self.advance()

    # symbols

    def first_sample(self, drained=True):
        """First sample of a symbol popped. drained: every partition reports ld_drained and the Gram
        writes are done by now. Returns the copy that the symbol is combined with."""
        if drained:
            self.drained = True
        if self.swap_pending and self.drained and self.running is None and not self.queue:
            self.active = self.idle
            self.swap_pending = False
        return self.active

    def active_weights(self):
        copy = self.copies[self.active]
        return copy.weights, copy.defined
