import argparse
import json
import random
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[lh]")


def fail(message):
    print(f"SCAN-CAPTURE FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def state_cells(path):
    flops = set()
    latches = set()
    for cell, name in CELL.findall(read_text(path)):
        name = name.lstrip("\\")
        if FLOP.match(cell):
            flops.add(name)
        elif LATCH.match(cell):
            latches.add(name)
    return flops, latches


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path} line {number} has {len(fields)} fields, not 7")
        chain, position, kind, name, clock, flops, shift = fields
        chains.setdefault(int(chain), []).append({
            "position": int(position),
            "kind": kind,
            "name": name.replace("\\[", "[").replace("\\]", "]"),
            "flops": int(flops),
            "shift": int(shift),
        })
    for rows in chains.values():
        rows.sort(key=lambda row: row["position"])
    return chains


def unmatched(label, names, limit=5):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return f"{len(names)} {label}: {shown}{more}"


def match_level(level, chains, final_netlist, reference_netlist):
    final_flops, final_latches = state_cells(final_netlist)
    reference_flops, reference_latches = state_cells(reference_netlist)
    table_flops = {row["name"] for rows in chains.values() for row in rows if row["kind"] == "flop"}
    table_latches = {row["name"] for rows in chains.values() for row in rows if row["kind"] == "lockup"}
    problems = []
    if not final_flops:
        problems.append(f"no scan flops in {final_netlist}")
    checks = [
        (final_flops - table_flops, "flops of the final netlist missing from the chain table"),
        (table_flops - final_flops, "chain table flops missing from the final netlist"),
        (final_latches ^ table_latches, "latches of the final netlist that are not the table's lockup latches"),
        (final_flops - reference_flops, "registers of the final netlist with no register of that name after synthesis"),
        (reference_flops - final_flops, "registers after synthesis with no register of that name in the final netlist"),
        (reference_latches, "latches after synthesis that no pattern sets"),
    ]
    for names, label in checks:
        if names:
            problems.append(unmatched(f"{level} {label}", names))
    for problem in problems:
        print(problem)
    if problems:
        fail(f"registers of {level} do not match between the final netlist and the netlist after synthesis")
    print(f"{level}: {len(final_flops)} registers matched by name, {len(final_latches)} lockup latches")
    return sorted(final_flops)


def chain_stages(top_chains, partition_chains):
    stages = {}
    for chain, rows in sorted(top_chains.items()):
        elements = []
        for row in rows:
            if row["kind"] == "partition":
                instance = row["name"]
                inner = partition_chains.get(chain, [])
                flops = sum(item["flops"] for item in inner)
                shift = sum(item["shift"] for item in inner)
                if (flops, shift) != (row["flops"], row["shift"]):
                    fail(f"chain {chain}: the chip's table gives the partition {row['flops']} flops and {row['shift']} "
                         f"shift cycles, its own table {flops} and {shift}")
                for item in inner:
                    elements.append(dict(item, level="partition", instance=instance, top_position=row["position"]))
            else:
                elements.append(dict(row, level="top", instance="", top_position=row["position"]))
        stages[chain] = elements
    return stages


