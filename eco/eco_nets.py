# Net lists of the ECO's scratch route, shared by eco/scratch_route.py and eco/splice.py

import os
import re


def released_nets(block):
    """The held nets to release (ECO_RELEASE, one a line, '#' for comments), as the database names them.

    A list may write a bus bit with or without the database's escapes, which differ between top-level and
    hierarchical names, so each name is tried as given, escaped and plain. A name that matches no net is returned
    as given, for the caller to reject."""
    path = os.environ.get("ECO_RELEASE", "")
    if not path or not os.path.exists(path):
        return []
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    found = []
    for name in names:
        for form in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name), name.replace("\\", "")):
            if block.findNet(form) is not None:
                found.append(form)
                break
        else:
            found.append(name)
    return found
