"""A copy of an RTL folder with whole lines of some files replaced, for the bad inputs of the
four-state run."""
import argparse
import shutil
import sys
from pathlib import Path


def patch_copy(name, description, edits, done):
    """edits: file name to a list of (line, replacement); each line must occur exactly once."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("rtl", type=Path, help="RTL folder to copy")
    parser.add_argument("output", type=Path, help="folder for the patched copy")
    args = parser.parse_args()

    if args.output.resolve() == args.rtl.resolve():
        sys.exit(f"{name}: the copy must not overwrite the RTL")
    args.output.mkdir(parents=True, exist_ok=True)
    for stale in args.output.glob("*.sv"):
        stale.unlink()
    for source in sorted(args.rtl.glob("*.sv")):
        shutil.copyfile(source, args.output / source.name)

    for target, changes in edits.items():
        lines = (args.rtl / target).read_text().splitlines(keepends=True)
        for line, replacement in changes:
            if lines.count(line) != 1:
                sys.exit(f"{name}: {args.rtl / target} no longer has exactly one line {line.strip()!r}")
            lines[lines.index(line)] = replacement
        (args.output / target).write_text("".join(lines))
    print(f"{name}: {args.output} {done}")
