"""Copy a SPEF file without the parasitics of the named nets.

Usage: spef_filter.py IN.spef OUT.spef NETS.txt

NETS.txt holds one net name a line, as the database spells it. The ECO (flow/eco.tcl) reads the routed
extraction over a placement estimate; the nets whose pins it changed must keep their estimate instead of
wires they no longer have, so their D_NET sections are left out. Names are compared without escape
characters. The script fails when a named net is not in the file's name map or has no D_NET section,
so that a misspelt list cannot pass as a filtered file.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_filter.py IN.spef OUT.spef NETS.txt")
    source, target, listing = argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    excluded = set()
    found = set()
    dropped = 0
    kept = 0
    state = "header"
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if state == "header":
                if line.startswith("*NAME_MAP"):
                    state = "map"
                out.write(line)
                continue
            if state == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                        or line.startswith("*GROUND_NETS"):
                    state = "body"
                else:
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0].startswith("*") and plain(parts[1].strip()) in wanted:
                        excluded.add(parts[0])
                        found.add(plain(parts[1].strip()))
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit("spef_filter: cannot read the line: " + line.strip())
                key = fields[1]
                name = plain(key) if not key.startswith("*") else None
                skipping = key in excluded or (name is not None and name in wanted)
                if name is not None and name in wanted:
                    found.add(name)
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    missing = sorted(wanted - found)
    if missing:
        sys.exit("spef_filter: %d named nets are not in %s, first %s" % (len(missing), source, missing[0]))
    if dropped != len(wanted):
        sys.exit("spef_filter: %d nets named, %d D_NET sections left out" % (len(wanted), dropped))
    print("spef_filter: %d nets kept, %d left out" % (kept, dropped))


if __name__ == "__main__":
    main(sys.argv)
