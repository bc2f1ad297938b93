import importlib
import sys

from . import card as cd
from .script import HostScript


def generator():
    # under python3 -m model.gen_cases the generator runs as __main__, so its registries are taken
    # from there rather than from a second copy of the module
    main = sys.modules.get("__main__")
    spec = getattr(main, "__spec__", None)
    if spec is not None and spec.name == "model.gen_cases":
        return main
    return importlib.import_module(".gen_cases", __package__)


gen = generator()
case = gen.case
register = gen.register
SESSION_NUMBER = gen.SESSION_NUMBER

# categories that stay at zero in a channel without load, read-back, stream or descriptor traffic
IDLE_ZERO = (0, 1, 3, 4, 5, 6)
IDLE_CYCLES = 20000


@case
def counters_idle():
    script = HostScript()
    script.open(SESSION_NUMBER)
    script.idle(IDLE_CYCLES)

    # the snapshot write is answered only after the copy, so the reads below see it
    script.reg_write(cd.SNAP, 1)
    for channel in range(4):
        for category in range(9):
            register(script, cd.COUNTERS + 16 * channel + category, 0 if category in IDLE_ZERO else None)
    script.end()
    return script, "Counter snapshot of four idle channels after a session: READ_DATA, LOAD, ROW_CHANGE, STARTUP, DESC_FETCH and FIFO_FULL read zero, and the categories sum to CYCLES."
