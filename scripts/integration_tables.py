"""Copy the tables that make views generates into the integration notes.

Each table in the notes whose title ends with (generated table ``PATH``) is replaced by the table of
the same title in PATH, under VIEWS (build/views by default), with the title's suffix kept. A file
that the views do not hold, or one with no table of that title or more than one, stops the script
with an error, and the notes are left as they were. With --check the notes are not written, and the script fails if any table differs.
"""
import argparse
import re
import sys
from pathlib import Path

MARK = re.compile(r"^\.\. list-table:: (?P<title>.*) \(generated table ``build/views/(?P<path>[^`]+)``\)$")


def block_end(lines, start):
    """Index after the list-table that starts at lines[start]: its indented and blank lines, less
    the blank lines at its end."""
    end = start + 1
    while end < len(lines) and (not lines[end].strip() or lines[end][0].isspace()):
        end += 1
    while end > start + 1 and not lines[end - 1].strip():
        end -= 1
    return end


def generated_table(path, title):
    lines = path.read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if line == ".. list-table:: " + title]
    if len(starts) != 1:
        raise SystemExit(f"{path}: {len(starts)} tables titled '{title}', not one")
    return lines[starts[0] + 1:block_end(lines, starts[0])]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("notes", type=Path)
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    lines = args.notes.read_text().splitlines()
    out = []
    index = 0
    replaced = 0
    differ = []
    while index < len(lines):
        match = MARK.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        source = args.views / match["path"]
        if not source.is_file():
            raise SystemExit(f"{args.notes}: {source} does not exist")
        body = generated_table(source, match["title"])
        end = block_end(lines, index)
        if lines[index + 1:end] != body:
            differ.append(match["path"])
        out.append(lines[index])
        out.extend(body)
        index = end
        replaced += 1
    if not replaced:
        raise SystemExit(f"{args.notes}: no generated table")
    print(f"integration_tables: {replaced} tables, {len(differ)} differ from {args.views}"
          + (f": {', '.join(sorted(set(differ)))}" if differ else ""))
    if args.check:
        sys.exit(1 if differ else 0)
    args.notes.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
