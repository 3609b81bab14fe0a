#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# like_rekey.py  Operator choices of the base run under a patched run's keys
# ----------------------------------------------------------------------------
"""Usage: like_rekey.py BASE_CHOICES FIRST_CHOICES OUT [--pairs FILE]

gatesyn's report_choices writes one line an operator: two keys, the kind, and
then, parted by ' / ', figures, input times, output times and forms. Lines
that begin with 'cover' tell which cover stood; they are taken from
BASE_CHOICES as they are.
synthesize -like builds an operator as a line of its file tells only where the
keys match. After the release 1.3 change the patched run (FIRST_CHOICES, made
with -like BASE_CHOICES) finds 428 of the base run's 446 operators; the other
18 come out under new keys although they have the kind, input count and output
count of 18 base lines that it did not find (tools/README.rst, section 4).

OUT is BASE_CHOICES followed, for each line of FIRST_CHOICES whose key is not
in BASE_CHOICES, by the base line that pairs with it, under the new keys. A
pair has the same kind and the same numbers of inputs and outputs, and is
taken among the base lines that FIRST_CHOICES lacks. Among several, the one
with the same forms comes first, then the one with most equal time fields,
then the first in BASE_CHOICES. A new line without a partner is left out, so
that the second run builds that operator afresh, and the script says so.

The file can only steer how an operator is built, not what it computes, so a
wrong pair costs speed or area, never function. Exit 1 on an unreadable or
malformed line, or on a key that stands twice in one file.
"""
import argparse
import sys


def fields(line, where):
    parts = line.split(" / ")
    head = parts[0].split()
    if len(head) < 3 or len(parts) < 5:
        sys.exit(f"like_rekey: malformed line in {where}: {line[:80]}")
    return head, parts


def count(field):
    total = 0
    for token in field.split():
        if "*" in token:
            total += int(token.split("*")[1], 16)
        else:
            total += 1
    return total


def load(path, others=None):
    lines = []
    keys = set()
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if " / " not in line and line.split()[0] == "cover":
                if others is not None:
                    others.append(line)
                continue
            head, parts = fields(line, path)
            if head[0] in keys:
                sys.exit(f"like_rekey: key {head[0]} stands twice in {path}")
            keys.add(head[0])
            lines.append(line)
    if not lines:
        sys.exit(f"like_rekey: no operator lines in {path}")
    return lines


def shape(line):
    head, parts = fields(line, "shape")
    return head[2], count(parts[2]), count(parts[3])


def times(line):
    _, parts = fields(line, "times")
    return (parts[2] + " " + parts[3]).split()


def forms(line):
    _, parts = fields(line, "forms")
    return parts[4:]


def main():
    parser = argparse.ArgumentParser(description="base choices under a patched run's keys")
    parser.add_argument("base")
    parser.add_argument("first")
    parser.add_argument("out")
    parser.add_argument("--pairs", help="write the pairs, a line each: new key, base key")
    args = parser.parse_args()

    base_others = []
    base = load(args.base, base_others)
    first = load(args.first)
    base_keys = {line.split()[0] for line in base}
    first_keys = {line.split()[0] for line in first}
    free = [line for line in base if line.split()[0] not in first_keys]
    new = [line for line in first if line.split()[0] not in base_keys]

    added = []
    pairs = []
    unpaired = []
    for line in new:
        candidates = [b for b in free if shape(b) == shape(line)]
        if not candidates:
            unpaired.append(line.split()[0])
            continue

        def rank(item):
            index, b = item
            same_forms = forms(b) == forms(line)
            equal_times = sum(1 for x, y in zip(times(b), times(line)) if x == y)
            return (not same_forms, -equal_times, index)

        _, chosen = min(((base.index(b), b) for b in candidates), key=rank)
        free.remove(chosen)
        keys = line.split()[:2]
        rest = chosen.split(None, 2)[2]
        added.append(" ".join(keys) + " " + rest)
        pairs.append((keys[0], chosen.split()[0]))

    with open(args.out, "w") as handle:
        handle.write("\n".join(base + added + base_others) + "\n")
    if args.pairs:
        with open(args.pairs, "w") as handle:
            for new_key, base_key in pairs:
                handle.write(f"{new_key} {base_key}\n")
    print(f"like_rekey: {len(first)} operators in the first run, {len(new)} under new keys, "
          f"{len(pairs)} paired with base lines, {len(unpaired)} left to be built afresh")
    for key in unpaired:
        print(f"like_rekey: no base line of the kind and widths of {key}")


if __name__ == "__main__":
    main()
