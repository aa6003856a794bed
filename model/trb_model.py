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


def lane_carriers(lane):
    """Carriers n, n + 4, n + 8 and n + 12 of lane n."""
    return [lane + 4 * position for position in range(4)]


class LaneDropFlag:
    """Write side of a lane FIFO's drop report.

    A sample offered while the FIFO is full is dropped and raises the flag. The next sample written carries
    the flag with it and lowers it, so the report reaches the core with that sample. A lane or core reset
    discards the flag.
    """

    def __init__(self):
        self.pending = False

    def offer(self, full):
        """Offer one sample; return (written, carries_report)."""
        if full:
            self.pending = True
            return False, False
        carries_report = self.pending
        self.pending = False
        return True, carries_report

    def reset(self):
        self.pending = False


class OverflowStatus:
    """Sticky overflow bits of the 16 carriers, shown as STATUS[c] bit 1 and OVERFLOW_ALL bit c.

    Since ECO 1, the pop of a sample that carries a drop report sets the bits of the lane's four carriers,
    as a lane clear does, whether or not the ring writer keeps that sample.
    """

    def __init__(self):
        self.bits = 0

    def cycle(self, overflow_moves=(), lane_clears=(), reported_drops=(), clear_mask=0):
        """Apply one core_clk cycle's events and return the bits after it.

        overflow_moves are the carriers moved by an enabled overflow, lane_clears the lanes cleared after a lane
        reset, reported_drops the lanes that popped a sample carrying a drop report, and clear_mask the ones
        written to STATUS bit 1 or OVERFLOW_ALL. A set wins over a clear of the same bit in the same cycle.
        """
        set_mask = 0
        for carrier in overflow_moves:
            set_mask |= 1 << carrier
        for lane in list(lane_clears) + list(reported_drops):
            for carrier in lane_carriers(lane):
                set_mask |= 1 << carrier
        self.bits = (self.bits & ~clear_mask) | set_mask
        return self.bits

    def core_reset(self):
        self.bits = 0

    def status(self, carrier, lock=False):
        """STATUS[c]: bit 0 lock, bit 1 overflow."""
        return ((self.bits >> carrier) & 1) << 1 | int(lock)

    def overflow_all(self):
        return self.bits


def status_clear_mask(carrier, write_data):
    """Bits cleared by a write to STATUS[c]."""
    return ((write_data >> 1) & 1) << carrier


def overflow_all_clear_mask(write_data):
    """Bits cleared by a write to OVERFLOW_ALL."""
    return write_data & 0xFFFF
