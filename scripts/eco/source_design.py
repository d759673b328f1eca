#!/usr/bin/env python3
"""Write the design description of a revision's source copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL and bench files come from the copy, everything else from the checkout
    missing = []
    for files in (design["files"], design["bench"]["files"]):
        for index, name in enumerate(files):
            copied = os.path.join(args.source, name)
            if not os.path.isfile(copied):
                missing.append(copied)
            files[index] = copied
    if missing:
        for name in missing:
            print(f"FAIL {name} is not in the copy")
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
