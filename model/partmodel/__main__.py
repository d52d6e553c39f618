import argparse
import sys
import time

from .case import CaseError, load_case
from .core import MAX_PARTITIONS, DescriptorError, key_hash, partition_of, run_batch
from .output import write_expansion


def expand(args):
    began = time.monotonic()
    case = load_case(args.case)
    batch = case.batch()
    built = time.monotonic()
    result = run_batch(batch, case.descriptor, case.end_length)
    modelled = time.monotonic()
    write_expansion(args.outdir, case, batch, result, with_rows=args.rows)
    finished = time.monotonic()
    print("%s: %s, %d bytes, %d rows, %d writes" % (
        case.name, result.status_line(), len(batch), len(result.starts),
        len(result.writes) if result.complete else 0))
    print("time: build %.2f s, model %.2f s, files %.2f s, total %.2f s" % (
        built - began, modelled - built, finished - modelled, finished - began))
    return 0


def hash_command(args):
    key = bytes.fromhex(args.key)
    string = None if args.string is None else bytes.fromhex(args.string)
    h = key_hash(key, string)
    print("h %08x" % h)
    for partitions in args.partitions:
        if not 1 <= partitions <= MAX_PARTITIONS:
            raise ValueError("partition count %d outside 1 to %d" % (partitions, MAX_PARTITIONS))
        print("P %d p %d" % (partitions, partition_of(h, partitions)))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m partmodel")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expand", help="expand a case file into testbench inputs")
    command.add_argument("case")
    command.add_argument("outdir")
    command.add_argument("--rows", action="store_true", help="also write rows.txt")
    command.set_defaults(run=expand)

    command = commands.add_parser("hash", help="hash one key given in hex")
    command.add_argument("key", help="fixed key bytes in descriptor order, may be empty")
    command.add_argument("--string", help="string bytes without the length byte")
    command.add_argument("partitions", type=int, nargs="*", default=[512])
    command.set_defaults(run=hash_command)

    args = parser.parse_args(argv)
    try:
        return args.run(args)
    except (CaseError, DescriptorError, ValueError, OSError) as error:
        print("partmodel: error: %s" % error, file=sys.stderr)
        return 1


sys.exit(main())
