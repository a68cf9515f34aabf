#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="deepest displaced-result queue that one issue port can need")
parser.add_argument("rtl", help="the broadcast unit, whose queue_valid vector gives the capacity")
parser.add_argument("--capacity", type=int, help="use this capacity instead of the RTL's")
arguments = parser.parse_args()

declaration = re.search(r"logic\s*\[(\d+):0\]\s*queue_valid\s*;", open(arguments.rtl).read())
if declaration is None:
    sys.exit(f"displacement queue: FAIL, no queue_valid declaration in {arguments.rtl}")
capacity = int(declaration.group(1)) + 1
if arguments.capacity is not None:
    capacity = arguments.capacity

# Every grant sequence on one port is explored: slot s is claimed by a latency-1 grant from s-1, a latency-2
# grant from s-2 and a latency-3 grant from s-3, and a slot without a claim drains one result. A flush only
# removes claims and queued results, so it cannot deepen the queue.
start = ((0, 0, 0), 0)
seen = {start}
frontier = [start]
deepest = 0
while frontier:
    following = []
    for history, depth in frontier:
        for latency in range(4):
            recent = (latency,) + history[:2]
            claims = int(recent[0] == 1) + int(recent[1] == 2) + int(recent[2] == 3)
            if claims == 0:
                next_depth = max(depth - 1, 0)
            else:
                next_depth = depth + claims - 1
            deepest = max(deepest, next_depth)
            state = (recent, next_depth)
            if state not in seen and next_depth <= capacity + 3:
                seen.add(state)
                following.append(state)
    frontier = following

print(f"displacement queue: {len(seen)} states, deepest {deepest}, capacity {capacity}")
if deepest > capacity:
    sys.exit("displacement queue: FAIL, the queue can overflow")
print("displacement queue: PASS")
