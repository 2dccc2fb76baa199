import math

# Periods are held in fs, as the testbench reads them, so that both place every
# clock edge at the same time.
NOMINAL_PERIOD_FS = 2482000
LATENCY_NS = 97.0
SLOT_BITS = 33


def ppm_period(ppm, nominal=NOMINAL_PERIOD_FS):
    """Period in fs of a clock that is ppm fast (positive) or slow (negative)."""
    return int(round(nominal / (1.0 + ppm * 1e-6)))


class Clock:
    """Rising edge k at phase + k periods, with period changes at given edges."""

    def __init__(self, period_fs, phase_ps):
        self.segments = [(0, phase_ps * 1e-3, period_fs)]

    def change(self, edge, period_fs):
        time = self.edge(edge - 1) + period_fs * 1e-6
        self.segments.append((edge, time, period_fs))

    def _segment(self, edge):
        for segment in reversed(self.segments):
            if segment[0] <= edge:
                return segment
        return self.segments[0]

    def edge(self, edge):
        first, time, period = self._segment(edge)
        return time + (edge - first) * period * 1e-6

    def period(self, edge):
        return self._segment(edge)[2] * 1e-6

    def first_edge_after(self, time):
        edge = 0
        first, start, period = self.segments[0]
        for segment in self.segments:
            if segment[1] <= time:
                first, start, period = segment
        edge = first + max(0, math.ceil((time - start) / (period * 1e-6)))
        while self.edge(edge) < time:
            edge += 1
        return edge


class TransmitGrid:
    """Slot pin times on the transmit side, from an assumed first word after reset."""

    def __init__(self, period_fs, phase_ps):
        self.period = period_fs * 1e-6
        self.phase = phase_ps * 1e-3
        self.origin = self.phase

    def restart(self, release_ns):
        edge = math.ceil((release_ns - self.phase) / self.period) + 4
        self.origin = self.phase + edge * self.period

    def slot_ns(self):
        return SLOT_BITS * self.period / 64

    def slot_at_or_after(self, time):
        return math.ceil((time - self.origin) / self.slot_ns() - 1e-9)

    def slot_time(self, slot):
        return self.origin + slot * self.slot_ns()

    def edge_before(self, time):
        """Time of the last rising edge of tx_clk before time."""
        edge = math.floor((time - self.phase) / self.period)
        return self.phase + edge * self.period
