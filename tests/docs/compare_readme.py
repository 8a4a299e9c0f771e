#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# TOKEN PATTERNS
UNITS = r"(?:um2|um|mm|ns|ps|fF|pF|mW|mV|MHz|GB|MB|min|bytes|lines|s|h|V)"
PATTERNS = [
    ("id", r"(?<![\w.])0x[0-9A-Fa-f]+(?![\w])"),
    ("level", r"(?<![\w.])dcc_chip(?:_[a-z0-9]+)*"),
    ("run", r"(?<![A-Za-z0-9_])r\d\d[a-z]?(?![A-Za-z0-9])"),
    ("commit", r"(?<![\w.])(?=[0-9a-f]*[a-f])(?=[0-9a-f]*[0-9])[0-9a-f]{7,40}(?![\w])"),
    ("time", r"(?<![\w.:])\d{1,2}:\d\d(?![\w:])"),
    ("figure", r"(?<![\w.,:/])[+-]?\d+(?:,\d{3})*(?:\.\d+)?(?:x\d+)?(?:%|[a-z](?![\w])|\s" + UNITS + r"(?![\w]))?(?![\w]|[.,]\d)"),
]


def tokens(text):
    """Every token of every kind, with its first line number."""
    found = {}
    for kind, pattern in PATTERNS:
        for match in re.finditer(pattern, text):
            token = re.sub(r"\s+", " ", match.group(0))
            line = text.count("\n", 0, match.start()) + 1
            found.setdefault((kind, token), line)
    return found


def old_readme(args):
    if args.old_file:
        return Path(args.old_file).read_text()
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{args.old_ref}:README.md"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cannot read README.md at {args.old_ref}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    # The last commit with the long README
    parser.add_argument("--old-ref", default="c6f70b8")
    parser.add_argument("--old-file")
    parser.add_argument("--readme", default=str(ROOT / "README.md"))
    parser.add_argument("--releases", default=str(ROOT / "doc" / "releases.rst"))
    args = parser.parse_args()

    old = tokens(old_readme(args))
    new_text = ""
    for path in (args.readme, args.releases):
        if not Path(path).is_file():
            sys.exit(f"missing file: {path}")
        new_text += Path(path).read_text() + "\n"
    new = tokens(new_text)
    if not old:
        sys.exit("no token found in the old README")

    missing = sorted((line, kind, token) for (kind, token), line in old.items() if (kind, token) not in new)
    for line, kind, token in missing:
        print(f"missing {kind:7} {token!r:24} old README line {line}")
    kinds = {}
    for kind, _ in old:
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{len(old)} tokens in the old README ({summary}); {len(missing)} missing")
    print("compare_readme FAIL" if missing else "compare_readme PASS")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
