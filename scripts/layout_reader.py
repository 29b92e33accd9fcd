# Layout database reader and box functions

import bisect
import os
import sys
from pathlib import Path


def enter_openroad(script, flag, abort):
    # Start the calling script again inside OpenROAD's Python, which brings odb
    try:
        import odb  # noqa: F401
        import openroad  # noqa: F401
        return
    except ImportError:
        pass
    if os.environ.get(flag):
        abort("the database reader cannot be imported")
    os.environ[flag] = "1"
    executable = os.environ.get("OPENROAD", "openroad")
    try:
        os.execvp(executable, [executable, "-no_splash", "-threads", "4", "-exit", "-python",
                               str(Path(script).resolve())] + sys.argv[1:])
    except OSError as error:
        abort(f"cannot start {executable}: {error}")


# Boxes are tuples (x0, y0, x1, y1) in database units
def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Shapes:
    # Keep (box, owner) items of one layer sorted by their west edge for quick lookup
    def __init__(self, items):
        self.items = sorted(items, key=lambda item: item[0])
        self.lefts = [item[0][0] for item in self.items]
        self.widest = max((item[0][2] - item[0][0] for item in self.items), default=0)

    def near(self, box):
        first = bisect.bisect_left(self.lefts, box[0] - self.widest)
        for index in range(first, len(self.items)):
            if self.items[index][0][0] >= box[2]:
                break
            if overlaps(self.items[index][0], box):
                yield self.items[index]
