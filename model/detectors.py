# Per-chain symbol detectors
import numpy as np

from words import CHAINS

POWER_BITS = 36
CLIP_BITS = 12
POWER_SHIFT = 4
FULL_SCALE = (-2048, 2047)


class Detectors:
    def __init__(self):
        self.reset()

    def reset(self):
        self.power = np.zeros(CHAINS, np.int64)
        self.clips = np.zeros(CHAINS, np.int64)
        self.seen_first = False

    def sample(self, sample_i, sample_q, first):
        """One popped subcarrier: the 32 chains' samples, with smp_first."""
        if first:
            self.power[:] = 0
            self.clips[:] = 0
            self.seen_first = True
        sample_i = np.asarray(sample_i, np.int64)
        sample_q = np.asarray(sample_q, np.int64)
        self.power += sample_i * sample_i + sample_q * sample_q
        self.power = np.minimum(self.power, (1 << POWER_BITS) - 1)
        clipped = np.isin(sample_i, FULL_SCALE) | np.isin(sample_q, FULL_SCALE)
        self.clips = np.minimum(self.clips + clipped, (1 << CLIP_BITS) - 1)

    def symbol(self, sample_i, sample_q):
        """A whole symbol, (subcarrier, chain), from its first sample."""
        for k in range(sample_i.shape[0]):
            self.sample(sample_i[k], sample_q[k], k == 0)

    def flags(self, threshold_power, threshold_clip):
        """At the popped tlast: (dead mask, saturated mask), or None for a symbol whose first sample
        was not seen since reset."""
        if not self.seen_first:
            return None
        dead = (self.power >> POWER_SHIFT) < threshold_power
        saturated = self.clips > threshold_clip
        return mask_of(dead), mask_of(saturated)


def mask_of(flags):
    return sum(1 << n for n in range(CHAINS) if flags[n])
