import argparse
import fnmatch
import os
import re
import statistics
import subprocess
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

FLOW = os.path.dirname(os.path.abspath(__file__))
SLVT_SHARE = 0.25
FLAVOURS = ("R", "L", "SL")
NOT_COUNTED = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "tap"}
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
FALLING = re.compile(r"(SDFL|DFFL|DLL)")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
CORNERS = {"slow": "SS", "fast": "FF"}
TREE_ROOT_FANOUT = 64
LIBRARIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))

# bus stations, in the order of each bus's data flow
STATIONS = [
    ("tap", "tap input register", ["u_capture.beat_data*", "u_capture.write_beat*"]),
    ("tap", "bank input registers", ["cap_*/wdata_q*", "cap_*/ce_q*", "cap_*/we_q*"]),
    ("read return", "read request", ["u_fine.read_block*"]),
    ("read return", "bank address station", ["u_capture.bank_addr*", "u_capture.read_select*"]),
    ("read return", "bank address registers", ["cap_*/addr_q*"]),
    ("read return", "read capture registers", ["u_fine.capture*", "u_fine.select*"]),
    ("read return", "return station", ["u_fine.station*", "u_fine.previous*"]),
    ("read return", "sample window", ["u_fine.upper_*", "u_fine.lower_*"]),
    ("feedthrough", "south station", ["u_feedthrough.station_south*"]),
    ("feedthrough", "north station", ["u_feedthrough.ft_out*"]),
    ("result", "result register", ["u_search.res_*"]),
]

# bus segments, register to register, as (bus, name, from, to) with ("ports" | "cells", patterns)
SEGMENTS = [
    ("tap", "tap pins to tap input register",
     ("ports", ["tap_data*", "tap_valid"]), ("cells", ["u_capture.beat_data*", "u_capture.write_beat*"])),
    ("tap", "tap input register to bank input registers",
     ("cells", ["u_capture.beat_data*", "u_capture.write_beat*"]), ("cells", ["cap_*/wdata_q*", "cap_*/ce_q*"])),
    ("tap", "tap input register to coarse unit",
     ("cells", ["u_capture.beat_data*"]), ("cells", ["u_coarse.*"])),
    ("read return", "read request to bank address station",
     ("cells", ["u_fine.read_block*"]), ("cells", ["u_capture.bank_addr*", "u_capture.read_select*"])),
    ("read return", "bank address station to bank address registers",
     ("cells", ["u_capture.bank_addr*", "u_capture.read_select*"]), ("cells", ["cap_*/addr_q*", "cap_*/ce_q*"])),
    ("read return", "banks to read capture registers",
     ("cells", ["cap_*/macro"]), ("cells", ["u_fine.capture*"])),
    ("read return", "read capture registers to return station",
     ("cells", ["u_fine.capture*", "u_fine.select*"]), ("cells", ["u_fine.station*"])),
    ("read return", "return station to sample window",
     ("cells", ["u_fine.station*", "u_fine.previous*"]), ("cells", ["u_fine.upper_*"])),
    ("read return", "sample window to lanes",
     ("cells", ["u_fine.upper_*", "u_fine.lower_*"]), ("cells", ["u_fine.lane*/*"])),
    ("feedthrough", "ft_in pins to south station",
     ("ports", ["ft_in*"]), ("cells", ["u_feedthrough.station_south*"])),
    ("feedthrough", "south station to north station",
     ("cells", ["u_feedthrough.station_south*"]), ("cells", ["u_feedthrough.ft_out*"])),
    ("feedthrough", "north station to ft_out pins",
     ("cells", ["u_feedthrough.ft_out*"]), ("ports", ["ft_out*"])),
    ("result", "sum arrays to result register",
     ("cells", ["sum_*/macro"]), ("cells", ["u_search.res_matrix*"])),
    ("result", "result register to res pins",
     ("cells", ["u_search.res_*"]), ("ports", ["res_valid", "res_lag*", "res_matrix*"])),
    ("result", "res_ready pin to search unit",
     ("ports", ["res_ready"]), ("cells", ["u_search.*"])),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)


