"""Holds a placed SRG database and the flow's settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py DATABASE [SCOPES [SPARES]]
SCOPES is the instance scope list that synthesis writes, by default synth.scopes beside DATABASE.
SPARES is an ECO's list of the spare cells that it uses (cluster,kind,instance,function).
"""

import csv
import math
import os
import re
import sys

import odb

UTILIZATION = (0.40, 0.60)
ASPECT = 1.5
HALO_X, HALO_Y = 2.0, 1.35
CHAINS = 8
CFG_CHAIN = 7
TOP_LAYER = "M7"
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
UPRIGHT = ("R0", "R180", "MX", "MY")
SCAN_FLOPS = ("SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_L", "SDFHx3_ASAP7_75t_L")
# Output ports that the interface ties: every AXI response is OKAY
TIED_PORTS = ("s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]")
# The farthest a functional output port's flip-flop may lie from the port's pin, in um along x plus
# y. Each downstream port spreads its 38 pins over 44 um of its stream's 46 um stripe on the east
# edge, and its 37 port flip-flops gather beside the middle of that span, between the pins and the
# skid's spare registers and muxes that feed them. A flip-flop there lies up to about 22 um from the
# end pins along the edge, plus its depth into the core. 50 um, about one stripe's height, allows
# that and fails a flip-flop drawn into the reframer or toward a neighbouring stream. At W = 8,
# global placement puts the farthest downstream port flip-flop 38 um from its pin (dn3_data[29]) and
# every AXI and upstream one within 23 um.
PORT_DISTANCE = 50.0
# Spare clusters (flow/srg/spares.tcl): the cells of one cluster, and how far any point of the rows
# may lie from the nearest cluster. The lattice puts clusters 24 um apart across and two to a
# stripe, so a row point lies at most about 17 um from one inside the logic, and about 23 um at the
# east edge of the core, whose last lattice column stands 20 um short of it.
SPARE_KINDS = {"tie": "TIELOx1_ASAP7_75t_L", "nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L",
               "aoi22": "AOI22x1_ASAP7_75t_L", "oai22": "OAI22x1_ASAP7_75t_L", "inv": "INVx2_ASAP7_75t_L",
               "buf": "BUFx4f_ASAP7_75t_L", "dff": "DFFHQNx1_ASAP7_75t_L"}
SPARE_COUNTS = {"tie": 1, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "inv": 1, "buf": 1, "dff": 2}
SPARE_REACH = 25.0
SPARE_NAME = re.compile(r"spare_(\d+)_(tie|([a-z0-9]+)_\d+)")
SPARE_PER_STRIPE = 12
SPARE_PORT_REACH = 15.0
SPARE_INTERFACES = ("up_", "dn0_", "dn1_", "dn2_", "dn3_", "s_axi_")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL check_floorplan: {message}")


def plain(name):
    return name.replace("\\", "")


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_outline(block, dbu, macros):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > 0.02:
        fail(f"die {width:.1f} x {height:.1f} um is not 3:2")
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        # taps, fill and decap are no logic; the final database has every row filled with them
        if not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = cells / (width * height)
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {100 * utilization:.1f}% with {len(macros)} macros")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {100 * utilization:.1f}% is outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")
    return die, core


def on_track(value):
    # M4 (y) and M5 (x) tracks both lie at 0.012 + 0.048n um
    steps = (value - 0.012) / 0.048
    return abs(steps - round(steps)) < 1e-3


