import re
import sys

BUS_NAME = re.compile(r"top_bus_\d+$")
UNIT_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def net_of(node, names):
    net = node.rsplit(":", 1)[0] if ":" in node else node
    return names.get(net, net.lstrip("*"))


def main():
    if len(sys.argv) != 4:
        print("FAIL m7 bus spef: usage: m7_bus_spef.py IN.spef OUT.spef FACTOR")
        return 1
    source, target = sys.argv[1], sys.argv[2]
    factor = float(sys.argv[3])

    names = {}
    cap_unit = None
    section = None
    net = None
    block = []
    added = 0.0
    entries = 0
    coupled = set()
    coupling_ff = 0.0

    # A net's lines are held until its end, so that its total can take the added coupling. The bus nets are
    # dropped because they have no pins, and OpenSTA refuses a net with an empty connection section.
    def flush(output):
        nonlocal block, added
        if net and BUS_NAME.match(net):
            block = []
            added = 0.0
            return
        if block and added:
            fields = block[0].split()
            fields[2] = f"{float(fields[2]) + added:.6g}"
            block[0] = " ".join(fields) + "\n"
        output.writelines(block)
        block = []
        added = 0.0

    with open(source) as spef, open(target, "w") as output:
        for line in spef:
            fields = line.split()
            keyword = fields[0] if fields else ""

            if keyword == "*C_UNIT":
                cap_unit = float(fields[1]) * UNIT_FF[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif section == "names" and keyword.startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif keyword == "*D_NET":
                flush(output)
                section = "net"
                net = net_of(fields[1], names)
            elif keyword == "*CAP":
                section = "cap"
            elif keyword in ("*RES", "*CONN", "*INDUC"):
                section = "net"
            elif keyword == "*END":
                block.append(line)
                flush(output)
                section = None
                continue
            elif section == "cap" and len(fields) == 4:
                first = net_of(fields[1], names)
                second = net_of(fields[2], names)
                buses = [bool(BUS_NAME.match(name)) for name in (first, second)]
                if buses[0] != buses[1]:
                    value = float(fields[3])
                    fields[3] = f"{value * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    added += value * (factor - 1)
                    entries += 1
                    if not BUS_NAME.match(net):
                        coupled.add(net)
                        coupling_ff += value

            if section in ("net", "cap"):
                block.append(line)
            else:
                output.write(line)
        flush(output)

    if cap_unit is None:
        print(f"FAIL m7 bus spef: no *C_UNIT in {source}")
        return 1
    if entries == 0 or not coupled:
        print(f"FAIL m7 bus spef: no coupling to a top_bus net in {source}")
        return 1
    print(f"m7 bus spef: {len(coupled)} block nets coupled to a bus, {coupling_ff * cap_unit:.1f} fF, "
          f"{entries} entries scaled by {factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