def is_register(inst):
    return bool(REGISTER.match(inst.getMaster().getName()))


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def load_block(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        fail(f"cannot read {path}")
        return None
    return db.getChip().getBlock()


# threshold voltage share
def check_flavours(block, limit):
    counts = dict.fromkeys(FLAVOURS, 0)
    skipped = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = NOT_COUNTED.get(master.getType())
        if kind:
            skipped[kind] = skipped.get(kind, 0) + 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if not match:
            fail(f"standard cell {plain(inst.getName())} of {master.getName()} has no threshold voltage flavour")
            continue
        counts[match.group(1)] += 1

    total = sum(counts.values())
    print("cells by threshold voltage: " + ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS)
          + f", {total} counted")
    print("not counted: " + ", ".join(f"{count} {kind} cells" for kind, count in sorted(skipped.items()))
          + " (masters of type CORE_SPACER and CORE_WELLTAP), and the macros")
    if total == 0:
        fail("no standard cells counted")
        return
    share = counts["SL"] / total
    message = f"SLVT share {100 * share:.2f}% of {total} cells, limit {100 * limit:.0f}%"
    if share <= limit:
        passed(message)
    else:
        fail(message)


# pin sides, layers and positions
def read_pin_plan(path):
    plan = {}
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (M\d) -location \{([\d.]+) ([\d.]+)\}"
                         r" -pin_size \{[\d.]+ [\d.]+\} -force_to_die_boundary$")
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed line {number} of the pin plan: {line}")
            continue
        plan[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    return plan


def check_pins(block, plan_path):
    before = len(check_floorplan.failures)
    check_floorplan.check_pins(block)
    rule_failures = len(check_floorplan.failures) - before
    failures.extend(check_floorplan.failures[before:])

    plan = read_pin_plan(plan_path)
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    mismatched = 0
    ports = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        ports.add(name)
        if name not in plan:
            fail(f"pin {name} is not in the pin plan")
            mismatched += 1
            continue
        layer, x, y = plan[name]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"pin {name} has {len(boxes)} shapes, one expected")
            mismatched += 1
            continue
        box = boxes[0]
        placed_x, placed_y = (value / units for value in center(box))
        on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                   "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        planned_edge = ("north" if abs(y * units - die.yMax()) < 1 else "south" if abs(y * units - die.yMin()) < 1
                        else "west" if abs(x * units - die.xMin()) < 1 else "east")
        along = abs(placed_x - x) if planned_edge in ("north", "south") else abs(placed_y - y)
        if box.getTechLayer().getName() != layer or not on_edge[planned_edge] or along > 0.001:
            fail(f"pin {name} on {box.getTechLayer().getName()} at {placed_x:.3f} {placed_y:.3f},"
                 f" planned on {layer} at {x:.3f} {y:.3f} ({planned_edge} edge)")
            mismatched += 1
    for name in sorted(set(plan) - ports):
        fail(f"pin {name} of the pin plan is not in the database")
        mismatched += 1

    if rule_failures == 0:
        passed(f"{len(ports)} pins on the sides, thirds and layers of the interface description, tap in sample order")
    if mismatched == 0:
        passed(f"{len(ports)} pins at the layer and position of the pin plan")


