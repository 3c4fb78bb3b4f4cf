#!/usr/bin/env python3
# Copy of a netlist with one scan chain broken

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

from scan_shift import (DEFAULT_WORK, Design, NetlistError, Tracer, bit_names, cell_models,  # noqa: E402
                        read_netlists, read_port_directions)


def net_text(module, net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


def instance_text(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan chain cut or shortened.")
    parser.add_argument("level", help="module that holds the chain")
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("output", help="path of the broken copy")
    parser.add_argument("--chain", type=int, default=0, help="chain to break")
    parser.add_argument("--mode", choices=("cut", "skip", "enable"), default="cut",
                        help="cut: feed the scan input of one flop from its own data input; "
                             "skip: feed it from the scan input of the flop before, which drops that flop; "
                             "enable: tie the scan enable of one flop low")
    parser.add_argument("--position", type=int, help="flop along the chain, 0 at scan_in (default the middle)")
    arguments = parser.parse_args()
    work = os.path.join(DEFAULT_WORK, "break")
    os.makedirs(work, exist_ok=True)

    # Trace the chain to find the flop and its neighbour
    try:
        modules = read_netlists([arguments.netlist])
        design = Design(modules, read_port_directions(cell_models(work)))
        module = modules[arguments.level]
        port = "scan_out[%d]" % arguments.chain
        if port not in bit_names("scan_out", module.ranges):
            raise NetlistError("%s has no port %s" % (arguments.level, port))
        traced = Tracer(design).chain(arguments.level, port)
    except (NetlistError, KeyError) as error:
        print("break: ERROR %s" % error)
        return 2
    flops = [cell for cell in traced["cells"] if cell["kind"] == "flop" and "/" not in cell["name"]]
    if len(flops) < 3:
        print("break: ERROR chain %d has only %d flops of its own" % (arguments.chain, len(flops)))
        return 2
    position = arguments.position if arguments.position is not None else len(flops) // 2
    position = max(1, min(position, len(flops) - 1))
    target = flops[position]["instance"]
    pin_name = "SCE" if arguments.mode == "enable" else "SCD"
    if arguments.mode == "cut":
        new_net = target.bits["D"]
    elif arguments.mode == "skip":
        new_net = flops[position - 1]["instance"].bits["SCD"]
    else:
        low = [net for net, driver in module.drivers.items()
               if driver[0] not in ("port", "assign") and driver[0].master.startswith("sg13g2_tielo")]
        if not low:
            print("break: ERROR %s has no tie-low cell" % arguments.level)
            return 2
        new_net = low[0]
    old_net = target.bits[pin_name]

    # Rewrite that one pin of the flop
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\b%s\s+%s\s*\(" % (re.escape(target.master), re.escape(instance_text(target.name))), text)
    if not start:
        print("break: ERROR cannot find %s in %s" % (target.name, arguments.netlist))
        return 2
    end = text.index(";", start.end())
    statement = text[start.start():end]
    pin = ".%s(%s)" % (pin_name, net_text(module, old_net))
    if statement.count(pin) != 1:
        print("break: ERROR cannot find %s on %s" % (pin, target.name))
        return 2
    statement = statement.replace(pin, ".%s(%s)" % (pin_name, net_text(module, new_net)))
    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print("break: chain %d, flop %d of %d (%s): %s moved from %s to %s" % (
        arguments.chain, position, len(flops), target.name, pin_name, old_net, new_net))
    print("break: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
