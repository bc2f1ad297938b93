import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .gen_cases import SESSION_NUMBER, case, record_log  # noqa: E402
from .pack import random_activations  # noqa: E402
from .script import HostScript  # noqa: E402

# one line is 2.08 ms, and the idle per line is kept short because the case already runs near the
# testbench's 10 ms watchdog
BURST_LINES = 3
BURST_LINE_IDLE = 220000


@case
def uart_log_burst():
    rng = np.random.default_rng(0x2146)
    script = HostScript()
    records = record_log(script)
    script.open(SESSION_NUMBER)
    x, scales = random_activations(rng, 32)
    script.batch(1, 0, x, scales)
    script.wait()

    # three host events back to back, so the second and third wait in the record queue while the first
    # line is sent. the codes alternate, so a record sent in place of another changes the text.
    script.send(fr.frame(fr.REG_READ, SESSION_NUMBER, [cd.ID, 0]))
    script.batch(2, 0, x, scales)
    script.send(fr.frame(fr.REG_READ, SESSION_NUMBER, [cd.ID, 0]))
    script.wait()
    script.idle(BURST_LINES * BURST_LINE_IDLE)
    script.end()

    kinds = [code for code, _, _ in records]
    if kinds != [fr.BAD_FRAME, fr.BATCH_BUSY, fr.BAD_FRAME]:
        raise cd.ModelError("log records %s" % kinds)
    return script, "Three host events within one log line time (BAD_FRAME, BATCH_BUSY, BAD_FRAME): the second and third records wait in the queue, and the three lines follow in record order."
