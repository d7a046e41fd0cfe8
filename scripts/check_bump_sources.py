#!/usr/bin/env python3
# ==============================================================================
#  check_bump_sources.py : sign-off bump feed points match the grid
# ==============================================================================

# Usage: check_bump_sources.py CONFIG GENERATED
# CONFIG is the level's sign-off configuration, GENERATED the fragment that
# scripts/bump_sources.tcl wrote from the current power grid. The [power]
# table of CONFIG must equal GENERATED line for line.

import sys


def power_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "[power]" not in lines:
        sys.exit(f"check_bump_sources: FAIL no [power] table in {path}")
    table = lines[lines.index("[power]") + 1:]
    for number, line in enumerate(table):
        if line.startswith("["):
            table = table[:number]
            break
    return [line.rstrip() for line in table if line.strip()]


def fragment(path):
    with open(path) as handle:
        return [line.rstrip() for line in handle.read().splitlines() if line.strip()]


if len(sys.argv) != 3:
    sys.exit("usage: check_bump_sources.py CONFIG GENERATED")
config, generated = power_table(sys.argv[1]), fragment(sys.argv[2])
if not generated:
    sys.exit(f"check_bump_sources: FAIL {sys.argv[2]} is empty")
if config != generated:
    for number, (old, new) in enumerate(zip(config, generated)):
        if old != new:
            print(f"  line {number + 1}: {old.strip()} in the configuration, {new.strip()} generated")
            break
    sys.exit(f"check_bump_sources: FAIL the [power] table of {sys.argv[1]} ({len(config)} lines) "
             f"differs from {sys.argv[2]} ({len(generated)} lines); copy the generated table in")
print(f"check_bump_sources: PASS {len(generated)} lines")