def full_name(element):
    if element["level"] == "partition":
        return f"{element['instance']}/{element['name']}"
    return element["name"]


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top_chains = read_chains(arguments.chains)
    partition_chains = read_chains(arguments.partition_chains)
    if sorted(top_chains) != [0, 1, 2, 3]:
        fail(f"{arguments.chains} lists chains {sorted(top_chains)}, not 0 to 3")

    top_registers = match_level("joplin_fsc", top_chains, arguments.top_netlist, arguments.top_reference)
    partition_registers = match_level("motion_est", partition_chains, arguments.partition_netlist,
                                      arguments.partition_reference)
    instances = {row["name"] for rows in top_chains.values() for row in rows if row["kind"] == "partition"}
    if len(instances) != 1:
        fail(f"the chip's chain table names {len(instances)} partition instances, not one")
    instance = instances.pop()
    registers = [("top", name) for name in top_registers] + [("partition", name) for name in partition_registers]
    index = {register: number for number, register in enumerate(registers)}

    stages = chain_stages(top_chains, partition_chains)
    seen = {}
    for chain, elements in stages.items():
        for element in elements:
            if element["kind"] != "flop":
                continue
            key = (element["level"], element["name"])
            if key in seen:
                fail(f"register {full_name(element)} stands in chains {seen[key]} and {chain}")
            seen[key] = chain
            if element["shift"] not in (0, 1):
                fail(f"register {full_name(element)} has {element['shift']} shift cycles")
    if len(seen) != len(registers):
        fail(f"the chains hold {len(seen)} registers, the netlists {len(registers)}")

    # A falling-edge flop takes the bit of the rising-edge flop ahead of it at
    # the falling edge and hands it to the next one at the rising edge, so
    # after a load it holds that next flop's bit.
    lengths = {}
    for chain, elements in stages.items():
        lengths[chain] = sum(element["shift"] for element in elements if element["kind"] == "flop")
        flops = [element for element in elements if element["kind"] == "flop"]
        for number, element in enumerate(flops):
            if element["shift"] == 0 and (number + 1 == len(flops) or flops[number + 1]["shift"] != 1):
                fail(f"chain {chain}: falling-edge flop {full_name(element)} is not followed by a rising-edge flop")
    longest = max(lengths.values())
    for chain, elements in stages.items():
        for element in elements:
            if element["kind"] == "flop" and not element["shift"]:
                print(f"chain {chain}: falling-edge flop {full_name(element)} holds no bit of its own in the unload")

    seeds = [int(seed) for seed in arguments.seeds.split()]
    if len(seeds) < 3:
        fail(f"{len(seeds)} seeds given, at least 3 are needed")
    state = []
    stimulus = []
    for seed in seeds:
        generator = random.Random(seed)
        values = {}
        words = [0] * longest
        for chain in sorted(stages):
            bits = [generator.getrandbits(1) for _ in range(lengths[chain])]
            flops = [element for element in stages[chain] if element["kind"] == "flop"]
            stage = lengths[chain]
            following = None
            for element in reversed(flops):
                if element["shift"]:
                    stage -= 1
                    following = bits[stage]
                values[(element["level"], element["name"])] = following
            # stage k is filled k cycles before the end of the load, and a
            # shorter chain takes zeros first
            for cycle in range(longest):
                stage = longest - 1 - cycle
                if stage < lengths[chain]:
                    words[cycle] |= bits[stage] << chain
        stimulus.extend(words)
        state.extend(values[register] for register in registers)

    (out / "stimulus.hex").write_text("".join(f"{word:x}\n" for word in stimulus))
    (out / "state.mem").write_text("".join(f"{bit}\n" for bit in state))

    def reference(register):
        level, name = register
        if level == "partition":
            return f"dut.\\{instance} .\\{name} .IQ"
        return f"dut.\\{name} .IQ"

    (out / "sizes.vh").write_text(f"localparam integer registers = {len(registers)};\n"
                                  f"localparam integer patterns = {len(seeds)};\n")
    lines = ["task load_state(input integer base);",
             "  begin"]
    lines += [f"    {reference(register)} = state[base + {number}];" for number, register in enumerate(registers)]
    lines += ["  end", "endtask", "", "task save_state;", "  begin"]
    lines += [f"    result[{number}] = {reference(register)};" for number, register in enumerate(registers)]
    lines += ["  end", "endtask", ""]
    (out / "registers.vh").write_text("\n".join(lines))

    layout = {
        "seeds": seeds,
        "longest": longest,
        "lengths": {str(chain): length for chain, length in lengths.items()},
        "stages": {str(chain): [[element["level"], element["name"], element["instance"], element["position"],
                                 element["top_position"], element["shift"]]
                                for element in elements if element["kind"] == "flop"]
                   for chain, elements in stages.items()},
        "index": {f"{level}/{name}": number for (level, name), number in index.items()},
    }
    (out / "layout.json").write_text(json.dumps(layout))
    print(f"patterns from seeds {' '.join(map(str, seeds))}; shift lengths "
          + " ".join(str(lengths[chain]) for chain in sorted(lengths)) + f"; {len(registers)} registers")
    print(f"length={longest} patterns={len(seeds)}")