# utilization
def check_utilization(block, limit):
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    cells = macros = fill = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = micron(block, master.getWidth()) * micron(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_SPACER":
            fill += area
        else:
            cells += area
    utilization = cells / (core_area - macros)
    print(f"standard cells {cells:.1f} um2 with taps, without {fill:.1f} um2 of fill and decap;"
          f" macros {macros:.1f} um2; core {core_area:.1f} um2")
    print(f"utilization {100 * utilization:.1f}% of the core outside the macros,"
          f" {100 * (cells + macros) / core_area:.1f}% with the macros counted as cells")
    if limit is None:
        print("utilization: no bar applies on this database; the specification's 50% is measured on the"
              " globally placed database by the floorplan check")
    elif utilization <= limit:
        passed(f"utilization {100 * utilization:.1f}% within {100 * limit:.1f}%")
    else:
        fail(f"utilization {100 * utilization:.1f}% above {100 * limit:.1f}%")


def check_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    found = []

    def walk(value, key):
        if isinstance(value, dict):
            for name, item in value.items():
                walk(item, f"{key}.{name}" if key else name)
        elif isinstance(value, list):
            for item in value:
                walk(item, key)
        if re.search(r"skew|latency|insertion|slvt|utilization", key, re.IGNORECASE):
            found.append(key)

    walk(limits, "")
    for key in sorted(set(found)):
        fail(f"the specification's limits now give {key}, which this check does not read")


# stations and segments, from the database alone
def instances(block, patterns):
    return [inst for inst in block.getInsts() if matches(inst.getName(), patterns)]


def ports(block, patterns):
    return [bterm for bterm in block.getBTerms() if matches(bterm.getName(), patterns)]


def report_stations(block):
    print("station placement (um): bus, station, registers, x span, y span")
    for bus, name, patterns in STATIONS:
        found = [inst for inst in instances(block, patterns) if is_register(inst)]
        if not found:
            fail(f"station {name} of the {bus} bus has no registers")
            continue
        xs = [micron(block, center(inst.getBBox())[0]) for inst in found]
        ys = [micron(block, center(inst.getBBox())[1]) for inst in found]
        print(f"station | {bus} | {name} | {len(found)} | {min(xs):.1f} to {max(xs):.1f}"
              f" | {min(ys):.1f} to {max(ys):.1f}")


def position(block, term):
    if isinstance(term, odb.dbBTerm):
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        return center(boxes[0]) if boxes else None
    return center(term.getInst().getBBox())


def combinational(inst):
    master = inst.getMaster()
    return not master.isBlock() and not is_register(inst)


def inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "clk", "SE", "SI")]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def segment_cone(block, source, sink):
    kind, patterns = source
    starts = ports(block, patterns) if kind == "ports" else instances(block, patterns)
    kind, patterns = sink
    ends = ports(block, patterns) if kind == "ports" else instances(block, patterns)
    end_names = {term.getName() for term in ends}

    # forward from the start registers through combinational cells
    forward = set()
    nets = [term.getNet() for term in starts if isinstance(term, odb.dbBTerm)]
    nets += [iterm.getNet() for inst in starts if isinstance(inst, odb.dbInst) for iterm in outputs(inst)]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and combinational(inst) and inst.getName() not in forward:
                forward.add(inst.getName())
                nets += [output.getNet() for output in outputs(inst)]

    # backward from the end registers, kept only where the forward cone reaches
    cone = set()
    nets = [term.getNet() for term in ends if isinstance(term, odb.dbBTerm)]
    nets += [iterm.getNet() for inst in ends if isinstance(inst, odb.dbInst) for iterm in inputs(inst)]
    seen = set()
    segment_nets = []
    start_names = {term.getName() for term in starts}
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        port = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if driver and driver[0].getInst().getName() in forward:
            inst = driver[0].getInst()
            cone.add(inst.getName())
            segment_nets.append(net)
            nets += [iterm.getNet() for iterm in inputs(inst)]
        elif (driver and driver[0].getInst().getName() in start_names) or (port and port[0].getName() in start_names):
            segment_nets.append(net)
    return starts, end_names, cone, segment_nets


