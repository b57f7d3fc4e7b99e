# Scan structure check
# Run as: openroad -python -exit flow/check_scan.py DATABASE.odb

import math
import os
import sys

import odb

CHAINS = 16
SLACK = 2
# Flops with an asynchronous clear, for which ASAP7 has no scan flop
EXEMPT = ("u_reset_sync/", "u_reset_sync_ports/", "u_ring/config_request_reg", "u_ring/status_request_reg")


def master_name(inst):
    return inst.getMaster().getName()


def is_buffer(inst):
    return master_name(inst).startswith(("BUF", "HB"))


def is_flop(inst):
    return master_name(inst).startswith(("DFF", "SDF"))


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def buffered(net):
    """The net and every net that buffers drive from it."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.append(current)
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                stack.extend(output_nets(iterm.getInst()))
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """The clock port behind a clock pin, through clock gates, buffers and inverters."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return "unclocked"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return "unclocked"
        inst = source.getInst()
        name = master_name(inst)
        if name.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif name.startswith(("BUF", "HB", "INV", "CKINV")):
            iterm = inst.findITerm("A")
        else:
            return "unclocked"
    return "unclocked"


def successors(net):
    """Scan inputs and output ports that a net reaches through buffers and lockup latches."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, latched = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), latched))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if master_name(inst).startswith("SDF") and pin == "SI":
                found.append(("flop", inst, latched))
            elif is_buffer(inst):
                stack.extend((next_net, latched) for next_net in output_nets(inst))
            elif master_name(inst).startswith("DLL") and pin == "D":
                stack.extend((next_net, True) for next_net in output_nets(inst))
    return found


def first_stage(inst, clocks):
    """True if D comes from a flop of another clock through at most two gates."""
    own = clocks[inst.getName()]
    frontier = [inst.findITerm("D").getNet()]
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            source = driver(net)
            if source is None:
                continue
            other = source.getInst()
            if other.getName() in clocks:
                if clocks[other.getName()] != own:
                    return True
            elif not master_name(other).startswith(("DFF", "SDF", "DLL", "DHL", "ICG")):
                following.extend(iterm.getNet() for iterm in other.getITerms() if iterm.isInputSignal())
        frontier = following
    return False


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit flow/check_scan.py DATABASE.odb")
        return 1
    if not os.path.isfile(sys.argv[1]):
        print(f"check_scan: FAIL no database {sys.argv[1]}")
        return 1
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        print(f"check_scan: cannot read {sys.argv[1]}")
        return 1
    block = database.getChip().getBlock()
    print(f"check_scan: reading {sys.argv[1]}")
    failures = []

    # Scan enable and its buffers
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        print("check_scan: FAIL no scan_en net")
        return 1
    enable_nets = {net.getName() for net in buffered(port.getNet())}

    # Every clock gate's SE on scan_en
    gates = [inst for inst in block.getInsts() if master_name(inst).startswith("ICG")]
    for gate in gates:
        net = gate.findITerm("SE").getNet()
        if net is None or net.getName() not in enable_nets:
            where = net.getName() if net else "nothing"
            failures.append(f"clock gate {gate.getName()} has SE on {where}, not on scan_en")
    print(f"check_scan: {len(gates)} clock gates checked")

    # Flops, their clocks and scan enables
    flops = {}
    clocks = {}
    for inst in block.getInsts():
        if not is_flop(inst) or inst.getName().startswith(EXEMPT):
            continue
        flops[inst.getName()] = inst
        clocks[inst.getName()] = clock_root(inst.findITerm("CLK"))
        if not master_name(inst).startswith("SDF"):
            failures.append(f"flop {inst.getName()} ({master_name(inst)}) is not a scan flop")
        else:
            net = inst.findITerm("SE").getNet()
            if net is None or net.getName() not in enable_nets:
                failures.append(f"flop {inst.getName()} has SE off scan_en")
    limit = math.ceil(len(flops) / CHAINS) + SLACK
    print(f"check_scan: {len(flops)} flops outside {', '.join(EXEMPT)}, chain limit {limit}")

    # Walk each chain from scan_in to scan_out
    on_chain = set()
    for index in range(CHAINS):
        head = block.findBTerm(f"scan_in[{index}]")
        if head is None or head.getNet() is None:
            failures.append(f"chain {index}: scan_in[{index}] drives nothing")
            continue
        net = head.getNet()
        length = 0
        lockups = 0
        previous = None
        while True:
            reached = successors(net)
            if len(reached) != 1:
                names = [item[1] if item[0] == "port" else item[1].getName() for item in reached]
                failures.append(f"chain {index}: after {length} flops the chain reaches {len(reached)} scan inputs or ports {names[:4]}")
                break
            kind, target, latched = reached[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    failures.append(f"chain {index}: ends on {target}")
                if previous is not None and first_stage(previous, clocks):
                    failures.append(f"chain {index}: ends on synchronizer first stage {previous.getName()}")
                break
            name = target.getName()
            if name in on_chain:
                failures.append(f"chain {index}: {name} is reached twice")
                break
            if previous is not None and clocks[previous.getName()] != clocks[name]:
                if latched:
                    lockups += 1
                else:
                    failures.append(f"chain {index}: {previous.getName()} to {name} changes clock without a lockup latch")
            on_chain.add(name)
            length += 1
            previous = target
            net = target.findITerm("QN").getNet()
            if net is None:
                failures.append(f"chain {index}: {name} has no QN net")
                break
        if length > limit:
            failures.append(f"chain {index}: {length} flops, over the limit of {limit}")
        print(f"check_scan: chain {index}: {length} flops, {lockups} lockup latches")

    # Every flop on a chain
    missing = sorted(set(flops) - on_chain)
    if missing:
        failures.append(f"{len(missing)} flops on no chain, such as {', '.join(missing[:5])}")

    for failure in failures[:40]:
        print(f"check_scan: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_scan: FAIL and {len(failures) - 40} more")
    print(f"check_scan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
