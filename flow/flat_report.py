#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import math
import pathlib
import re
import sys

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CLOCKS = ["clk_f", "clk_h", "clk_q", "hclk"]
DATAPATH_CLOCKS = ("clk_f", "clk_h", "clk_q")
CROSSINGS = [f"{launch}->{capture}" for launch in DATAPATH_CLOCKS for capture in DATAPATH_CLOCKS
             if launch != capture]
REGION_FIGURES = ["pins", "min", "max", "mean", "skew"]
INPUTS = {"top_netlist": "top netlist", "lane_netlist": "lane netlist", "top_spef": "top SPEF",
          "lane_spef": "lane SPEF", "constraints": "constraints", "lane_constraints": "lane constraints"}
CONSTRAINT_INPUTS = ("constraints", "lane_constraints")
# endpoints that a session lists for each check, worst first
LISTED = 50

# limits in ps, from the clock targets of the specification
INSERTION = {("clk_f", "top"): 350, ("clk_h", "top"): 420, ("clk_q", "top"): 420,
             ("clk_h", "lanes"): 700, ("clk_q", "lanes"): 700}
SKEW = {("clk_f", "top"): 80, ("clk_h", "top"): 80, ("clk_q", "top"): 80, ("hclk", "top"): 80,
        ("clk_h", "lanes"): 100, ("clk_q", "lanes"): 100}
REGION_NAMES = {"top": "top flops", "lanes": "lane flops"}

# divided clocks and the clock buffer wrapper whose kit cell carries each definition
DIVIDED = {"clk_h": ("u_clocks/u_div_h_buf", 2), "clk_q": ("u_clocks/u_div_q_buf", 4)}

EXCEPTIONS = ("set_false_path", "set_clock_groups", "set_multicycle_path")
BOUNDS = ("set_max_delay", "set_min_delay")
VALUE_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                 "-rise_through", "-fall_through", "-comment", "-name", "-group"}
FLAG_OPTIONS = {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path", "-ignore_clock_latency",
                "-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"}
OBJECT_KINDS = {"get_clocks": "clocks", "all_clocks": "clocks", "at_mean_arrival": "clocks",
                "get_ports": "ports", "all_inputs": "ports", "all_outputs": "ports", "get_pins": "pins",
                "get_cells": "cells"}