def check_macros(macros, core, dbu):
    boxes = {}
    for name, inst in macros.items():
        box = box_um(inst.getBBox(), dbu)
        boxes[name] = box
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"{name} lies outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"{first} overlaps {second}")

    # Every macro stands upright, as its fins and gates must, and faces its logic: bank 0 and the
    # packet buffer put their pins on the east edge, bank 1 on the west edge, across the channel.
    for name, inst in macros.items():
        orient = inst.getOrient()
        if orient not in UPRIGHT:
            fail(f"{name} is {orient}, not upright (R0, R180, MX or MY)")
        pin = "rd_out[0]" if inst.getMaster().getName() == "fakeram_256x128" else "rdata_out[0]"
        pin_box = box_um(inst.findITerm(pin).getBBox(), dbu)
        box = boxes[name]
        edge = ("west" if abs(pin_box[0] - box[0]) < 1e-6 else "east" if abs(pin_box[2] - box[2]) < 1e-6
                else "no side")
        facing = "west" if ".u_bank1." in name else "east"
        if edge != facing:
            fail(f"{name} has {pin} on its {edge} edge, not its {facing} edge")
        pin_x, pin_y = centre(pin_box)
        if not (on_track(pin_x) and on_track(pin_y)):
            fail(f"{name} has {pin} at {pin_x:.4f} {pin_y:.4f} um, off the M5 and M4 tracks")
    return boxes


def check_keepouts(block, dbu, boxes):
    # Rows keep out of every macro halo, so legalized cells do. Cells are held to it themselves once
    # they stand on rows, which they do not yet after global placement.
    def in_halo(box, macro):
        return (box[0] < macro[2] + HALO_X - 1e-6 and macro[0] - HALO_X + 1e-6 < box[2]
                and box[1] < macro[3] + HALO_Y - 1e-6 and macro[1] - HALO_Y + 1e-6 < box[3])

    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    for row in rows:
        for name, macro in boxes.items():
            if in_halo(row, macro):
                fail(f"a row at y {row[1]:.2f} um enters the halo of {name}")
                return
    row_y = {round(row[1], 3) for row in rows}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all(round(inst.getLocation()[1] / dbu, 3) in row_y for inst in cells)
    if not legal:
        print("check_floorplan: cells not yet legalized, halos held by the rows alone")
        return
    crowded = []
    for inst in cells:
        box = box_um(inst.getBBox(), dbu)
        crowded += [f"{plain(inst.getName())} in the halo of {name}" for name, macro in boxes.items()
                    if in_halo(box, macro)]
    for message in crowded[:5]:
        fail(message)
    if len(crowded) > 5:
        fail(f"{len(crowded) - 5} more cells in macro halos")


def read_used_spares(path):
    """The ECO's list of the spares that it uses, by instance name"""
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file)
            rows = list(reader)
            columns = reader.fieldnames or []
    except OSError as error:
        fail(f"spares: cannot read the ECO's spare list: {error}")
        return {}
    missing = [name for name in ("cluster", "kind", "instance", "function") if name not in columns]
    if missing:
        fail(f"spares: {path} has no column {', '.join(missing)}")
        return {}
    used = {}
    for row in rows:
        name = plain(row["instance"].strip())
        if name in used:
            fail(f"spares: {path} lists {name} twice")
        used[name] = row
    return used


def clock_source(iterm):
    """The port that clocks a pin through the tree's buffers and inverters, and whether a clock gate
    lies on the way"""
    gated = False
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None, gated
        ports = net.getBTerms()
        if ports:
            return ports[0].getName(), gated
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None, gated
        cell = drivers[0].getInst()
        gated = gated or cell.getMaster().getName().startswith("ICG")
        iterm = cell.findITerm("CLK") or cell.findITerm("A")
        if iterm is None:
            return None, gated
    return None, gated


def check_used_spare(inst, kind, tie_net):
    # A used spare's inputs may stay on the tie net, where the function needs a constant 0 or the
    # input is unused, but none may be left open. Each output drives a load.
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        net = iterm.getNet()
        if mterm.getIoType() == "INPUT" and net is None:
            fail(f"spares: {inst.getName()}/{mterm.getName()} is used and left open")
        if mterm.getIoType() == "OUTPUT":
            loads = [] if net is None else [other for other in net.getITerms() if other.isInputSignal()]
            if net is None or net == tie_net or not (loads or net.getBTerms()):
                fail(f"spares: {inst.getName()}/{mterm.getName()} is used and drives no load")

    # A used flip-flop takes core_clk from a leaf of its tree with no clock gate on the way
    if kind == "dff":
        port, gated = clock_source(inst.findITerm("CLK"))
        if port != "core_clk" or gated:
            fail(f"spares: {inst.getName()}/CLK is clocked from {port or 'nothing'}"
                 f"{' through a clock gate' if gated else ''}, not from core_clk's ungated tree")


