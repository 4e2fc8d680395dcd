"""Metal revision ties of a netlist"""

import argparse
import sys
import time

import netlist
import units

TIES = "u_apb_regs.u_metal_revision"
READ_FLOP = "u_apb_regs.prdata_q[{bit}]"
ID_BIT = 8
BITS = 4
DEPTH_LIMIT = 32


def registers_reached(design, cells, instance):
    """Registers and macros that an instance's outputs reach through logic"""
    reached = set()
    frontier = set(design.outputs_of[instance])
    seen = set(frontier)
    for _ in range(DEPTH_LIMIT):
        following = set()
        for net in frontier:
            for load, _ in design.loads.get(net, []):
                cell = cells[design.masters[load]]
                if cell.register or cell.macro:
                    reached.add(load)
                    continue
                for output in design.outputs_of[load] - seen:
                    seen.add(output)
                    following.add(output)
        if not following:
            break
        frontier = following
    return reached


def main():
    parser = argparse.ArgumentParser(description="Read the metal revision from the tie cells that drive ID[11:8]")
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("--libs", required=True, help="Liberty files, for the pin directions")
    parser.add_argument("--expect", type=int, required=True, help="metal revision that the ties must give")
    args = parser.parse_args()

    print(f"revision-ties: reading {args.netlist}", flush=True)
    start = time.time()
    try:
        cells = units.read_liberty(args.libs.split())
        design = units.design_from_verilog(args.netlist, cells)
    except (OSError, netlist.NetlistError, units.UnitError) as error:
        print(f"revision-ties: FAIL, {error}")
        return 1

    # Find which tie of each bit reaches the read flop, and that its partner is open
    faults = []
    revision = 0
    for bit in range(BITS):
        flop = READ_FLOP.format(bit=ID_BIT + bit)
        driving = []
        for level, kind in ((0, "lo"), (1, "hi")):
            tie = f"{TIES}.u_{kind}{bit}"
            if tie not in design.masters:
                faults.append(f"no tie cell {tie}")
                continue
            loads = sum(len(design.loads.get(net, [])) for net in design.outputs_of[tie])
            reaches = any(name.startswith(flop) for name in registers_reached(design, cells, tie))
            print(f"revision-ties: bit {bit}: {tie} ({design.masters[tie]}), fan-out {loads}"
                  f"{', reaches ' + flop if reaches else ''}")
            if reaches:
                driving.append(level)
            elif loads:
                faults.append(f"{tie} has a fan-out of {loads} but does not reach {flop}")
        if len(driving) != 1:
            faults.append(f"bit {bit} reaches {flop} from {len(driving)} ties, expected exactly one")
            continue
        revision |= driving[0] << bit

    seconds = time.time() - start
    if not faults and revision != args.expect:
        faults.append(f"the ties give metal revision {revision}, expected {args.expect}")
    if faults:
        for fault in faults:
            print(f"revision-ties: {fault}")
        print(f"revision-ties: FAIL, the netlist does not give metal revision {args.expect} ({seconds:.0f} s)")
        return 1
    print(f"revision-ties: PASS, the ties give metal revision {revision} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
