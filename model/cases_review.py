import sys

import numpy as np

# run as python -m model.gen_cases, the case module must register in that __main__ copy of gen_cases
_main = sys.modules.get("__main__")
if getattr(getattr(_main, "__spec__", None), "name", None) == __package__ + ".gen_cases":
    sys.modules.setdefault(__package__ + ".gen_cases", _main)

from . import card as cd  # noqa: E402
from . import frames as fr  # noqa: E402
from .cases_top1 import top1_matvec  # noqa: E402
from .gen_cases import SESSION_NUMBER, case, load_list, matrix, register, start  # noqa: E402
from .gen_cases import matvec as score_matvec  # noqa: E402
from .pack import random_activations  # noqa: E402
from .script import HostScript  # noqa: E402


def wait_list(second_top1):
    rng = np.random.default_rng(0x7E01)
    script = HostScript()
    script.open(SESSION_NUMBER)

    tag = 0x5EED7E01
    _, _, quarters = matrix(rng, 1024, 32, tag)
    for channel, words in enumerate(quarters):
        script.backdoor(channel, 0x0, words)
    script.batch(1, 0, *random_activations(rng, 32))

    # at K = 32 the score frames wait for the host in the result slots, and the second job's tiles
    # wait behind them
    second = top1_matvec if second_top1 else score_matvec
    load_list(script, [score_matvec(1024, 32, 0, 1, 0x0, tag, 0x7E10, last_use=0),
                       second(1024, 32, 0, 1, 0x0, tag, 0x7E11, last_use=1),
                       fr.notify_descriptor(0x7E10), fr.end()])
    start(script)
    script.wait()

    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        register(script, cd.RESULT_WAIT + channel)
        register(script, cd.ENGINE_WAIT + channel, 0)
    script.end()
    return script


@case
def review_wait_booking():
    return wait_list(True), "A score MATVEC of 1,024 rows at K = 32, whose frames hold the result slots while they wait for the host, then a top-1 MATVEC of the same rows whose tiles wait for those slots: ENGINE_WAIT reads zero on every channel, because every stall is a wait for the host."


@case
def review_wait_score_only():
    return wait_list(False), "The list of review_wait_booking with a score MATVEC in place of the top-1 one: ENGINE_WAIT reads zero on every channel."
