#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NON_SCAN_FLOP = re.compile(r"^sg13g2_dfrbp")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dllrq")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TEST_MODE_GATE = re.compile(r"^sg13g2_and2")
SPARE = re.compile(r"^spare_lane(\d+)_(\d+)_")
SPARE_MIX = {"sg13g2_nand2": 2, "sg13g2_nor2": 2, "sg13g2_inv": 2, "sg13g2_mux2": 1, "sg13g2_xor2": 1,
             "sg13g2_a21oi": 1, "sg13g2_sdfrbpq": 1}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    return [" ".join(item.split()) for item in body.split(" ;") if item.strip().startswith("-")]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stdcell-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--area-report", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect-ratio", type=float, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--mirror-lanes", type=int, choices=(0, 1), required=True)
    parser.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--channel-halo", type=float, required=True)
    parser.add_argument("--bank-channel", type=float, required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--supply-top-layer", required=True)
    parser.add_argument("--spare-distance", type=float, default=0.0,
                        help="largest distance in um from the placement area to a spare group, 0 for none")
    args = parser.parse_args()

    report = Report()
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_lef_sizes([args.stdcell_lef, args.macro_lef])
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    parts = sections(text)

    # outline
    ratio = die_height / die_width
    report.check(abs(ratio - args.aspect_ratio) <= 0.005 * args.aspect_ratio,
                 f"outline height/width {ratio:.4f} against {args.aspect_ratio}")
    print(f"     die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height / 1e6:.3f} mm2")
    report.check(abs(die_width - args.outline[0]) < 0.005 and abs(die_height - args.outline[1]) < 0.005,
                 f"outline {die_width:.2f} x {die_height:.2f} um is the fixed {args.outline[0]:.2f} x {args.outline[1]:.2f} um")

    # components
    components = {}
    for item in statements(parts["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orientation)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)
    unplaced = [name for name, value in components.items() if value[1] is None]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    unknown = sorted({value[0] for value in components.values() if value[0] not in sizes})
    report.check(not unknown, f"every master has a LEF size (unknown: {' '.join(unknown[:5])})")

    # utilization at the start
    core_left = min(row[0] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_right = max(row[0] + row[2] * row[3] for row in rows)
    core_top = max(row[1] for row in rows) + 3.78
    macros = {name: value for name, value in components.items() if value[0] == SRAM}
    macro_width, macro_height = sizes[SRAM]
    halo = args.macro_halo
    core_area = (core_right - core_left) * (core_top - core_bottom)
    free_area = core_area - len(macros) * (macro_width + 2 * halo) * (macro_height + 2 * halo)
    netlist_area = float(re.search(r"standard-cell area ([\d.]+)", open(args.area_report).read()).group(1))
    start = netlist_area / free_area
    report.check(abs(args.utilization - 0.62) < 1e-9, f"flow utilization setting {args.utilization} is the plan's 0.62")
    # The outline was sized at RTL freeze for the setting and is fixed since, so a later netlist may fill more of it,
    # never less.
    report.check(start >= args.utilization - 0.005,
                 f"synthesized cells fill {100 * start:.2f}% of the core less SRAMs and halos, "
                 f"at least the {100 * args.utilization:.0f}% that the outline was sized for")
    placed_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in components.values()
                      if value[0] in sizes and value[0] != SRAM and not value[0].startswith("sg13g2_fill"))
    print(f"     placed cells fill {100 * placed_area / free_area:.2f}% of it after scan and repair")

    # sram banks
    banks = {}
    for name, (master, x, y, orientation) in macros.items():
        plain = name.replace("\\", "")
        lane = re.search(r"u_lane\[(\d+)\]", plain)
        bank = re.search(r".*\bu_(tx|rx)(?:_\w+)?\..*bank\[?(\d+)", plain)
        report.check(lane is not None and bank is not None, f"SRAM {name} is a lane buffer bank")
        if lane and bank:
            banks[(int(lane.group(1)), bank.group(1), int(bank.group(2)))] = (x, y, orientation)
    report.check(len(banks) == 4 * args.lanes, f"{len(banks)} SRAM banks for {args.lanes} lanes")

    # each pair keeps the planned channel; pairs that can't stack in a band overlap in height, apart in x
    band = (core_top - core_bottom) / args.lanes
    row_height = 3.78
    channel_wanted = args.bank_channel
    stack = 4 * macro_height + 2 * channel_wanted + 4 * halo
    print(f"     lane bands {band:.2f} um; two pairs with their halos need {stack:.2f} um")
    pair_bottom = {}
    pair_top = {}
    for lane in range(args.lanes):
        band_top = core_top - lane * band
        for direction in ("rx", "tx"):
            top = banks.get((lane, direction, 0))
            bottom = banks.get((lane, direction, 1))
            if not top or not bottom:
                report.check(False, f"lane {lane} {direction} pair complete")
                continue
            label = f"lane {lane} {direction.upper()}"
            report.check(top[2] == "N" and bottom[2] == "FS",
                         f"{label} bank 0 in R0 and bank 1 in MX ({top[2]}, {bottom[2]})")
            channel = top[1] - (bottom[1] + macro_height)
            report.check(abs(top[0] - bottom[0]) < 0.01 and abs(channel - channel_wanted) < 0.01,
                         f"{label} bank 0 above bank 1 at the same x, pins facing across a {channel:.2f} um channel")
            rows_free = math.floor((channel - 2 * args.channel_halo) / row_height) * row_height * macro_width
            capture = 2 * 64 * sizes["sg13g2_sdfrbpq_1"][0] * sizes["sg13g2_sdfrbpq_1"][1] / args.utilization
            report.check(rows_free >= capture,
                         f"{label} channel rows hold the capture flops ({rows_free:.0f} um2 for {capture:.0f})")
            middle = top[0] + macro_width / 2
            west = middle < die_width / 2
            report.check(west == (direction == "rx"),
                         f"{label} pair in the {'west' if west else 'east'} half")
            inside = band_top - band + halo - 0.01 <= bottom[1] and top[1] + macro_height <= band_top - halo + 0.01
            report.check(inside, f"{label} pair and its halos inside the band of lane {lane}")
            pair_bottom[(lane, direction)] = bottom[1]
            pair_top[(lane, direction)] = top[1] + macro_height
        if args.mirror_lanes and (lane, "tx") in pair_bottom and (lane, "rx") in pair_bottom:
            upper = lane % 2 == 0
            level = pair_bottom[(lane, "tx")] == pair_bottom[(lane, "rx")]
            if upper:
                outer = all(band_top - halo - pair_top[(lane, d)] < row_height + args.channel_halo for d in ("rx", "tx"))
            else:
                outer = all(pair_bottom[(lane, d)] - (band_top - band + halo) < row_height + args.channel_halo
                            for d in ("rx", "tx"))
            report.check(level and outer, f"lane {lane} pairs side by side at the {'north' if upper else 'south'} "
                         f"edge of its band (mirrored lanes)")
        elif (lane, "tx") in pair_bottom and (lane, "rx") in pair_top:
            higher = pair_bottom[(lane, "tx")] > pair_bottom[(lane, "rx")] and pair_top[(lane, "tx")] > pair_top[(lane, "rx")]
            overlap = pair_top[(lane, "rx")] - pair_bottom[(lane, "tx")]
            apart = banks[(lane, "tx", 0)][0] - (banks[(lane, "rx", 0)][0] + macro_width)
            report.check(higher and (overlap <= 0 or apart >= 2 * halo),
                         f"lane {lane} TX pair above its RX pair (overlap in height {max(overlap, 0):.1f} um, "
                         f"{apart:.1f} um apart in x)")

    # keep-outs
    hard = []
    soft = []
    for item in statements(parts["BLOCKAGES"]):
        match = re.search(r"- PLACEMENT (?:\+ PARTIAL (\S+) )?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        if match:
            box = [float(v) / units for v in match.groups()[1:]]
            (soft if match.group(1) else hard).append(box)
    for (lane, direction), bottom in sorted(pair_bottom.items()):
        x = banks[(lane, direction, 0)][0]
        channel_low = bottom + macro_height
        channel_high = banks[(lane, direction, 0)][1]
        blocked = any(box[0] < x + macro_width and box[2] > x and box[1] < channel_high - halo
                      and box[3] > channel_low + halo for box in hard + soft)
        report.check(not blocked, f"lane {lane} {direction.upper()} bank channel open to the capture flops")
        for edge, side in ((pair_top[(lane, direction)], "top"), (bottom, "bottom")):
            reach = (edge, edge + halo) if side == "top" else (edge - halo, edge)
            keepout = any(box[0] <= x - halo + 0.01 and box[2] >= x + macro_width + halo - 0.01
                          and box[1] <= reach[0] + 0.01 and box[3] >= reach[1] - 0.01 for box in hard)
            report.check(keepout, f"lane {lane} {direction.upper()} {side} edge has a {halo:.0f} um keep-out")
    # halos: full on the outer edges and sides, the channel halo on the pin edges
    halo_boxes = []
    for mx, my, orientation in banks.values():
        below = args.channel_halo if orientation == "N" else halo
        above = args.channel_halo if orientation == "FS" else halo
        halo_boxes.append((mx - halo, my - below, mx + macro_width + halo, my + macro_height + above))
    inside = 0
    for name, (master, x, y, orientation) in components.items():
        if master == SRAM or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for box in halo_boxes:
            if x + width > box[0] + 0.01 and x < box[2] - 0.01 and y + height > box[1] + 0.01 and y < box[3] - 0.01:
                inside += 1
                break
        else:
            for box in hard:
                if x + width > box[0] + 0.01 and x < box[2] - 0.01 and y + height > box[1] + 0.01 and y < box[3] - 0.01:
                    inside += 1
                    break
    report.check(inside == 0, f"no standard cell in an SRAM halo or keep-out ({inside})")

    # pins by interface
    widths = defaultdict(int)
    pins = {}
    for item in statements(parts["PINS"]):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item)
        if not layer or not place:
            report.check(False, f"pin {name} is placed")
            continue
        pins[name] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
        bus = re.match(r"(.*)\[(\d+)\]$", name)
        if bus:
            widths[bus.group(1)] += 1
    misplaced = []
    for name, (layer, x, y) in pins.items():
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        bus = re.match(r"(.*)\[(\d+)\]$", name)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (name, 0)
        if base.startswith(("s_pix_", "m_pix_")):
            wanted = "west"
        elif base.startswith("ser_") or base == "link_clk":
            wanted = "east"
        elif base.startswith("scan_") or base == "test_mode":
            wanted = "south"
        else:
            wanted = "north"
        if edge != wanted:
            misplaced.append(f"{name} on the {edge}")
            continue
        if base.startswith(("s_pix_", "m_pix_", "ser_")):
            lane = index * args.lanes // widths[base]
            transmit = base.startswith(("s_pix_", "ser_tx_"))
            upper = transmit != (args.mirror_lanes == 1 and lane % 2 == 1)
            top = core_top - lane * band - (0 if upper else band / 2)
            if not top - band / 2 <= y <= top:
                half = "TX" if transmit else "RX"
                misplaced.append(f"{name} outside the {half} half of the band of lane {lane}")
    report.check(not misplaced, f"pins on their interface's edge and half of their lane band ({', '.join(misplaced[:4])})")
    middle = [("core_clk", "x", die_width / 2), ("link_clk", "y", die_height / 2)]
    for name, axis, value in middle:
        if name in pins:
            position = pins[name][1] if axis == "x" else pins[name][2]
            report.check(abs(position - value) < 5, f"{name} at the middle of its edge ({position:.1f} um)")

    # layers
    top_signal = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    lowest, highest = args.signal_layers.split("-")
    report.check(LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top_signal),
                 f"flow signal layers {args.signal_layers} end at or under {top_signal}")
    report.check(args.supply_top_layer == top_supply, f"flow supply top layer {args.supply_top_layer} is {top_supply}")
    over = [name for name, (layer, _, _) in pins.items() if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_signal)]
    report.check(not over, f"no signal pin above {top_signal} ({len(over)})")
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", parts["NETS"]))
    report.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_signal) for layer in signal_layers),
                 f"signal wiring on {' '.join(sorted(signal_layers)) or 'no layer yet'}")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", parts["SPECIALNETS"]))
    supply_layers |= set(re.findall(r"\+ LAYER (\S+)", parts["PINS"]))
    report.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_supply) for layer in supply_layers),
                 f"supply wiring and pins on {' '.join(sorted(supply_layers))}")
    report.check("TopMetal2" not in text and "TopVia2" not in text, "nothing drawn on TopMetal2")

    # scan chains
    plain = [name for name, value in components.items() if NON_SCAN_FLOP.match(value[0])]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} not)")
    net_of = {}
    members = defaultdict(list)
    for item in statements(parts["NETS"]):
        name = item.split()[1]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item):
            net_of[(instance, pin)] = name
            members[name].append((instance, pin))
    scan_flops = {name for name, value in components.items() if SCAN_FLOP.match(value[0])}
    chains = sorted(int(m) for m in re.findall(r"^scan_in\[(\d+)\]$", "\n".join(pins), re.M))
    # repair buffers may stand between a scan output and the next scan input, and
    # each scan output port is driven through an AND with test_mode
    # (test_mode itself may be buffered on its way to the gates, through
    # buffers or pairs of inverters; only nets of its own polarity count)
    test_mode_nets = set()
    pending_nets = [(net_of.get(("PIN", "test_mode")), True)]
    seen_nets = set()
    while pending_nets:
        net, positive = pending_nets.pop()
        if net is None or (net, positive) in seen_nets:
            continue
        seen_nets.add((net, positive))
        if positive:
            test_mode_nets.add(net)
        for instance, pin in members[net]:
            master = components.get(instance, ("",))[0]
            if pin == "A" and BUFFER.match(master):
                inverting = master.startswith("sg13g2_inv")
                output = net_of.get((instance, "Y" if inverting else "X"))
                pending_nets.append((output, positive != inverting))
    def scan_loads(start, out_pin):
        found = []
        reaches_out = False
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in members[net]:
                if instance == "PIN":
                    reaches_out = reaches_out or pin == out_pin
                    continue
                master = components.get(instance, ("",))[0]
                if (pin == "SCD" and instance in scan_flops) or (pin == "D" and LOCKUP.match(master)):
                    found.append(instance)
                elif pin == "A" and BUFFER.match(master):
                    pending.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
                elif (pin == "A" and TEST_MODE_GATE.match(master)
                      and net_of.get((instance, "B")) in test_mode_nets):
                    pending.append(net_of.get((instance, "X")))
        return found, reaches_out

    visited = set()
    lengths = []
    for chain in chains:
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        out_pin = f"scan_out[{chain}]"
        length = 0
        ends = False
        last = ""
        while net is not None:
            loads, reaches_out = scan_loads(net, out_pin)
            if reaches_out:
                ends = not loads
                break
            if len(loads) != 1 or loads[0] in visited:
                break
            instance = loads[0]
            visited.add(instance)
            if instance in scan_flops:
                length += 1
                last = instance
            net = net_of.get((instance, "Q"))
        report.check(ends, f"chain {chain} runs from scan_in[{chain}] to {out_pin} ({length} flops)")
        report.check("stage1" not in last, f"chain {chain} ends on no synchronizer's first stage ({last})")
        lengths.append(length)
    report.check(len(chains) == 16, f"{len(chains)} scan chains")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    missing = len(scan_flops - visited)
    report.check(missing == 0, f"every scan flop on a chain ({missing} not)")

    # spare cells
    groups = defaultdict(list)
    for name, (master, x, y, orientation) in components.items():
        match = SPARE.match(name.replace("\\", ""))
        if match and x is not None and master in sizes:
            width, height = sizes[master]
            groups[(int(match.group(1)), int(match.group(2)))].append((master, x + width / 2, y + height / 2))
    if args.spare_distance <= 0:
        report.check(not groups, f"no spare cells in this configuration ({len(groups)} groups)")
    else:
        report.check(len(groups) > 0, f"{len(groups)} spare groups")
        mix = defaultdict(int)
        incomplete = []
        outside = []
        centres = []
        for (lane, index), cells in sorted(groups.items()):
            kinds = defaultdict(int)
            for master, _, _ in cells:
                kinds[re.sub(r"_\d+$", "", master)] += 1
                mix[master] += 1
            if any(kinds[kind] != count for kind, count in SPARE_MIX.items()):
                incomplete.append(f"lane {lane} group {index}")
            x = sum(cell[1] for cell in cells) / len(cells)
            y = sum(cell[2] for cell in cells) / len(cells)
            centres.append((x, y))
            if min(args.lanes - 1, max(0, math.floor((core_top - y) / band))) != lane:
                outside.append(f"lane {lane} group {index}")
        report.check(not incomplete, f"every spare group holds its ten cells ({', '.join(incomplete[:4])})")
        report.check(not outside, f"every spare group in its lane's band ({', '.join(outside[:4])})")
        spare_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in mix.items())
        print(f"     spare cells: {sum(mix.values())}, {spare_area:.0f} um2, "
              + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))
        # largest distance from the placement area (the rows, cut around the SRAMs, where no placement blockage
        # covers any of their height), sampled every 10 um along every row, to a group's centre
        bucket = 100.0
        buckets = defaultdict(list)
        for x, y in centres:
            buckets[(int(x // bucket), int(y // bucket))].append((x, y))
        farthest = (0.0, None)
        step = 10.0
        for row_x, row_y, sites, site_width in rows:
            y = row_y + row_height / 2
            x = row_x + step / 2
            while x < row_x + sites * site_width:
                if not any(box[0] <= x <= box[2] and box[1] < row_y + row_height and box[3] > row_y for box in hard):
                    nearest = math.inf
                    reach = 0
                    while (nearest == math.inf or nearest > reach * bucket) and reach <= 40:
                        reach += 1
                        for i in range(int(x // bucket) - reach, int(x // bucket) + reach + 1):
                            for j in range(int(y // bucket) - reach, int(y // bucket) + reach + 1):
                                for gx, gy in buckets.get((i, j), ()):
                                    nearest = min(nearest, math.hypot(gx - x, gy - y))
                    if nearest > farthest[0]:
                        farthest = (nearest, (x, y))
                x += step
        where = f" at ({farthest[1][0]:.0f}, {farthest[1][1]:.0f})" if farthest[1] else ""
        report.check(farthest[0] <= args.spare_distance,
                     f"every point of the placement area within {args.spare_distance:.0f} um of a spare group "
                     f"(farthest {farthest[0]:.1f} um{where})")

    if report.failures:
        print(f"floorplan check: {len(report.failures)} failures")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
