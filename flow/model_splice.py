#!/usr/bin/env python3
"""Replace pin groups, or some timing groups of a pin, of a Liberty timing model by a second model's.

The model writer takes every check at an input against the clock pin with the block's clock latency
counted, also for the reset inputs, whose bound ignores clock latency, so their pin groups come from
the same model written with ideal clocks. Its clock tree paths span all registers, so those of the
clock pins come from the model written with only the port registers clocked. Table templates are
matched by content.
"""
import argparse
import re
import sys


def group_end(text, start):
    """Index just past the closing brace of the group whose opening brace is at or after start."""
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ValueError("unbalanced braces")


def templates(text):
    """{name: (start, end, body)} of the lu_table_template groups."""
    found = {}
    for m in re.finditer(r"^[ \t]*lu_table_template\((\w+)\)", text, re.M):
        end = group_end(text, m.start())
        body = text[text.index("{", m.start()) + 1:end - 1]
        found[m.group(1)] = (m.start(), end, " ".join(body.split()))
    return found


def pin_group(text, pin):
    m = re.search(r'^[ \t]*pin\("%s"\)[ \t]*\{' % re.escape(pin), text, re.M)
    if not m:
        return None
    start = text.rfind("\n", 0, m.start()) + 1
    end = group_end(text, m.start())
    return start, end


def timing_groups(text, start, end, types):
    """[(start, end)] of the timing groups between start and end whose timing_type is in types"""
    found = []
    for m in re.finditer(r"^[ \t]*timing\s*\(\s*\)", text[start:end], re.M):
        group_start = start + m.start()
        group_stop = group_end(text, group_start)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text[group_start:group_stop])
        if kind and kind.group(1) in types:
            found.append((text.rfind("\n", 0, group_start) + 1, group_stop))
    return found


def splice(model, second, pins, types=None):
    model_templates = templates(model)
    source_templates = templates(second)
    by_body = {body: name for name, (_, _, body) in model_templates.items()}
    added = []
    count = len(model_templates)
    for pin in pins:
        target = pin_group(model, pin)
        source = pin_group(second, pin)
        if target is None or source is None:
            raise ValueError("pin %s missing in %s" % (pin, "the model" if target is None else "the second model"))
        group = second[source[0]:source[1]]
        if types:
            old = timing_groups(model, target[0], target[1], types)
            new = timing_groups(second, source[0], source[1], types)
            if len(old) != len(types) or len(new) != len(types):
                raise ValueError("pin %s: %d and %d groups of %s, %d expected"
                                 % (pin, len(old), len(new), " ".join(types), len(types)))
            group = "".join(second[a:b] + "\n" for a, b in new)
            target = (old[0][0], old[-1][1] + 1)
            if model[old[0][1]:old[-1][0]].strip():
                raise ValueError("pin %s: other groups stand between its %s groups" % (pin, " ".join(types)))

        def rename(m):
            nonlocal count
            name = m.group(1)
            if name not in source_templates:
                raise ValueError("pin %s names template %s, which the second model lacks" % (pin, name))
            body = source_templates[name][2]
            if body not in by_body:
                count += 1
                fresh = "template_splice_%d" % count
                by_body[body] = fresh
                start, end, _ = source_templates[name]
                added.append(re.sub(r"lu_table_template\(\w+\)", "lu_table_template(%s)" % fresh, second[start:end], count=1))
            return "(%s)" % by_body[body]

        group = re.sub(r"\((template_\w+)\)", rename, group)
        model = model[:target[0]] + group + model[target[1]:]
    if added:
        last_end = max(end for (_, end, _) in templates(model).values())
        model = model[:last_end] + "\n" + "\n".join(added) + model[last_end:]
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--types", nargs="+", help="replace only the timing groups of these types")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    with open(args.model) as f:
        model = f.read()
    with open(args.source) as f:
        source = f.read()
    try:
        result = splice(model, source, args.pins, args.types)
    except ValueError as e:
        print("model_splice: %s" % e, file=sys.stderr)
        return 1
    with open(args.out, "w") as f:
        f.write(result)
    print("model_splice: %s took from %s: %s%s" % (args.out, args.source, " ".join(args.pins),
                                                 " (%s)" % " ".join(args.types) if args.types else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
