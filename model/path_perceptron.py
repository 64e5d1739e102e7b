# =============================================================================
# path_perceptron.py
# Per-branch path-based perceptron predictor
# =============================================================================

ROWS = 128


def clamp(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fold(address):
    """Row of a 48-bit block address: bits 47:4 folded in 7-bit fields."""
    field = (address & ((1 << 48) - 1)) >> 4
    row = 0
    while field:
        row ^= field & 0x7F
        field >>= 7
    return row


class PathPerceptron:
    """Predicts, advances and trains one conditional branch at a time.

    weights[row][slot][j] is what a branch at this row adds to the branch j positions
    later on the path when that branch sits in this slot (j = 0 is the bias).
    sums[slot][k] is the partial sum of the branch k positions ahead.
    """

    def __init__(self, history=35, threshold=0x060):
        self.history = history
        self.threshold = threshold
        self.predict_enable = True
        self.train_enable = True
        self.weights = [[[0] * (history + 1) for slot in range(2)] for row in range(ROWS)]
        self.sums = [[0] * (history + 2) for slot in range(2)]
        self.path = [(0, False)] * history

    def predict(self, row, slot):
        y = self.sums[slot][1] + self.weights[row][slot][0]
        if not self.predict_enable:
            return False, False
        return y >= 0, abs(y) <= self.threshold

    def advance(self, row, taken):
        for slot in range(2):
            weights = self.weights[row][slot]
            sums = self.sums[slot]
            for k in range(1, self.history + 1):
                step = weights[k] if taken else -weights[k]
                sums[k] = clamp(sums[k + 1] + step, 12)

    def retire(self, row, slot, outcome, predicted, low_confidence):
        if self.train_enable and (outcome != predicted or low_confidence):
            bias = self.weights[row][slot]
            bias[0] = clamp(bias[0] + (1 if outcome else -1), 8)
            for j, (source, past) in enumerate(self.path, start=1):
                weights = self.weights[source][slot]
                weights[j] = clamp(weights[j] + (1 if past == outcome else -1), 8)
        self.path = [(row, outcome)] + self.path[:-1]