class Malformed(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Malformed(f"{where} is not a number: {value!r}")
    return float(value)


def section(parent, key, where):
    if not isinstance(parent, dict):
        raise Malformed(f"{where} is not an object")
    if key not in parent:
        raise Malformed(f"section {where}.{key} is missing" if where else f"section {key} is missing")
    return parent[key]


def names(value, where):
    if not isinstance(value, list) or not all(isinstance(name, str) for name in value):
        raise Malformed(f"{where} is not a list of names")
    return value


def check_path(value, where):
    if value == "no paths":
        return
    for key in ("start", "end"):
        if not isinstance(section(value, key, where), str):
            raise Malformed(f"{where}.{key} is not a name")
    number(section(value, "slack", where), f"{where}.slack")


def check_region(value, where):
    if value == "no pins":
        return
    figures = {key: number(section(value, key, where), f"{where}.{key}") for key in REGION_FIGURES}
    if figures["pins"] < 1 or figures["pins"] != int(figures["pins"]):
        raise Malformed(f"{where}.pins is not a pin count")
    if not figures["min"] <= figures["mean"] <= figures["max"]:
        raise Malformed(f"{where} has min, mean and max out of order")
    if abs(figures["max"] - figures["min"] - figures["skew"]) > 0.15:
        raise Malformed(f"{where}.skew is not max - min")


def load(path, mode, corner):
    try:
        result = json.loads(path.read_text())
    except FileNotFoundError:
        raise Malformed("missing")
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise Malformed(f"not readable JSON ({error})")
    if not isinstance(result, dict):
        raise Malformed("not a JSON object")
    if section(result, "mode", "") != mode or section(result, "corner", "") != corner:
        raise Malformed(f"holds mode {result['mode']} corner {result['corner']}, expected {mode} {corner}")
    revision = section(result, "revision", "")
    if not isinstance(section(revision, "commit", "revision"), str) or not revision["commit"]:
        raise Malformed("revision.commit is not a commit")
    names(section(revision, "changed", "revision"), "revision.changed")
    inputs = section(result, "inputs", "")
    for name in INPUTS:
        entry = section(inputs, name, "inputs")
        if not isinstance(section(entry, "path", f"inputs.{name}"), str):
            raise Malformed(f"inputs.{name}.path is not a path")
        number(section(entry, "size", f"inputs.{name}"), f"inputs.{name}.size")
        if not re.fullmatch(r"[0-9a-f]{64}", str(section(entry, "sha256", f"inputs.{name}"))):
            raise Malformed(f"inputs.{name}.sha256 is not a SHA-256 digest")
    lanes = section(result, "lanes", "")
    if not names(lanes, "lanes"):
        raise Malformed("lanes is not a list of instance names")
    if number(section(result, "cells", ""), "cells") < 1:
        raise Malformed("cells is not a cell count")
    number(section(result, "unannotated_drivers", ""), "unannotated_drivers")
    unclocked = section(result, "unclocked_registers", "")
    for region in ("top", "lanes"):
        number(section(unclocked, region, "unclocked_registers"), f"unclocked_registers.{region}")
    clocks = section(result, "clocks", "")
    if not isinstance(clocks, dict):
        raise Malformed("clocks is not an object")
    for clock, figures in clocks.items():
        number(section(figures, "period", f"clocks.{clock}"), f"clocks.{clock}.period")
        if section(figures, "generated", f"clocks.{clock}") not in ("yes", "no"):
            raise Malformed(f"clocks.{clock}.generated is not yes or no")
        names(section(figures, "sources", f"clocks.{clock}"), f"clocks.{clock}.sources")
    worst = section(result, "worst_slack", "")
    for check in ("setup", "hold"):
        value = section(worst, check, "worst_slack")
        if value != "no paths":
            number(value, f"worst_slack.{check}")
    crossings = section(result, "crossings", "")
    for name in CROSSINGS:
        for check in ("setup", "hold"):
            check_path(section(section(crossings, name, "crossings"), check, f"crossings.{name}"),
                       f"crossings.{name}.{check}")
    latency = section(result, "latency", "")
    for clock in CLOCKS:
        regions = section(latency, clock, "latency")
        if regions == "no clock":
            continue
        for region in ("top", "lanes"):
            check_region(section(regions, region, f"latency.{clock}"), f"latency.{clock}.{region}")
    return result


def violation_list(result, check):
    worst = result["worst_slack"][check]
    where = f"violations.{check}"
    listing = section(section(result, "violations", ""), check, "violations")
    count = number(section(listing, "count", where), f"{where}.count")
    if count < 0 or count != int(count):
        raise Malformed(f"{where}.count is not an endpoint count")
    count = int(count)
    endpoints = section(listing, "endpoints", where)
    if not isinstance(endpoints, list):
        raise Malformed(f"{where}.endpoints is not a list")
    for index, entry in enumerate(endpoints):
        place = f"{where}.endpoints[{index}]"
        for key in ("start", "end", "launch", "capture"):
            value = section(entry, key, place)
            if not isinstance(value, str) or not value:
                raise Malformed(f"{place}.{key} is not a name")
        if number(section(entry, "slack", place), f"{place}.slack") >= 0:
            raise Malformed(f"{place}.slack is not negative")
    slacks = [entry["slack"] for entry in endpoints]
    if slacks != sorted(slacks):
        raise Malformed(f"{where}.endpoints are not worst first")
    if len(endpoints) != min(count, LISTED):
        raise Malformed(f"{where} lists {len(endpoints)} of {count} endpoints, expected {min(count, LISTED)}")
    if worst == "no paths" or worst >= 0:
        if count:
            raise Malformed(f"{where} counts {count} endpoints below 0 ps under a worst slack of {worst}")
    elif not endpoints or abs(endpoints[0]["slack"] - worst) > 0.15:
        raise Malformed(f"{where} does not start at the worst slack, {worst:.1f} ps")
    return count, endpoints


def applied_exceptions(result):
    applied = section(result, "lane_exceptions", "")
    if not isinstance(applied, list):
        raise Malformed("lane_exceptions is not a list")
    for index, entry in enumerate(applied):
        where = f"lane_exceptions[{index}]"
        for key in ("place", "command"):
            if not isinstance(section(entry, key, where), str) or not entry[key]:
                raise Malformed(f"{where}.{key} is not a text")
        if not re.fullmatch(r".+:\d+", entry["place"]):
            raise Malformed(f"{where}.place is not a file and line")
        objects = section(entry, "objects", where)
        if not isinstance(objects, list):
            raise Malformed(f"{where}.objects is not a list of counts")
        for count in objects:
            number(count, f"{where}.objects")
        names(section(entry, "launch_clocks", where), f"{where}.launch_clocks")
    return applied


def exception_key(place, command):
    file, _, line = place.rpartition(":")
    return pathlib.PurePath(file).name, line, " ".join(command.split())


# constraint files

class Unparsed(Exception):
    pass


def nesting(line):
    depth = 0
    escaped = False
    for character in line:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth


def tcl_commands(text, where):
    commands = []
    buffer = []
    depth = 0
    start = 0
    for line_number, line in enumerate(text.splitlines(), 1):
        if not buffer:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            start = line_number
        buffer.append(line)
        depth += nesting(line)
        if depth < 0:
            raise Unparsed(f"{where}:{line_number} closes a brace or bracket that is not open")
        if depth > 0 or line.rstrip().endswith("\\"):
            continue
        commands.append((start, "\n".join(buffer)))
        buffer = []
    if buffer:
        raise Unparsed(f"{where}:{start} starts a command that never ends")
    return commands


def tcl_words(text):
    text = text.replace("\\\n", " ")
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        quoted = False
        while index < len(text):
            character = text[index]
            if character == "\\":
                index += 2
                continue
            if character == '"' and depth == 0:
                quoted = not quoted
            elif character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            elif character.isspace() and depth == 0 and not quoted:
                break
            index += 1
        words.append(text[start:index])
    return words


def unbrace(word):
    if len(word) >= 2 and word[0] == "{" and word[-1] == "}":
        return word[1:-1]
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def comment_above(lines, index):
    # The reason is the nearest comment block above within the same group of lines, so that it can
    # cover the collection the exception uses and a setup and hold pair.
    reason = []
    above = index - 1
    while above >= 0 and lines[above].strip():
        text = lines[above].strip()
        if text.startswith("#"):
            reason.insert(0, text.lstrip("#").strip())
        elif reason:
            break
        above -= 1
    # a group label such as "exceptions" gives no reason
    while reason and len(reason[0].split()) <= 5 and not reason[0].endswith("."):
        reason.pop(0)
    return " ".join(reason)


# Each SDC file is read with the files it sources as one scope, since the levels define the same
# clock names differently.
class Constraints:

    def __init__(self):
        self.files = {}
        self.scopes = {}
        self.exceptions = []
        self.bounds = []
        self.disables = []
        self.problems = []

    def read(self, path, label=None, variables=None, scope=None):
        label = label or f"{path.parent.name}/{path.name}"
        scope = scope or label
        self.scopes.setdefault(scope, {"clocks": {}, "delays": []})
        try:
            data = path.read_bytes()
            text = data.decode()
        except (OSError, UnicodeDecodeError) as error:
            self.problems.append((label, f"cannot be read ({error})"))
            return
        self.files[label] = hashlib.sha256(data).hexdigest()
        lines = text.splitlines()
        variables = {} if variables is None else variables
        try:
            commands = tcl_commands(text, label)
        except Unparsed as error:
            self.problems.append((label, str(error)))
            return
        for line, command in commands:
            place = f"{label}:{line}"
            words = tcl_words(command)
            name = words[0]
            try:
                if name == "set" and len(words) == 3:
                    variables[words[1]] = words[2]
                elif name == "source" and len(words) == 2:
                    self.read_sourced(path, unbrace(words[1]), variables, scope)
                elif name in ("create_clock", "create_generated_clock"):
                    self.clock(scope, place, words)
                elif name in ("set_input_delay", "set_output_delay"):
                    self.delay(scope, place, words, variables)
                elif name in EXCEPTIONS + BOUNDS:
                    entry = {"place": place, "scope": scope, "command": " ".join(command.split()), "name": name,
                             "options": parse_options(words), "variables": dict(variables),
                             "reason": comment_above(lines, line - 1)}
                    (self.exceptions if name in EXCEPTIONS else self.bounds).append(entry)
                elif name == "set_disable_timing":
                    self.disables.append({"place": place, "scope": scope, "command": " ".join(command.split()),
                                          "name": name, "reason": comment_above(lines, line - 1)})
                elif any(re.search(rf"(^|[\s\[{{;]){keyword}\b", command) for keyword in EXCEPTIONS + BOUNDS):
                    raise Unparsed(f"{' '.join(command.split())[:60]}... holds a timing exception inside "
                                   f"a block, which this reading does not follow")
            except Unparsed as error:
                self.problems.append((place, str(error)))

    def read_sourced(self, path, target, variables, scope):
        if "$" in target or "[" in target:
            raise Unparsed(f"sources {target}, whose name is computed")
        sourced = pathlib.Path(target)
        if not sourced.is_absolute():
            sourced = path.parent / sourced
            if not sourced.exists():
                sourced = pathlib.Path(target)
        if not sourced.exists():
            raise Unparsed(f"sources {target}, which does not exist")
        self.read(sourced, str(sourced) if sourced.is_absolute() else None, variables, scope)

    def clock(self, scope, place, words):
        options = {}
        index = 1
        while index < len(words):
            if words[index].startswith("-") and index + 1 < len(words) and words[index] not in (
                    "-add", "-invert", "-combinational"):
                options[words[index]] = words[index + 1]
                index += 2
            else:
                options.setdefault("target", words[index])
                index += 1
        if "-name" not in options:
            raise Unparsed("clock definition without -name")
        self.scopes[scope]["clocks"][unbrace(options["-name"])] = {
            "place": place, "options": options, "target": options.get("target", ""), "command": words[0]}

    def delay(self, scope, place, words, variables):
        clocks = set()
        expanded = []
        for word in words[1:]:
            if word.startswith("{*}"):
                kind, found = resolve(word[3:], variables)
                if kind == "clocks":
                    clocks.update(found)
                    continue
                expanded += found
            else:
                expanded.append(word)
        for index, word in enumerate(expanded[:-1]):
            if word == "-clock":
                clocks.add(unbrace(expanded[index + 1]))
        kind, ports = resolve(expanded[-1], variables)
        if kind != "ports":
            raise Unparsed(f"{words[0]} on {expanded[-1]}, which is not a port collection")
        self.scopes[scope]["delays"].append({
            "place": place, "direction": "input" if words[0] == "set_input_delay" else "output",
            "clocks": clocks, "ports": ports})

    def port_clocks(self, scope, patterns, direction):
        clocks = set()
        unclocked = []
        for pattern in patterns:
            example = re.sub(r"\*", "[0]", pattern.replace("[*]", "[0]"), count=1)
            found = [delay for delay in self.scopes[scope]["delays"] if delay["direction"] == direction
                     and any(fnmatch.fnmatchcase(example, glob_pattern(port)) for port in delay["ports"])]
            if not found:
                unclocked.append(pattern)
            for delay in found:
                clocks.update(delay["clocks"])
        return clocks, unclocked


# brackets in a port pattern are bus indices, not character classes
def glob_pattern(pattern):
    return pattern.replace("[", "[[]")


def resolve(word, variables, depth=0):
    word = word.strip()
    if depth > 10:
        raise Unparsed(f"{word} refers to itself")
    if word.startswith("$"):
        name = word[1:].strip("{}")
        if name not in variables:
            raise Unparsed(f"{word} is not set in the constraints")
        return resolve(variables[name], variables, depth + 1)
    if word.startswith("[") and word.endswith("]"):
        inner = tcl_words(word[1:-1])
        kind = OBJECT_KINDS.get(inner[0], "other")
        found = []
        index = 1
        while index < len(inner):
            if inner[index] in ("-filter", "-of_objects"):
                if inner[index] == "-of_objects":
                    kind = "other"
                index += 2
                continue
            if inner[index].startswith("-"):
                index += 1
                continue
            found += unbrace(inner[index]).split()
            index += 1
        if inner[0] in ("all_clocks", "all_inputs", "all_outputs"):
            found = ["*"]
        return kind, found
    return "names", unbrace(word).split()


def parse_options(words):
    options = []
    flags = set()
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in VALUE_OPTIONS:
            if index + 1 >= len(words):
                raise Unparsed(f"{word} has no value")
            options.append((word, words[index + 1]))
            index += 2
        elif word in FLAG_OPTIONS:
            flags.add(word)
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            raise Unparsed(f"{words[0]} has the option {word}, which this reading does not know")
        else:
            positional.append(word)
            index += 1
    return {"options": options, "flags": flags, "positional": positional}


def endpoint(constraints, exception, keys, direction):
    # clocks of None stand for every clock
    values = [value for option, value in exception["options"]["options"] if option in keys]
    if not values:
        return None, [], "every endpoint"
    clocks = set()
    unclocked = []
    texts = []
    for value in values:
        kind, found = resolve(value, exception["variables"])
        if kind == "names":
            clocks_here = constraints.scopes[exception["scope"]]["clocks"]
            kind = "clocks" if all(name in clocks_here for name in found) else "ports"
        if kind == "clocks":
            if "*" in found:
                return None, [], "every clock"
            clocks.update(found)
            texts.append(" ".join(found))
        elif kind == "ports":
            port_clocks, missing = constraints.port_clocks(exception["scope"], found, direction)
            clocks.update(port_clocks)
            unclocked += missing
            texts.append("ports " + " ".join(found)
                         + (f" on {' '.join(sorted(port_clocks))}" if port_clocks else ""))
        else:
            raise Unparsed(f"{value} is not a clock or port collection, so its clocks are not known")
    return clocks, unclocked, "; ".join(texts)


def lane_launch(constraints, exception):
    # The clocks of the lane's input delays on the ports an exception starts at, or None when it
    # does not start at ports.
    values = [value for option, value in exception["options"]["options"]
              if option in ("-from", "-rise_from", "-fall_from")]
    if not values:
        return None
    clocks = set()
    for value in values:
        kind, found = resolve(value, exception["variables"])
        if kind == "names" and not all(name in constraints.scopes[exception["scope"]]["clocks"] for name in found):
            kind = "ports"
        if kind != "ports":
            return None
        clocks.update(constraints.port_clocks(exception["scope"], found, "input")[0])
    return clocks


def bound_of(constraints, exception):
    for bound in constraints.bounds:
        if bound["name"] == "set_max_delay" and bound["scope"] == exception["scope"]:
            mine = [(option, resolve(value, exception["variables"]))
                    for option, value in exception["options"]["options"]]
            theirs = [(option, resolve(value, bound["variables"])) for option, value in bound["options"]["options"]]
            if mine == theirs:
                return f"set_max_delay {' '.join(bound['options']['positional'])} at {bound['place']}"
    return ""


def classify(constraints, exception):
    name = exception["name"]
    if name == "set_clock_groups":
        groups = []
        for option, value in exception["options"]["options"]:
            if option == "-group":
                kind, found = resolve(value, exception["variables"])
                if kind not in ("clocks", "names"):
                    raise Unparsed(f"clock group {value} is not a clock collection")
                groups.append(set(found))
        datapath = [group & set(DATAPATH_CLOCKS) for group in groups]
        if sum(1 for group in datapath if group) > 1:
            return "", "clock groups separate clk_f, clk_h and clk_q"
        kind = next((flag[1:] for flag in exception["options"]["flags"]
                     if flag in ("-asynchronous", "-logically_exclusive", "-physically_exclusive")), "asynchronous")
        return f"{kind.replace('_', ' ')} groups " + ", ".join(" ".join(sorted(group)) for group in groups), ""

    if any(option.endswith("through") for option, _ in exception["options"]["options"]):
        raise Unparsed("a false path with -through names no clock pair")
    launch, launch_unclocked, launch_text = endpoint(constraints, exception, ("-from", "-rise_from", "-fall_from"),
                                                     "input")
    capture, _, capture_text = endpoint(constraints, exception, ("-to", "-rise_to", "-fall_to"), "output")
    all_launch = set(DATAPATH_CLOCKS) if launch is None else launch
    all_capture = set(DATAPATH_CLOCKS) if capture is None else capture
    among = sorted((first, second) for first in all_launch for second in all_capture
                   if first in DATAPATH_CLOCKS and second in DATAPATH_CLOCKS)
    if among:
        return "", f"false path among clk_f, clk_h and clk_q ({among[0][0]} to {among[0][1]})"
    checks = " and ".join(flag[1:] for flag in ("-setup", "-hold") if flag in exception["options"]["flags"])
    checks = f"{checks} only" if checks else "setup and hold"
    bound = bound_of(constraints, exception)
    bound = f", bounded by {bound}" if bound else ", with no bound"
    if launch_unclocked and not launch:
        return f"asynchronous input {' '.join(launch_unclocked)}, {checks}{bound}", ""
    if launch and capture and all(first != second for first in launch for second in capture):
        return f"asynchronous clocks {launch_text} to {capture_text}, {checks}{bound}", ""
    raise Unparsed(f"from {launch_text} to {capture_text} is neither an asynchronous clock pair nor an "
                   f"asynchronous input")


def signal_names(constraints, exception):
    found = []
    for option, value in exception["options"]["options"]:
        if option in VALUE_OPTIONS - {"-comment", "-name", "-group"}:
            kind, patterns = resolve(value, exception["variables"])
            if kind in ("ports", "pins"):
                for pattern in patterns:
                    base = re.sub(r"(\[[^\]]*\])?\*?$", "", pattern.split("/")[-1])
                    if base and base not in found:
                        found.append(base)
    return found


def assertions(folders):
    found = []
    for folder in folders:
        for path in sorted(folder.rglob("*")):
            if path.suffix not in (".sv", ".svh", ".v") or not path.is_file():
                continue
            text = path.read_text(errors="replace")
            text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
            text = re.sub(r'"(\\.|[^"\\])*"', '""', text)
            for match in re.finditer(r"\b(\w+)\s*:\s*assert\s+property\b", text):
                end = text.find(";", match.end())
                body = text[match.end():end if end > 0 else len(text)]
                found.append((f"{folder.name}/{path.relative_to(folder)}", match.group(1), body))
    return found


def multicycle_paths(constraints, testbench):
    # a setup and a hold multiplier on the same points are one multicycle path
    groups = {}
    for exception in constraints.exceptions:
        if exception["name"] != "set_multicycle_path":
            continue
        options = exception["options"]
        if len(options["positional"]) != 1 or not re.fullmatch(r"\d+", options["positional"][0]):
            raise Unparsed(f"{exception['place']} has no single whole multiplier")
        key = (exception["place"].split(":")[0],
               tuple((option, " ".join(resolve(value, exception["variables"])[1]))
                     for option, value in options["options"]))
        groups.setdefault(key, []).append(exception)

    rows = []
    for exceptions in groups.values():
        first = exceptions[0]
        launch, launch_unclocked, _ = endpoint(constraints, first, ("-from", "-rise_from", "-fall_from"), "input")
        capture, _, _ = endpoint(constraints, first, ("-to", "-rise_to", "-fall_to"), "output")
        if launch is None and capture is None:
            raise Unparsed(f"{first['place']} names neither a launch nor a capture point")
        if launch is not None and not launch:
            raise Unparsed(f"{first['place']} starts at {' '.join(launch_unclocked)}, which no clock launches")
        multipliers = []
        for exception in exceptions:
            check = "hold" if "-hold" in exception["options"]["flags"] else "setup"
            side = ""
            if "-start" in exception["options"]["flags"]:
                side = " (start)"
            elif "-end" in exception["options"]["flags"]:
                side = " (end)"
            multipliers.append(f"{check} {exception['options']['positional'][0]}{side}")
        signals = signal_names(constraints, first)
        held_by = {}
        for signal in signals:
            held_by[signal] = [(where, label) for where, label, body in testbench
                               if re.search(rf"\b{re.escape(signal)}\b", body)]
        rows.append({
            "places": [exception["place"] for exception in exceptions],
            "commands": [exception["command"] for exception in exceptions],
            "launch": "every clock" if launch is None else " ".join(sorted(launch)),
            "capture": "every capturing clock" if capture is None else " ".join(sorted(capture)),
            "multipliers": multipliers,
            "reasons": [exception["reason"] for exception in exceptions],
            "signals": signals,
            "held_by": held_by,
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="crossing report and clock targets from flat timing")
    parser.add_argument("--results", type=pathlib.Path, default=pathlib.Path("build/flat"),
                        help="folder with func_SS.json, func_FF.json, shift_SS.json and shift_FF.json")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("sdc"), help="constraint folder")
    parser.add_argument("--testbench", type=pathlib.Path, nargs="+", default=[pathlib.Path("tb"), pathlib.Path("rtl")],
                        help="folders searched for the assertions that hold multicycle protocols")
    parser.add_argument("--out", type=pathlib.Path, help="report folder, the results folder unless given")
    arguments = parser.parse_args()
    out = arguments.out or arguments.results
    out.mkdir(parents=True, exist_ok=True)

    lines = []
    failures = []

    def verdict(passed, text, value, limit, reason=""):
        line = f"{'PASS' if passed else 'FAIL'}  {text:<40} {value:>12}  {limit}"
        if reason:
            line += f"  ({reason})"
        lines.append(line)
        print(line)
        if not passed:
            failures.append(text)
        return line

    # inputs
    results = {}
    for mode, corner in SESSIONS:
        path = arguments.results / f"{mode}_{corner}.json"
        try:
            results[mode, corner] = load(path, mode, corner)
        except Malformed as error:
            verdict(False, f"input {path.name}", "unusable", "", str(error))

    # Every session must have timed one commit and one set of files. Uncommitted changes are listed
    # together, since the sessions start minutes apart.
    commits = {result["revision"]["commit"] for result in results.values()}
    if results:
        verdict(len(commits) == 1, "commit of the sessions", f"{len(commits)} seen", "one",
                "" if len(commits) == 1 else f"sessions of commits {' '.join(sorted(commits))}")
    for name in INPUTS:
        if name in CONSTRAINT_INPUTS:
            continue
        digests = {result["inputs"][name]["sha256"] for result in results.values()}
        if results:
            verdict(len(digests) == 1, f"{INPUTS[name]} of the sessions", f"{len(digests)} seen", "one",
                    "" if len(digests) == 1 else "an input was replaced between sessions")

    # Parasitics that miss more than 1% of the drivers mean that a SPEF does not belong to its
    # netlist. Unused inputs and tie cells have no parasitics and stay below that.
    for mode, corner in SESSIONS:
        result = results.get((mode, corner))
        if result is None:
            continue
        limit = int(result["cells"] // 100)
        verdict(result["unannotated_drivers"] <= limit, f"parasitics {mode} {corner}",
                f"{result['unannotated_drivers']} drivers", f"<= {limit} without parasitics")

    # registers that no clock reaches go untimed, and the count has no limit of its own
    for mode, corner in SESSIONS:
        result = results.get((mode, corner))
        if result is not None:
            unclocked = result["unclocked_registers"]
            line = (f"INFO  {f'unclocked registers {mode} {corner}':<40} "
                    f"{int(unclocked['top']):>5} top, {int(unclocked['lanes'])} in lanes")
            lines.append(line)
            print(line)

    # worst setup and hold of every session, with its endpoints below 0 ps
    sessions = {}
    for mode, corner in SESSIONS:
        result = results.get((mode, corner))
        for check in ("setup", "hold"):
            label = f"worst {check} {mode} {corner}"
            if result is None:
                verdict(False, label, "no figure", ">= 0 ps", f"{mode}_{corner}.json unusable")
                continue
            worst = result["worst_slack"][check]
            try:
                count, endpoints = violation_list(result, check)
            except Malformed as error:
                verdict(False, label, "no list", ">= 0 ps", str(error))
                continue
            sessions[mode, corner, check] = (worst, count, endpoints)
            if worst == "no paths":
                verdict(False, label, "no paths", ">= 0 ps", "the session timed no path of this check")
                continue
            reason = "" if worst >= 0 else (f"{endpoints_text(count)} below 0 ps, the worst "
                                            f"{endpoints[0]['start']} to {endpoints[0]['end']}")
            verdict(worst >= 0, label, f"{worst:.1f} ps", ">= 0 ps", reason)

    # crossings, functional mode only since shift mode has scan_clk alone
    rows = []
    for name in CROSSINGS:
        row = {}
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                label = f"crossing {name} {check} {corner}"
                result = results.get(("func", corner))
                if result is None:
                    verdict(False, label, "no figure", ">= 0 ps", f"func_{corner}.json unusable")
                    row[check, corner] = None
                    continue
                path = result["crossings"][name][check]
                row[check, corner] = path
                if path == "no paths":
                    verdict(True, label, "no paths", ">= 0 ps")
                else:
                    verdict(path["slack"] >= 0, label, f"{path['slack']:.1f} ps", ">= 0 ps")
        rows.append((name, row))

    # clock targets
    targets_start = len(lines)
    for (clock, region), limit in INSERTION.items():
        label = f"insertion {clock} {REGION_NAMES[region]} SS"
        figures = figure(results, "SS", clock, region)
        if isinstance(figures, str):
            verdict(False, label, "no figure", f"<= {limit} ps", figures)
        else:
            verdict(figures["max"] <= limit, label, f"{figures['max']:.1f} ps", f"<= {limit} ps")
    for corner in ("SS", "FF"):
        for (clock, region), limit in SKEW.items():
            label = f"skew {clock} {REGION_NAMES[region]} {corner}"
            figures = figure(results, corner, clock, region)
            if isinstance(figures, str):
                verdict(False, label, "no figure", f"<= {limit} ps", figures)
            else:
                verdict(figures["skew"] <= limit, label, f"{figures['skew']:.1f} ps", f"<= {limit} ps")
    targets = lines[targets_start:]

    # constraint files, with every file that they source
    constraints = Constraints()
    sdc_files = sorted(arguments.sdc.glob("*.sdc"))
    if not sdc_files:
        verdict(False, f"constraints in {arguments.sdc}", "no file", "", "no constraint file")
    for path in sdc_files:
        constraints.read(path)
    unsettled = []
    for place, problem in constraints.problems:
        verdict(False, f"constraint {place}", "unparsed", "", problem)
        unsettled.append(place)

    # the sessions must have read the files that are parsed here
    for (mode, corner), result in results.items():
        used = result["inputs"]["constraints"]
        label = f"{arguments.sdc.name}/{pathlib.Path(used['path']).name}"
        if label not in constraints.files:
            verdict(False, f"constraints {mode} {corner}", "not parsed", "", f"{label} is not in {arguments.sdc}")
        elif constraints.files[label] != used["sha256"]:
            verdict(False, f"constraints {mode} {corner}", "changed", "", f"{label} changed after the session")

    # The lane's exceptions, which every session must have applied in every lane instance as the
    # lane's constraints of its mode give them, with the clocks that the lane's input delays give.
    lane_rows = {}
    for mode, corner in SESSIONS:
        result = results.get((mode, corner))
        if result is None:
            continue
        used = result["inputs"]["lane_constraints"]
        lane_label = f"{arguments.sdc.name}/{pathlib.Path(used['path']).name}"
        label = f"lane exceptions {mode} {corner}"
        try:
            applied = applied_exceptions(result)
        except Malformed as error:
            verdict(False, label, "no list", f"as {lane_label}", str(error))
            continue
        problems = []
        if lane_label not in constraints.files:
            problems.append(f"{lane_label} is not in {arguments.sdc}")
        elif constraints.files[lane_label] != used["sha256"]:
            problems.append(f"{lane_label} changed after the session")
        expected = {exception_key(entry["place"], entry["command"]): entry
                    for entry in constraints.exceptions + constraints.bounds + constraints.disables
                    if entry["scope"] == lane_label}
        seen = {exception_key(entry["place"], entry["command"]): entry for entry in applied}
        missing = [entry["place"] for key, entry in expected.items() if key not in seen]
        extra = [entry["place"] for key, entry in seen.items() if key not in expected]
        if missing:
            problems.append(f"not applied: {', '.join(missing)}")
        if extra:
            problems.append(f"not in {lane_label}: {', '.join(extra)}")
        for key, entry in seen.items():
            counts = entry["objects"]
            if len(counts) != len(result["lanes"]) or min(counts, default=0) < 1 or len(set(counts)) != 1:
                problems.append(f"{entry['place']} matched {counts} objects in the {len(result['lanes'])} lane "
                                f"instances")
            source = expected.get(key)
            if source is None:
                continue
            if source["name"] != "set_disable_timing":
                try:
                    launch = lane_launch(constraints, source)
                except Unparsed as error:
                    problems.append(f"{source['place']}: {error}")
                    launch = None
                other = sorted(set(entry["launch_clocks"]) - launch) if launch is not None else []
                if other:
                    problems.append(f"{entry['place']} starts at pins launched by {' '.join(other)}, and the lane's "
                                    f"input delays there are on {' '.join(sorted(launch)) or 'no clock'}")
            row = lane_rows.setdefault(key, {"source": source, "entry": entry, "sessions": []})
            row["sessions"].append(f"{mode} {corner}")
        verdict(not problems, label, f"{len(applied)} applied", f"as {lane_label}", "; ".join(problems))

    # divided clocks at the divider buffers, in the constraints and as the sessions found them
    functional = next((result["inputs"]["constraints"]["path"] for (mode, _), result in results.items()
                       if mode == "func"), "stacker_func.sdc")
    functional = f"{arguments.sdc.name}/{pathlib.Path(functional).name}"
    clock_lines = []
    for clock, (wrapper, divide) in DIVIDED.items():
        label = f"clock {clock} definition"
        definition = constraints.scopes.get(functional, {"clocks": {}})["clocks"].get(clock)
        sdc_ok = (definition is not None and definition["command"] == "create_generated_clock"
                  and wrapper in definition["target"]
                  and unbrace(definition["options"].get("-divide_by", "")) == str(divide)
                  and "clk_f" in definition["options"].get("-source", ""))
        if not sdc_ok:
            verdict(False, label, "not found", f"divide by {divide} at {wrapper}",
                    f"no create_generated_clock of that form in {functional}")
            continue
        pins = set()
        wrong = False
        for corner in ("SS", "FF"):
            result = results.get(("func", corner))
            if result is None:
                continue
            figures = result["clocks"].get(clock)
            master = result["clocks"].get("clk_f")
            pattern = "^" + re.escape(wrapper).replace("/", "[./]") + "[./]"
            if (figures is None or master is None or figures["generated"] != "yes" or len(figures["sources"]) != 1
                    or not re.match(pattern, figures["sources"][0])
                    or abs(figures["period"] - divide * master["period"]) > 0.5):
                verdict(False, label, "wrong", f"divide by {divide} at {wrapper}",
                        f"func_{corner}.json defines it as {figures}")
                wrong = True
                continue
            pins.add(figures["sources"][0])
        if pins and not wrong:
            verdict(True, label, "generated", f"divide by {divide} at {wrapper}")
            clock_lines.append((clock, divide, wrapper, sorted(pins), definition["place"]))

    # false paths and clock groups
    exception_rows = []
    for exception in constraints.exceptions:
        if exception["name"] == "set_multicycle_path":
            continue
        label = f"exception {exception['place']}"
        try:
            kind, failure = classify(constraints, exception)
        except Unparsed as error:
            verdict(False, label, "unclassified", "", f"{exception['command'][:70]}: {error}")
            unsettled.append(exception["place"])
            continue
        if failure:
            verdict(False, label, "forbidden", "", failure)
            unsettled.append(exception["place"])
            continue
        verdict(bool(exception["reason"]), label, kind.split(" ")[0] if exception["reason"] else "no reason",
                "comment above", "" if exception["reason"] else f"{exception['command']} has no comment above it")
        exception_rows.append((exception, kind))

    # max and min delays are listed, since they replace the clocks' own relation on their paths
    for bound in constraints.bounds:
        try:
            launch = endpoint(constraints, bound, ("-from", "-rise_from", "-fall_from"), "input")
            capture = endpoint(constraints, bound, ("-to", "-rise_to", "-fall_to"), "output")
        except Unparsed as error:
            verdict(False, f"exception {bound['place']}", "unclassified", "", f"{bound['command'][:70]}: {error}")
            continue
        ends = [" ".join(side[1]) if not side[0] and side[1] else side[2] for side in (launch, capture)]
        exception_rows.append((bound, f"bound from {ends[0]} to {ends[1]}"))
    exception_rows.sort(key=lambda row: (row[0]["place"].rsplit(":", 1)[0], int(row[0]["place"].rsplit(":", 1)[1])))

    # multicycle paths and their reasons
    try:
        testbench = assertions([folder for folder in arguments.testbench])
    except OSError as error:
        testbench = []
        verdict(False, "testbench assertions", "unreadable", "", str(error))
    try:
        multicycles = multicycle_paths(constraints, testbench)
    except Unparsed as error:
        multicycles = []
        verdict(False, "multicycle paths", "unclassified", "", str(error))
    for row in multicycles:
        for place, command, reason in zip(row["places"], row["commands"], row["reasons"]):
            verdict(bool(reason), f"multicycle {place}", "reason" if reason else "no reason", "comment above",
                    reason or f"{command} has no comment above it")
        missing = [signal for signal, found in row["held_by"].items() if not found]
        folders = " ".join(str(folder) for folder in arguments.testbench)
        if not row["signals"]:
            verdict(False, f"multicycle {row['places'][0]} assertion", "none", "named assertion",
                    "the exception names no port or pin to look up")
        else:
            verdict(not missing, f"multicycle {row['places'][0]} assertion",
                    "found" if not missing else "missing", "named assertion",
                    "" if not missing else f"no labelled assertion in {folders} names {' '.join(missing)}")

    write_targets(out / "clock_targets.txt", results, targets)
    write_crossings(out / "crossings.rst", results, rows, sessions, exception_rows, multicycles, lane_rows, clock_lines,
                    constraints, unsettled)

    checked = sum(1 for line in lines if not line.startswith("INFO"))
    if failures:
        print(f"flat timing: FAIL, {len(failures)} of {checked} figures")
        return 1
    print(f"flat timing: PASS, {checked} figures")
    return 0


def figure(results, corner, clock, region):
    result = results.get(("func", corner))
    if result is None:
        return f"func_{corner}.json unusable"
    regions = result["latency"][clock]
    if regions == "no clock":
        return f"{clock} is not defined in func_{corner}.json"
    if regions[region] == "no pins":
        return f"{clock} reaches no {REGION_NAMES[region]} in func_{corner}.json"
    return regions[region]


def write_targets(path, results, targets):
    text = ["Clock targets from flat timing in functional mode (ps). A pin's latency is the midpoint",
            "of the early and late arrival of its active clock edge. clk_f leaves out its two divider",
            "flops and the 50 DAC port registers, which are clocked early by design.", ""]
    text += targets
    text += ["", "clock     flops       corner    pins       min       max      mean      skew"]
    for corner in ("SS", "FF"):
        result = results.get(("func", corner))
        if result is None:
            continue
        for clock in CLOCKS:
            regions = result["latency"][clock]
            for region in ("top", "lanes"):
                if regions == "no clock" or regions[region] == "no pins":
                    continue
                figures = regions[region]
                text.append(f"{clock:<9} {region:<11} {corner:<6} {int(figures['pins']):>7} "
                            + " ".join(f"{figures[key]:>9.1f}" for key in ("min", "max", "mean", "skew")))
    path.write_text("\n".join(text) + "\n")


def endpoints_text(count):
    return f"{count} endpoint" if count == 1 else f"{count} endpoints"


def slack_text(path):
    if path is None:
        return "not measured"
    if path == "no paths":
        return "no paths"
    return f"{path['slack']:.1f}"


def table(title, header, body):
    text = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + body:
        text.append(f"   * - {row[0]}".rstrip())
        text += [f"     - {cell}".rstrip() for cell in row[1:]]
    return text + [""]


def paragraph(text):
    return [text, ""]


def write_crossings(report, results, rows, sessions, exception_rows, multicycles, lane_rows, clock_lines, constraints,
                    unsettled):
    text = ["Clock crossings", "===============", ""]
    text += paragraph("Generated by ``flow/flat_report.py`` (``make flat-timing``) from the flat timing sessions; "
                      "a copy of a run's report is kept in ``runs/crossings.rst``.")

    # clocks
    functional = results.get(("func", "SS")) or results.get(("func", "FF"))
    period = functional["clocks"].get("clk_f", {}).get("period") if functional else None
    if clock_lines and period:
        definitions = " ".join(
            f"{clock} is divided by {divide} from clk_f and defined on ``{' '.join(pins)}``, the output of "
            f"the kit cell under ``{wrapper}`` ({place})." for clock, divide, wrapper, pins, place in clock_lines)
        text += paragraph(
            f"The stacker's datapath clocks all come from the ``clk_f`` pin ({period:.1f} ps). The divided "
            f"clocks are generated clocks at the divider outputs. {definitions}")
    else:
        text += paragraph("The definitions of the divided clocks were not found in the constraints and the "
                          "sessions, so the figures below do not show how the crossings are timed.")
    parsed = ", ".join(f"``{name}``" for name in constraints.files)
    if unsettled:
        verdict_text = ("They could not be shown to be free of false paths and clock groups among clk_f, clk_h "
                        f"and clk_q, because of {', '.join(unsettled)}.")
    else:
        verdict_text = ("They hold no false path and no clock group among clk_f, clk_h and clk_q, so every "
                        "crossing among them is timed as a synchronous path.")
    text += paragraph(
        "The constraint files were read command by command for false paths, clock groups, multicycle paths "
        f"and delay bounds ({parsed}). {verdict_text}"
        + (" The other exceptions are listed under Exceptions." if exception_rows else ""))

    # run
    result = next(iter(results.values()), None)
    if result is not None:
        commit = " and ".join(sorted({session["revision"]["commit"] for session in results.values()}))
        changed = sorted({path for session in results.values() for path in session["revision"]["changed"]})
        # constraints and flow scripts are what the sessions read from the working tree
        timing = [path for path in changed if path.startswith(("sdc/", "flow/"))]
        others = len(changed) - len(timing)
        if not changed:
            state = "from a clean working tree"
        elif timing:
            state = ("with uncommitted changes to " + ", ".join(f"``{path}``" for path in timing)
                     + (f" and {others} other files" if others else ""))
        else:
            state = f"with uncommitted changes to {others} files outside ``sdc/`` and ``flow/``"
        text += ["Run", "---", ""]
        text += paragraph(
            f"The figures come from flat timing at commit {commit}, {state}. Each session loads one mode and "
            "one corner: the top and lane netlists, the parasitics of both levels (the lane's in every lane "
            "instance), the kit's NLDM Liberty of the corner, the RAMs' typical Liberty, and the top's "
            "constraints of the mode, with the lane's exceptions of the mode in every lane instance (listed under "
            "Lane exceptions).")
        body = []
        for name, title in INPUTS.items():
            if name in CONSTRAINT_INPUTS:
                for mode in ("func", "shift"):
                    session = results.get((mode, "SS")) or results.get((mode, "FF"))
                    if session:
                        entry = session["inputs"][name]
                        body.append([f"{mode} {title}", f"``{entry['path']}``", entry["sha256"][:12]])
                continue
            entry = result["inputs"][name]
            body.append([title, f"``{entry['path']}``", entry["sha256"][:12]])
        text += table("Inputs", ["input", "file", "sha256"], body)

    # result
    text += ["Result", "------", ""]
    figures = [(name, check, corner, path) for name, row in rows for (check, corner), path in row.items()]
    negative = [(name, check, corner, path) for name, check, corner, path in figures
                if isinstance(path, dict) and path["slack"] < 0]
    missing = [item for item in figures if item[3] is None]
    if missing:
        text += paragraph(f"{len(missing)} of the {len(figures)} figures were not measured, so the report "
                          "cannot say that every slack is non-negative.")
    if not negative and not missing:
        text += paragraph(f"Every one of the {len(figures)} slacks is non-negative.")
    elif negative:
        listed = "; ".join(f"{name.replace('->', ' to ')} {check} at {corner}, {path['slack']:.1f} ps"
                           for name, check, corner, path in negative)
        verb = "is" if len(negative) == 1 else "are"
        text += paragraph(f"{len(negative)} of the {len(figures)} slacks {verb} negative: {listed}.")

    body = []
    for name, row in rows:
        body.append([name.replace("->", " to ")] +
                    [slack_text(row[check, corner]) for corner in ("SS", "FF") for check in ("setup", "hold")])
    text += table("Worst slack of each crossing in functional mode (ps)",
                  ["crossing", "setup SS", "hold SS", "setup FF", "hold FF"], body)
    text += paragraph("Only paths between registers and macros count, so port budgets and paths from ports "
                      "are left out. The path of each figure is given below.")
    body = []
    for name, row in rows:
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                path = row[check, corner]
                if isinstance(path, dict):
                    body.append([name.replace("->", " to "), check, corner, f"{path['slack']:.1f}",
                                 f"``{path['start']}``", f"``{path['end']}``"])
                else:
                    body.append([name.replace("->", " to "), check, corner, slack_text(path), "", ""])
    text += table("Worst path of each figure", ["crossing", "check", "corner", "slack (ps)", "startpoint",
                                                "endpoint"], body)

    # worst slack of every session
    text += ["Worst slack of each session", "---------------------------", ""]
    text += paragraph("Paths to and from ports are timed against the port budgets of the top's own sign-off: "
                      "each session sets them against the reference pin that the top's sign-off chose for "
                      "that mode and corner, not against the mean over the lane and top registers of the flat "
                      "design.")
    judged = [(mode, corner, check) for mode, corner in SESSIONS for check in ("setup", "hold")]
    unmeasured = [key for key in judged if key not in sessions or sessions[key][0] == "no paths"]
    below = [key for key in judged if key not in unmeasured and sessions[key][0] < 0]
    if unmeasured:
        text += paragraph(f"{len(unmeasured)} of the {len(judged)} worst slacks were not measured ("
                          + ", ".join(f"{mode} {check} at {corner}" for mode, corner, check in unmeasured) + ").")
    if not below and not unmeasured:
        text += paragraph("The worst setup and hold slack of every session, over all paths of the flat design, is "
                          "non-negative, so no endpoint is below 0 ps.")
    elif below:
        listed = "; ".join(f"{mode} {check} at {corner}, {sessions[mode, corner, check][0]:.1f} ps over "
                           f"{endpoints_text(sessions[mode, corner, check][1])}" for mode, corner, check in below)
        verb = "is" if len(below) == 1 else "are"
        text += paragraph(f"{len(below)} of the {len(judged)} worst slacks {verb} negative: {listed}.")
    body = []
    for mode, corner in SESSIONS:
        cells = [mode, corner]
        for check in ("setup", "hold"):
            figures = sessions.get((mode, corner, check))
            if figures is None:
                cells += ["not measured", ""]
            else:
                worst, count, _ = figures
                cells += [worst if worst == "no paths" else f"{worst:.1f}", str(count)]
        body.append(cells)
    text += table("Worst slack of each session (ps)",
                  ["mode", "corner", "setup", "setup endpoints below 0", "hold", "hold endpoints below 0"], body)
    body = []
    for mode, corner, check in judged:
        figures = sessions.get((mode, corner, check))
        for endpoint in figures[2] if figures else []:
            body.append([mode, corner, check, f"{endpoint['slack']:.1f}",
                         f"{endpoint['launch']} to {endpoint['capture']}", f"``{endpoint['start']}``",
                         f"``{endpoint['end']}``"])
    if body:
        text += paragraph(f"Every endpoint below 0 ps is listed, worst first, up to {LISTED} for each check of a "
                          "session.")
        text += table("Endpoints below 0 ps", ["mode", "corner", "check", "slack (ps)", "clocks", "startpoint",
                                                "endpoint"], body)

    # multicycle paths
    text += ["Multicycle paths", "----------------", ""]
    if multicycles:
        text += paragraph("Each multicycle path is listed with the comment above it in the constraints, which "
                          "states its reason, and with the assertions that hold its protocol whenever the "
                          "testbench runs the RTL.")
        timed = {pathlib.Path(session["inputs"]["constraints"]["path"]).name for session in results.values()}
        applied = {row["source"]["place"] for row in lane_rows.values() if row["source"]}
        elsewhere = [row["places"][0].split(":")[0] for row in multicycles
                     if pathlib.Path(row["places"][0].split(":")[0]).name not in timed
                     and not all(place in applied for place in row["places"])]
        if elsewhere:
            text += paragraph(f"The flat sessions apply no multicycle path of {', '.join(sorted(set(elsewhere)))}, "
                              "so the paths that they cover are timed there as single-cycle paths, which is "
                              "stricter.")
        body = []
        for row in multicycles:
            held = sorted({f"{where} ``{label}``" for found in row["held_by"].values() for where, label in found})
            reason = next((reason for reason in row["reasons"] if reason), "none given")
            body.append([", ".join(row["places"]), f"{row['launch']} to {row['capture']}",
                         ", ".join(row["multipliers"]), reason, ", ".join(held) or "not found"])
        text += table("", ["constraint", "clocks", "multipliers", "reason", "assertions"], body)
    else:
        text += paragraph("The constraints hold no multicycle path.")

    # lane exceptions
    text += ["Lane exceptions", "---------------", ""]
    if lane_rows:
        text += paragraph(
            "Each session applies the exceptions of the lane's constraints of its mode in every lane instance, one "
            "command per instance, as the lane's own file gives them when the session runs. An exception on lane "
            "ports covers the paths through those pins of the instance, which are exactly the paths that the lane "
            "alone starts or ends at the ports. The clocks column gives the clocks that launch the paths through "
            "the pins that an exception starts at, which must be those of the lane's input delays there.")
        body = []
        for row in sorted(lane_rows.values(), key=lambda row: (row["entry"]["place"].rsplit(":", 1)[0],
                                                               int(row["entry"]["place"].rsplit(":", 1)[1]))):
            entry = row["entry"]
            source = row["source"] or {}
            counts = [int(count) for count in entry["objects"]]
            objects = (f"{counts[0]} in each of {len(counts)} lanes" if counts and len(set(counts)) == 1
                       else " ".join(str(count) for count in counts))
            body.append([entry["place"], f"``{' '.join(entry['command'].split())}``", ", ".join(row["sessions"]),
                         objects, " ".join(entry["launch_clocks"]) or "none", source.get("reason") or "none given"])
        text += table("", ["constraint", "command", "sessions", "objects", "clocks", "reason"], body)
    else:
        text += paragraph("The lane's constraints hold no exception that the sessions apply.")

    # other exceptions
    if exception_rows:
        text += ["Exceptions", "----------", ""]
        body = [[exception["place"], f"``{exception['command']}``", kind, exception["reason"] or "none given"]
                for exception, kind in exception_rows]
        text += table("", ["constraint", "command", "class", "reason"], body)

    # sessions
    text += ["Sessions", "--------", ""]
    body = []
    for mode, corner in SESSIONS:
        session = results.get((mode, corner))
        if session is None:
            body.append([mode, corner, "not measured", ""])
            continue
        runtime = session.get("runtime_s", {})
        runtime = runtime.get("total", "") if isinstance(runtime, dict) else ""
        body.append([mode, corner, session.get("cells", ""), runtime])
    text += table("Size and run time of each session", ["mode", "corner", "cells", "run time (s)"], body)
    report.write_text("\n".join(text).rstrip() + "\n")


if __name__ == "__main__":
    sys.exit(main())
