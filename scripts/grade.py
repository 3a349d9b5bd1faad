#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys
from pathlib import Path

# SPECIFICATION
# The end-of-life grade adds 6% aging to the 5% OCV on late cell delays and
# gives hold no aging credit. SRAMs with a typical view only get 5% more each way.
SPECIFICATION = {
    "cell_late": 1.11,
    "cell_early": 0.95,
    "net_late": 1.05,
    "net_early": 0.95,
    "sram_late": 1.16,
    "sram_early": 0.90,
    "data_transition_ps": 90.0,
    "clock_transition_ps": 60.0,
}
SLOW_CORNER = {"voltage": 0.63, "temperature": 100.0}

# Outside these bounds the tables or the corner files are not what the grade assumes.
SLOW_RATIO_RANGE = (1.05, 2.5)
FAST_RATIO_RANGE = (0.50, 0.97)

DEFAULTS = {
    "derates": {key: value for key, value in SPECIFICATION.items() if "transition" not in key},
    "transitions_ps": {
        "data": SPECIFICATION["data_transition_ps"],
        "clock": SPECIFICATION["clock_transition_ps"],
    },
    "vts": ["LVT", "RVT", "SLVT"],
    "libraries": {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"},
    "cells": {
        "INVBUF": ["INVx2", "BUFx4"],
        "SIMPLE": ["NAND2x1", "NOR2x1"],
        "SEQ": ["DFFHQNx1"],
    },
    "slew_ps": 40.0,
    "load_ff": 5.76,
    "srams": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32"],
}

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# LEVELS
LEVELS = {
    "dpx_slice": {
        "signal_layers": ("M2", "M6"),
        "clock_layers": ("M5", "M6"),
        "srams": ["fakeram_256x128", "fakeram7_64x256"],
    },
    "dpx_top": {
        "signal_layers": ("M2", "M7"),
        "clock_layers": ("M6", "M7"),
        "srams": ["fakeram7_256x32"],
    },
}
SUPPLY_LAYERS = ("M8", "M9")


class GradeError(Exception):
    pass


def fail(message):
    raise GradeError(message)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


# LIBERTY READING
def read_text(path):
    need_file(path)
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced braces in a Liberty group")


def groups(text, keyword, name=None):
    pattern = r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (
        re.escape(keyword), re.escape(name) if name else r"[^)]*")
    found = []
    for match in re.finditer(pattern, text):
        label = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", match.group(0)).group(1).strip()
        found.append((label, group_body(text, match.end() - 1)))
    return found


def top_level(text):
    body = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth <= 1:
            body.append(character)
    return "".join(body)


def attribute(text, name, path):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % re.escape(name), text)
    if not match:
        fail(f"{path}: no {name}")
    return match.group(1).strip()


def number(value, what, path):
    try:
        return float(value)
    except ValueError:
        fail(f"{path}: {what} '{value}' is not a number")


def numbers(text, path):
    try:
        return [float(item) for item in re.split(r"[\s,]+", text.strip()) if item]
    except ValueError:
        fail(f"{path}: unparsed table '{text[:60]}'")


def library_header(text, path):
    header = top_level(text)
    time_unit = attribute(header, "time_unit", path)
    units = {"1ps": 1.0, "1ns": 1000.0}
    if time_unit not in units:
        fail(f"{path}: time_unit {time_unit} is not 1ps or 1ns")
    match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", header)
    if not match or match.group(1).lower() not in ("ff", "pf"):
        fail(f"{path}: capacitive_load_unit is not 1 fF or 1 pF")
    return {
        "time_ps": units[time_unit],
        "load_ff": 1.0 if match.group(1).lower() == "ff" else 1000.0,
        "voltage": number(attribute(header, "nom_voltage", path), "nom_voltage", path),
        "temperature": number(attribute(header, "nom_temperature", path), "nom_temperature", path),
    }


