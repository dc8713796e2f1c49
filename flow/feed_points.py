#!/usr/bin/env python3
"""Feed points of cssrx where the chip's TopMetal2 straps cross the block's TopMetal1 stripes."""

import argparse
import hashlib
import math
import shlex
import sys

STRIPE_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


class DefError(Exception):
    pass


def md5sum(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_def(path):
    units = None
    die = None
    statements = {}
    current = None
    in_special = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            # Header
            if not in_special:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise DefError("DIEAREA is not a rectangle: " + line.strip())
                    die = numbers
                elif words[0] == "SPECIALNETS":
                    in_special = True
                continue

            # Special nets
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            if words[0] == "-":
                current = words[1] if words[1] in NETS else None
                if current:
                    statements[current] = []
            if current:
                statements[current].extend(words)
            if words[-1] == ";":
                current = None
        else:
            raise DefError("no complete SPECIALNETS section")

    if units is None or die is None:
        raise DefError("UNITS or DIEAREA missing")
    return units, die, statements


def stripes_of(net, words, units):
    """Centre x and y extent, in um, of each TopMetal1 wire of one special net."""
    stripes = []
    segments = []
    for word in words:
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            segments.append([])
        elif segments:
            segments[-1].append(word)
    for index, word in enumerate(words[1:-1], 1):
        if word in ("RECT", "POLYGON") and words[index - 1] == "+" and words[index + 1] == STRIPE_LAYER:
            raise DefError(f"{net}: a {STRIPE_LAYER} {word} is not read as a stripe")

    for segment in segments:
        if STRIPE_LAYER not in segment:
            continue
        text = " ".join(segment)
        if segment[0] == "SHIELD":
            segment = segment[1:]
        if segment[0] != STRIPE_LAYER:
            raise DefError(f"{net}: unread {STRIPE_LAYER} record: {text}")

        # Wire options, then the path
        position = 2
        while position < len(segment) and segment[position] == "+":
            position += 3
        points = []
        tokens = segment[position:]
        while tokens and tokens[0] == "(":
            if ")" not in tokens:
                raise DefError(f"{net}: unread {STRIPE_LAYER} record: {text}")
            end = tokens.index(")")
            points.append(tokens[1:end])
            tokens = tokens[end + 1:]
        # Only net options or the end may follow, never a via
        leftover = tokens and tokens[0] not in (";", "+")
        if len(points) != 2 or leftover or any(len(point) != 2 for point in points):
            raise DefError(f"{net}: unread {STRIPE_LAYER} record: {text}")

        try:
            width = int(segment[1])
            x1, y1 = int(points[0][0]), int(points[0][1])
            x2 = x1 if points[1][0] == "*" else int(points[1][0])
            y2 = y1 if points[1][1] == "*" else int(points[1][1])
        except ValueError:
            raise DefError(f"{net}: unread {STRIPE_LAYER} record: {text}") from None
        if x1 != x2 or y1 == y2:
            raise DefError(f"{net}: {STRIPE_LAYER} wire is not vertical: {text}")

        # Special wires end flush with their points, as the block pins show
        stripes.append({"x": x1 / units, "bottom": min(y1, y2) / units,
                        "top": max(y1, y2) / units, "width": width / units})
    if not stripes:
        raise DefError(f"{net}: no {STRIPE_LAYER} stripes in SPECIALNETS")
    return sorted(stripes, key=lambda stripe: stripe["x"])


def strap_centres(offset, pitch, spacing, width, die_bottom, die_top):
    """Strap centres of each net whose whole width lies on the die."""
    centres = {}
    for net, start in (("VDD", offset), ("VSS", offset + spacing)):
        first = math.ceil((die_bottom + width / 2 - start) / pitch - 1e-9)
        ys = []
        y = start + first * pitch
        while y + width / 2 <= die_top + 1e-9:
            ys.append(round(y, 4))
            y += pitch
        centres[net] = ys
    return centres


def crossings(stripes, straps, width):
    points = []
    for y in straps:
        for stripe in stripes:
            low = max(y - width / 2, stripe["bottom"])
            high = min(y + width / 2, stripe["top"])
            if low > high:
                continue
            # A strap over the end of a stripe lands on the part they share
            landing = y if stripe["bottom"] <= y <= stripe["top"] else (low + high) / 2
            points.append((stripe["x"], landing, landing != y))
    return points


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def coordinate(value):
    text = number(value)
    return text if "." in text else text + ".0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--offset", type=float, required=True,
                        help="centre of the first VDD strap above the die's lower edge, um")
    parser.add_argument("--out", required=True, help="TOML fragment to write")
    parser.add_argument("--pitch", type=float, default=200.0, help="strap pitch of one net, um")
    parser.add_argument("--spacing", type=float, default=100.0,
                        help="VSS strap centre above its VDD strap, um")
    parser.add_argument("--width", type=float, default=10.0, help="strap width, um")
    args = parser.parse_args()

    try:
        units, die, statements = read_def(args.def_path)
        missing = [net for net in NETS if net not in statements]
        if missing:
            raise DefError("no special net " + ", ".join(missing))
        stripes = {net: stripes_of(net, statements[net], units) for net in NETS}
    except (DefError, OSError) as error:
        sys.exit(f"feed_points: {args.def_path}: {error}")

    die_bottom, die_top = die[1] / units, die[3] / units
    straps = strap_centres(args.offset, args.pitch, args.spacing, args.width, die_bottom, die_top)
    points = {net: crossings(stripes[net], straps[net], args.width) for net in NETS}
    for net in NETS:
        if not points[net]:
            sys.exit(f"feed_points: {net}: no strap crosses a stripe at offset {args.offset}")

    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    lines = [
        "# Generated file, do not edit. Made by",
        f"#   {command}",
        f"# from {args.def_path} (md5 {md5sum(args.def_path)}).",
        f"# Straps on TopMetal2 are {number(args.width)} um wide, one of each net every"
        f" {number(args.pitch)} um, with VSS {number(args.spacing)} um above VDD.",
        f"# The first VDD strap centre lies {number(args.offset)} um above the die's lower edge."
        " Only straps wholly on the die are kept.",
        "# Each point is a crossing of a strap with a TopMetal1 stripe of its own net.",
    ]
    for net in NETS:
        ys = ", ".join(number(y) for y in straps[net])
        lines.append(f"# {net}: {len(stripes[net])} stripes, straps at y = {ys},"
                     f" {len(points[net])} points")
        moved = sum(1 for point in points[net] if point[2])
        if moved:
            lines.append(f"# {net}: {moved} points lie off the strap centre, where a strap"
                         " covers only the end of a stripe")
    lines += ["", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y, _ in sorted(points[net], key=lambda point: (point[1], point[0])):
            lines.append(f'  ["{STRIPE_LAYER}", {coordinate(x)}, {coordinate(y)}],')
        lines.append("]")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"feed_points: offset {number(args.offset)} um, "
          + ", ".join(f"{net} {len(points[net])} points on {len(stripes[net])} stripes"
                      for net in NETS) + f", written to {args.out}")


if __name__ == "__main__":
    main()
