#!/usr/bin/env python3
"""Flat timing of the eight-lane derivative at each corner and mode"""

import argparse
import math
import os
import subprocess
import sys
import time

LATENCY_GROUPS = ["top", "tiles"] + [f"lane{lane}" for lane in range(8)]
NUMBERS = ["unannotated_drivers", "unannotated_loaded_drivers", "partially_unannotated_drivers", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
           "hold_tns_ps", "boundary_setup_wns_ps", "boundary_hold_wns_ps"]


class Unparsed(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unparsed(f"{where}: {text!r} is no number") from None
    if not math.isfinite(value):
        raise Unparsed(f"{where}: {text} is no finite number")
    return value


def read_part(path, corner, mode):
    """Figures of one session, refusing any line that is not one of them"""
    figures = {"paths": {"setup": [], "hold": []}, "latency": {}}
    ended = False
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            words = line.split()
            if not words:
                continue
            key = words[0]
            if ended:
                raise Unparsed(f"{where}: a line after the end")
            if key == "end" and len(words) == 1:
                ended = True
            elif key in ("corner", "mode") and len(words) == 2:
                figures[key] = words[1]
            elif key in NUMBERS and len(words) == 2:
                figures[key] = number(words[1], where)
            elif key in ("boundary_setup_path", "boundary_hold_path") and len(words) == 4:
                figures["paths"][key.split("_")[1]].append((number(words[1], where), words[2], words[3]))
            elif key == "unannotated_driver" and len(words) == 2:
                figures.setdefault("unannotated", []).append(words[1])
            elif key in ("worst_setup_path", "worst_hold_path") and len(words) == 4:
                figures[key] = (number(words[1], where), words[2], words[3])
            elif key.startswith("latency_") and key[8:] in LATENCY_GROUPS and len(words) == 9:
                values = [number(word, where) for word in words[1:]]
                figures["latency"][key[8:]] = {"early": values[0:4], "late": values[4:8]}
            else:
                raise Unparsed(f"{where}: unparsed line: {line.strip()}")
    if not ended:
        raise Unparsed(f"{path} ends before its last line")
    missing = [key for key in NUMBERS + ["corner", "mode", "worst_setup_path", "worst_hold_path"] if key not in figures]
    missing += [f"latency_{group}" for group in LATENCY_GROUPS if group not in figures["latency"]]
    missing += [f"boundary_{check}_path" for check in ("setup", "hold") if not figures["paths"][check]]
    if missing:
        raise Unparsed(f"{path} lacks {', '.join(missing)}")
    if (figures["corner"], figures["mode"]) != (corner, mode):
        raise Unparsed(f"{path} is of {figures['corner']} {figures['mode']}, not {corner} {mode}")
    return figures


def run_sessions(args, sessions):
    """Run the sessions, a few side by side, and return the exit status of each"""
    waiting = list(sessions)
    running = {}
    statuses = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            corner, mode, env = waiting.pop(0)
            log = open(os.path.join(args.work, f"{corner}_{mode}.log"), "w")
            command = [args.tool, "-no_init", "-threads", str(args.threads), "-exit", "scripts/dpd8_flat_timing.tcl"]
            print(f"flat-timing: {corner} {mode}: running, log in {log.name}", flush=True)
            running[(corner, mode)] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env), log)
        time.sleep(2)
        for key, (process, log) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            statuses[key] = process.returncode
            del running[key]
            with open(log.name) as handle:
                for line in handle:
                    if line.startswith("flat-timing:"):
                        print(line.rstrip(), flush=True)
    return statuses