def interpolate(axis, value):
    if not axis or value < axis[0] or value > axis[-1]:
        fail(f"point {value:g} lies outside the table index {axis}")
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            span = axis[index + 1] - axis[index]
            return index, (value - axis[index]) / span if span else 0.0
    return len(axis) - 1, 0.0


def table_delay(table, slew, load, path):
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table)
    values = re.search(r"values\s*\((.*?)\)\s*;", table, flags=re.S)
    if not (index_1 and index_2 and values):
        fail(f"{path}: a delay table without its own index_1, index_2 and values")
    slews = numbers(index_1.group(1), path)
    loads = numbers(index_2.group(1), path)
    rows = [numbers(row, path) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"{path}: table shape does not match its index")
    row, row_weight = interpolate(slews, slew)
    column, column_weight = interpolate(loads, load)
    next_row = min(row + 1, len(slews) - 1)
    next_column = min(column + 1, len(loads) - 1)
    low = rows[row][column] * (1 - column_weight) + rows[row][next_column] * column_weight
    high = rows[next_row][column] * (1 - column_weight) + rows[next_row][next_column] * column_weight
    delay = low * (1 - row_weight) + high * row_weight
    if delay <= 0:
        fail(f"{path}: delay {delay:g} is not positive")
    return delay


def cell_arcs(text, cell, slew_ps, load_ff, path):
    header = library_header(text, path)
    found = groups(text, "cell", cell)
    if len(found) != 1:
        fail(f"{path}: cell {cell} found {len(found)} times")
    slew = slew_ps / header["time_ps"]
    load = load_ff / header["load_ff"]
    arcs = {}
    for pin, pin_body in groups(found[0][1], "pin"):
        if not re.search(r"\bdirection\s*:\s*output\s*;", pin_body):
            continue
        for _, timing in groups(pin_body, "timing"):
            related = attribute(timing, "related_pin", path)
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if kind not in ("combinational", "rising_edge"):
                continue
            for edge in ("cell_rise", "cell_fall"):
                tables = groups(timing, edge)
                if len(tables) != 1:
                    fail(f"{path}: {cell} {related}->{pin} has {len(tables)} {edge} tables")
                delay = table_delay(tables[0][1], slew, load, path) * header["time_ps"]
                arcs[f"{related}->{pin} {edge}"] = delay
    if not arcs:
        fail(f"{path}: cell {cell} has no delay arc")
    return arcs


def geometric_mean(values):
    return math.exp(sum(math.log(value) for value in values) / len(values))


# KIT MEASUREMENT
def library_path(platform, group, vt, corner, date):
    base = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
    for candidate in (base, Path(str(base) + ".gz")):
        if candidate.is_file():
            return candidate
    fail(f"missing file {base}[.gz]")


def measure(platform, settings):
    rows = []
    conditions = {}
    for vt in settings["vts"]:
        if vt not in VT_SUFFIX:
            fail(f"unknown threshold flavour {vt}")
        for group, cells in settings["cells"].items():
            date = settings["libraries"].get(group)
            if not date:
                fail(f"no library date code for group {group}")
            texts = {}
            for role, corner in CORNERS.items():
                path = library_path(platform, group, vt, corner, date)
                texts[role] = (path, read_text(path))
                conditions.setdefault(role, library_header(texts[role][1], path))
            for cell in cells:
                name = f"{cell}_ASAP7_75t_{VT_SUFFIX[vt]}"
                delays = {role: cell_arcs(text, name, settings["slew_ps"], settings["load_ff"], path)
                          for role, (path, text) in texts.items()}
                if set(delays["slow"]) != set(delays["typical"]) or set(delays["fast"]) != set(delays["typical"]):
                    fail(f"{name}: the corners do not have the same arcs")
                ratios = {}
                for role in ("slow", "fast"):
                    ratios[role] = geometric_mean(
                        [delays[role][arc] / delays["typical"][arc] for arc in delays["typical"]])
                typical = geometric_mean(list(delays["typical"].values()))
                rows.append({"cell": name, "vt": vt, "typical_ps": typical,
                             "slow": ratios["slow"], "fast": ratios["fast"]})
    return rows, conditions


