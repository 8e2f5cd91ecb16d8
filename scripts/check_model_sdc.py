#!/usr/bin/env python3
"""usage: check_model_sdc.py FUNC_SDC MODEL_SDC

Holds the constraints from which the timing models are written to the functional mode's: every clock, period,
uncertainty, derate, case analysis, disabled arc, port delay, driver, load and exception of one file must stand
in the other with the same value. The model leaves out, by design, the clock uncertainty and the derates, the
board's driver and load, and the forwarded clock, whose port and data it times from clk with a delay of 0.
Prints every line read with what it gives, and ends with status 1 on a difference, on a line that it can't parse
and on a file that it can't read.
"""
import re
import sys

NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")
EXPRESSION = re.compile(r"^[0-9.+\-*/() ]+$")


class Unparsed(Exception):
    pass


def words(text):
    result = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] in "{[":
            opening = text[position]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while position < len(text):
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise Unparsed("unbalanced " + opening)
            position += 1
        else:
            while position < len(text) and not text[position].isspace():
                if text[position] in "{[\"":
                    raise Unparsed("quote or bracket inside a word")
                position += 1
        result.append(text[start:position])
    return result


def lines(path):
    pending = ""
    first = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if first is None:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        start, first = first, None
        if text and not text.startswith("#"):
            yield start, text
    if pending:
        raise Unparsed("file ends in a continued line")


class Reader:
    def __init__(self):
        self.variables = {}

    def value(self, word):
        if word.startswith("$"):
            name = word[1:]
            if name not in self.variables:
                raise Unparsed("unknown variable " + word)
            return self.variables[name]
        if NUMBER.match(word):
            return float(word)
        if word.startswith("[") and word.endswith("]"):
            return self.bracket(word[1:-1].strip())
        raise Unparsed("unexpected word " + word)

    def number(self, word):
        result = self.value(word)
        if not isinstance(result, float):
            raise Unparsed("not a number: " + word)
        return result

    def objects(self, word):
        result = self.value(word)
        if not isinstance(result, tuple):
            raise Unparsed("not an object list: " + word)
        return result

    def bracket(self, text):
        parts = words(text)
        command, arguments = parts[0], parts[1:]
        if command == "expr":
            if len(arguments) != 1 or not arguments[0].startswith("{"):
                raise Unparsed("expr without one braced argument")
            body = arguments[0][1:-1]
            body = re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", lambda found: repr(self.number("$" + found.group(1))), body)
            if not EXPRESSION.match(body):
                raise Unparsed("expression beyond arithmetic: " + body)
            return float(eval(body, {"__builtins__": {}}, {}))
        kinds = {"get_ports": "port", "get_clocks": "clock", "get_cells": "cell"}
        if command in kinds:
            if len(arguments) != 1:
                raise Unparsed(command + " without exactly one pattern argument")
            names = arguments[0]
            if names.startswith("{"):
                names = names[1:-1]
            return tuple((kinds[command], name) for name in names.split())
        if command in ("all_clocks", "all_inputs", "all_outputs") and not arguments:
            return (("all", command[4:]),)
        raise Unparsed("unknown command in brackets: " + command)


def options(arguments, flags, valued):
    found = {}
    rest = []
    position = 0
    while position < len(arguments):
        word = arguments[position]
        if word in flags:
            found[word] = True
        elif word in valued:
            if position + 1 >= len(arguments):
                raise Unparsed(word + " without a value")
            found[word] = arguments[position + 1]
            position += 1
        elif word.startswith("-") and not NUMBER.match(word):
            raise Unparsed("unknown option " + word)
        else:
            rest.append(word)
        position += 1
    return found, rest


def one_of(found, names, default=None):
    present = [name for name in names if name in found]
    if len(present) > 1:
        raise Unparsed("options " + " ".join(present) + " together")
    if present:
        return present[0][1:]
    if default is None:
        raise Unparsed("needs one of " + " ".join(names))
    return default


def checks(found):
    check = one_of(found, ["-setup", "-hold"], "both")
    return ["setup", "hold"] if check == "both" else [check]


