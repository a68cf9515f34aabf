#!/usr/bin/env python3
import sys

# A run-time copy of the testbench whose first workload phase takes its latency mix from +lat1, +lat2 and +lat3
# (thousandths). The bench itself is locked, so it is copied, and everything else in it stays as it is.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

phase = 'sustained_phase("workload 90/5/5", 900, 50, 50, 300, 5000,'
mixed = ('sustained_phase($sformatf("workload %0d/%0d/%0d", rate_share[1], rate_share[2], rate_share[3]), '
         'rate_share[1], rate_share[2], rate_share[3], 300, 5000,')
label = "  // sustained traffic for throughput and power\n"
shares = ("  int rate_share [1:3];\n"
          "\n"
          "  initial begin\n"
          "    rate_share = '{900, 50, 50};\n"
          '    void\'($value$plusargs("lat1=%d", rate_share[1]));\n'
          '    void\'($value$plusargs("lat2=%d", rate_share[2]));\n'
          '    void\'($value$plusargs("lat3=%d", rate_share[3]));\n'
          "  end\n"
          "\n")

for old, count in ((phase, text.count(phase)), (label, text.count(label))):
    if count != 1:
        sys.exit(f"rates bench: FAIL, {source} holds {count} copies of {old.strip()!r}, not one")
text = text.replace(phase, mixed).replace(label, shares + label)
open(target, "w").write(text)
print(f"rates bench: {target} takes the first workload mix from +lat1, +lat2 and +lat3")