def check_conditions(conditions):
    slow = conditions["slow"]
    if (abs(slow["voltage"] - SLOW_CORNER["voltage"]) > 1e-6
            or abs(slow["temperature"] - SLOW_CORNER["temperature"]) > 1e-6):
        fail(f"the kit's SS corner is {slow['voltage']} V {slow['temperature']} C, "
             f"not the specified {SLOW_CORNER['voltage']} V {SLOW_CORNER['temperature']} C")
    if not (conditions["fast"]["voltage"] > conditions["typical"]["voltage"] > slow["voltage"]):
        fail("the corner supplies are not ordered FF above TT above SS")


def check_ratios(rows):
    for row in rows:
        if not SLOW_RATIO_RANGE[0] <= row["slow"] <= SLOW_RATIO_RANGE[1]:
            fail(f"{row['cell']}: SS/TT delay ratio {row['slow']:.3f} is outside {SLOW_RATIO_RANGE}")
        if not FAST_RATIO_RANGE[0] <= row["fast"] <= FAST_RATIO_RANGE[1]:
            fail(f"{row['cell']}: FF/TT delay ratio {row['fast']:.3f} is outside {FAST_RATIO_RANGE}")


def check_srams(platform, settings, typical):
    for name in settings["srams"]:
        need_file(platform / "lef" / f"{name}.lef")
        path = platform / "lib" / "NLDM" / f"{name}.lib"
        text = read_text(path)
        header = library_header(text, path)
        if (abs(header["voltage"] - typical["voltage"]) > 1e-6
                or abs(header["temperature"] - typical["temperature"]) > 1e-6):
            fail(f"{path}: {header['voltage']} V {header['temperature']} C is not the typical corner, "
                 "so the scaled SRAM derates do not apply")
        others = sorted(path.parent.glob(f"{name}_*.lib*"))
        if others:
            fail(f"{path}: the kit now has other views of {name} ({others[0].name}); "
                 "time them by their own corner instead of scaling")
        if len(groups(text, "cell", name)) != 1:
            fail(f"{path}: no cell {name}")


def check_grade(settings):
    derates = settings["derates"]
    for key in ("cell_late", "net_late", "sram_late"):
        if derates[key] < SPECIFICATION[key]:
            fail(f"derate {key} {derates[key]} is below the specification's {SPECIFICATION[key]}")
    for key in ("cell_early", "net_early", "sram_early"):
        if derates[key] > SPECIFICATION[key]:
            fail(f"derate {key} {derates[key]} is above the specification's {SPECIFICATION[key]}")
    transitions = settings["transitions_ps"]
    if transitions["data"] > SPECIFICATION["data_transition_ps"]:
        fail(f"data transition {transitions['data']} ps exceeds {SPECIFICATION['data_transition_ps']} ps")
    if transitions["clock"] > SPECIFICATION["clock_transition_ps"]:
        fail(f"clock transition {transitions['clock']} ps exceeds {SPECIFICATION['clock_transition_ps']} ps")
    for key, value in list(derates.items()) + list(transitions.items()):
        if not value > 0:
            fail(f"{key} {value} is not positive")


# OUTPUT FILES
def sram_derates(settings, slow_ratio, fast_ratio):
    late = settings["derates"]["sram_late"]
    early = settings["derates"]["sram_early"]
    scaled_late = math.ceil(late * slow_ratio * 1000) / 1000
    scaled_early = math.floor(early * fast_ratio * 1000) / 1000
    return {
        "slow": (scaled_late, early),
        "typical": (late, early),
        "fast": (late, scaled_early),
        "all": (scaled_late, scaled_early),
    }


