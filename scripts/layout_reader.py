# Layout database reader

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
