#!/usr/bin/env python3

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="report of the functional ECO stage")
    parser.add_argument("--repair", required=True, help="report of the repair after it")
    args = parser.parse_args()

    names = []
    for line in open(args.patch):
        words = line.split()
        if words and words[0] == "removed":
            names.append(words[1])
    for line in open(args.repair):
        words = line.split()
        if words and (words[0] == "moved" or (words[0] == "resized" and words[-1] == "moved")):
            names.append(words[1])
    print("except = [")
    for name in sorted(set(names)):
        print(f"  {json.dumps(name)},")
    print("]")


if __name__ == "__main__":
    main()