def grade_tcl(settings, srams):
    derates = settings["derates"]
    transitions = settings["transitions_ps"]
    names = " ".join(settings["srams"])
    lines = [
        "# CELLS AND NETS",
        f"set_timing_derate -late -cell_delay {derates['cell_late']}",
        f"set_timing_derate -early -cell_delay {derates['cell_early']}",
        f"set_timing_derate -late -net_delay {derates['net_late']}",
        f"set_timing_derate -early -net_delay {derates['net_early']}",
        "",
        "# SRAM MACROS",
        "# Their Liberty is typical only, so the late derate is scaled by the kit's SS/TT",
        "# delay ratio at the slow corner and the early one by FF/TT at the fast corner.",
        "# With several corners in one session both scaled values apply.",
        "if {[info exists ::env(SIGNOFF_ROLE)]} {",
        "  set grade_role $::env(SIGNOFF_ROLE)",
        "} else {",
        "  set grade_role all",
        "}",
        "switch -- $grade_role {",
    ]
    for role in ("slow", "typical", "fast", "all"):
        late, early = srams[role]
        lines.append(f"  {role} {{ set sram_derates {{{late} {early}}} }}")
    lines += [
        "  default { error \"grade: unknown corner role $grade_role\" }",
        "}",
        f"foreach sram_name {{{names}}} {{",
        "  set sram_cells [get_lib_cells -quiet */$sram_name]",
        "  if {[llength $sram_cells] > 0} {",
        "    set_timing_derate -late -cell_delay [lindex $sram_derates 0] $sram_cells",
        "    set_timing_derate -early -cell_delay [lindex $sram_derates 1] $sram_cells",
        "  }",
        "}",
        "",
        "# TRANSITION LIMITS",
        f"set_max_transition {transitions['data']:g} [current_design]",
        f"set_max_transition -clock_path {transitions['clock']:g} [all_clocks]",
        "",
    ]
    return "\n".join(lines)


def rc_tcl(platform):
    rules = read_text(need_file(platform / "rcx_patterns.rules"))
    lines = [f"source {platform / 'setRC.tcl'}", ""]
    lines.append("# SUPPLY LAYERS")
    lines.append("# The platform gives M8 and M9 no resistance, which stops grid analysis.")
    for layer in SUPPLY_LAYERS:
        match = re.search(r"Metal %s RESOVER 0\s+DIST count \d+ width [\d.]+\s+\S+ \S+ \S+ (\S+)"
                          % layer[1:], rules)
        if not match:
            fail(f"{platform / 'rcx_patterns.rules'}: no resistance for {layer}")
        resistance = number(match.group(1), f"{layer} resistance", "rcx_patterns.rules")
        if not 1e-4 < resistance < 1e-1:
            fail(f"{layer} resistance {resistance} kohm/um is implausible")
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6e}")
    return "\n".join(lines) + "\n"


def level_tcl(level):
    signal = "-".join(level["signal_layers"])
    clock = "-".join(level["clock_layers"])
    return "\n".join([
        "# CLOCK WIRES",
        f"set_wire_rc -clock -layers {{{' '.join(level['clock_layers'])}}}",
        "",
        "# ROUTING LAYERS",
        "# For set_routing_layers, once the tracks exist.",
        f"set signal_layers {signal}",
        f"set clock_trunk_layers {clock}",
        "",
    ])


def level_mk(name, level, out):
    prefix = name.upper()
    return "\n".join([
        f"{prefix}_MIN_ROUTING_LAYER = {level['signal_layers'][0]}",
        f"{prefix}_MAX_ROUTING_LAYER = {level['signal_layers'][1]}",
        f"{prefix}_MIN_CLK_ROUTING_LAYER = {level['clock_layers'][0]}",
        f"{prefix}_MAX_CLK_ROUTING_LAYER = {level['clock_layers'][1]}",
        f"{prefix}_LAYERS_TCL = {out / (name + '.layers.tcl')}",
        "",
    ])


