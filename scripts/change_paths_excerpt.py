#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(\w+) (\w+) (max|min) (\w+)\s+(-?[\d.]+) (\S+) -> (\S+)$")
TABLES = [("func", "SS", "max", "setup, functional mode at SS"), ("func", "FF", "min", "hold, functional mode at FF"),
          ("shift", "FF", "min", "hold, scan shift at FF")]


def read(path):
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        match = ROW.match(line)
        if not match:
            sys.exit(f"change_paths_excerpt: unread line in {path}: {line}")
        mode, corner, delay, kind, slack, start, end = match.groups()
        rows.append((mode, corner, delay, kind, float(slack), start, end))
    if not rows:
        sys.exit(f"change_paths_excerpt: no path in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="the paths that a change touches or sits beside, before and after")
    parser.add_argument("--release", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--made-by", default="make eco-paths")
    parser.add_argument("--before-name", default="release 1.0")
    parser.add_argument("--named", help="a regular expression of endpoints listed in full at SS setup and FF hold")
    args = parser.parse_args()

    release = read(args.release)
    change = read(args.change)
    before = {(r[0], r[1], r[2], r[6]): r[4] for r in release}
    print(args.title)
    print(f"Written by scripts/change_paths_excerpt.py from {args.made_by}. Slack in ps on each layout's")
    print(f"sign-off parasitics and the project's constraints; 'before' is the same endpoint in {args.before_name}.")
    for mode, corner, delay, title in TABLES:
        for kind in ("touched", "beside"):
            print()
            print(f"Worst {title}, endpoints that the change {'touches' if kind == 'touched' else 'sits beside'}")
            print(f"{'after':>8} {'before':>8}  startpoint -> endpoint")
            rows = [r for r in change if r[:4] == (mode, corner, delay, kind)]
            for row in sorted(rows, key=lambda r: r[4])[:5]:
                old = before.get((mode, corner, delay, row[6]))
                old_text = f"{old:8.2f}" if old is not None else f"{'new':>8}"
                print(f"{row[4]:8.2f} {old_text}  {row[5]} -> {row[6]}")
    if args.named:
        named = re.compile(args.named)
        for mode, corner, delay, title in TABLES[:2]:
            print()
            print(f"{title[0].upper()}{title[1:]}, endpoints named by the change")
            print(f"{'after':>8} {'before':>8}  startpoint -> endpoint")
            rows = [r for r in change if r[:3] == (mode, corner, delay) and named.search(r[6])]
            if not rows:
                sys.exit(f"change_paths_excerpt: no endpoint matches {args.named}")
            for row in sorted(rows, key=lambda r: r[4])[:8]:
                old = before.get((mode, corner, delay, row[6]))
                old_text = f"{old:8.2f}" if old is not None else f"{'new':>8}"
                print(f"{row[4]:8.2f} {old_text}  {row[5]} -> {row[6]}")


if __name__ == "__main__":
    main()
