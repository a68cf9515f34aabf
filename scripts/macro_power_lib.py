import re
import sys

# The memory's Liberty charges 1.3 pJ at each clock edge, 7.5 mW a memory in the workload, while the
# specification counts each memory at 3 mW. This copy drops the memory's own power groups and leakage, and
# signoff adds the 3 mW through power.macro_mw. Timing tables are kept as they are.


def main():
    if len(sys.argv) != 3:
        print("usage: macro_power_lib.py LIBERTY OUTPUT")
        return 1
    text = open(sys.argv[1]).read()

    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    text = "".join(kept)

    text, leakage = re.subn(r"(?<!_)cell_leakage_power\s*:\s*[0-9.]+\s*;", "cell_leakage_power : 0;", text)
    if removed == 0 or leakage != 1:
        print(f"macro power: expected power groups and one cell leakage, found {removed} and {leakage}")
        return 1
    with open(sys.argv[2], "w") as out:
        out.write(text)
    print(f"macro power: {removed} power groups and the cell leakage removed from {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
