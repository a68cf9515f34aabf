#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

parser = argparse.ArgumentParser(description="deepest queue of waiting results that the four issue ports can need")
parser.add_argument("rtl", help="the broadcast unit, whose QUEUE parameter gives the capacity")
parser.add_argument("--capacity", type=int, help="use this capacity instead of the RTL's")
arguments = parser.parse_args()

source = open(arguments.rtl).read()
declaration = re.search(r"localparam\s+int\s+QUEUE\s*=\s*(\d+)\s*;", source)
if declaration is None:
    sys.exit(f"result queue: FAIL, no QUEUE parameter in {arguments.rtl}")
capacity = int(declaration.group(1))
if arguments.capacity is not None:
    capacity = arguments.capacity

# Every sequence of grant latencies on every set of enabled ports is explored (latency 0 is a cycle without a
# grant, or a grant without a broadcast). The slot decided in a cycle is claimed on each port by a latency-1 grant
# of that cycle, a latency-2 grant of the cycle before and a latency-3 grant of the one before that. A latency-1
# claim takes its own port's slot, and the other enabled slots carry the queue and then the longer claims. Only
# counts matter, so a port is its last two latencies and the ports are a sorted tuple. A flush can only remove
# results, and one that it squashes still takes its place in the deciding cycle, so flushes are left out.
deepest = 0
most_items = 0
states = 0
for ports in range(1, 5):
    start = (tuple([(0, 0)] * ports), 0)
    seen = {start}
    frontier = [start]
    while frontier:
        following = []
        for history, queue in frontier:
            for latencies in itertools.product(range(4), repeat=ports):
                single = sum(1 for latency in latencies if latency == 1)
                longer = sum(1 for (last, before) in history if last == 2) + sum(1 for (last, before) in history if before == 3)
                items = queue + longer
                free = ports - single
                next_queue = max(0, items - free)
                most_items = max(most_items, items)
                deepest = max(deepest, next_queue)
                if next_queue > capacity + 4:
                    continue
                state = (tuple(sorted((latency, last) for latency, (last, before) in zip(latencies, history))), next_queue)
                if state not in seen:
                    seen.add(state)
                    following.append(state)
        frontier = following
    states += len(seen)
    print(f"result queue: {ports} enabled ports, {len(seen)} states")

print(f"result queue: {states} states, deepest {deepest}, at most {most_items} waiting results in one cycle, capacity {capacity}")
if deepest > capacity:
    sys.exit("result queue: FAIL, the queue can overflow")
print("result queue: PASS")
