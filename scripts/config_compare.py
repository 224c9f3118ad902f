"""Compares two sign-off configurations, except for the tables and keys named, and fails where they differ."""
import argparse
import sys
import tomllib


def main(argv):
    parser = argparse.ArgumentParser(description='Compares two sign-off configurations.')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--except', dest='skipped', default='', help='top-level keys and tables to leave out, as files,frozen')
    args = parser.parse_args(argv[1:])
    skipped = set(filter(None, args.skipped.split(',')))
    with open(args.first, 'rb') as source:
        first = tomllib.load(source)
    with open(args.second, 'rb') as source:
        second = tomllib.load(source)
    keys = sorted((set(first) | set(second)) - skipped)
    differing = [key for key in keys if first.get(key) != second.get(key)]
    for key in differing:
        print(f'config_compare: FAIL {key} differs between {args.first} and {args.second}')
    print(f'config_compare: {len(keys)} keys and tables compared, {len(differing)} differ'
          f'{"; left out: " + ", ".join(sorted(skipped)) if skipped else ""}')
    return 1 if differing else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
