#!/usr/bin/env python3
"""Bonds the chip's pads to the package's leads and holds the wires to the
package's rules. Exits 1 on any broken rule.

usage: bonding.py LEAD_FRAME PADS
"""
import math
import re
import sys

LETTERS = {"w": "west", "n": "north", "e": "east", "s": "south"}
CLOCKWISE = ("west", "north", "east", "south")
NORMALS = {"west": (-1.0, 0.0), "north": (0.0, 1.0), "east": (1.0, 0.0), "south": (0.0, -1.0)}
RULE_KEYS = (
    "body", "leads_per_side", "lead_pitch", "tip_distance", "tip_pitch", "unbonded",
    "wire_length_max", "wire_angle_max", "wire_spacing_min", "crossings_max",
)
IO_SUPPLIES = ("IOVDD", "IOVSS")


class BondingError(Exception):
    pass


def read_rules(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = ["key", "value", "unit", "rule", "reason"]
    if not lines or lines[0].split("\t") != header:
        raise BondingError(f"{path}: first line is not the column names {header}")
    rules = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(field.strip() for field in fields):
            raise BondingError(f"{path}:{number}: unparsed line '{line}'")
        rules[fields[0]] = dict(zip(header, fields))
    missing = [key for key in RULE_KEYS if key not in rules]
    if missing:
        raise BondingError(f"{path}: no rows for {' '.join(missing)}")
    return rules


def rule_value(rules, key):
    text = rules[key]["value"]
    try:
        return float(text)
    except ValueError:
        raise BondingError(f"{key}: value '{text}' is not a number") from None


def read_pads(path):
    die = None
    keepout = None
    pads = []
    with open(path) as stream:
        for number, line in enumerate(stream.read().splitlines(), 1):
            fields = line.split("\t")
            try:
                if fields[0] == "die" and len(fields) == 5:
                    die = tuple(float(field) for field in fields[1:])
                elif fields[0] == "keepout" and len(fields) == 5:
                    keepout = tuple(float(field) for field in fields[1:])
                elif fields[0] == "pad" and len(fields) == 11:
                    pads.append({
                        "instance": fields[1],
                        "cell": fields[2],
                        "signal": fields[3],
                        "flex": None if fields[4] == "-" else int(fields[4]),
                        "bond": (float(fields[5]), float(fields[6])),
                        "box": tuple(float(field) for field in fields[7:11]),
                    })
                else:
                    raise ValueError
            except ValueError:
                raise BondingError(f"{path}:{number}: unparsed line '{line}'") from None
    if die is None:
        raise BondingError(f"{path}: no die line")
    if not pads:
        raise BondingError(f"{path}: no pads")
    return die, keepout, pads


def lead_tips(rules, die):
    # leads count counter-clockwise seen from the top, lead 1 at the north
    # end of the west side
    per_side = int(rule_value(rules, "leads_per_side"))
    distance = 1000.0 * rule_value(rules, "tip_distance")
    pitch = 1000.0 * rule_value(rules, "tip_pitch")
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    middle = (per_side + 1) / 2
    tips = {}
    for index in range(per_side):
        offset = (index + 1 - middle) * pitch
        tips[1 + index] = ("west", centre_x - distance, centre_y - offset)
        tips[1 + per_side + index] = ("south", centre_x + offset, centre_y - distance)
        tips[1 + 2 * per_side + index] = ("east", centre_x + distance, centre_y + offset)
        tips[1 + 3 * per_side + index] = ("north", centre_x - offset, centre_y + distance)
    return tips


def side_of(point, die):
    x, y = point
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def rtl_name(instance):
    return instance.split(".")[0]


def segment_distance(a, b, c, d):
    def point_to_segment(p, q, r):
        qx, qy = r[0] - q[0], r[1] - q[1]
        span = qx * qx + qy * qy
        t = 0.0 if span == 0 else max(0.0, min(1.0, ((p[0] - q[0]) * qx + (p[1] - q[1]) * qy) / span))
        return math.hypot(p[0] - q[0] - t * qx, p[1] - q[1] - t * qy)
    if segments_cross(a, b, c, d):
        return 0.0
    return min(point_to_segment(a, c, d), point_to_segment(b, c, d),
               point_to_segment(c, a, b), point_to_segment(d, a, b))


def segments_cross(a, b, c, d):
    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 0) - (value < 0)
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0


