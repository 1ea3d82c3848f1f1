#!/usr/bin/env python3
import argparse
import re
import sys


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def connection(text, start, end, pin):
    """Position of the connection ( INSTANCE PIN ) in the NETS section, which must hold it once."""
    instance, _, name = pin.rpartition("/")
    pattern = re.compile(rf"\(\s*{re.escape(def_name(instance))}\s+{re.escape(name)}\s*\)")
    found = [match for match in pattern.finditer(text, start, end)]
    if len(found) != 1:
        raise ValueError(f"{pin} is connected {len(found)} times in the NETS section")
    return found[0]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a DEF with one instance pin taken off its net, and put on the net of another pin or on none.")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN to move")
    parser.add_argument("--onto", help="INSTANCE/PIN whose net takes it; without it the pin is left unconnected")
    args = parser.parse_args()

    text = open(args.source).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"move_def_pin: FAIL: no NETS section in {args.source}")
    try:
        moved = connection(text, start, end, args.pin)
        target = connection(text, start, end, args.onto) if args.onto else None
    except ValueError as error:
        sys.exit(f"move_def_pin: FAIL: {error}")

    # Insert first where the target lies behind the removed connection, so that no position moves.
    edits = [(moved.start(), moved.end(), "")]
    if target:
        edits.append((target.end(), target.end(), " " + moved.group(0)))
    for position, stop, insert in sorted(edits, reverse=True):
        text = text[:position] + insert + text[stop:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"move_def_pin: {args.pin} " + (f"moved onto the net of {args.onto}" if target else "left unconnected"))


if __name__ == "__main__":
    main()
