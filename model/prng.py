"""Seeded SplitMix64 generator, integer only, so every case is the same on every host."""

MASK = (1 << 64) - 1


class SplitMix64:

    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        return z ^ (z >> 31)

    def below(self, bound):
        # Rejection sampling keeps the draw unbiased for any bound.
        limit = (1 << 64) - (1 << 64) % bound
        while True:
            value = self.next()
            if value < limit:
                return value % bound

    def gaussian(self):
        """Approximately normal, mean 0, standard deviation 65536 (sum of twelve uniforms)."""
        total = 0
        for _ in range(12):
            total += self.next() >> 48
        return total - 6 * 65536