def bond(rules, die, keepout, pads):
    faults = []
    tips = lead_tips(rules, die)
    try:
        unbonded = {int(field) for field in rules["unbonded"]["value"].split()}
    except ValueError:
        raise BondingError(f"unbonded: '{rules['unbonded']['value']}' is not a list of leads") from None
    stray = sorted(lead for lead in unbonded if lead not in tips)
    if stray:
        raise BondingError(f"unbonded leads {stray} are not in the package")

    # pad k of a side, counted clockwise as in its name, takes the side's
    # k-th bonded lead, counted clockwise too
    bonded = {}
    for side in CLOCKWISE:
        bonded[side] = sorted((lead for lead, tip in tips.items() if tip[0] == side and lead not in unbonded),
                              reverse=True)
    wires = []
    taken = {}
    for pad in pads:
        name = rtl_name(pad["instance"])
        match = re.match(r"pad_([nesw])(\d+)_", name)
        if not match:
            faults.append(("name", f"{name} gives no side and number"))
            continue
        side = LETTERS[match.group(1)]
        number = int(match.group(2))
        placed = side_of(pad["bond"], die)
        if placed != side:
            faults.append(("side", f"{name} is named for the {side} side and placed on the {placed}"))
            continue
        if not 1 <= number <= len(bonded[side]):
            faults.append(("leads", f"{name}: the {side} side has {len(bonded[side])} bonded leads"))
            continue
        lead = bonded[side][number - 1]
        if lead in taken:
            faults.append(("leads", f"{name} and {taken[lead]} both take lead {lead}"))
            continue
        taken[lead] = name
        tip = tips[lead][1:]
        dx = tip[0] - pad["bond"][0]
        dy = tip[1] - pad["bond"][1]
        normal = NORMALS[side]
        outward = dx * normal[0] + dy * normal[1]
        lateral = abs(dx * normal[1] - dy * normal[0])
        wires.append({
            **pad,
            "name": name,
            "side": side,
            "number": number,
            "lead": lead,
            "tip": tip,
            "length": math.hypot(dx, dy),
            "angle": math.degrees(math.atan2(lateral, outward)),
            "faults": [],
        })
    idle = sorted(lead for side in CLOCKWISE for lead in bonded[side] if lead not in taken)
    if idle:
        faults.append(("leads", f"bonded leads without a pad: {idle}"))
    wires.sort(key=lambda wire: wire["lead"])

    # length and angle
    length_max = 1000.0 * rule_value(rules, "wire_length_max")
    angle_max = rule_value(rules, "wire_angle_max")
    for wire in wires:
        if wire["length"] > length_max:
            wire["faults"].append("length")
            faults.append(("length", f"{wire['name']}: {wire['length'] / 1000:.3f} mm"))
        if wire["angle"] > angle_max:
            wire["faults"].append("angle")
            faults.append(("angle", f"{wire['name']}: {wire['angle']:.1f} deg"))

    # crossings and spacing, over every pair
    spacing_min = 1000.0 * rule_value(rules, "wire_spacing_min")
    crossings = []
    closest = None
    for first in range(len(wires)):
        for second in range(first + 1, len(wires)):
            a, b = wires[first], wires[second]
            if segments_cross(a["bond"], a["tip"], b["bond"], b["tip"]):
                crossings.append((a, b))
                continue
            distance = segment_distance(a["bond"], a["tip"], b["bond"], b["tip"])
            if closest is None or distance < closest[0]:
                closest = (distance, a["name"], b["name"])
            if distance < spacing_min:
                a["faults"].append("spacing")
                b["faults"].append("spacing")
                faults.append(("spacing", f"{a['name']} and {b['name']}: {distance:.1f} um"))
    if len(crossings) > rule_value(rules, "crossings_max"):
        for a, b in crossings:
            a["faults"].append("crossing")
            b["faults"].append("crossing")
            faults.append(("crossing", f"{a['name']} (lead {a['lead']}) crosses {b['name']} (lead {b['lead']})"))

    # panel group: signals in the flex order, pad ring supplies in pairs inside it
    panel = [wire for wire in wires if wire["flex"] is not None]
    by_lead = sorted(panel, key=lambda wire: -wire["lead"])
    order = [wire["flex"] for wire in by_lead]
    if order != sorted(order):
        faults.append(("flex", "panel pads out of the flex order: "
                       + " ".join(wire["signal"] for wire in by_lead)))
    if panel:
        low = min(wire["lead"] for wire in panel)
        high = max(wire["lead"] for wire in panel)
        supplies = {wire["lead"]: wire for wire in wires if wire["signal"] in IO_SUPPLIES}
        for lead, wire in sorted(supplies.items()):
            partner = supplies.get(lead + 1) or supplies.get(lead - 1)
            if not low < lead < high:
                faults.append(("supply", f"{wire['name']} on lead {lead} is outside the panel group"))
            elif partner is None or partner["signal"] == wire["signal"]:
                faults.append(("supply", f"{wire['name']} on lead {lead} has no IOVDD and IOVSS pair"))

    return {"tips": tips, "unbonded": sorted(unbonded), "wires": wires, "faults": faults, "keepout": keepout,
            "closest": closest, "crossings": len(crossings),
            "limits": {"length": length_max, "angle": angle_max, "spacing": spacing_min}}


