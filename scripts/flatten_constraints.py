#!/usr/bin/env python3
# ============================================================================
# flatten_constraints.py
# Liberty constraint tables cut down to their first value
# ============================================================================

import argparse
import re
import sys

# A rise or fall constraint over a lookup template, up to its closing brace.
# Constraint groups hold no nested groups, so the first brace ends it.
TABLE = re.compile(
    r"^(?P<indent>[ \t]*)(?P<edge>rise|fall)_constraint\((?P<template>\w+)\)\s*\{(?P<body>[^{}]*)\}",
    re.MULTILINE)
VALUES = re.compile(r'values\(\s*"\s*(?P<first>[-+0-9.eE]+)')


def flatten(match):
    if match.group("template") == "scalar":
        return match.group(0)
    values = VALUES.search(match.group("body"))
    if not values:
        raise ValueError(f"no values in the {match.group('edge')}_constraint group at offset {match.start()}")
    float(values.group("first"))
    indent = match.group("indent")
    return (f'{indent}{match.group("edge")}_constraint(scalar) {{\n'
            f'{indent}  values("{values.group("first")}");\n'
            f'{indent}}}')


def main():
    parser = argparse.ArgumentParser(
        description="Write a Liberty view whose constraint tables are replaced by their value at index 0,0.")
    parser.add_argument("source", help="Liberty view with constraint tables")
    parser.add_argument("target", help="Liberty view to write")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()

    count = 0

    def replace(match):
        nonlocal count
        flattened = flatten(match)
        if flattened != match.group(0):
            count += 1
        return flattened

    try:
        text = TABLE.sub(replace, text)
    except ValueError as error:
        sys.exit(f"flatten_constraints: {arguments.source}: {error}")
    if count == 0:
        sys.exit(f"flatten_constraints: no constraint table in {arguments.source}")

    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"flatten_constraints: {count} constraint tables of {arguments.source} flattened into {arguments.target}")


if __name__ == "__main__":
    main()
