#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

DESCRIPTIONS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".lib": "timing view",
    ".v": "routed netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".odb": "database",
    ".def": "database as DEF",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def corner_of(name):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        if corner in name:
            return corner
    for mode in ("func", "shift"):
        if f".{mode}." in name:
            return mode
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+", help="triples of hand-off name, build file and make target")
    options = parser.parse_args()

    if len(options.files) % 3:
        sys.exit(f"manifest: {len(options.files)} words do not form triples of name, file and target")
    folder = os.path.dirname(options.output)
    rows = []
    for index in range(0, len(options.files), 3):
        name, source, target = options.files[index:index + 3]
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        kind = DESCRIPTIONS.get(os.path.splitext(name)[1])
        if kind is None:
            sys.exit(f"manifest: no kind for {name}")
        detail = corner_of(name)
        rows.append((name, kind + (f", {detail}" if detail else ""), target, source, sha256(path)))

    headings = ("file", "content", "make target", "built as", "SHA-256")
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    title = f"Hand-off of {options.level}"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Built from commit ``{options.commit}`` by ``make handoff``, from the final routed database.",
        "Corner names are those of the sign-off configuration.",
        "",
        rule,
        "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(options.output + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(options.output + ".new", options.output)
    print(f"manifest: {options.output}, {len(rows)} files")


if __name__ == "__main__":
    main()
