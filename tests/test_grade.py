#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "grade.py"
CASES = ROOT / "tests" / "cases" / "grade"
BASE = CASES / "base"
PROBE = ROOT / "tests" / "cases" / "grade_sta" / "probe.tcl"
OUTPUTS = ["grade.tcl", "rc.tcl", "kit.mk", "grade.json",
           "dpx_slice.layers.tcl", "dpx_slice.mk", "dpx_top.layers.tcl", "dpx_top.mk"]


def deep_update(base, override):
    for key, value in override.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict) and key not in ("cells", "libraries"):
            deep_update(base[key], value)
        else:
            base[key] = value
    return base


def run(platform, settings, out):
    command = [sys.executable, str(SCRIPT), str(out), "--platform", str(platform)]
    if settings is not None:
        command += ["--settings", str(settings)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def prepare(case, work):
    spec = json.loads((case / "case.json").read_text())
    platform = work / "platform"
    shutil.copytree(BASE / "platform", platform)
    overlay = case / "platform"
    if overlay.is_dir():
        shutil.copytree(overlay, platform, dirs_exist_ok=True)
    for relative in spec.get("remove", []):
        (platform / relative).unlink()
    if spec.get("platform") == "absent":
        platform = work / "absent"
    settings = deep_update(json.loads((BASE / "settings.json").read_text()), spec.get("settings", {}))
    settings_path = work / "settings.json"
    settings_path.write_text(json.dumps(settings))
    if "settings_file" in spec:
        settings_path = case / spec["settings_file"]
    return spec, platform, settings_path


def good_run(name, platform, settings, work):
    out = work / "kit"
    result = run(platform, settings, out)
    missing = [output for output in OUTPUTS if not (out / output).is_file()]
    if result.returncode != 0 or missing:
        return f"{name}: exit {result.returncode}, missing {missing}\n{result.stderr.strip()}"
    grade = (out / "grade.tcl").read_text()
    figures = json.loads((out / "grade.json").read_text())
    late, early = figures["sram_derates"]["slow"][0], figures["sram_derates"]["fast"][1]
    if late < 1.16 or early > 0.90 or "set_max_transition -clock_path 60" not in grade:
        return f"{name}: grade figures off (SRAM late {late}, early {early})"
    print(f"pass  {name}: SS/TT {figures['slow_ratio']}, FF/TT {figures['fast_ratio']}")
    return None


def role_run(kit, out, role):
    environment = dict(os.environ, SIGNOFF_ROLE=role, GRADE_TCL=str(out / "grade.tcl"),
                       CELL_LIB=str(kit / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"),
                       SRAM_LIB=str(kit / "lib" / "NLDM" / "fakeram7_256x32.lib"))
    if shutil.which("sta") is None:
        return None, subprocess.CompletedProcess([], 1, "", "OpenSTA (sta) is not on PATH")
    result = subprocess.run(["sta", "-no_init", "-exit", str(PROBE)], capture_output=True, text=True,
                            env=environment, timeout=120)
    for line in result.stdout.splitlines():
        if line.startswith("sram_delay_ps "):
            return [float(value) for value in line.split()[1:]], result
    return None, result


def derate_check(kit, out):
    figures = json.loads((out / "grade.json").read_text())["sram_derates"]
    delays = {}
    for role in ("typical", "slow", "fast", "all"):
        delays[role], result = role_run(kit, out, role)
        if delays[role] is None:
            return f"grade.tcl at role {role}: no delay from OpenSTA\n{result.stdout[-400:]}{result.stderr[-400:]}"
    base = delays["typical"][0] / figures["typical"][0]
    if abs(delays["typical"][1] - base * figures["typical"][1]) > 0.1:
        return "grade.tcl: typical early SRAM delay does not follow its derate"
    for role in ("slow", "fast", "all"):
        expected = [base * figures[role][0], base * figures[role][1]]
        if any(abs(got - want) > 0.1 for got, want in zip(delays[role], expected)):
            return f"grade.tcl at role {role}: SRAM delays {delays[role]}, expected {expected}"
    delay, result = role_run(kit, out, "bogus")
    if delay is not None or "unknown corner role bogus" not in result.stdout + result.stderr:
        return "grade.tcl accepted an unknown corner role"
    print(f"pass  grade.tcl in OpenSTA: SRAM delay {delays['slow'][0]:.1f} ps late at SS, "
          f"{delays['fast'][1]:.1f} ps early at FF, unknown role refused")
    return None


def main():
    misses = []
    cases = sorted(path for path in CASES.iterdir() if path.is_dir() and path.name != "base")
    if not cases:
        misses.append("no bad-input cases found")

    with tempfile.TemporaryDirectory() as temporary:
        miss = good_run("base", BASE / "platform", BASE / "settings.json", Path(temporary))
        if miss:
            misses.append(miss)

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    with tempfile.TemporaryDirectory() as temporary:
        miss = good_run("installed kit", kit, None, Path(temporary))
        if not miss:
            miss = derate_check(kit, Path(temporary) / "kit")
        if miss:
            misses.append(miss)

    for case in cases:
        with tempfile.TemporaryDirectory() as temporary:
            work = Path(temporary)
            spec, platform, settings = prepare(case, work)
            result = run(platform, settings, work / "kit")
            written = [name for name in OUTPUTS if (work / "kit" / name).exists()]
            if result.returncode == 0:
                misses.append(f"{case.name}: passed, expected '{spec['expect']}'")
            elif spec["expect"] not in result.stderr or "Traceback" in result.stderr:
                misses.append(f"{case.name}: failed without '{spec['expect']}'\n{result.stderr.strip()}")
            elif written:
                misses.append(f"{case.name}: failed but wrote {written}")
            else:
                print(f"pass  {case.name}: {result.stderr.strip().splitlines()[-1]}")

    for miss in misses:
        print(f"MISS  {miss}")
    total = len(cases) + 3
    print(f"{total - len(misses)} of {total} grade tests pass")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
