#!/usr/bin/env python3
import argparse
import statistics
import sys


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            clock, pin, arrival = fields[1], fields[2], float(fields[3])
            arrivals.setdefault(clock, {})[pin.rsplit("/", 1)[0]] = arrival
    if not arrivals:
        sys.exit(f"no clock-pin arrivals in {path}")
    return arrivals


def read_chains(path):
    clocks = {}
    flops = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            clocks[int(fields[1])] = fields[3]
        elif fields[0] == "flop":
            flops.setdefault(int(fields[1]), []).append(fields[5])
        else:
            sys.exit(f"unread line in {path}: {line.strip()}")
    if not flops or set(flops) != set(clocks):
        sys.exit(f"no complete chain description in {path}")
    return clocks, flops


def main():
    parser = argparse.ArgumentParser(
        description="Clock offset of each scan chain's first and last flop from the mean arrival of its clock's "
        "registers, from a sign-off run's timing/MODE/CORNER/sta.tsv and a chain description.")
    parser.add_argument("sta_tsv")
    parser.add_argument("chains")
    args = parser.parse_args()

    arrivals = read_arrivals(args.sta_tsv)
    clocks, flops = read_chains(args.chains)
    means = {clock: statistics.mean(pins.values()) for clock, pins in arrivals.items()}

    print(f"{'chain':>5} {'clock':9} {'first (ps)':>10} {'last (ps)':>10}  first flop / last flop")
    worst = 0.0
    for index in sorted(flops):
        clock = clocks[index]
        ends = []
        for name in (flops[index][0], flops[index][-1]):
            if name not in arrivals.get(clock, {}):
                sys.exit(f"chain {index}: no {clock} arrival for {name}")
            ends.append(1000.0 * (arrivals[clock][name] - means[clock]))
        worst = max(worst, *map(abs, ends))
        print(f"{index:5d} {clock:9} {ends[0]:+10.1f} {ends[1]:+10.1f}  {flops[index][0]} / {flops[index][-1]}")
    for clock, mean in sorted(means.items()):
        print(f"mean {clock}: {1000.0 * mean:.1f} ps over {len(arrivals[clock])} registers")
    print(f"worst chain end: {worst:.1f} ps from its clock's mean")


if __name__ == "__main__":
    main()
