#!/usr/bin/env python3
"""Writes the pad list's generated tables, each between its begin and end
comment, from the lead frame table and the pads of the chip's floorplan.

usage: pad_list.py LEAD_FRAME PADS PAD_LIST
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bonding  # noqa: E402

# board timing group of each signal, as named in the pad list's board timing table
TIMING = (
    (r"clk", "Core clock"),
    (r"rst_n", "Reset"),
    (r"vid_pclk", "Pixel clock"),
    (r"vid_.*", "Video"),
    (r"pnl_clk", "Forwarded clock"),
    (r"pnl_.*", "Panel"),
    (r"led_en\[\d\]|irq", "Level"),
    (r"spi_sclk", "SPI clock"),
    (r"spi_mosi|spi_cs_n", "SPI input"),
    (r"spi_miso", "SPI output"),
    (r"test_mode", "Static"),
    (r"scan_en|scan_in\[\d\]", "Scan input"),
    (r"scan_out\[\d\]", "Scan output"),
    (r"mon\[\d\]", "Analog"),
    (r"VDD|VSS", "core supply"),
    (r"IOVDD|IOVSS", "pad ring supply"),
)
LEAD_ORDER = ("west", "south", "east", "north")
GENERATOR = ["written by scripts/pad_list.py (make pad-list) from doc/lead_frame.tsv",
             "and the pads of the chip's floorplan; edit those, not this text"]


def timing_of(signal):
    for pattern, group in TIMING:
        if re.fullmatch(pattern, signal):
            return group
    raise bonding.BondingError(f"no board timing group for {signal}")


def literal(text):
    return f"``{text}``"


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def lead_frame_table(rules, result):
    rows = []
    for entry in rules.values():
        unit = "" if entry["unit"] == "-" else f" {entry['unit']}"
        rows.append([entry["rule"], f"{entry['value']}{unit}", entry["reason"]])
    lines = list_table((34, 14, 52), ["Rule", "Value", "Reason"], rows)

    # tip lines in die coordinates
    lines += ["", "In die coordinates (um) the inner lead tips lie as follows.", ""]
    rows = []
    for side in LEAD_ORDER:
        tips = sorted((lead, tip) for lead, tip in result["tips"].items() if tip[0] == side)
        (first, (_, first_x, first_y)), (last, (_, last_x, last_y)) = tips[0], tips[-1]
        along = "y" if side in ("west", "east") else "x"
        line = f"x = {first_x:,.0f}" if along == "y" else f"y = {first_y:,.0f}"
        start, end = (first_y, last_y) if along == "y" else (first_x, last_x)
        rows.append([side.capitalize(), f"{first} to {last}", line,
                     f"{along} = {start:,.0f} (lead {first}) to {end:,.0f} (lead {last})"])
    lines += list_table((14, 16, 20, 50), ["Side", "Leads", "Tip line", "Tips"], rows)
    return lines


def wire_tables(result):
    by_lead = {wire["lead"]: wire for wire in result["wires"]}
    lines = []
    for side in LEAD_ORDER:
        leads = sorted(lead for lead, tip in result["tips"].items() if tip[0] == side)
        rows = []
        for lead in leads:
            wire = by_lead.get(lead)
            if wire is None:
                rows.append([str(lead), "--", "not bonded", "--", "--", "--", "--", "--", "--"])
                continue
            rows.append([
                str(lead), literal(wire["name"]),
                literal(wire["signal"]) if wire["signal"] not in ("VDD", "VSS", "IOVDD", "IOVSS") else wire["signal"],
                literal(wire["cell"]), f"{wire['bond'][0]:.0f}", f"{wire['bond'][1]:.0f}",
                f"{wire['length'] / 1000:.2f}", f"{wire['angle']:.1f}", timing_of(wire["signal"]),
            ])
        title = f"{side.capitalize()} side, leads {leads[0]} to {leads[-1]}"
        lines += [title, "-" * len(title), ""]
        lines += list_table((6, 22, 13, 19, 7, 7, 7, 7, 12),
                            ["Lead", "Instance", "Signal", "Cell", "x (um)", "y (um)", "Wire (mm)", "Angle (deg)",
                             "Timing"], rows)
        lines.append("")
    return lines[:-1]


def summary(result):
    wires = result["wires"]
    limits = result["limits"]
    longest = max(wires, key=lambda wire: wire["length"])
    widest = max(wires, key=lambda wire: wire["angle"])
    distance, first, second = result["closest"]
    rows = [
        ["Longest wire", f"{longest['length'] / 1000:.3f} mm", f"{literal(longest['name'])}, lead {longest['lead']}",
         f"{limits['length'] / 1000:.2f} mm"],
        ["Widest angle", f"{widest['angle']:.1f} deg", f"{literal(widest['name'])}, lead {widest['lead']}",
         f"{limits['angle']:.0f} deg"],
        ["Closest wires", f"{distance:.1f} um", f"{literal(first)} and {literal(second)}",
         f"{limits['spacing']:.0f} um"],
        ["Crossings", str(result["crossings"]), "--", "0"],
        ["Unbonded leads", " ".join(str(lead) for lead in result["unbonded"]), "--", "--"],
    ]
    return list_table((22, 18, 40, 20), ["Figure", "Value", "Where", "Rule"], rows)


def supply_table(result):
    wires = result["wires"]
    supplies = sorted((wire for wire in wires if wire["signal"] in ("IOVDD", "IOVSS")), key=lambda wire: -wire["lead"])
    panel = sorted((wire for wire in wires if wire["flex"] is not None), key=lambda wire: -wire["lead"])
    rows = []
    runs = []
    for index in range(0, len(supplies), 2):
        pair = supplies[index:index + 2]
        high = max(wire["lead"] for wire in pair)
        low = min(wire["lead"] for wire in pair)
        before = [wire for wire in panel if wire["lead"] > high]
        after = [wire for wire in panel if wire["lead"] < low]
        runs.append(len(before))
        rows.append([
            f"{high} and {low}",
            " and ".join(literal(wire["name"]) for wire in pair),
            literal(before[-1]["signal"]) if before else "none",
            literal(after[0]["signal"]) if after else "none",
        ])
    lines = list_table((16, 40, 22, 22), ["Leads", "Pads", "Panel pad before", "Panel pad after"], rows)
    bounds = [0] + runs + [len(panel)]
    lengths = [bounds[index + 1] - bounds[index] for index in range(len(bounds) - 1)]
    lines += ["", f"Along the ring the pairs split the {len(panel)} panel and LED pads into runs of "
              + ", ".join(str(length) for length in lengths[:-1]) + f" and {lengths[-1]} pads."]
    return lines


def replace(text, name, lines):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise bonding.BondingError(f"no '{begin}' ... '{end}' in the pad list")
    block = "\n".join([begin] + [f"   {line}" for line in GENERATOR] + [""] + lines + ["", end])
    return pattern.sub(lambda match: block, text)


def main(argv):
    if len(argv) != 4:
        print("usage: pad_list.py LEAD_FRAME PADS PAD_LIST")
        return 1
    try:
        rules, die, result = bonding.load(argv[1], argv[2])
        if result["faults"]:
            raise bonding.BondingError(f"the bonding check fails ({len(result['faults'])} faults)")
        with open(argv[3]) as stream:
            text = stream.read()
        text = replace(text, "lead frame", lead_frame_table(rules, result))
        text = replace(text, "bonding figures", summary(result))
        text = replace(text, "pad ring supplies", supply_table(result))
        text = replace(text, "pads", wire_tables(result))
    except (OSError, bonding.BondingError) as error:
        print(f"pad_list: {error}")
        return 1
    with open(argv[3], "w") as stream:
        stream.write(text)
    print(f"wrote the generated tables of {argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
