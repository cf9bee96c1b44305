#!/usr/bin/env python3
# Hand-off scan chain definitions

import argparse
import csv
import re
import sys
from pathlib import Path

FLOP_PINS = ("SI", "QN")
LATCH_PINS = ("D", "Q")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def say(text):
    print(f"handoff_scan: {text}", flush=True)


def read_trace(path):
    """Chains of the block as the layout trace lists them, each element from scan_in to scan_out."""
    lines = Path(path).read_text().splitlines()
    total = None
    chains = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"chains (\d+)", line)
        if match:
            total = int(match.group(1))
            continue
        match = re.fullmatch(r"chain (\d+) (\S+) (\S+) flops (\d+) clocks (\S+) output (true|inverted)", line)
        if match:
            chains.append({"index": int(match.group(1)), "scan_in": match.group(2), "scan_out": match.group(3),
                           "flops": int(match.group(4)), "clocks": match.group(5).split(","),
                           "output": match.group(6), "elements": []})
            continue
        match = re.fullmatch(r"  (\S+) (flop|lockup_high|lockup_low) (\S+) ([+-])", line)
        if match and chains:
            chains[-1]["elements"].append({"name": match.group(1), "kind": match.group(2), "clock": match.group(3),
                                           "polarity": match.group(4)})
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if total is None or total != len(chains):
        raise ValueError(f"{path} announces {total} chains and lists {len(chains)}")
    return chains


def read_components(path):
    """Component names and masters of a DEF."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no components")
    return dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M))


def package_counts(path):
    text = Path(path).read_text()
    counts = {}
    for name in ("LANES", "LANE_SCAN_CHAINS", "TOP_SCAN_CHAINS"):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ValueError(f"{path} has no {name}")
        counts[name] = int(match.group(1))
    return counts


def read_netlist(path):
    """Instances with their masters and pin nets, and the loads of every net."""
    text = Path(path).read_text()
    instances = {}
    loads = {}
    pattern = re.compile(r"^\s*(\w+) (\\\S+ |[\w$.\[\]]+) \((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
            loads.setdefault(pins[pin], []).append((name, pin))
        instances[name] = (master, pins)
    return instances, loads


def def_name(name):
    """An instance name as DEF writes it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def next_elements(net, instances, loads):
    """The chain elements that a scan net reaches through repeaters: (instance or port, pin, inverted)."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, "port", inverted))
        for instance, pin in loads.get(net, []):
            master, pins = instances[instance]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((instance, pin, inverted))
            elif pin == "D" and instance.startswith("scan_lockup_"):
                found.append((instance, pin, inverted))
            elif pin == "A" and REPEATER.match(master) and "Y" in pins:
                queue.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
    return found


def check_lane(lane_chains, netlist_path, faults):
    """Follow each lane chain through the lane's own netlist from its scan_in pin to its scan_out pin."""
    instances, loads = read_netlist(netlist_path)
    for index, elements in enumerate(lane_chains):
        net = f"scan_in[{index}]"
        for element in elements + [{"name": f"scan_out[{index}]", "kind": "port"}]:
            reached = next_elements(net, instances, loads)
            names = [name for name, _, _ in reached]
            if names != [element["name"].replace("\\", "")]:
                faults.append(f"lane chain {index}: after {net} the netlist reaches {names[:3]}, "
                              f"not {element['name']}")
                break
            if element["kind"] == "port":
                break
            master, pins = instances[names[0]]
            output = "QN" if element["kind"] == "flop" else "Q"
            if output not in pins:
                faults.append(f"lane chain {index}: {names[0]} ({master}) has no {output}")
                break
            net = pins[output]


def settings(path):
    """Case analysis and clock periods of a plain constraint file."""
    values = []
    text = Path(path).read_text()
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M):
        values.append(f"{name} {float(period):g} ps")
    for value, group in re.findall(r"^set_case_analysis (\d) \[get_ports \{([^}]+)\}\]", text, re.M):
        values.extend(f"{port}={value}" for port in group.split())
    if not values:
        raise ValueError(f"{path} sets no clock and no case analysis")
    return "; ".join(values)