def kit_mk(platform, settings, out):
    lines = [f"KIT_PLATFORM = {platform}", f"GRADE_TCL = {out / 'grade.tcl'}",
             f"KIT_RC_TCL = {out / 'rc.tcl'}", ""]
    for role, corner in CORNERS.items():
        files = []
        for vt in settings["vts"]:
            for group, date in settings["libraries"].items():
                files.append(str(library_path(platform, group, vt, corner, date)))
        lines.append(f"KIT_{role.upper()}_LIBS = " + " \\\n  ".join(files))
        lines.append("")
    lines.append("KIT_SRAM_LIBS = " + " ".join(
        str(platform / "lib" / "NLDM" / f"{name}.lib") for name in settings["srams"]))
    lines.append("KIT_SRAM_LEFS = " + " ".join(
        str(platform / "lef" / f"{name}.lef") for name in settings["srams"]))
    return "\n".join(lines) + "\n"


def merge(base, override):
    for key, value in override.items():
        if key not in base:
            fail(f"unknown setting {key}")
        if isinstance(base[key], dict) and isinstance(value, dict) and key not in ("cells", "libraries"):
            merge(base[key], value)
        else:
            base[key] = value
    return base


def main():
    parser = argparse.ArgumentParser(description="End-of-life grade set-up on the installed ASAP7 kit.")
    parser.add_argument("out", type=Path, help="build folder for the kit pieces")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--settings", type=Path, help="JSON that replaces some of the defaults")
    arguments = parser.parse_args()

    try:
        settings = json.loads(json.dumps(DEFAULTS))
        if arguments.settings:
            try:
                override = json.loads(read_text(arguments.settings))
            except ValueError as error:
                fail(f"{arguments.settings}: {error}")
            merge(settings, override)
        platform = arguments.platform.resolve()
        if not platform.is_dir():
            fail(f"missing platform folder {platform}")
        check_grade(settings)

        rows, conditions = measure(platform, settings)
        check_conditions(conditions)
        print(f"{'cell':<24} {'vt':<5} {'TT ps':>7} {'SS/TT':>6} {'FF/TT':>6}")
        for row in rows:
            print(f"{row['cell']:<24} {row['vt']:<5} {row['typical_ps']:7.2f} {row['slow']:6.3f} {row['fast']:6.3f}")
        check_ratios(rows)
        # The SRAMs are scaled by the most extreme cell rather than the mean,
        # because their clocked read path is closest to a flop's clock-to-output,
        # which changes most between corners.
        slow_ratio = max(row["slow"] for row in rows)
        fast_ratio = min(row["fast"] for row in rows)
        print(f"SS/TT delay ratio {slow_ratio:.3f} and FF/TT {fast_ratio:.3f}, the extremes of "
              f"{len(rows)} cells at {settings['slew_ps']:g} ps and {settings['load_ff']:g} fF")

        check_srams(platform, settings, conditions["typical"])
        srams = sram_derates(settings, slow_ratio, fast_ratio)
        print(f"SRAM late derate at SS {srams['slow'][0]}, early derate at FF {srams['fast'][1]}")

        outputs = {
            "grade.tcl": grade_tcl(settings, srams),
            "rc.tcl": rc_tcl(platform),
            "kit.mk": kit_mk(platform, settings, arguments.out),
        }
        for name, level in LEVELS.items():
            for sram in level["srams"]:
                if sram not in settings["srams"]:
                    fail(f"{name} holds {sram}, which the grade does not derate")
            outputs[f"{name}.layers.tcl"] = level_tcl(level)
            outputs[f"{name}.mk"] = level_mk(name, level, arguments.out)
        outputs["grade.json"] = json.dumps({
            "slow_ratio": round(slow_ratio, 4),
            "fast_ratio": round(fast_ratio, 4),
            "sram_derates": srams,
            "settings": settings,
            "cells": rows,
        }, indent=2) + "\n"
    except GradeError as error:
        print(f"grade: FAIL: {error}", file=sys.stderr)
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        temporary = arguments.out / (name + ".tmp")
        temporary.write_text(text)
        temporary.replace(arguments.out / name)
    print(f"grade: wrote {', '.join(sorted(outputs))} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