def facts(reader, text):
    parts = words(text)
    command, arguments = parts[0], parts[1:]
    if command == "set":
        if len(arguments) != 2:
            raise Unparsed("set without a name and one value")
        reader.variables[arguments[0]] = reader.value(arguments[1])
        return []

    if command == "create_clock":
        found, rest = options(arguments, [], ["-name", "-period"])
        if len(rest) != 1 or "-name" not in found or "-period" not in found:
            raise Unparsed("create_clock needs -name, -period and one source")
        return [(("clock", found["-name"]), (reader.number(found["-period"]), reader.objects(rest[0])))]

    if command == "create_generated_clock":
        found, rest = options(arguments, [], ["-name", "-source", "-divide_by"])
        if len(rest) != 1 or len(found) != 3:
            raise Unparsed("create_generated_clock needs -name, -source, -divide_by and one target")
        return [(("generated_clock", found["-name"]),
                 (reader.objects(found["-source"]), reader.number(found["-divide_by"]), reader.objects(rest[0])))]

    if command == "set_clock_uncertainty":
        found, rest = options(arguments, ["-setup", "-hold"], [])
        if len(rest) != 2:
            raise Unparsed("set_clock_uncertainty needs a value and one object list")
        return [(("uncertainty", check, target), reader.number(rest[0]))
                for check in checks(found) for target in reader.objects(rest[1])]

    if command == "set_timing_derate":
        found, rest = options(arguments, ["-early", "-late", "-cell_delay", "-net_delay"], [])
        if len(rest) != 1:
            raise Unparsed("set_timing_derate needs one value and no objects")
        return [(("derate", one_of(found, ["-early", "-late"]), one_of(found, ["-cell_delay", "-net_delay"])),
                 reader.number(rest[0]))]

    if command == "set_case_analysis":
        if len(arguments) != 2 or arguments[0] not in ("0", "1"):
            raise Unparsed("set_case_analysis needs 0 or 1 and one object list")
        return [(("case", target), arguments[0]) for target in reader.objects(arguments[1])]

    if command == "set_disable_timing":
        found, rest = options(arguments, [], ["-from", "-to"])
        if len(rest) != 1:
            raise Unparsed("set_disable_timing needs one object list")
        arc = (found.get("-from", "*"), found.get("-to", "*"))
        return [(("disabled", target, arc), True) for target in reader.objects(rest[0])]

    if command == "set_driving_cell":
        found, rest = options(arguments, [], ["-lib_cell", "-pin"])
        if len(rest) != 1 or "-lib_cell" not in found:
            raise Unparsed("set_driving_cell needs -lib_cell and one object list")
        return [(("driving_cell", target), (found["-lib_cell"], found.get("-pin"))) for target in reader.objects(rest[0])]

    if command == "set_load":
        if len(arguments) != 2:
            raise Unparsed("set_load needs a value and one object list")
        return [(("load", target), reader.number(arguments[0])) for target in reader.objects(arguments[1])]

    if command in ("set_input_delay", "set_output_delay"):
        found, rest = options(arguments, ["-clock_fall", "-max", "-min"], ["-clock"])
        if len(rest) != 2 or "-clock" not in found:
            raise Unparsed(command + " needs -clock, a value and one object list")
        edge = "fall" if "-clock_fall" in found else "rise"
        limits = [one_of(found, ["-max", "-min"], "both")]
        if limits == ["both"]:
            limits = ["max", "min"]
        return [((command[4:], target, found["-clock"], edge, limit), reader.number(rest[0]))
                for limit in limits for target in reader.objects(rest[1])]

    if command == "set_multicycle_path":
        found, rest = options(arguments, ["-setup", "-hold", "-start", "-end"], ["-from", "-to"])
        if len(rest) != 1:
            raise Unparsed("set_multicycle_path needs one multiplier")
        side = one_of(found, ["-start", "-end"], "default")
        return [(("multicycle", check, side, start, end), reader.number(rest[0]))
                for check in checks(found)
                for start in reader.objects(found.get("-from", "[all_clocks]"))
                for end in reader.objects(found.get("-to", "[all_clocks]"))]

    if command == "set_max_delay":
        found, rest = options(arguments, ["-ignore_clock_latency"], ["-from", "-to"])
        if len(rest) != 1 or "-from" not in found:
            raise Unparsed("set_max_delay needs a value and -from")
        ends = reader.objects(found["-to"]) if "-to" in found else (("any", "endpoint"),)
        return [(("max_delay", start, end, "-ignore_clock_latency" in found), reader.number(rest[0]))
                for start in reader.objects(found["-from"]) for end in ends]

    if command == "set_false_path":
        found, rest = options(arguments, ["-setup", "-hold"], ["-from", "-to"])
        if rest or "-from" not in found:
            raise Unparsed("set_false_path needs -from and nothing else")
        ends = reader.objects(found["-to"]) if "-to" in found else (("any", "endpoint"),)
        return [(("false_path", check, start, end), True)
                for check in checks(found) for start in reader.objects(found["-from"]) for end in ends]

    raise Unparsed("unknown command " + command)


