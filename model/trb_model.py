"""Timing recovery reference model"""

PHASE_BITS = 28
STEP_MAX = (1 << 18) - 1


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def farrow(xm1, x0, x1, x2, mu, farrow_order=3):
    if farrow_order == 3:
        a3 = -xm1 + 3 * x0 - 3 * x1 + x2
        a2 = 3 * xm1 - 6 * x0 + 3 * x1
        a1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
        mu6 = (mu * 10923) >> 16
        h2 = a2 + ((a3 * mu) >> 16)
        h1 = a1 + ((h2 * mu) >> 16)
        return saturate(x0 + ((h1 * mu6 + 32768) >> 16), 16)
    if farrow_order == 2:
        a2 = xm1 - x0 - x1 + x2
        a1 = -xm1 - x0 + 3 * x1 - x2
        h1 = a1 + ((a2 * mu) >> 16)
        return saturate(x0 + ((h1 * mu + 65536) >> 17), 16)
    raise ValueError("FARROW_ORDER must be 3 or 2")


class Carrier:
    """One carrier's loop state, advanced one issue at a time."""

    def __init__(self, rate=0x20000, kp=0, ki=0, lock_threshold=0x400, farrow_order=3, m=2, mu=0):
        self.rate = rate
        self.kp = kp
        self.ki = ki
        self.lock_threshold = lock_threshold
        self.farrow_order = farrow_order
        self.phase = (m << 16) | mu
        self.reset_loop()

    def enable(self):
        self.phase &= ~0xFFFF
        self.reset_loop()

    def reset_loop(self):
        self.integrator = 0
        self.correction = 0
        self.on_time = True
        self.last_on_time = (0, 0)
        self.last_mid = (0, 0)
        self.lock_count = 0

    @property
    def m(self):
        return self.phase >> 16

    @property
    def mu(self):
        return self.phase & 0xFFFF

    @property
    def lock(self):
        return self.lock_count == 15

    def words_needed(self):
        return (self.m >> 1) + 2

    def issue(self, samples):
        m = self.m
        mu = self.mu
        window = samples[m - 1:m + 3]
        y = tuple(
            farrow(window[0][rail], window[1][rail], window[2][rail], window[3][rail], mu, self.farrow_order)
            for rail in (0, 1)
        )
        symbol = self.on_time

        # Detect and filter on the on-time sample
        if symbol:
            error_raw = sum(self.last_mid[rail] * (self.last_on_time[rail] - y[rail]) for rail in (0, 1))
            error = saturate(error_raw >> 15, 16)
            self.integrator = saturate(self.integrator + self.ki * error, 32)
            correction = saturate((self.kp * error + self.integrator) >> 14, 18)
            if abs(error) < self.lock_threshold:
                self.lock_count = min(self.lock_count + 1, 15)
            else:
                self.lock_count = 0
            self.last_on_time = y
        else:
            correction = saturate(self.integrator >> 14, 18)
            self.last_mid = y
        self.on_time = not self.on_time

        # Advance by the rate and the previous issue's correction
        step = max(0, min(STEP_MAX, self.rate + self.correction))
        self.phase += step
        self.correction = correction
        return y[0], y[1], int(symbol), int(self.lock)


def run_carrier(samples, rate=0x20000, kp=0, ki=0, lock_threshold=0x400, farrow_order=3,
                m=2, mu=0, changes=None, limit=None):
    """Return [(I, Q, tsymbol, lock)] for every issue whose window the samples cover.

    samples is the carrier's sample list [(I, Q)] numbered from 0 after reset.
    changes maps an issue index to a dict of register values (rate, kp, ki, lock_threshold)
    that the issue and all later ones use.
    """
    carrier = Carrier(rate, kp, ki, lock_threshold, farrow_order, m, mu)
    changes = changes or {}
    words = len(samples) // 2
    outputs = []
    while carrier.words_needed() <= words and (limit is None or len(outputs) < limit):
        for name, value in changes.get(len(outputs), {}).items():
            setattr(carrier, name, value)
        outputs.append(carrier.issue(samples))
    return outputs