def wire_layers(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia() or segment.layer is None:
                continue
            length = max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
            name = segment.layer.getName()
            lengths[name] = lengths.get(name, 0) + length
    return lengths


def report_repeaters(block):
    print("segment wiring: bus, segment, cone cells, repeaters, mean and longest hop (um), routed length by layer (um)")
    for bus, name, source, sink in SEGMENTS:
        starts, end_names, cone, nets = segment_cone(block, source, sink)
        if not starts or not end_names:
            fail(f"segment {name} of the {bus} bus matches no {'start' if not starts else 'end'}")
            continue
        repeaters = [inst for inst in cone if REPEATER.match(block.findInst(inst).getMaster().getName())]
        hops = []
        layers = {}
        for net in nets:
            driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            origin = position(block, driver[0] if driver else net.getBTerms()[0])
            loads = [iterm for iterm in net.getITerms()
                     if iterm.isInputSignal() and (iterm.getInst().getName() in cone
                                                   or iterm.getInst().getName() in end_names)]
            loads += [bterm for bterm in net.getBTerms() if bterm.getName() in end_names]
            for load in loads:
                target = position(block, load)
                if origin and target:
                    hops.append(micron(block, abs(origin[0] - target[0]) + abs(origin[1] - target[1])))
            for layer, length in wire_layers(net).items():
                layers[layer] = layers.get(layer, 0) + micron(block, length)
        mean = f"{statistics.mean(hops):.1f}" if hops else "-"
        longest = f"{max(hops):.1f}" if hops else "-"
        routed = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items())) or "not routed"
        print(f"wiring | {bus} | {name} | {len(cone)} | {len(repeaters)} | {mean} | {longest} | {routed}")


# timing, one openroad session a corner
def tcl_set(kind, patterns, end=False):
    if kind == "ports":
        return f"[get_ports {{{' '.join(patterns)}}}]"
    if end:
        return f"[get_pins {{{' '.join(pattern + '/D' for pattern in patterns)}}}]"
    return f"[get_cells {{{' '.join(patterns)}}}]"


def clock_port_fanout(block):
    return {clock: len(block.findBTerm(clock).getNet().getITerms()) for clock in ("clk", "pclk")}


def corner_session(arguments):
    from openroad import Design, Tech, Timing

    tech = Tech()
    design = Design(tech)

    def tcl(command):
        code = design.evalTclString(f"catch {{{command}}} ::check_layout_result")
        result = design.evalTclString("set ::check_layout_result")
        if code != "0":
            raise RuntimeError(f"{command.split()[0]}: {result}")
        return result

    corner = arguments.corner
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for flavour in ("RVT", "LVT", "SLVT"):
        for kind, date in LIBRARIES:
            stem = f"asap7sc7p5t_{kind}_{flavour}_{CORNERS[corner]}_nldm_{date}.lib"
            path = os.path.join(library, stem + ("" if kind == "SEQ" else ".gz"))
            tcl(f"read_liberty {path}")
    for macro in ("fakeram7_128x64", "fakeram7_256x32"):
        tcl(f"read_liberty {os.path.join(library, macro + '.lib')}")
    tcl(f"read_db {arguments.odb}")
    tcl(f"read_sdc {arguments.sdc}")

    # a clock port that still drives its registers directly has no tree yet
    block = design.getBlock()
    fanout = clock_port_fanout(block)
    untreed = [clock for clock, count in fanout.items() if count > TREE_ROOT_FANOUT]
    if untreed:
        print(f"@ {corner}: no clock tree on {', '.join(untreed)}, so clocks are ideal")
    else:
        tcl("set_propagated_clock [all_clocks]")
    if arguments.spef:
        tcl(f"read_spef {arguments.spef}")
        parasitics = "extracted"
    else:
        tcl(f"set ::env(PLATFORM_DIR) {os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')}")
        tcl(f"source {os.path.join(FLOW, 'parasitics.tcl')}")
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement"
    # Port budgets count from the mean clock arrival (at_mean_arrival in the SDC), whose
    # reference pin a written SDC keeps from the parasitics of the stage that wrote it: on
    # the final database of 2bdc3a2, 10.9 ps before sign-off's on the extraction, which gave
    # ft_in[9] +10.6 ps of setup here and -0.27 ps in sign-off. With a tree, the functional
    # constraints are therefore sourced again once the parasitics are in, as sign-off does.
    if not untreed and arguments.budgets:
        tcl("set ::clock_tree_built 1")
        tcl(f"source {arguments.budgets}")
        tcl("set_propagated_clock [all_clocks]")
        print(f"@ {corner}: port budgets from {os.path.relpath(arguments.budgets)}, sourced on these parasitics")
    print(f"@ {corner} corner, parasitics {parasitics}")

    if "clock" in arguments.checks:
        if untreed:
            print(f"@FAIL {corner}: no clock tree on {', '.join(untreed)}"
                  f" ({', '.join(f'{fanout[clock]} pins on the {clock} port' for clock in untreed)})")
        else:
            check_clocks(block, Timing(design), tcl, arguments)
    if arguments.segments:
        segment_slacks(tcl, "setup" if corner == "slow" else "hold")


