#!/usr/bin/env python3
"""Prints one value of a TOML file: FILE TABLE KEY."""

import sys
import tomllib

if len(sys.argv) != 4:
    sys.exit("usage: toml_value.py FILE TABLE KEY")
try:
    with open(sys.argv[1], "rb") as handle:
        print(tomllib.load(handle)[sys.argv[2]][sys.argv[3]])
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"toml_value.py: no {sys.argv[2]}.{sys.argv[3]} in {sys.argv[1]} ({error})")
