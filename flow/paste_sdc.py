#!/usr/bin/env python3
# ============================================================================
# paste_sdc.py
# One mode's SDC with its sourced constraints pasted in
# ============================================================================

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def logical_lines(path):
    """Lines of a file, each command joined across continuations and open braces."""
    lines = []
    pending = []
    depth = 0
    for line in open(path).read().splitlines():
        pending.append(line)
        if not line.lstrip().startswith("#"):
            depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
            if line.endswith("\\") or depth > 0:
                continue
        lines.append("\n".join(pending))
        pending = []
        depth = 0
    if pending:
        lines.append("\n".join(pending))
    return lines


def paste(path, inline_dir, drop, seen):
    if path in seen:
        raise ValueError(f"{path} sources itself through {' -> '.join(seen)}")
    text = []
    dropped = 0
    for line in logical_lines(path):
        match = SOURCE.match(line)
        if match and os.path.dirname(os.path.normpath(match.group(1))) == inline_dir:
            inner = os.path.normpath(match.group(1))
            body, count = paste(inner, inline_dir, drop, seen + [path])
            text.append(f"# {'-' * 76}")
            text.append(f"# Pasted from {inner}")
            text.append(f"# {'-' * 76}")
            text.append("")
            text.extend(body)
            text.append(f"# End of {inner}")
            dropped += count
            continue
        command = line.split(None, 1)[0] if line.strip() else ""
        if command in drop:
            dropped += 1
            continue
        text.append(line)
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description="Paste the constraints that an SDC sources into one file.")
    parser.add_argument("sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inline-dir", default="constraints",
                        help="files sourced from this folder are pasted, others stay as source lines")
    parser.add_argument("--drop", action="append", default=[],
                        help="leave out every command of this name")
    arguments = parser.parse_args()

    try:
        lines, dropped = paste(os.path.normpath(arguments.sdc), os.path.normpath(arguments.inline_dir),
                               set(arguments.drop), [])
    except (OSError, ValueError) as error:
        print(f"paste_sdc: {error}", file=sys.stderr)
        return 1

    # A dropped command that was never there points at a renamed file or a
    # moved line, and the copy would then differ from what its reader expects.
    if arguments.drop and not dropped:
        print(f"paste_sdc: no {', '.join(arguments.drop)} line found under {arguments.sdc}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    note = f", {dropped} line(s) of {', '.join(arguments.drop)} left out" if arguments.drop else ""
    print(f"{arguments.out}: {len(lines)} lines{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
