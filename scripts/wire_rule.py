#!/usr/bin/env python3
"""Drive of the repair buffers at the slow corner, and the wire lengths that follow from it."""
import argparse
import bisect
import hashlib
import math
import os
import re
import statistics
import sys
import textwrap

LIBERTY = "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
WIRE_RC = "setRC.tcl"
BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
FLOP = "sg13g2_sdfrbp_1"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PERIOD = 7.299
MARGIN = 0.25
LOADS = 8
DETOURS = [1.0, 1.5, 2.0]
SPACINGS = [400, 500, 800, 1200, 1600]

# The library's slews run from 20% to 80%, which a single pole of time constant t crosses in ln(4) t. The far end
# of a wire takes that much of its Elmore delay, added to the driver's slew as a root sum of squares. For a
# distributed line this reads high.
SLEW_PER_ELMORE = math.log(4.0)


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or (group.args and group.args[0] == name)):
                yield group

    def first(self, kind, name=None):
        return next(self.find(kind, name), None)


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stream = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(stream):
        word = stream[position]
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if word == "}":
            stack.pop()
            position += 1
        elif following == ":":
            end = stream.index(";", position)
            stack[-1].attributes[word] = " ".join(stream[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = stream.index(")", position)
            args = [item.strip('"') for item in stream[position + 2:close] if item != ","]
            after = stream[close + 1] if close + 1 < len(stream) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root.first("library")


def numbers(items):
    return [float(item) for item in " ".join(items).replace(",", " ").split()]


class Table:
    def __init__(self, group):
        self.slews = numbers(group.attributes["index_1"])
        self.loads = numbers(group.attributes["index_2"])
        flat = numbers(group.attributes["values"])
        width = len(self.loads)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        def bracket(axis, value):
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        # beyond the table's corners the value is carried on linearly, as timing analysis does
        row, across = bracket(self.slews, slew)
        column, down = bracket(self.loads, load)
        low = self.values[row][column] * (1 - down) + self.values[row][column + 1] * down
        high = self.values[row + 1][column] * (1 - down) + self.values[row + 1][column + 1] * down
        return low * (1 - across) + high * across


def fit_line(xs, ys):
    mean_x = statistics.fmean(xs)
    mean_y = statistics.fmean(ys)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    return slope, mean_y - slope * mean_x


class Driver:
    def __init__(self, library, name):
        cell = library.first("cell", name)
        if cell is None:
            sys.exit(f"wire_rule: no cell {name} in the liberty")
        self.name = name
        self.short = name.replace("sg13g2_", "")
        self.area = float(cell.attributes["area"])
        pins = list(cell.find("pin"))
        output = next(pin for pin in pins if pin.attributes.get("direction") == "output")
        data = next(pin for pin in pins if pin.args[0] in ("A", "D"))
        self.input_capacitance = float(data.attributes["capacitance"])
        self.max_capacitance = float(output.attributes.get("max_capacitance",
                                                           library.attributes["default_max_capacitance"]))
        self.max_transition = float(output.attributes.get("max_transition",
                                                          library.attributes["default_max_transition"]))
        arc = next(timing for timing in output.find("timing") if timing.first("cell_rise"))
        self.delay = [Table(arc.first("cell_rise")), Table(arc.first("cell_fall"))]
        self.transition = [Table(arc.first("rise_transition")), Table(arc.first("fall_transition"))]

    def fit(self, tables, slew):
        # rise and fall apart, up to max_capacitance
        lines = []
        for table in tables:
            loads = [load for load in table.loads if load <= self.max_capacitance]
            lines.append(fit_line(loads, [table(slew, load) for load in loads]))
        return statistics.fmean(line[0] for line in lines), statistics.fmean(line[1] for line in lines)

    def characterize(self, slews, middle):
        self.drive, self.intrinsic = self.fit(self.delay, middle)
        self.ramp, _ = self.fit(self.transition, middle)
        _, fastest = self.fit(self.delay, slews[0])
        self.self_load = fastest / self.drive

    def cell_delay(self, slew, load):
        return max(table(slew, load) for table in self.delay)

    def cell_transition(self, slew, load):
        return max(table(slew, load) for table in self.transition)


def typical_input(library):
    capacitances = []
    for cell in library.find("cell"):
        pins = list(cell.find("pin"))
        if not any(pin.attributes.get("direction") == "output" for pin in pins):
            continue
        for pin in pins:
            if pin.attributes.get("direction") == "input" and pin.attributes.get("clock") != "true" \
                    and "capacitance" in pin.attributes:
                capacitances.append(float(pin.attributes["capacitance"]))
    return statistics.median(capacitances), len(capacitances)


# wires

def read_wire_rc(path):
    layers = {}
    signal = None
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if words[:1] == ["set_layer_rc"] and "-layer" in words:
                at = words.index("-layer")
                options = dict(zip(words[at + 2::2], words[at + 3::2]))
                layers[words[at + 1]] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif words[:1] == ["set_wire_rc"] and "-signal" in words:
                at = words.index("-signal")
                options = dict(zip(words[at + 1::2], words[at + 2::2]))
                signal = (float(options["-resistance"]), float(options["-capacitance"]))
    if signal is None:
        sys.exit(f"wire_rule: no set_wire_rc -signal line in {path}")
    return signal, layers


class Wire:
    # per um, kohm and pF
    def __init__(self, resistance, capacitance):
        self.resistance = resistance
        self.capacitance = capacitance

    def elmore(self, length, load):
        return self.resistance * length * (self.capacitance * length / 2 + load)

    def far_slew(self, near_slew, length, load):
        return math.hypot(near_slew, SLEW_PER_ELMORE * self.elmore(length, load))


def drive(driver, wire, length, load, slew):
    total = wire.capacitance * length + load
    near = driver.cell_transition(slew, total)
    return driver.cell_delay(slew, total), wire.elmore(length, load), wire.far_slew(near, length, load), total


def longest(driver, wire, load, slew, detour=1.0):
    slew_limit = driver.max_transition * (1 - MARGIN)
    load_limit = driver.max_capacitance * (1 - MARGIN)
    by_load = max((load_limit - load) / (wire.capacitance * detour), 0.0)
    low, high = 0.0, 20000.0
    while high - low > 0.5:
        middle = (low + high) / 2
        if drive(driver, wire, middle * detour, load, slew)[2] <= slew_limit:
            low = middle
        else:
            high = middle
    return low, by_load


def repeated_stage(driver, wire, length, slew):
    # steady input slew
    for _ in range(50):
        cell, elmore, far, total = drive(driver, wire, length, driver.input_capacitance, slew)
        if abs(far - slew) < 1e-6:
            break
        slew = far
    return cell + elmore, far, total


def best_spacing(driver, wire, slew):
    slew_limit = driver.max_transition * (1 - MARGIN)
    load_limit = driver.max_capacitance * (1 - MARGIN)
    best = None
    for length in range(20, 6001, 5):
        delay, far, total = repeated_stage(driver, wire, length, slew)
        if far > slew_limit or total > load_limit:
            break
        per_mm = delay / length * 1000
        if best is None or per_mm < best[1]:
            best = (length, per_mm, far)
    return best


def line_delay(driver, repeater, wire, length, load, slew, pieces):
    piece = length / pieces
    total = 0.0
    for index in range(pieces):
        end = load if index == pieces - 1 else repeater.input_capacitance
        cell, elmore, slew, _ = drive(driver if index == 0 else repeater, wire, piece, end, slew)
        total += cell + elmore
    return total


def crossover(driver, repeater, wire, load, slew):
    for length in range(50, 6001, 10):
        plain = line_delay(driver, repeater, wire, length, load, slew, 1)
        cut = min(line_delay(driver, repeater, wire, length, load, slew, pieces) for pieces in range(2, 9))
        if cut < plain:
            return length, plain, cut
    return None


# routed detours

def read_def(path):
    digest = hashlib.sha256()
    with open(path, "rb") as raw:
        for chunk in iter(lambda: raw.read(1 << 22), b""):
            digest.update(chunk)
    scale = 1000.0
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    current = words[1]
                    places[current] = (words[2], None)
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        places[current] = (places[current][0],
                                           (float(words[at + 2]) / scale, float(words[at + 3]) / scale))
            elif section == "NETS":
                if words[0] == "-":
                    current = nets[words[1]] = {"pins": [], "length": {}, "signal": True}
                if "USE" in words and words[words.index("USE") + 1] != "SIGNAL":
                    current["signal"] = False
                layer = None
                last = None
                for item in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\S+)|\(\s*(\S+)\s+(\S+)(\s+\S+)?\s*\)", line):
                    if item.group(1):
                        layer, last = item.group(1), None
                        continue
                    first, second = item.group(2), item.group(3)
                    if layer is None:
                        if not item.group(4) and first != "PIN":
                            current["pins"].append(first)
                        continue
                    if first != "*" and not first.lstrip("-").isdigit():
                        continue
                    x = last[0] if first == "*" else float(first) / scale
                    y = last[1] if second == "*" else float(second) / scale
                    if last:
                        current["length"][layer] = current["length"].get(layer, 0.0) + abs(x - last[0]) + \
                            abs(y - last[1])
                    last = (x, y)
    return digest.hexdigest()[:8], places, nets


def macro_size(path, name):
    with open(path) as source:
        match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read(), re.S)
    return float(match.group(1)), float(match.group(2))


