#!/usr/bin/env python3
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE.spef")
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(sys.argv[1]) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
                continue
            if head == "*D_NET":
                section = "net"
                net = words[1]
                pins = []
                parent = {}
                nets += 1
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if len(pins) > 1:
                    roots = {find(parent, pin) for pin in pins}
                    if len(roots) > 1:
                        opens.append(names.get(net, net))
                section = None
            elif section == "*CONN" and head in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                parent[find(parent, words[1])] = find(parent, words[2])
    if nets == 0:
        sys.exit(f"spef_opens.py: no D_NET in {sys.argv[1]}")
    for name in opens:
        print(name)


if __name__ == "__main__":
    main()
