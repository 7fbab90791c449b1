#!/usr/bin/env python3
"""The held nets' wiring from the ECO's edited DEF spliced into its routed DEF, whose other nets the
routing session routed or kept."""
import argparse
import re
import sys


def nets_section(text, where):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit(f"eco_splice: no NETS section in {where}")
    return start.end(), end.start()


def entries(body):
    """Each net's entry by name, from its '- name' line to the ';' that ends it."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--held", required=True, help="file with one held net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    held = [line.strip() for line in open(args.held) if line.strip()]
    begin, end = nets_section(edited, args.edited)
    routed_begin, routed_end = nets_section(routed, args.routed)
    old = entries(edited[begin:end])
    new = entries(routed[routed_begin:routed_end])
    if set(old) != set(new):
        sys.exit(f"eco_splice: the two DEF files hold other nets ({len(set(old) ^ set(new))} differ)")

    body = routed[routed_begin:routed_end]
    for name in held:
        if "+ ROUTED" not in old[name]:
            sys.exit(f"eco_splice: held net {name} has no wiring in {args.edited}")
        body = body.replace(new[name], old[name], 1)
    with open(args.out, "w") as out:
        out.write(routed[:routed_begin] + body + routed[routed_end:])
    print(f"eco_splice: {len(held)} held nets spliced into {args.out}")


if __name__ == "__main__":
    main()
