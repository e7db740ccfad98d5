"""DEF and edit-list readers of release 2.0.1's scripts."""

import re
import sys

PIN = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    """Components (name to master and place) and nets (name to pins and
    routing text) of a DEF."""
    components = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None or not stripped:
                continue
            pending = f"{pending} {stripped}".strip()
            if not pending.endswith(";"):
                continue
            fields = pending.split()
            if fields[0] != "-":
                sys.exit(f"DEF reader: FAIL, unparsed line in {path}: {pending[:80]}")
            if section == "COMPONENTS":
                at = fields.index("(") if "(" in fields else None
                place = (int(fields[at + 1]), int(fields[at + 2])) if at is not None else None
                components[fields[1]] = (fields[2], place)
            else:
                head, _, routing = pending.partition("+ ROUTED")
                pins = [(inst, pin) for inst, pin in PIN.findall(head) if inst != "PIN"]
                nets[fields[1]] = (pins, routing)
            pending = ""
    if not components or not nets:
        sys.exit(f"DEF reader: FAIL, no components or nets in {path}")
    return components, nets


def read_edits(path):
    """The edit list as (instance, pin, net) lines."""
    edits = []
    with open(path) as source:
        for line in source:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"edit list: FAIL, line not understood: {' '.join(fields)}")
            edits.append(tuple(fields))
    if not edits:
        sys.exit(f"edit list: FAIL, no edits in {path}")
    return edits