def check_spares(block, dbu, core, used=None):
    clusters = {}
    for inst in block.getInsts():
        found = SPARE_NAME.fullmatch(inst.getName())
        if found:
            clusters.setdefault(int(found.group(1)), []).append((found.group(3) or "tie", inst))
    if not clusters:
        fail("spares: no spare cells")
        return

    # Each spare that the ECO lists stands in the cluster and is of the kind that the list gives
    for name, row in (used or {}).items():
        inst = block.findInst(name)
        found = SPARE_NAME.fullmatch(name)
        if inst is None or not found:
            fail(f"spares: the ECO's list names {name}, which is no spare cell")
            continue
        master = inst.getMaster().getName()
        if row["cluster"].strip() != found.group(1):
            fail(f"spares: the ECO's list puts {name} in cluster {row['cluster']}")
        if not row["kind"].strip() or not master.lower().startswith(row["kind"].strip().lower()):
            fail(f"spares: the ECO's list gives {name} as {row['kind']}, and its cell is {master}")
    area = 0.0
    centres = []
    for number, members in sorted(clusters.items()):
        counts = {}
        tie_net = block.findNet(f"spare_{number}_low")
        for kind, inst in members:
            counts[kind] = counts.get(kind, 0) + 1
            master = inst.getMaster()
            area += master.getWidth() * master.getHeight() / dbu / dbu
            if SPARE_KINDS.get(kind) != master.getName():
                fail(f"spares: {inst.getName()} is a {master.getName()}")
            if not inst.isFixed() or not inst.isDoNotTouch():
                fail(f"spares: {inst.getName()} is not fixed and kept from repair")
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    supply = iterm.getNet()
                    if supply is None or supply.getSigType() != mterm.getSigType():
                        fail(f"spares: {inst.getName()}/{mterm.getName()} is not on a {mterm.getSigType().lower()} net")
                    continue
                if mterm.getSigType() not in ("SIGNAL", "CLOCK") or inst.getName() in (used or {}):
                    continue
                net = iterm.getNet()
                if mterm.getIoType() == "INPUT" and net != tie_net:
                    fail(f"spares: {inst.getName()}/{mterm.getName()} is not on {tie_net and tie_net.getName()}")
                if mterm.getIoType() == "OUTPUT" and kind != "tie" and net is not None:
                    fail(f"spares: {inst.getName()}/{mterm.getName()} drives {net.getName()}")
            if inst.getName() in (used or {}) and kind != "tie":
                check_used_spare(inst, kind, tie_net)
        if counts != SPARE_COUNTS:
            fail(f"spares: cluster {number} holds {counts}")
        boxes = [box_um(inst.getBBox(), dbu) for kind, inst in members]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))

    def nearest(x, y):
        return min(math.hypot(x - cx, y - cy) for cx, cy in centres)

    # Spread over the rows, every stripe and every interface
    worst = (0.0, 0.0, 0.0)
    for row in block.getRows()[::10]:
        box = box_um(row.getBBox(), dbu)
        x = box[0]
        while x <= box[2]:
            distance = nearest(x, box[1])
            if distance > worst[0]:
                worst = (distance, x, box[1])
            x += 2.0
    if worst[0] > SPARE_REACH:
        fail(f"spares: the row point ({worst[1]:.1f}, {worst[2]:.1f}) um lies {worst[0]:.1f} um from the "
             f"nearest cluster, over {SPARE_REACH:.0f}")
    core_box = box_um(core, dbu)
    stripe = (core_box[3] - core_box[1]) / 4
    per_stripe = [sum(1 for cx, cy in centres if core_box[1] + k * stripe <= cy < core_box[1] + (k + 1) * stripe)
                  for k in range(4)]
    for k, count in enumerate(per_stripe):
        if count < SPARE_PER_STRIPE:
            fail(f"spares: stream {3 - k}'s stripe holds {count} clusters, fewer than {SPARE_PER_STRIPE}")
    for prefix in SPARE_INTERFACES:
        pins = [centre(box_um(bterm.getBBox(), dbu)) for bterm in block.getBTerms()
                if bterm.getName().startswith(prefix)]
        if not pins:
            fail(f"spares: no {prefix}* ports")
            continue
        x = sum(p[0] for p in pins) / len(pins)
        y = sum(p[1] for p in pins) / len(pins)
        distance = nearest(x, y)
        if distance > SPARE_PORT_REACH:
            fail(f"spares: the nearest cluster lies {distance:.1f} um from the {prefix}* pins, over {SPARE_PORT_REACH:.0f}")
    cells = sum(len(members) for members in clusters.values())
    print(f"check_floorplan: {len(clusters)} spare clusters, {cells} cells, {area:.1f} um2, per stripe "
          f"{per_stripe[::-1]} from stream 0, every row point within {worst[0]:.1f} um of one")
    if used is not None:
        kinds = {}
        for found in filter(None, (SPARE_NAME.fullmatch(name) for name in used)):
            kinds[found.group(3) or "tie"] = kinds.get(found.group(3) or "tie", 0) + 1
        unused = sum(1 for members in clusters.values() for kind, inst in members
                     if kind != "tie" and inst.getName() not in used)
        print(f"check_floorplan: {len(used)} spares used by the ECO "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'}), {unused} unused")


def pin_side(bterm, die, dbu):
    box = box_um(bterm.getBBox(), dbu)
    x, y = centre(box)
    sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(sides, key=sides.get)
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    return side, x, y, layer


def check_pins(block, die, dbu, macros):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {TOP_LAYER}:
                fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not {TOP_LAYER} alone")
            continue
        if not bterm.getBPins():
            fail(f"port {bterm.getName()} has no pin")
            continue
        pins[bterm.getName()] = pin_side(bterm, die, dbu)

    for name, (side, x, y, layer) in pins.items():
        if name.startswith("up_"):
            wanted = "west"
        elif re.match(r"dn\d_", name):
            wanted = "east"
        else:
            wanted = "north"
        if side != wanted:
            fail(f"pin {name} is on the {side} edge, not the {wanted}")
        if int(layer[1:]) > int(TOP_LAYER[1:]):
            fail(f"pin {name} is on {layer}")

    # Downstream ports from north to south, each beside its own stream's macros
    rows = {}
    for stream in range(4):
        names = [name for name in pins if name.startswith(f"dn{stream}_")]
        if not names:
            fail(f"downstream port {stream} has no pins")
            continue
        rows[stream] = sum(pins[name][2] for name in names) / len(names)
    for stream in range(3):
        if stream in rows and stream + 1 in rows and rows[stream] <= rows[stream + 1]:
            fail(f"dn{stream} pins are not north of dn{stream + 1} pins")
    for stream, y in rows.items():
        macro_y = [centre(box_um(inst.getBBox(), dbu))[1] for name, inst in macros.items()
                   if name.startswith(f"g_stream[{stream}]")]
        others = [centre(box_um(inst.getBBox(), dbu))[1] for name, inst in macros.items()
                  if not name.startswith(f"g_stream[{stream}]")]
        own = sum(macro_y) / len(macro_y)
        if any(abs(y - other) < abs(y - own) - 1.0 for other in others):
            fail(f"dn{stream} pins at y {y:.1f} um are nearer another stream's macros than their own")


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        iterm = cell.findITerm("CLK") or cell.findITerm("A")
        if iterm is None:
            return None
    return None


def synchronizer_scopes(scopes_file):
    try:
        lines = open(scopes_file).read().split("\n")
    except OSError:
        fail(f"no {scopes_file} to tell the reset synchronizers")
        return []
    return [line.split()[0] + "." for line in lines if line.split()[1:] == ["srg_reset_sync"]]


def through_buffers(net):
    # The loads and ports that a net reaches, through the buffers that repair inserts
    loads, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        cell = iterm.getInst()
        if cell.getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
            more_loads, more_ports = through_buffers(cell.findITerm("Y").getNet())
            loads += more_loads
            ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


def check_scan(block, synchronizers):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_FLOPS]
    on_chain = set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            fail(f"chain {chain} has no scan port")
            continue
        flops = []
        net = scan_in.getNet()
        while True:
            loads, ports = through_buffers(net)
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if len(scan_loads) != 1:
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in on_chain or inst in flops:
                fail(f"chain {chain} meets {plain(inst.getName())} twice")
                break
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        if f"scan_out[{chain}]" not in ports:
            fail(f"chain {chain} from scan_in[{chain}] does not end at scan_out[{chain}]")
        elif len(set(ports)) > 1:
            fail(f"the end of chain {chain} also drives {sorted(set(ports) - {f'scan_out[{chain}]'})}")
        wanted = "cfg_clk" if chain == CFG_CHAIN else "core_clk"
        clocks = {clock_port(inst.findITerm("CLK")) for inst in flops}
        if clocks != {wanted}:
            fail(f"chain {chain} holds flip-flops clocked by {sorted(map(str, clocks))}, not {wanted} alone")
        if flops and flops[-1].getMaster().getName() not in SCAN_FLOPS:
            fail(f"chain {chain} ends on {plain(flops[-1].getName())}, which is not a scan flop")
        on_chain.update(inst.getName() for inst in flops)
        print(f"check_floorplan: chain {chain} on {wanted}: {len(flops)} flip-flops")
    missed = [plain(inst.getName()) for inst in scan_flops if inst.getName() not in on_chain]
    if missed:
        fail(f"{len(missed)} scan flops on no chain, for example {missed[0]}")
    if not synchronizers:
        fail("no reset synchronizer found")
    plain_flops = [plain(inst.getName()) for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("DFF")
                   and not any(plain(inst.getName()).startswith(scope) for scope in synchronizers)
                   and not SPARE_NAME.fullmatch(inst.getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} plain flip-flops outside the reset synchronizers, for example {plain_flops[0]}")


def port_register(bterm):
    """The cell that drives a port through buffers and inverters, and the cells passed on the way"""
    net = bterm.getNet()
    passed = []
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, passed
        cell = drivers[0].getInst()
        if not cell.getMaster().getName().startswith(("BUF", "INV")) or cell in passed:
            return cell, passed
        passed.append(cell)
        net = cell.findITerm("A").getNet()
    return None, passed


def check_output_ports(block, dbu):
    # Every registered output port bit has a flip-flop of its own beside its pin, so that its
    # clock-to-output depends on no other port's placement. The path from the flip-flop to the pin
    # may pass buffers and inverters (the QN of the flop, the inverter behind it, the port buffer
    # and what repair adds), and no other logic.
    owners = {}
    tied = []
    distances = []
    scan_distances = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        cell, passed = port_register(bterm)
        master = cell.getMaster().getName() if cell is not None else None
        if cell is None:
            fail(f"output ports: {name} has no single driver")
            continue
        if master.startswith("TIE"):
            tied.append(name)
            if name not in TIED_PORTS:
                fail(f"output ports: {name} is tied by {plain(cell.getName())}, not driven by a flip-flop")
            continue
        if name in TIED_PORTS:
            fail(f"output ports: {name} should be tied and is driven by {master}")
            continue
        if cell.findITerm("CLK") is None or master.startswith("ICG") or cell.getMaster().isBlock():
            fail(f"output ports: {name} is driven by {master} {plain(cell.getName())}, not a flip-flop")
            continue
        owners.setdefault(cell.getName(), []).append(name)
        pin = centre(box_um(bterm.getBBox(), dbu))
        flop = centre(box_um(cell.getBBox(), dbu))
        distance = abs(pin[0] - flop[0]) + abs(pin[1] - flop[1])
        if name.startswith("scan_out["):
            # A chain's last flip-flop is a functional register that the chain order picks, so it
            # is held to a flip-flop of its own but not to the distance, which is printed.
            scan_distances.append((distance, name))
            continue
        distances.append((distance, name, plain(cell.getName())))
        if distance > PORT_DISTANCE:
            fail(f"output ports: {name} has its flip-flop {plain(cell.getName())} {distance:.1f} um from "
                 f"its pin, more than {PORT_DISTANCE:.0f} um")
    for flop, names in owners.items():
        if len(names) > 1:
            fail(f"output ports: {', '.join(sorted(names))} share the flip-flop {plain(flop)}")
    if scan_distances:
        far = max(scan_distances)
        print(f"check_floorplan: {len(scan_distances)} scan outputs on the last flip-flops of their chains, "
              f"not held to the distance, farthest {far[0]:.1f} um ({far[1]})")
    if tied:
        print(f"check_floorplan: tied output ports, driven by no register: {' '.join(sorted(tied))}")
    missing = sorted(set(TIED_PORTS) - set(tied))
    if missing:
        fail(f"output ports: {' '.join(missing)} not found tied")
    if not distances:
        fail("output ports: no output port is driven by a flip-flop")
        return
    worst = max(distances)
    flops = len({flop for _, _, flop in distances})
    print(f"check_floorplan: {len(distances)} registered output ports on {flops} flip-flops, worst "
          f"{worst[0]:.1f} um from its pin ({worst[1]} on {worst[2]}), limit {PORT_DISTANCE:.0f} um")


def check_layers(db, block):
    tech = db.getTech()
    for name in REMOVED_LAYERS:
        if tech.findLayer(name) is not None:
            fail(f"the technology still has {name}")
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    fail(f"{net.getName()} has a wire on {layer.getName()}")
                    return
    settings = open("flow/srg/setup.tcl").read()
    setting = re.search(r"^set top_routing_layer (\S+)", settings, re.M)
    if not setting or setting.group(1) != TOP_LAYER:
        fail(f"the flow routes up to {setting.group(1) if setting else 'an unset layer'}, not {TOP_LAYER}")
    removed = re.search(r"^set removed_layers \{([^}]*)\}", settings, re.M)
    if not removed or sorted(removed.group(1).split()) != sorted(REMOVED_LAYERS):
        fail("the flow does not remove exactly V7, M8, V8, M9, V9 and Pad from the technology")


def main():
    if len(sys.argv) not in (2, 3, 4):
        fail("usage: openroad -python -exit scripts/check_floorplan.py DATABASE [SCOPES [SPARES]]")
        sys.exit(1)
    scopes = sys.argv[2] if len(sys.argv) >= 3 else os.path.join(os.path.dirname(sys.argv[1]), "synth.scopes")
    used = read_used_spares(sys.argv[3]) if len(sys.argv) == 4 else None
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, sys.argv[1])
        block = db.getChip().getBlock()
    except Exception as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    if len(macros) != 12:
        fail(f"found {len(macros)} macros, not 12")
    die, core = check_outline(block, dbu, macros)
    boxes = check_macros(macros, core, dbu)
    check_keepouts(block, dbu, boxes)
    check_pins(block, die, dbu, macros)
    check_scan(block, synchronizer_scopes(scopes))
    check_output_ports(block, dbu)
    check_spares(block, dbu, block.getCoreArea(), used)
    check_layers(db, block)
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: floorplan, pins, macros, chains, output port flip-flops, spares and layers as specified")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check could not run: {error!r}")
        sys.exit(1)