def scan_def(design, chains_def, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "",
             f"SCANCHAINS {len(chains_def)} ;"]
    for name, scan_in, scan_out, elements in chains_def:
        lines.append(f"  - {name}")
        lines.append(f"    + START PIN {scan_in}")
        lines.append("    + ORDERED")
        for component, pin_in, pin_out, bits in elements:
            lines.append(f"      {component} ( IN {pin_in} ) ( OUT {pin_out} ) ( BITS {bits} )")
        lines.append(f"    + STOP PIN {scan_out} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definitions of the block for the chip.")
    parser.add_argument("--trace", required=True, help="chains traced from the top's layout")
    parser.add_argument("--package", required=True, help="package with the chain counts")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--shift-sdc", required=True, help="plain constraints of the shift mode")
    parser.add_argument("--capture-sdc", required=True, help="plain constraints of the capture mode")
    parser.add_argument("--chain-max", type=int, required=True, help="most flops in a chain")
    parser.add_argument("--lane-spread", type=int, required=True, help="most flops between a lane's chains")
    parser.add_argument("--top-out", required=True, help="scan DEF of the top")
    parser.add_argument("--lane-out", required=True, help="scan DEF of the lane")
    parser.add_argument("--table", required=True, help="CSV table of every chain")
    arguments = parser.parse_args()
    faults = []
    try:
        chains = read_trace(arguments.trace)
        counts = package_counts(arguments.package)
        top_components = read_components(arguments.top_def)
        lane_components = read_components(arguments.lane_def)
        shift = settings(arguments.shift_sdc)
        capture = settings(arguments.capture_sdc)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Chain counts and lengths
    lane_count = counts["LANES"] * counts["LANE_SCAN_CHAINS"]
    expected = lane_count + counts["TOP_SCAN_CHAINS"]
    if len(chains) != expected:
        faults.append(f"{len(chains)} chains traced, the package has {expected}")
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        if flops != chain["flops"]:
            faults.append(f"chain {chain['index']} lists {flops} flops and announces {chain['flops']}")
        if flops > arguments.chain_max:
            faults.append(f"chain {chain['index']} holds {flops} flops, over {arguments.chain_max}")

    # Lockup latches at each change of clock, and at a lane chain's ends
    for chain in chains:
        previous = None
        for element in chain["elements"]:
            if element["kind"] == "flop":
                if previous and previous["kind"] == "flop" and previous["clock"] != element["clock"]:
                    faults.append(f"chain {chain['index']} changes clock at {element['name']} without a lockup")
            previous = element
        if chain["index"] < lane_count and chain["elements"]:
            kinds = (chain["elements"][0]["kind"], chain["elements"][-1]["kind"])
            if kinds != ("lockup_high", "lockup_low"):
                faults.append(f"lane chain {chain['index']} lacks its entry or exit latch")

    # Lane chains: alike in every lane, balanced, and true to the lane's own netlist
    lane_chains = []
    for index in range(counts["LANE_SCAN_CHAINS"]):
        reference = None
        for lane in range(counts["LANES"]):
            position = lane * counts["LANE_SCAN_CHAINS"] + index
            if position >= len(chains):
                continue
            chain = chains[position]
            prefix = f"u_lane{lane}/"
            if not all(element["name"].startswith(prefix) for element in chain["elements"]):
                faults.append(f"chain {position} leaves u_lane{lane}")
                continue
            local = [dict(element, name=element["name"][len(prefix):]) for element in chain["elements"]]
            if reference is None:
                reference = local
            elif [element["name"] for element in local] != [element["name"] for element in reference]:
                faults.append(f"lane {lane} chain {index} differs from lane 0's")
        lane_chains.append(reference or [])
    lengths = [sum(1 for element in chain if element["kind"] == "flop") for chain in lane_chains]
    if lengths and max(lengths) - min(lengths) > arguments.lane_spread:
        faults.append(f"lane chains hold {min(lengths)} to {max(lengths)} flops, more than "
                      f"{arguments.lane_spread} apart")
    try:
        check_lane(lane_chains, arguments.lane_netlist, faults)
    except (OSError, ValueError) as error:
        faults.append(str(error))

    # Every element in its layout, with the expected kind of cell
    def kind_of(master):
        if master.startswith("SDFH"):
            return "flop"
        if master.startswith(("DLL", "DHL")):
            return "lockup"
        return master
    for chain in lane_chains:
        for element in chain:
            master = lane_components.get(def_name(element["name"]))
            if master is None or kind_of(master) != element["kind"].split("_")[0]:
                faults.append(f"lane element {element['name']} is {master} in the lane's layout")
    for chain in chains[lane_count:]:
        for element in chain["elements"]:
            master = top_components.get(def_name(element["name"]))
            if master is None or kind_of(master) != element["kind"].split("_")[0]:
                faults.append(f"top element {element['name']} is {master} in the top's layout")
    for lane in range(counts["LANES"]):
        if top_components.get(f"u_lane{lane}") != "pss_lane":
            faults.append(f"u_lane{lane} is no lane in the top's layout")

    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} faults in the scan chains")
        return 1

    # Scan DEF of the top, with each lane chain as one element of its lane
    top_def = []
    rows = []
    for chain in chains:
        index = chain["index"]
        if index < lane_count:
            lane, local = divmod(index, counts["LANE_SCAN_CHAINS"])
            elements = [(f"u_lane{lane}", f"scan_in[{local}]", f"scan_out[{local}]", chain["flops"])]
            partition = f"u_lane{lane}"
        else:
            elements = [(def_name(element["name"]), *(FLOP_PINS if element["kind"] == "flop" else LATCH_PINS),
                         1 if element["kind"] == "flop" else 0) for element in chain["elements"]]
            partition = "top"
        top_def.append((f"chain{index}", chain["scan_in"], chain["scan_out"], elements))
        lockups = [f"{element['name']} ({element['clock']}, open while {element['kind'][7:]})"
                   for element in chain["elements"] if element["kind"] != "flop"]
        rows.append([index, chain["scan_in"], chain["scan_out"], partition, chain["flops"], " ".join(chain["clocks"]),
                     "; ".join(lockups), chain["output"], shift, capture])
    scan_def("pss_top", top_def, arguments.top_out)

    # Scan DEF of the lane
    lane_def = []
    for index, chain in enumerate(lane_chains):
        elements = [(def_name(element["name"]), *(FLOP_PINS if element["kind"] == "flop" else LATCH_PINS),
                     1 if element["kind"] == "flop" else 0) for element in chain]
        lane_def.append((f"chain{index}", f"scan_in[{index}]", f"scan_out[{index}]", elements))
    scan_def("pss_lane", lane_def, arguments.lane_out)

    # Table of every chain
    with open(arguments.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "partition", "flops", "clock_domains", "lockup_latches",
                         "scan_out_polarity", "shift_settings", "capture_settings"])
        writer.writerows(rows)
    top_lengths = [chain["flops"] for chain in chains[lane_count:]]
    say(f"PASS {len(chains)} chains: {lane_count} through the lanes ({min(lengths)} to {max(lengths)} flops), "
        f"{len(top_lengths)} in the top ({min(top_lengths)} to {max(top_lengths)} flops), "
        f"wrote {arguments.top_out}, {arguments.lane_out} and {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
