"""Print the model's figures: python3 -m model.run --slots 3 --workload uniform"""

import argparse
import sys
import time

from . import figures

WORKLOADS = ("uniform", "permutation", "latency", "hotspot", "r1", "enables")


def format_value(value):
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run")
    parser.add_argument("--slots", type=int, choices=(2, 3, 4), default=3)
    parser.add_argument("--workload", choices=WORKLOADS + ("all",), default="all")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sink-delay", type=int, default=2,
                        help="cycles from an egress word to its credit pulse (uniform)")
    parser.add_argument("--no-hysteresis", action="store_true",
                        help="hot spot with the column hysteresis turned off")
    parser.add_argument("--no-overlap-rule", action="store_true",
                        help="R1 case with the older-stage rule turned off")
    args = parser.parse_args(argv)

    runs = {
        "uniform": lambda: figures.uniform(args.slots, seed=args.seed, sink_delay=args.sink_delay),
        "permutation": lambda: figures.permutation(args.slots),
        "latency": lambda: figures.latency(args.slots),
        "hotspot": lambda: figures.hotspot(args.slots, hysteresis=not args.no_hysteresis),
        "r1": lambda: figures.overlap(args.slots, overlap_rule=not args.no_overlap_rule),
        "enables": lambda: figures.enables(args.slots, seed=args.seed + 1),
    }
    selected = WORKLOADS if args.workload == "all" else (args.workload,)

    start = time.monotonic()
    results = {}
    print(f"slots {args.slots}")
    for name in selected:
        results.update(runs[name]())
    for key, value in results.items():
        print(f"FIGURE {key} {format_value(value)}")
    print(f"elapsed {time.monotonic() - start:.1f} s")

    misses = 0
    for key, passes, bound in figures.goals(args.slots):
        if key in results and not passes(results[key]):
            print(f"MISS {key} {format_value(results[key])} (goal {bound})")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
