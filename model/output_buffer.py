# ----------------------------------------------------------------------------
# output_buffer.py  Cycle-exact model of the output buffer
# ----------------------------------------------------------------------------

DEPTH = 2048
QUEUE_DEPTH = 4
START_DEPTH = 4
SATURATE = 0xFFFF


class OutputBuffer:
    """Steps once per dsp_clk edge; the words and the drops depend on the
    cycle on which push_ready is low, so the model follows the RTL cycle by
    cycle rather than symbol by symbol."""

    def __init__(self):
        self.memory = [0] * DEPTH
        self.reset()

    def reset(self):
        """Domain reset; the macros keep their contents."""
        # packing
        self.in_frame = False
        self.half_valid = False
        self.half_first = False
        self.half_data = 0
        self.word_valid = False
        self.word_first = False
        self.word_data = 0

        # pointers, counted modulo twice the depth
        self.alloc_ptr = 0
        self.write_ptr = 0
        self.read_ptr = 0
        self.dropping = False
        self.dropped = 0
        self.hold = [0, 0]
        self.starts = []

        # read pipeline and queue
        self.stage1 = None
        self.stage2 = None
        self.queue = []
        self.resume = False

    def discard(self):
        """After a clear of the symbol FIFO, the queue head is popped without
        a push until a frame start reaches it."""
        return self.resume and bool(self.queue) and not self.queue[0] >> 32

    def outputs(self):
        """Port values ahead of the next edge: (push, push_data, status_dropped)."""
        push = len(self.queue) > 0 and not self.discard()
        data = self.queue[0] if push else 0
        return push, data, self.dropped

    def step(self, in_valid, in_data, in_first, push_ready, push_clear=False):
        push, push_data, dropped = self.outputs()
        discard = self.discard()
        head_first = bool(self.queue) and bool(self.queue[0] >> 32)

        # admission
        used = (self.alloc_ptr - self.read_ptr) % (2 * DEPTH)
        full = used == DEPTH
        accept = False
        refuse = False
        if self.word_valid and self.word_first:
            accept = not full and len(self.starts) < START_DEPTH
            refuse = not accept
        elif self.word_valid and not self.dropping:
            accept = not full
            refuse = not accept

        # arbitration, the read wins its macro
        outstanding = len(self.queue) + (self.stage1 is not None) + (self.stage2 is not None)
        read_go = self.write_ptr != self.read_ptr and outstanding < QUEUE_DEPTH
        read_first = bool(self.starts) and self.starts[0] == self.read_ptr % DEPTH
        same_macro = (self.read_ptr % 4) == (self.write_ptr % 4)
        write_go = self.alloc_ptr != self.write_ptr and not (read_go and same_macro)

        # read pipeline
        new_stage1 = None
        if read_go:
            word = self.memory[self.read_ptr % DEPTH]
            new_stage1 = (int(read_first) << 32) | word
            if read_first:
                self.starts.pop(0)
        if (push and push_ready) or discard:
            self.queue.pop(0)
        if push_clear:
            self.resume = True
        elif head_first:
            self.resume = False
        if self.stage2 is not None:
            self.queue.append(self.stage2)
        self.stage2 = self.stage1
        self.stage1 = new_stage1

        # macro write from the holding register
        if write_go:
            self.memory[self.write_ptr % DEPTH] = self.hold[self.write_ptr & 1]
            self.write_ptr = (self.write_ptr + 1) % (2 * DEPTH)
        if read_go:
            self.read_ptr = (self.read_ptr + 1) % (2 * DEPTH)

        # accepted word
        if accept:
            self.hold[self.alloc_ptr & 1] = self.word_data
            if self.word_first:
                self.starts.append(self.alloc_ptr % DEPTH)
            self.alloc_ptr = (self.alloc_ptr + 1) % (2 * DEPTH)
        if refuse:
            self.dropping = True
            if self.dropped != SATURATE:
                self.dropped += 1
        elif accept and self.word_first:
            self.dropping = False

        # packing, a frame start discards an odd symbol
        self.word_valid = False
        if in_valid:
            if in_first:
                self.in_frame = True
                self.half_valid = True
                self.half_first = True
                self.half_data = in_data
            elif self.in_frame and self.half_valid:
                self.half_valid = False
                self.word_valid = True
                self.word_first = self.half_first
                self.word_data = (in_data << 16) | self.half_data
            elif self.in_frame:
                self.half_valid = True
                self.half_first = False
                self.half_data = in_data

        return push, push_data, dropped

    def run(self, symbols, ready, resets=None, clears=None):
        """symbols: per cycle None or (data, first); ready: per cycle 0 or 1;
        resets: per cycle 1 where rst_n is low; clears: per cycle 1 where the
        symbol FIFO write side is cleared. Returns the per-cycle port values
        (None in a reset cycle) and the words the link accepted."""
        trace = []
        words = []
        for cycle, symbol in enumerate(symbols):
            if resets and resets[cycle]:
                self.reset()
                trace.append(None)
                continue
            valid = symbol is not None
            data, first = symbol if valid else (0, False)
            clear = bool(clears and clears[cycle])
            push, push_data, dropped = self.step(valid, data, first, ready[cycle], clear)
            trace.append((push, push_data, dropped))
            if push and ready[cycle]:
                words.append(push_data)
        return trace, words
