"""Setup and recovery arcs of some pins of a timing model, from a second model.

The block bounds a few inputs only by a set_max_delay that ignores clock
latency (the resets into their synchronizers, and the scan inputs whose
chains start on a flop of the other clock). A model written with propagated
clocks gives such a pin setup or recovery arcs from which the internal clock
latency is taken off, so that under the bound it is easier than the block
by the insertion delay. flow/handoff.tcl therefore also writes the model
with ideal clocks, whose arcs add no clock latency, as the bound doesn't.
This script replaces each named pin's setup and recovery arcs in the model
by those of the ideal-clock model, with their table templates, and keeps
its hold and removal arcs, which a clocked check at the SoC still needs.

    python3 flow/model_merge.py MODEL IDEAL [PIN ...]

MODEL is rewritten in place; with no pin it is left as it is. Fails if a pin or one of its arcs is missing
from either model.
"""

import re
import sys

MAX_SIDE = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced group from offset {start}")


def pin_group(text, name):
    match = re.search(r'\n(\s*)pin\("' + re.escape(name) + r'"\)\s*\{', text)
    if not match:
        raise KeyError(f"pin {name} not found")
    return match.start() + 1, group_end(text, match.start())


def timing_groups(text, start, end):
    """(start, end, related pin, timing type) of each timing() group of a pin."""
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not related or not kind:
            raise ValueError(f"timing group without related_pin or timing_type: {body[:120]}")
        groups.append((first, last, related.group(1), kind.group(1)))
    return groups


def template(text, name):
    match = re.search(r"\n(\s*)lu_table_template\(" + re.escape(name) + r"\)\s*\{", text)
    if not match:
        raise KeyError(f"template {name} not found")
    return text[match.start() + 1:group_end(text, match.start())]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    model_path, ideal_path, pins = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not pins:
        print(f"model_merge: no pin named, {model_path} left as it is")
        return
    model = open(model_path).read()
    ideal = open(ideal_path).read()
    needed = {}
    for pin in pins:
        start, end = pin_group(model, pin)
        ideal_start, ideal_end = pin_group(ideal, pin)
        replacements = {(related, kind): ideal[first:last]
                        for first, last, related, kind in timing_groups(ideal, ideal_start, ideal_end)
                        if kind in MAX_SIDE}
        targets = [(first, last, related, kind) for first, last, related, kind in timing_groups(model, start, end)
                   if kind in MAX_SIDE]
        if not targets:
            sys.exit(f"model_merge: pin {pin} has no setup or recovery arc in {model_path}")
        for first, last, related, kind in reversed(targets):
            if (related, kind) not in replacements:
                sys.exit(f"model_merge: pin {pin} has no {kind} arc to {related} in {ideal_path}")
            body = replacements[(related, kind)]
            for used in set(re.findall(r"\((template_\d+)\)", body)):
                needed[used] = "ideal_" + used
            body = re.sub(r"\((template_\d+)\)", r"(ideal_\1)", body)
            model = model[:first] + body + model[last:]
        print(f"model_merge: {pin}: {len(targets)} setup and recovery arcs from the ideal-clock model")
    # The ideal model's templates, renamed, ahead of the model's own
    definitions = []
    for used, renamed in sorted(needed.items()):
        definition = template(ideal, used)
        definitions.append(definition.replace(f"lu_table_template({used})", f"lu_table_template({renamed})", 1))
    anchor = re.search(r"\n(\s*)lu_table_template\(", model)
    if not anchor:
        sys.exit(f"model_merge: {model_path} has no table template")
    indent = anchor.group(1)
    insert = "".join(f"{indent}{definition.strip()}\n" for definition in definitions)
    model = model[:anchor.start() + 1] + insert + model[anchor.start() + 1:]
    with open(model_path, "w") as handle:
        handle.write(model)


if __name__ == "__main__":
    main()