def check_clocks(block, timing, tcl, arguments):
    from openroad import Timing

    corner = arguments.corner
    periods = {}
    for clock in ("clk", "pclk"):
        periods[clock] = float(tcl(f"get_property [get_clocks {clock}] period"))

    # a falling-edge register counts the latency of the clock's fall, which starts half a period later
    def latency(iterm, falling, clock):
        edge = Timing.Fall if falling else Timing.Rise
        arrival = timing.getPinArrival(iterm, edge, Timing.Max)
        if timing.isTimeInf(arrival) or abs(arrival) > 1e6:
            return None
        # the timing interface gives seconds, the SDC ps
        return arrival * 1e12 - (periods[clock] / 2 if falling else 0)

    arrivals = {"clk": [], "pclk": []}
    unclocked = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if not is_register(inst):
            continue
        iterm = inst.findITerm("CLK")
        source = check_floorplan.source_of(iterm.getNet()) if iterm and iterm.getNet() else None
        clock = source[1] if source and source[0] == "port" else None
        value = latency(iterm, bool(FALLING.match(master.getName())), clock) if clock in arrivals else None
        if value is None:
            unclocked.append(plain(inst.getName()))
            continue
        arrivals[clock].append(value)

    # each macro on a leaf buffer of its own, timed against its wrapper's input registers
    inputs_of = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if "/" in name and fnmatch.fnmatchcase(name.split("/", 1)[1], "*_q*") and inst.findITerm("CLK"):
            inputs_of.setdefault(name.split("/", 1)[0], []).append(inst)
    macro_arrivals = []
    pairs = []
    for macro in macros:
        iterm = macro.findITerm("clk")
        value = latency(iterm, False, "clk") if iterm and iterm.getNet() else None
        if value is None:
            unclocked.append(plain(macro.getName()))
            continue
        macro_arrivals.append(value)
        wrapper = plain(macro.getName()).rsplit("/", 1)[0]
        net = iterm.getNet()
        others = [load for load in net.getITerms() if load.getInst() != macro and not load.isOutputSignal()]
        drivers = [load.getInst() for load in net.getITerms() if load.isOutputSignal()]
        if others or len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("BUF"):
            fail(f"{corner}: macro {wrapper} is not alone on a leaf buffer, its clock net {net.getName()}"
                 f" has {len(others)} other sinks")
            continue
        registers = [latency(inst.findITerm("CLK"), bool(FALLING.match(inst.getMaster().getName())), "clk")
                     for inst in inputs_of.get(wrapper, [])]
        registers = [item for item in registers if item is not None]
        if not registers:
            fail(f"{corner}: macro {wrapper} has no clocked input register")
            continue
        pairs.append((wrapper, value, min(registers), max(registers), len(registers)))

    if unclocked:
        fail(f"{corner}: {len(unclocked)} clock pins without a clock arrival, such as {unclocked[0]}")

    for clock in ("clk", "pclk"):
        values = arrivals[clock] + (macro_arrivals if clock == "clk" else [])
        if not values:
            fail(f"{corner}: no register on {clock}")
            continue
        skew = max(values) - min(values)
        macro_count = len(macro_arrivals) if clock == "clk" else 0
        print(f"@ {corner} {clock}: {len(arrivals[clock])} register and {macro_count} macro clock pins,"
              f" late insertion delay of the active edge min {min(values):.1f} max {max(values):.1f}"
              f" mean {statistics.mean(values):.1f} ps, skew {skew:.1f} ps")
        if arguments.max_skew is None:
            print(f"@ {corner} {clock}: no bar applies to skew or insertion delay; the specification's limits"
                  " and the plan state none")
        elif skew <= arguments.max_skew:
            print(f"@PASS {corner} {clock} skew {skew:.1f} ps within {arguments.max_skew:.1f} ps")
        else:
            print(f"@FAIL {corner} {clock} skew {skew:.1f} ps above {arguments.max_skew:.1f} ps")

    worst = 0.0
    for wrapper, macro, low, high, count in pairs:
        spread = max(abs(macro - low), abs(macro - high))
        worst = max(worst, spread)
        print(f"@ {corner} macro {wrapper}: rising edge at {macro:.1f} ps, {count} input registers"
              f" at {low:.1f} to {high:.1f} ps, {low - macro:+.1f} to {high - macro:+.1f} ps from the macro")
    # A macro's clock pin is 25 fF, as much as 52 register clock pins, and sign-off's clock
    # slew limit counts only the register clock pins, so a macro pin over the limit would
    # show nowhere else. The limit (60 ps) is stated at TT; the slow corner's slew is the
    # largest, so the bar applies there, and the fast corner reports.
    macro_slews = []
    for macro in macros:
        iterm = macro.findITerm("clk")
        if iterm and iterm.getNet():
            macro_slews.append((timing.getPinSlew(iterm, Timing.Max) * 1e12, plain(macro.getName())))
    if macro_slews:
        slew, where = max(macro_slews)
        if corner != "slow":
            print(f"@ {corner}: macro clock pin slew worst {slew:.1f} ps at {where}, {len(macro_slews)} pins")
        elif slew <= arguments.max_macro_clock_slew:
            print(f"@PASS {corner}: macro clock pin slew worst {slew:.1f} ps at {where}, {len(macro_slews)} pins,"
                  f" within {arguments.max_macro_clock_slew:.1f} ps")
        else:
            over = sum(1 for value, _ in macro_slews if value > arguments.max_macro_clock_slew)
            print(f"@FAIL {corner}: macro clock pin slew worst {slew:.1f} ps at {where}, {over} of"
                  f" {len(macro_slews)} pins above {arguments.max_macro_clock_slew:.1f} ps")
    elif macros:
        print(f"@FAIL {corner}: no macro clock pin with a slew")

    if pairs:
        print(f"@PASS {corner}: {len(pairs)} macros each alone on a leaf buffer,"
              f" worst skew to their input registers {worst:.1f} ps")
        if arguments.max_macro_skew is None:
            print(f"@ {corner}: no bar applies to macro skew; the plan gives the macro hold half a cycle of margin"
                  " and states no skew")
        elif worst <= arguments.max_macro_skew:
            print(f"@PASS {corner} macro skew {worst:.1f} ps within {arguments.max_macro_skew:.1f} ps")
        else:
            print(f"@FAIL {corner} macro skew {worst:.1f} ps above {arguments.max_macro_skew:.1f} ps")