def detours(path, layers, signal, size):
    digest, places, nets = read_def(path)
    width, height = size
    srams = [place for master, place in places.values() if master == SRAM and place]
    found = []
    for net in nets.values():
        cells = [places.get(name) for name in net["pins"]]
        if not net["signal"] or len(cells) != 2 or any(cell is None or cell[1] is None for cell in cells):
            continue
        if any(cell[0] == SRAM or cell[0].startswith("sg13g2_IOPad") for cell in cells):
            continue
        (x0, y0), (x1, y1) = cells[0][1], cells[1][1]
        straight = abs(x1 - x0) + abs(y1 - y0)
        routed = sum(net["length"].values())
        if straight < 200 or routed <= 0:
            continue
        capacitance = sum(layers.get(layer, signal)[1] * length for layer, length in net["length"].items())
        # straight path over an sram
        blocked = any(min(x0, x1) < x + width and max(x0, x1) > x and min(y0, y1) < y + height and max(y0, y1) > y
                      for x, y in srams)
        found.append({"ratio": routed / straight, "extra": routed - straight, "routed": routed,
                      "capacitance": capacitance, "blocked": blocked})
    return digest, found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    parser.add_argument("--platform", default=platform, required=platform is None)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="FINAL_DEF")
    options = parser.parse_args()

    library = parse_liberty(os.path.join(options.platform, LIBERTY))
    (resistance, capacitance), layers = read_wire_rc(os.path.join(options.platform, WIRE_RC))
    wire = Wire(resistance, capacitance)
    drivers = [Driver(library, name) for name in BUFFERS + [FLOP]]
    buffers = drivers[1:-1]
    weakest, flop = drivers[0], drivers[-1]
    typical, inputs = typical_input(library)
    load = LOADS * typical
    slews = weakest.delay[0].slews
    slew = slews[len(slews) // 2]
    for driver in drivers:
        driver.characterize(slews, slew)

    print("generated by scripts/wire_rule.py")
    print()
    print(f"liberty {LIBERTY} and wires {WIRE_RC} (set_wire_rc -signal, set_layer_rc) of the platform")
    print(f"clock period {PERIOD} ns, repair margin {MARGIN:.0%} off max_transition and max_capacitance")
    print(f"load at the wire's end {LOADS} typical inputs of {typical * 1000:.2f} fF (median of {inputs} inputs "
          f"other than clocks), {load * 1000:.1f} fF")
    print(f"input slew {slew} ns (the middle of the tables), delay and slew the worse of rise and fall")
    print()

    print("drivers")
    print(f"{'cell':16} {'area um2':>9} {'cin fF':>7} {'max_cap pF':>11} {'max_tran ns':>12} {'rd kohm':>8} "
          f"{'d0 ns':>6} {'cd fF':>6} {'rt kohm':>8}")
    for driver in drivers:
        print(f"{driver.name:16} {driver.area:9.2f} {driver.input_capacitance * 1000:7.2f} "
              f"{driver.max_capacitance:11.2f} {driver.max_transition:12.3f} {driver.drive:8.3f} "
              f"{driver.intrinsic:6.3f} {driver.self_load * 1000:6.1f} {driver.ramp:8.3f}")
    print("rd and rt are the slopes of delay and output slew against load and d0 the delay at no load, fitted to the")
    print("tables and averaged over rise and fall. cd is the self-load that the delay at the fastest input slew")
    print("implies. All four are estimates.")
    print()

    print("wires per layer")
    print(f"{'layer':8} {'ohm/um':>7} {'fF/um':>7} {'elmore 1 mm ns':>15} "
          f"{'longest behind buf_2 um':>24} {'buf_8 repeated ns/mm':>21}")
    for name in LAYERS + ["signal"]:
        layer = Wire(*layers[name]) if name in layers else wire
        print(f"{name:8} {layer.resistance * 1000:7.3f} {layer.capacitance * 1000:7.4f} "
              f"{layer.elmore(1000, 0):15.3f} {min(longest(buffers[0], layer, load, slew)):24.0f} "
              f"{best_spacing(buffers[2], layer, slew)[1]:21.3f}")
    print("signal is the flow's estimate for every net before routing, and the rest of this file uses it.")
    print()

    print(f"longest wire before the slew at its end or its load passes the limit less {MARGIN:.0%}")
    print(f"{'cell':16} {'by slew um':>11} {'by load um':>11} {'cell ns':>8} {'wire ns':>8} {'total ns':>9} "
          f"{'slew ns':>8} {'of period':>10}")
    for driver in drivers:
        by_slew, by_load = longest(driver, wire, load, slew)
        driver.longest = min(by_slew, by_load)
        cell, elmore, far, _ = drive(driver, wire, driver.longest, load, slew)
        print(f"{driver.name:16} {by_slew:11.0f} {by_load:11.0f} {cell:8.3f} {elmore:8.3f} {cell + elmore:9.3f} "
              f"{far:8.3f} {(cell + elmore) / PERIOD:10.0%}")
    print("the delay is at the shorter of the two lengths, the cell's from its table at the whole load, the wire's")
    print("its Elmore delay.")
    print()

    print("repeated line, each piece driven by the cell and ending at the next one's input")
    print(f"{'cell':16} {'formula um':>11} {'best um':>8} {'ns/mm':>6} {'slew ns':>8} {'mm per period':>14}")
    for driver in buffers + [weakest]:
        formula = math.sqrt(2 * driver.drive * (driver.input_capacitance + driver.self_load) /
                            (resistance * capacitance))
        length, driver.per_mm, far = best_spacing(driver, wire, slew)
        print(f"{driver.name:16} {formula:11.0f} {length:8d} {driver.per_mm:6.3f} {far:8.3f} "
              f"{PERIOD / driver.per_mm:14.1f}")
    print("formula is sqrt(2 rd (cin + cd) / (r c)), best the piece length of least delay per mm by the tables and")
    print("Elmore wires, within the limits less the margin.")
    print()

    print("repeated line at set spacings, ns/mm")
    print(f"{'cell':16} " + " ".join(f"{f'{length} um':>8}" for length in SPACINGS))
    for driver in buffers[:2]:
        print(f"{driver.name:16} " + " ".join(f"{1000 * repeated_stage(driver, wire, length, slew)[0] / length:8.3f}"
                                             for length in SPACINGS))
    print()

    print(f"shortest wire that repeaters make faster, {load * 1000:.1f} fF at its end, up to eight equal pieces")
    print(f"{'driver':16} {'repeater':10} {'length um':>10} {'plain ns':>9} {'repeated ns':>12}")
    pairs = [(driver, driver) for driver in buffers + [weakest]] + [(buffers[0], repeater) for repeater in buffers[1:3]]
    pairs += [(flop, repeater) for repeater in buffers[:3]]
    gains = {}
    for driver, repeater in pairs:
        found = crossover(driver, repeater, wire, load, slew)
        if repeater is driver:
            driver.crossover = found[0]
        else:
            gains[f"{driver.short} to {repeater.short}"] = found[0]
        print(f"{driver.name:16} {repeater.short:10} {found[0]:10d} {found[1]:9.3f} {found[2]:12.3f}")
    print()

    buffer = buffers[0]
    print(f"longest global route whose detailed route, longer by the detour, stays within {buffer.short}'s limits")
    print(f"{'detour':>6} {'to max_cap um':>14} {'to max_cap less margin um':>26} {'to max_tran less margin um':>27} "
          f"{'sdfrbp_1 to max_cap um':>23}")
    detoured = {}
    for detour in DETOURS:
        by_slew, by_load = longest(buffer, wire, load, slew, detour)
        plain = detoured[detour] = (buffer.max_capacitance - load) / (capacitance * detour)
        weak = (flop.max_capacitance - load) / (capacitance * detour)
        print(f"{detour:6.1f} {plain:14.0f} {by_load:26.0f} {by_slew:27.0f} {weak:23.0f}")
    print(f"sdfrbp_1 stands for every cell of {flop.max_capacitance} pF max_capacitance, the library's default.")
    print()

    measured = []
    for path in options.defs:
        size = macro_size(os.path.join(options.platform, "lef", SRAM + ".lef"), SRAM)
        digest, found = detours(path, layers, (resistance, capacitance), size)
        measured.extend(found)
        print(f"routed DEF {digest}, two-pin nets between cells at least 200 um apart, routed length over distance")
        print(f"{'nets':16} {'count':>6} {'median':>7} {'90%':>6} {'99%':>6} {'max':>6} {'extra 99% um':>13} "
              f"{'extra max um':>13} {'fF/um':>6}")
        for label, chosen in (("all", found), ("across an sram", [net for net in found if net["blocked"]])):
            ratios = [net["ratio"] for net in chosen]
            extras = [net["extra"] for net in chosen]
            per_um = sum(net["capacitance"] for net in chosen) / sum(net["routed"] for net in chosen)
            print(f"{label:16} {len(chosen):6d} {statistics.median(ratios):7.2f} {percentile(ratios, 0.9):6.2f} "
                  f"{percentile(ratios, 0.99):6.2f} {max(ratios):6.2f} {percentile(extras, 0.99):13.0f} "
                  f"{max(extras):13.0f} {per_um * 1000:6.3f}")
        print()

    print("conclusion")
    lines = [f"A wire needs a buffer for its slew or load beyond {weakest.longest:.0f} um behind a 0.3 pF cell "
             f"({weakest.short}, {flop.short}), {buffer.longest:.0f} um behind {buffer.short} and "
             f"{buffers[-1].longest:.0f} um behind {buffers[-1].short}, and the repair enforces this by itself."]
    fastest = min(buffers, key=lambda driver: driver.crossover)
    lines.append(f"Repeaters of the driver's own size make a wire faster beyond {fastest.crossover} um "
                 f"({fastest.short}) to {buffer.crossover} um ({buffer.short}), at "
                 f"{min(driver.per_mm for driver in buffers):.2f} to {max(driver.per_mm for driver in buffers):.2f} "
                 f"ns/mm. Stronger repeaters gain from {min(gains.values())} um ({min(gains, key=gains.get)}), "
                 f"which is sizing the driver up more than cutting the wire.")
    if measured:
        blocked = [net for net in measured if net["blocked"]]
        ratios = [net["ratio"] for net in blocked]
        lines.append(f"Across an sram, detailed routes run {percentile(ratios, 0.9):.1f}x their distance at "
                     f"90%, {percentile(ratios, 0.99):.1f}x at 99% and {max(ratios):.1f}x at most "
                     f"({max(net['extra'] for net in blocked):.0f} um more), with pins at most "
                     f"{max(net['routed'] - net['extra'] for net in blocked):.0f} um apart.")
    lines.append(f"{buffer.short} stays under its max_capacitance up to {detoured[1.5]:.0f} um of global route "
                 f"at a detour of 1.5x and {detoured[2.0]:.0f} um at 2x.")
    for line in lines:
        print(textwrap.fill(line, 110, initial_indent="  ", subsequent_indent="    "))


if __name__ == "__main__":
    main()