def compare(arguments):
    out = Path(arguments.out)
    layout = json.loads(read_text(out / "layout.json"))
    seeds = layout["seeds"]
    longest = layout["longest"]
    registers = len(layout["index"])

    expected = [line.strip() for line in read_text(out / "expected.txt").splitlines() if line.strip()]
    if len(expected) != len(seeds) or any(len(line) != registers for line in expected):
        fail(f"the reference wrote {len(expected)} states, not {len(seeds)} of {registers} registers")

    response = {}
    for line in read_text(out / "response.txt").splitlines():
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 4:
            fail(f"unreadable response line '{line}'")
        response[(int(fields[0]), int(fields[1]))] = fields[2]
    missing = [(pattern, cycle) for pattern in range(len(seeds)) for cycle in range(longest)
               if (pattern, cycle) not in response]
    if missing:
        fail(f"the capture simulation left {len(missing)} of {len(seeds) * longest} unload cycles unrecorded")

    mismatches = []
    masked_registers = {}
    rows = []
    for chain in sorted(layout["stages"], key=int):
        elements = layout["stages"][chain]
        length = layout["lengths"][chain]
        positions = sum(element[5] for element in elements)
        compared = 0
        masked = 0
        wrong = 0
        for pattern in range(len(seeds)):
            stage = 0
            for level, name, instance, position, top_position, shift in elements:
                if not shift:
                    continue
                # scan_out shows the last stage first
                cycle = length - 1 - stage
                got = response[(pattern, cycle)][3 - int(chain)]
                want = expected[pattern][layout["index"][f"{level}/{name}"]]
                register = f"{instance}/{name}" if level == "partition" else name
                where = f"position {top_position}.{position}" if level == "partition" else f"position {position}"
                if want not in "01":
                    masked += 1
                    masked_registers.setdefault((int(chain), stage, where, register), []).append(pattern)
                else:
                    compared += 1
                    if got != want:
                        wrong += 1
                        mismatches.append((int(chain), stage, where, register, got, want, pattern))
                stage += 1
        rows.append((int(chain), positions, compared, masked, wrong))

    print(f"positions of each chain, and positions compared, masked and mismatched in {len(seeds)} patterns")
    print(f"{'chain':>5} {'positions':>9} {'compared':>9} {'masked':>7} {'mismatched':>10}")
    for chain, positions, compared, masked, wrong in rows:
        print(f"{chain:>5} {positions:>9} {compared:>9} {masked:>7} {wrong:>10}")
    compared = sum(row[2] for row in rows)
    masked = sum(row[3] for row in rows)
    share = 100.0 * masked / (compared + masked) if compared + masked else 100.0

    with open(out / "masked.txt", "w") as stream:
        for (chain, stage, where, register), patterns in sorted(masked_registers.items()):
            listed = ",".join(map(str, patterns))
            stream.write(f"chain {chain}\tbit {stage}\t{where}\t{register}\tpatterns {listed}\n")
    groups = {}
    for chain, stage, where, register in masked_registers:
        group = re.sub(r"\[\d+\]", "", register.split("$")[0])
        groups[group] = groups.get(group, 0) + 1
    print(f"masked registers, unknown after the capture edge in the reference: {len(masked_registers)} "
          f"(listed in {out / 'masked.txt'})")
    for group, count in sorted(groups.items()):
        print(f"  {count:>5} {group}")

    for chain, stage, where, register, got, want, pattern in mismatches[:arguments.show]:
        print(f"mismatch: chain {chain} bit {stage} ({where}) {register}: got {got}, expected {want} (pattern {pattern})")
    summary = (f"{len(seeds)} patterns, {compared} positions compared, {masked} masked ({share:.1f}%, "
               f"bound {arguments.bound:g}%), {len(mismatches)} mismatched")
    if not compared:
        fail(f"nothing compared; {summary}")
    if mismatches:
        fail(summary)
    if share >= arguments.bound:
        fail(f"mask too large; {summary}")
    print(f"SCAN-CAPTURE PASS: {summary}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top-netlist", required=True)
    setup.add_argument("--partition-netlist", required=True)
    setup.add_argument("--top-reference", required=True)
    setup.add_argument("--partition-reference", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--partition-chains", required=True)
    setup.add_argument("--seeds", required=True)
    setup.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--out", required=True)
    check.add_argument("--bound", type=float, required=True)
    check.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
