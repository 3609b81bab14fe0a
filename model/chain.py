# ----------------------------------------------------------------------------
# chain.py  Bit-exact model of the whole demodulator chain
# ----------------------------------------------------------------------------
"""ADC words in, link words {first, sym1, sym0} out.

Every dsp unit advances on valid, so the units are chained symbol by
symbol without cycles. The output buffer alone is cycle-based: it is run
with the decoder always ready, where it drops nothing, and its words then
do not depend on the cadence of its input.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import carrier_recovery  # noqa: E402
import equalizer  # noqa: E402
import frame_sync  # noqa: E402
import output_buffer  # noqa: E402
import pl_descrambler  # noqa: E402
import timing_recovery  # noqa: E402

EQ_TAPS = 12
FLUSH_CYCLES = 64


def default_config():
    """APB reset values, as the dsp shadows hold them after a reload."""
    return dict(modcod=4, short=False, gold_n=0, step=0x0130_0000, tr_kp=6, tr_ki=12,
                cr_kf=6, cr_kp=4, eq_mu_cma=10, eq_mu_lms=9, eq_cma_len=4096,
                fs_threshold=0x2000)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def timing(words, config, status):
    model = timing_recovery.TimingRecovery(config["step"], config["tr_kp"], config["tr_ki"])
    symbols, errors = model.run(words)

    # The unit holds its last symbols until later ones are issued
    kept = max(0, len(symbols) - timing_recovery.OUTPUT_LATENCY)
    status["timing"] = errors[kept - 1] if kept else 0
    return symbols[:kept]


def framing(symbols, config, status, reloads):
    model = frame_sync.FrameSync(config["modcod"], config["short"], config["fs_threshold"])
    out = []
    for number, word in enumerate(symbols):
        if number in reloads:
            model.configure(*reloads[number])
        result = model.push(word)
        if result is not None:
            out.append(result)
    status["frames"] = model.frames
    status["lock"] = model.lock
    return out


def tagging(framed, config, reloads):
    model = pl_descrambler.PlDescrambler(config["modcod"], config["short"], config["gold_n"])
    out = []
    for number, entry in enumerate(framed):
        if number + frame_sync.OUT_DELAY in reloads:
            model.configure(*reloads[number + frame_sync.OUT_DELAY])
        result = model.push(entry["data"], entry["hdr_end"], entry["freq"], entry["freq_valid"])
        if result is not None:
            out.append(result)
    return out


def carrier(tagged, config, status, reloads):
    model = carrier_recovery.CarrierRecovery(config["modcod"], config["short"],
                                             config["cr_kf"], config["cr_kp"])
    for number, entry in enumerate(tagged):
        if number + frame_sync.OUT_DELAY in reloads:
            model.configure(*reloads[number + frame_sync.OUT_DELAY])
        model.push(entry["data"], entry["kind"], entry["rot"], entry["index"],
                   entry["hdr_end"], entry["freq"], entry["freq_valid"])
    status["freq"], status["freq_lock"] = model.status()
    return model.read()


def equalize(recovered, config, taps, status):
    model = equalizer.Equalizer(taps, config["modcod"], config["eq_mu_cma"],
                                config["eq_mu_lms"], config["eq_cma_len"])
    soft = model.run([(data, kind, rot, first) for data, kind, rot, first, _ in recovered])
    status["dd"] = int(model.dd)
    return soft


def buffer(soft):
    model = output_buffer.OutputBuffer()
    symbols = [(data, bool(first)) for data, first in soft] + [None] * FLUSH_CYCLES
    _, words = model.run(symbols, [1] * len(symbols))
    return words


# ----------------------------------------------------------------------------
# Whole chain
# ----------------------------------------------------------------------------
def run(words, config=None, taps=EQ_TAPS, trace=None, reload=None):
    """Link words for the ADC words, from reset. trace, if given, receives
    each unit's output and the status that the block shows at the end.

    reload, if given, is (symbol, short): a reload of the frame type alone,
    or a list of (symbol, modcod, short): reloads of MODCOD and frame type
    among MODCODs that share a slicer table. frame_sync takes a reload before
    its input symbol number symbol, and the tagger and the carrier recovery
    before the symbol that they take in the same cycle, OUT_DELAY symbols
    earlier. The equalizer uses neither the frame type nor the code rate of
    a PSK MODCOD. A reload must fall where no decision depends on its exact
    symbol."""
    if config is None:
        config = default_config()
    if reload is None:
        reloads = {}
    elif isinstance(reload, tuple):
        reloads = {reload[0]: (config["modcod"], reload[1])}
    else:
        reloads = {symbol: (modcod, short) for symbol, modcod, short in reload}
    status = {}
    symbols = timing(words, config, status)
    framed = framing(symbols, config, status, reloads)
    tagged = tagging(framed, config, reloads)
    recovered = carrier(tagged, config, status, reloads)
    soft = equalize(recovered, config, taps, status)
    link = buffer(soft)
    if trace is not None:
        trace.update(symbols=symbols, framed=framed, tagged=tagged, recovered=recovered,
                     soft=soft, link=link, status=status)
    return link