def segment_slacks(tcl, check):
    # setup at the slow corner, hold at the fast one, each segment's worst path
    delay = "max" if check == "setup" else "min"
    for bus, name, source, sink in SEGMENTS:
        count = tcl(f"llength [set ::check_layout_paths [find_timing_paths -from {tcl_set(*source)}"
                    f" -to {tcl_set(*sink, end=True)} -path_delay {delay} -group_path_count 1]]")
        if count == "0":
            print(f"@FAIL segment {name} of the {bus} bus has no timed path ({check})")
            continue
        path = "[lindex $::check_layout_paths 0]"
        slack = tcl(f"get_property {path} slack")
        start = tcl(f"get_full_name [get_property {path} startpoint]")
        end = tcl(f"get_full_name [get_property {path} endpoint]")
        print(f"@ {check} slack | {bus} | {name} | {float(slack):.1f} | {start} | {end}")


def run_corners(arguments, passthrough):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-python", os.path.abspath(__file__),
               "--"]
    sessions = {}
    for corner in arguments.corners:
        log = open(os.path.join(arguments.log_dir, f"check_layout_{corner}.log"), "w") if arguments.log_dir else None
        sessions[corner] = (subprocess.Popen(command + passthrough + ["--corner", corner], stdout=subprocess.PIPE,
                                             stderr=subprocess.STDOUT, text=True), log)
    for corner, (process, log) in sessions.items():
        output, _ = process.communicate()
        if log:
            log.write(output)
            log.close()
        results = 0
        for line in output.splitlines():
            if line.startswith("@FAIL "):
                fail(line[6:])
            elif line.startswith("@PASS "):
                passed(line[6:])
            elif line.startswith("@ "):
                print(line[2:])
                results += 1
            elif line.startswith("FAIL "):
                failures.append(line[5:])
                print(line)
            elif re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line) or not line.strip():
                continue
            else:
                fail(f"{corner}: unparsed line from the timing session: {line}")
        if process.returncode != 0 or results == 0:
            fail(f"{corner}: the timing session ended with exit {process.returncode} after {results} results")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", help="constraints, by default those written beside the database")
    parser.add_argument("--spef", help="extracted parasitics, otherwise estimated from the placement")
    parser.add_argument("--budgets", default=os.path.join(FLOW, "constraints", "acq_func.sdc"),
                        help="constraints sourced again on the parasitics, for the port budgets' mean arrival")
    parser.add_argument("--pins", help="pin plan written by the floorplan script")
    parser.add_argument("--limits", default="signoff/acq.limits.toml")
    parser.add_argument("--checks", default="vt,clock,pins,utilization")
    parser.add_argument("--segments", action="store_true", help="bus stations, wiring and segment slack")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--max-slvt", type=float, default=SLVT_SHARE)
    parser.add_argument("--max-skew", type=float, help="ps, a bar of one's own; none is stated")
    parser.add_argument("--max-macro-skew", type=float, help="ps, a bar of one's own; none is stated")
    parser.add_argument("--max-macro-clock-slew", type=float, default=60.0,
                        help="ps at the slow corner; the specification's clock slew limit, stated at TT")
    parser.add_argument("--max-utilization", type=float, help="a bar of one's own; none is stated")
    parser.add_argument("--log-dir")
    parser.add_argument("--corner", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    argv = [argument for argument in sys.argv[1:] if argument != "--"]
    arguments = parser.parse_args(argv)
    arguments.checks = {check for check in arguments.checks.split(",") if check}
    arguments.corners = arguments.corners.split(",")
    if arguments.sdc is None:
        arguments.sdc = os.path.splitext(arguments.odb)[0] + ".sdc"

    if arguments.corner:
        try:
            corner_session(arguments)
        except Exception as error:
            print(f"@FAIL {arguments.corner}: {error}")
        sys.exit(0)

    inputs_needed = [arguments.odb, arguments.limits]
    if arguments.checks & {"clock"} or arguments.segments:
        inputs_needed.append(arguments.sdc)
        if arguments.budgets:
            inputs_needed.append(arguments.budgets)
    if arguments.spef:
        inputs_needed.append(arguments.spef)
    if "pins" in arguments.checks:
        inputs_needed.append(arguments.pins or "")
    missing = [path or "the pin plan (--pins)" for path in inputs_needed if not path or not os.path.isfile(path)]
    for path in missing:
        fail(f"missing input {path}")
    unknown = arguments.checks - {"vt", "clock", "pins", "utilization"}
    if unknown or set(arguments.corners) - set(CORNERS):
        fail(f"unknown check or corner: {sorted(unknown | (set(arguments.corners) - set(CORNERS)))}")
    if failures:
        sys.exit(1)

    print(f"database {arguments.odb}, commit {commit()}")
    check_limits(arguments.limits)
    block = load_block(arguments.odb)
    if block is not None:
        if "vt" in arguments.checks:
            check_flavours(block, arguments.max_slvt)
        if "pins" in arguments.checks:
            check_pins(block, arguments.pins)
        if "utilization" in arguments.checks:
            check_utilization(block, arguments.max_utilization)
        if arguments.segments:
            report_stations(block)
            report_repeaters(block)

    if "clock" in arguments.checks or arguments.segments:
        run_corners(arguments, argv + ["--sdc", arguments.sdc])

    print(f"{len(failures)} failed" if failures else "layout checks met")
    sys.exit(1 if failures else 0)


def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


if __name__ == "__main__":
    main()