def load(rules_path, pads_path):
    rules = read_rules(rules_path)
    die, keepout, pads = read_pads(pads_path)
    return rules, die, bond(rules, die, keepout, pads)


def main(argv):
    if len(argv) != 3:
        print("BONDING FAIL: usage: bonding.py LEAD_FRAME PADS")
        return 1
    try:
        rules, die, result = load(argv[1], argv[2])
    except (OSError, BondingError) as error:
        print(f"BONDING FAIL: {error}")
        return 1

    print(f"{'lead':>4}  {'side':5}  {'pad':24} {'signal':13} {'bond pad (um)':>16}  "
          f"{'lead tip (um)':>16}  {'mm':>5}  {'deg':>4}")
    for wire in result["wires"]:
        print(f"{wire['lead']:4d}  {wire['side']:5}  {wire['name']:24} {wire['signal']:13} "
              f"{wire['bond'][0]:7.1f} {wire['bond'][1]:8.1f}  {wire['tip'][0]:7.1f} {wire['tip'][1]:8.1f}  "
              f"{wire['length'] / 1000:5.3f}  {wire['angle']:4.1f}"
              + (f"  FAIL {' '.join(sorted(set(wire['faults'])))}" if wire["faults"] else ""))
    for kind, text in result["faults"]:
        print(f"FAIL {kind}: {text}")

    wires = result["wires"]
    limits = result["limits"]
    longest = max(wires, key=lambda wire: wire["length"]) if wires else None
    widest = max(wires, key=lambda wire: wire["angle"]) if wires else None
    figures = "no wires"
    if wires:
        figures = (f"{len(wires)} wires, longest {longest['length'] / 1000:.3f} mm ({longest['name']}, "
                   f"at most {limits['length'] / 1000:.2f}), widest {widest['angle']:.1f} deg ({widest['name']}, "
                   f"at most {limits['angle']:.0f})")
        if result["closest"]:
            figures += (f", closest {result['closest'][0]:.1f} um ({result['closest'][1]}, "
                        f"{result['closest'][2]}, at least {limits['spacing']:.0f})")
        figures += f", {result['crossings']} crossings"
    figures += f"; unbonded leads {' '.join(str(lead) for lead in result['unbonded'])}"
    if result["faults"]:
        kinds = {}
        for kind, _ in result["faults"]:
            kinds[kind] = kinds.get(kind, 0) + 1
        count = len(result["faults"])
        print(f"BONDING FAIL: {count} fault{'' if count == 1 else 's'} "
              f"({', '.join(f'{kind} {count}' for kind, count in kinds.items())}); {figures}")
        return 1
    print(f"BONDING PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
