"""Stream helpers shared by the model's tests."""

from mpi_model import (
    BASE, CONFIDENCE, FRAME_SIZE, LINE_PERIOD, Engine, pack,
)

OUTPUT_LATENCY = 31


class StreamBench:
    def __init__(self, num_candidates=3, rule=BASE):
        self.engine = Engine(num_candidates, rule)
        self.engine.set_presetn(1)
        self.engine.set_rst_n(1)
        self.outputs = {}
        self.history = {}
        self.idle(16)

    @property
    def now(self):
        return self.engine.now

    def step(self, valid=0, sof=0, eol=0, data=0):
        output = self.engine.clock(valid, sof, eol, data)
        self.history[self.engine.now] = output
        if output[0]:
            self.outputs[self.engine.now] = output
        return output

    def idle(self, count):
        for _ in range(count):
            self.step()

    def write(self, addr, data):
        error = self.engine.write(addr, data)
        self.step()
        return error

    def read(self, addr):
        result = self.engine.read(addr)
        self.step()
        return result

    def configure(self, width, height, period, registers=(), keep_class=True):
        """Set up the next frame; keep_class stops class 3 from hiding the solver's class."""
        assert not self.write(FRAME_SIZE, (height << 16) | width)
        assert not self.write(LINE_PERIOD, period)
        if keep_class:
            assert not self.write(CONFIDENCE, 0xFFFF0000)
        for addr, value in registers:
            assert not self.write(addr, value)

    def frame(self, image, period, tail=True):
        """Stream image as one frame from the next edge on; return the in_sof edge."""
        height, width = len(image), len(image[0])
        start = self.now + 1
        for r in range(height):
            for offset in range(period if r < height - 1 else 2 * period + 32):
                x, odd = divmod(offset, 2)
                if odd or x >= width:
                    self.step()
                else:
                    self.step(1, int(x == 0 and r == 0), int(x == width - 1), pack(*image[r][x]))
                if not tail and r == height - 1 and offset == 2 * width:
                    return start
        return start

    def results(self, start, width, height, period):
        found = {}
        for r in range(height):
            for x in range(width):
                found[(x, r)] = self.outputs.get(start + r * period + 2 * x + period + OUTPUT_LATENCY)
        return found


def classes(results, width, height):
    return [[results[(x, r)][5] if results[(x, r)] else None for x in range(width)] for r in range(height)]


def column_image(height, columns):
    return [list(columns) for _ in range(height)]
