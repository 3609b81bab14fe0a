# ----------------------------------------------------------------------------
# pl_descrambler.py  Bit-exact model of the symbol tagger
# ----------------------------------------------------------------------------
"""Bit-exact model of pl_descrambler, one call of push() per accepted symbol.

The data passes unchanged. Each symbol gets its kind, its scrambling
rotation R and its index in the frame.
"""

import dvbs2

SEGMENT_LENGTH = dvbs2.PILOT_PERIOD * dvbs2.SLOT_LENGTH + dvbs2.PILOT_LENGTH
SEGMENT_DATA = dvbs2.PILOT_PERIOD * dvbs2.SLOT_LENGTH
HEADER_END = dvbs2.HEADER_LENGTH - 1


class PlDescrambler:

    def __init__(self, modcod, short, gold_n):
        self.length = dvbs2.frame_length(modcod, short)
        self.x_start = dvbs2.gold_x_start(gold_n)
        self.known = False
        self.index = 0
        self.segment = 0
        self.x_state = dvbs2.X_INIT
        self.y_state = dvbs2.Y_INIT

    def configure(self, modcod, short):
        """A reload of MODCOD and frame type."""
        self.length = dvbs2.frame_length(modcod, short)

    def push(self, data, hdr_end, freq, freq_valid):
        rot = 0
        if hdr_end:
            kind = dvbs2.KIND_HEADER
            self.known = True
            self.index = HEADER_END
            self.segment = 0
            self.x_state = self.x_start
            self.y_state = dvbs2.Y_INIT
        elif not self.known:
            kind = dvbs2.KIND_UNKNOWN
            self.index = 0
        else:
            self.index = 0 if self.index == self.length - 1 else self.index + 1
            if self.index < dvbs2.HEADER_LENGTH:
                kind = dvbs2.KIND_HEADER
                # a predicted header that frame_sync did not confirm
                if self.index == HEADER_END:
                    self.known = False
            else:
                kind = dvbs2.KIND_DATA if self.segment < SEGMENT_DATA else dvbs2.KIND_PILOT
                rot = dvbs2.gold_rotation(self.x_state, self.y_state)
                self.x_state = dvbs2.lfsr_step(self.x_state, dvbs2.X_TAPS)
                self.y_state = dvbs2.lfsr_step(self.y_state, dvbs2.Y_TAPS)
                self.segment = 0 if self.segment == SEGMENT_LENGTH - 1 else self.segment + 1
        return {"data": data, "kind": kind, "rot": rot, "index": self.index,
                "hdr_end": 1 if hdr_end else 0, "freq": freq, "freq_valid": freq_valid}