def write_report(path, results, args):
    lines = ["Flat timing of almach_dpd8", "", f"Top netlist  {args.top_netlist}", f"Tile netlist {args.tile_netlist}"]
    for corner, top_spef, tile_spef in args.corner:
        lines.append(f"Parasitics {corner}: top {top_spef}, tile {tile_spef} under each tile instance")
    lines += ["", "Slack (ps)", "",
              f"{'corner':<7}{'mode':<7}{'setup WNS':>10}{'setup TNS':>11}{'hold WNS':>10}{'hold TNS':>10}"
              f"{'boundary setup':>16}{'boundary hold':>15}{'no parasitics':>15}"]
    for (corner, mode), figures in results.items():
        lines.append(f"{corner:<7}{mode:<7}{figures['setup_wns_ps']:>10.1f}{figures['setup_tns_ps']:>11.1f}"
                     f"{figures['hold_wns_ps']:>10.1f}{figures['hold_tns_ps']:>10.1f}"
                     f"{figures['boundary_setup_wns_ps']:>16.1f}{figures['boundary_hold_wns_ps']:>15.1f}"
                     f"{int(figures['unannotated_loaded_drivers'] + figures['partially_unannotated_drivers']):>15}")
    lines += ["", "Clock latency of the registers (ps): count, least, mean, most", ""]
    for (corner, mode), figures in results.items():
        latency = figures["latency"]
        for group in LATENCY_GROUPS:
            early = latency[group]["early"]
            late = latency[group]["late"]
            lines.append(f"{corner:<4}{mode:<7}{group:<7} early {int(early[0]):>6} {early[1]:>7.1f} {early[2]:>7.1f} "
                         f"{early[3]:>7.1f}   late {int(late[0]):>6} {late[1]:>7.1f} {late[2]:>7.1f} {late[3]:>7.1f}")
        lines.append(f"{corner:<4}{mode:<7}tiles against the top: early {latency['tiles']['early'][2] - latency['top']['early'][2]:+.1f}, "
                     f"late {latency['tiles']['late'][2] - latency['top']['late'][2]:+.1f}")
        lines.append("")
    lines += ["Worst paths that start or end in a tile (ps)", ""]
    for (corner, mode), figures in results.items():
        for check in ("setup", "hold"):
            slack, start, end = figures[f"worst_{check}_path"]
            lines.append(f"{corner} {mode} {check}, worst of all paths {slack:.1f} from {start} to {end}:")
            for slack, start, end in figures["paths"][check]:
                lines.append(f"  {slack:>8.1f}  {start} -> {end}")
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="timing tool that runs OpenSTA's commands")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TOP_SPEF", "TILE_SPEF"),
                        help="corner with its parasitics; its libraries are in FLAT_LIBS_NAME (repeatable)")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--unannotated-limit", type=int, default=0,
                        help="most drivers with loads that may lack parasitics, whole or in part, in each session")
    parser.add_argument("--liberty-root", help="folder of sign-off's edited copies of the libraries, by their full paths")
    parser.add_argument("--parts", action="store_true", help="read the figures of earlier sessions without running them")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Check the inputs
    inputs = [args.top_netlist, args.tile_netlist, "scripts/dpd8_flat_timing.tcl"]
    sessions = []
    for corner, top_spef, tile_spef in args.corner:
        libraries = os.environ.get(f"FLAT_LIBS_{corner}", "").split()
        if not libraries and not args.parts:
            print(f"flat-timing: FAIL, FLAT_LIBS_{corner} names no libraries")
            return 1

        # Take sign-off's copy of a library where it edited one
        # Sign-off drops the conditions of the clock gates' arcs, so that a gate whose enable is held still passes the clock.
        if args.liberty_root:
            edited = [os.path.join(args.liberty_root, os.path.abspath(path).lstrip("/")) for path in libraries]
            libraries = [copy if os.path.isfile(copy) else path for copy, path in zip(edited, libraries)]
            print(f"flat-timing: {corner}: {sum(path in edited for path in libraries)} libraries from {args.liberty_root}",
                  flush=True)
        inputs += [top_spef, tile_spef] + libraries
        for mode, sdc in args.mode:
            inputs.append(sdc)
            env = dict(os.environ, TIMING_CORNER=corner, TIMING_MODE=mode, TIMING_LIBS=" ".join(libraries),
                       TIMING_TOP_NETLIST=args.top_netlist, TIMING_TILE_NETLIST=args.tile_netlist,
                       TIMING_TOP_SPEF=top_spef, TIMING_TILE_SPEF=tile_spef, TIMING_SDC=sdc,
                       TIMING_PATHS=str(args.paths),
                       TIMING_PART=os.path.join(args.work, f"{corner}_{mode}.txt"),
                       TIMING_PATHS_FILE=os.path.join(args.work, f"{corner}_{mode}_paths"))
            sessions.append((corner, mode, env))
    missing = [] if args.parts else [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"flat-timing: {path} does not exist")
        print(f"flat-timing: FAIL, {len(missing)} {'input is' if len(missing) == 1 else 'inputs are'} missing")
        return 1

    # Time each corner in a session of its own
    # With several corners in one session, a clock latency mixes the slow and the fast corner.
    statuses = {}
    if not args.parts:
        statuses = run_sessions(args, sessions)
    failures = []
    results = {}
    for corner, mode, env in sessions:
        if statuses.get((corner, mode), 0) != 0:
            failures.append(f"the {corner} {mode} session stopped with exit {statuses[(corner, mode)]}")
            continue
        try:
            results[(corner, mode)] = read_part(env["TIMING_PART"], corner, mode)
        except (OSError, Unparsed) as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"flat-timing: {failure}")
        print(f"flat-timing: FAIL, no figures from {len(failures)} of {len(sessions)} sessions")
        return 1

    # Judge the figures
    report = os.path.join(args.work, "report.txt")
    write_report(report, results, args)
    for (corner, mode), figures in results.items():
        latency = figures["latency"]
        print(f"flat-timing: {corner} {mode}: setup {figures['setup_wns_ps']:.1f} ps (boundary "
              f"{figures['boundary_setup_wns_ps']:.1f}), hold {figures['hold_wns_ps']:.1f} ps (boundary "
              f"{figures['boundary_hold_wns_ps']:.1f}), tile registers {latency['tiles']['late'][2] - latency['top']['late'][2]:+.1f} ps "
              f"late and {latency['tiles']['early'][2] - latency['top']['early'][2]:+.1f} ps early against the top's")
        for check in ("setup", "hold"):
            if figures[f"{check}_wns_ps"] < 0:
                slack, start, end = figures[f"worst_{check}_path"]
                failures.append(f"{corner} {mode} {check} slack {slack:.1f} ps from {start} to {end}, "
                                f"worst boundary path {figures[f'boundary_{check}_wns_ps']:.1f} ps")
        lacking = figures["unannotated_loaded_drivers"] + figures["partially_unannotated_drivers"]
        if lacking > args.unannotated_limit:
            names = ", ".join(figures.get("unannotated", [])[:3])
            failures.append(f"{corner} {mode}: {int(figures['unannotated_loaded_drivers'])} drivers with loads have no "
                            f"parasitics{' (' + names + ')' if names else ''} and "
                            f"{int(figures['partially_unannotated_drivers'])} reach only some loads by them, "
                            f"over {args.unannotated_limit}")
    print(f"flat-timing: report in {report}")
    if failures:
        for failure in failures:
            print(f"flat-timing: {failure}")
        print(f"flat-timing: FAIL, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        return 1
    print(f"flat-timing: PASS, no negative slack at {', '.join(f'{corner} {mode}' for corner, mode in results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
