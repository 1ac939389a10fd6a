"""Combiner reference: sum, round, saturate and pack the FIFO word."""

from model.estimator import saturate

DAC_BITS = 14


def combine(samples):
    sum_i = sum(i for i, _ in samples)
    sum_q = sum(q for _, q in samples)
    return saturate((sum_i + 2) >> 2, DAC_BITS), saturate((sum_q + 2) >> 2, DAC_BITS)


def fifo_word(i, q):
    mask = (1 << DAC_BITS) - 1
    return (q & mask) << DAC_BITS | (i & mask)


class Emulator:
    """Targets and combiner at the issue index, one call per issued sample."""

    def __init__(self, targets):
        self.targets = targets
        self.index = 0

    def issue(self, enables):
        samples = [target.issue(self.index, enable) for target, enable in zip(self.targets, enables)]
        self.index += 1
        return combine(samples)
