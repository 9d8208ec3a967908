import argparse
import sys

from . import occupancy_study, tbfiles
from .scenario import ScenarioError, load


def main(argv=None):
    parser = argparse.ArgumentParser(prog="l0sel", description="Reference model of the selection board")
    commands = parser.add_subparsers(dest="command", required=True)

    stimulus = commands.add_parser("stimulus", help="write the testbench files of one scenario")
    stimulus.add_argument("scenario")
    stimulus.add_argument("directory")
    stimulus.add_argument("--size", action="append", default=[], metavar="NAME=CROSSINGS",
                          help="override one of the scenario's sizes")

    study = commands.add_parser("occupancy", help="derandomizer occupancy at 1.1 MHz of accepts")
    study.add_argument("--hours", type=float, default=1.0, help="Monte Carlo length per depth, in hours of beam")
    study.add_argument("--jobs", type=int, default=3)
    study.add_argument("--seed", type=int, default=2026)
    study.add_argument("--out", default=None)

    args = parser.parse_args(argv)
    if args.command == "stimulus":
        sizes = {}
        for item in args.size:
            name, _, value = item.partition("=")
            if not value:
                parser.error(f"--size takes NAME=CROSSINGS, not {item!r}")
            sizes[name] = value
        try:
            plan, model, kinds = tbfiles.write_all(load(args.scenario, sizes), args.directory)
        except ScenarioError as error:
            print(f"l0sel: {args.scenario}: {error}", file=sys.stderr)
            return 1
        summary = " ".join(f"{kind} {kinds.get(kind, 0)}" for kind in "DAIX")
        print(f"{plan.name}: {plan.crossings} crossings, {summary}, written to {args.directory}")
        return 0
    return occupancy_study.run(args.hours, args.jobs, args.seed, args.out)


if __name__ == "__main__":
    sys.exit(main())