def read(path, label):
    reader = Reader()
    table = {}
    failed = False
    try:
        for number, text in lines(path):
            try:
                found = facts(reader, text)
            except (Unparsed, IndexError, ZeroDivisionError, SyntaxError) as error:
                print(f"{label}:{number}: UNPARSED ({error}): {text}")
                failed = True
                continue
            print(f"{label}:{number}: {text}")
            for key, value in found:
                if key in table and table[key][0] != value:
                    print(f"{label}:{number}: FAIL {show(key)} set twice, to {show(table[key][0])} and {show(value)}")
                    failed = True
                table[key] = (value, number)
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        print(f"{label}: FAIL cannot read {path}: {error}")
        failed = True
    return table, failed


def show(item):
    if isinstance(item, tuple) and len(item) == 2 and item[0] in ("port", "clock", "cell", "all", "any"):
        return f"{item[0]} {item[1]}"
    if isinstance(item, tuple):
        return "(" + ", ".join(show(part) for part in item) + ")"
    if isinstance(item, float):
        return f"{item:g}"
    return str(item)


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    func, func_failed = read(sys.argv[1], "func")
    model, model_failed = read(sys.argv[2], "model")
    failed = func_failed or model_failed

    # the forwarded clock and the ports timed on it, which the model times from clk instead
    generated = {key[1] for key in func if key[0] == "generated_clock"}
    forwarded = {target for key, (value, _) in func.items() if key[0] == "generated_clock" for target in value[2]}
    forwarded |= {key[1] for key in func if key[0] == "output_delay" and key[2] in generated}

    def func_only(key):
        if key[0] in ("uncertainty", "derate"):
            return "the reader applies uncertainty and derates at its own level"
        if key[0] in ("driving_cell", "load"):
            return "the board's driver and load are left to the model's tables"
        if key[0] == "generated_clock" or (key[0] == "output_delay" and (key[1] in forwarded or key[2] in generated)):
            return "the model times the forwarded clock and its data from clk"
        if key[0] == "multicycle" and key[4] in forwarded:
            return "the model times the forwarded clock and its data from clk"
        return None

    def model_only(key, value):
        if key[0] == "output_delay" and key[1] in forwarded and key[2:4] == ("clk", "rise") and value == 0.0:
            return "a forwarded port timed from clk, with a delay of 0 that only marks it as timed"
        return None

    same = 0
    intended = {}
    for key in sorted(set(func) | set(model), key=show):
        if key in func and key in model:
            if func[key][0] == model[key][0]:
                same += 1
            else:
                print(f"FAIL {show(key)}: func:{func[key][1]} gives {show(func[key][0])}, "
                      f"model:{model[key][1]} gives {show(model[key][0])}")
                failed = True
        elif key in func:
            reason = func_only(key)
            if reason:
                place = ("func", func[key][1], reason)
                intended[place] = intended.get(place, 0) + 1
            else:
                print(f"FAIL {show(key)}: func:{func[key][1]} gives {show(func[key][0])}, the model has no value")
                failed = True
        else:
            reason = model_only(key, model[key][0])
            if reason:
                place = ("model", model[key][1], reason)
                intended[place] = intended.get(place, 0) + 1
            else:
                print(f"FAIL {show(key)}: model:{model[key][1]} gives {show(model[key][0])}, func has no value")
                failed = True

    for (label, number, reason), count in sorted(intended.items()):
        plural = "" if count == 1 else "s"
        print(f"{label}:{number}: {count} value{plural} in {label} alone, as intended: {reason}")
    print(f"check-model-sdc: {same} values the same in both files")
    if not func or not model:
        print("check-model-sdc: FAIL, a file gave no constraint")
        failed = True
    print("check-model-sdc: " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
